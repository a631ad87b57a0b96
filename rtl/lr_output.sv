// Output FIFO and writeback register, with the credit return to the window unit.
module lr_output #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  // LANE OUTPUT REGISTER
  input  logic                out_valid,
  input  logic [10*LANES-1:0] out_data,
  input  logic [1:0]          out_plane,
  input  logic [LANES-1:0]    out_mask,
  input  logic                out_eol,
  input  logic                out_last,
  // WRITEBACK
  output logic                wb_valid,
  output logic [10*LANES-1:0] wb_data,
  output logic [1:0]          wb_plane,
  output logic [LANES-1:0]    wb_mask,
  output logic                wb_eol,
  output logic                wb_last,
  input  logic                wb_ready,
  // WINDOW UNIT AND REGISTERS
  output logic                credit_return,
  output logic                sb_done
);

  // The writeback register is one of the DEPTH entries that the window unit
  // holds credits for.
  localparam int DEPTH = 16;
  localparam int SLOTS = DEPTH - 1;
  localparam int ENTRY_BITS = 11 * LANES + 4;

  logic [ENTRY_BITS-1:0] out_entry;

  assign out_entry = {out_last, out_eol, out_plane, out_mask, out_data};

  // TRANSFER CONTROL
  // Every output word is written into the buffer. When the buffer is empty
  // the writeback register takes the word straight from the lanes as well,
  // and the read slot steps past it. Both outcomes of the fill are formed
  // first, so that wb_ready from the port only selects between them.
  logic             wb_load;
  logic             buffer_empty;
  logic [3:0]       fill;
  logic [3:0]       fill_hold;
  logic [3:0]       fill_load;
  logic             empty_hold;
  logic             empty_load;
  logic [SLOTS-1:0] write_slot;    // one-hot
  logic [SLOTS-1:0] read_slot;     // one-hot

  assign wb_load = !wb_valid | wb_ready;
  assign fill_hold = fill + 4'(out_valid);
  assign fill_load = buffer_empty ? 4'd0 : fill + 4'(out_valid) - 4'd1;
  assign empty_hold = buffer_empty & !out_valid;
  assign empty_load = buffer_empty | ((fill == 4'd1) & !out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      buffer_empty <= 1'b1;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
    end else begin
      fill <= wb_load ? fill_load : fill_hold;
      buffer_empty <= wb_load ? empty_load : empty_hold;
      if (out_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (wb_load & (!buffer_empty | out_valid)) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  // BUFFER
  logic [ENTRY_BITS-1:0] slot_entry [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    lr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((out_valid & write_slot[slot]) | !rst_n),
      .test_enable (test_en),
      .gated_clk   (slot_clock)
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge slot_clock) begin
      entry <= out_entry;
    end

    assign slot_entry[slot] = entry;
  end

  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_entry = head_entry | (slot_entry[slot] & {ENTRY_BITS{read_slot[slot]}});
    end
  end

  // WRITEBACK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (wb_load) begin
      wb_valid <= !buffer_empty | out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_load) begin
      {wb_plane, wb_mask, wb_data} <= buffer_empty ? out_entry[ENTRY_BITS-3:0] : head_entry[ENTRY_BITS-3:0];
    end
  end

  // The framing bits are reset and load only with a word, so that they are
  // never unknown after reset while the pipeline behind them still is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {wb_last, wb_eol} <= 2'b00;
    end else if (wb_load & (!buffer_empty | out_valid)) begin
      {wb_last, wb_eol} <= buffer_empty ? out_entry[ENTRY_BITS-1 -: 2] : head_entry[ENTRY_BITS-1 -: 2];
    end
  end

  // RETURN PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      sb_done <= 1'b0;
    end else begin
      credit_return <= wb_valid & wb_ready;
      sb_done <= wb_valid & wb_ready & wb_last;
    end
  end

endmodule
