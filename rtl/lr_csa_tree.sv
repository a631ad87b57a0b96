// Carry-save reduction of rows by a given number of 3:2 levels.
module lr_csa_tree #(
  parameter int WIDTH    = 24,
  parameter int ROWS     = 3,
  parameter int LEVELS   = 1,
  parameter int OUT_ROWS = 2   // rows left after LEVELS levels
) (
  input  logic [WIDTH-1:0] rows_in  [ROWS],
  output logic [WIDTH-1:0] rows_out [OUT_ROWS]
);

  localparam int GROUPS    = ROWS / 3;
  localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

  if (LEVELS == 0) begin : g_done
    for (genvar row = 0; row < OUT_ROWS; row++) begin : g_row
      assign rows_out[row] = rows_in[row];
    end
  end else begin : g_level
    logic [WIDTH-1:0] reduced [NEXT_ROWS];

    // Full adders on each group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;   // the top carry falls off the word

      assign first = rows_in[3*group];
      assign second = rows_in[3*group+1];
      assign third = rows_in[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    // Rows left over pass to the next level
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign reduced[row-GROUPS] = rows_in[row];
    end

    lr_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS     (NEXT_ROWS),
      .LEVELS   (LEVELS - 1),
      .OUT_ROWS (OUT_ROWS)
    ) u_next (
      .rows_in  (reduced),
      .rows_out (rows_out)
    );
  end

endmodule
