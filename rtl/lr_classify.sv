// Pixel classifier of one lane: Laplacians, sums, class and bank address.
module lr_classify #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [2:1]   stage_enable,   // the sN registers load a classified window
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   win_plane,
  input  logic [699:0] win_pix,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   cfg_qset,
  output logic [7:0]   bank_address    // at the bank pins at the end of stage 3
);

  localparam int VERTICAL = 0;
  localparam int HORIZONTAL = 1;
  localparam int DIAGONAL_DOWN = 2;   // top left to bottom right
  localparam int DIAGONAL_UP = 3;

  function automatic logic [10:0] laplacian(logic [9:0] centre, logic [9:0] first, logic [9:0] second);
    logic [11:0] twice;
    logic [11:0] pair;
    twice = {1'b0, centre, 1'b0};
    pair = {2'b0, first} + {2'b0, second};
    return (twice >= pair) ? 11'(twice - pair) : 11'(pair - twice);
  endfunction

  // STAGE CLOCKS
  logic [2:1] stage_clock;

  for (genvar stage = 1; stage <= 2; stage++) begin : g_gate
    lr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | !rst_n),
      .test_enable (test_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // STAGE 1: LAPLACIANS
  // Gradients are formed at both the luma and the chroma alignment, and the
  // plane picks one afterwards, so that the wide plane select runs beside the
  // adders rather than before them. sample[a][b] is window row 1+a, column
  // 1+LANE+b; v(a-2, b-2) is sample[a][b] in luma and sample[a][b+1] in chroma.
  logic       luma;
  logic [9:0] sample [5][6];

  assign luma = win_plane == 2'd0;

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar column = 0; column < 6; column++) begin : g_column
      localparam int INDEX = (1 + row) * 10 + 1 + LANE + column;

      assign sample[row][column] = win_pix[INDEX*10 +: 10];
    end
  end

  logic [10:0] aligned [2][4][9];   // luma, chroma
  logic [10:0] gradient [4][9];

  for (genvar alignment = 0; alignment < 2; alignment++) begin : g_alignment
    for (genvar i = 1; i <= 3; i++) begin : g_position_row
      for (genvar j = 1 + alignment; j <= 3 + alignment; j++) begin : g_position_column
        localparam int POSITION = 3 * (i - 1) + j - 1 - alignment;

        assign aligned[alignment][VERTICAL][POSITION] = laplacian(sample[i][j], sample[i-1][j], sample[i+1][j]);
        assign aligned[alignment][HORIZONTAL][POSITION] = laplacian(sample[i][j], sample[i][j-1], sample[i][j+1]);
        assign aligned[alignment][DIAGONAL_DOWN][POSITION] = laplacian(sample[i][j], sample[i-1][j-1],
                                                                       sample[i+1][j+1]);
        assign aligned[alignment][DIAGONAL_UP][POSITION] = laplacian(sample[i][j], sample[i-1][j+1],
                                                                     sample[i+1][j-1]);
      end
    end
  end

  assign gradient = luma ? aligned[0] : aligned[1];

  logic [10:0] s1_gradient [4][9];

  always_ff @(posedge stage_clock[1]) begin
    s1_gradient <= gradient;
  end

  // STAGE 2: SUMS
  // Each sum of nine is a carry-save tree of four 3:2 levels (9, 6, 4, 3 to
  // 2 rows) and one carry-propagate add. The sums fit 15 bits, so the carries
  // that the tree drops off the top are zero.
  localparam int SUM_LEVELS = 4;

  logic [14:0] gradient_sum [4];

  for (genvar direction = 0; direction < 4; direction++) begin : g_sum
    logic [14:0] terms [9];
    logic [14:0] pair [2];

    for (genvar position = 0; position < 9; position++) begin : g_term
      assign terms[position] = 15'(s1_gradient[direction][position]);
    end

    lr_csa_tree #(
      .WIDTH    (15),
      .ROWS     (9),
      .LEVELS   (SUM_LEVELS),
      .OUT_ROWS (2)
    ) u_tree (
      .rows_in  (terms),
      .rows_out (pair)
    );

    assign gradient_sum[direction] = pair[0] + pair[1];
  end

  logic [14:0] s2_vertical;
  logic [14:0] s2_horizontal;
  logic [14:0] s2_diagonal_down;
  logic [14:0] s2_diagonal_up;

  always_ff @(posedge stage_clock[2]) begin
    s2_vertical <= gradient_sum[VERTICAL];
    s2_horizontal <= gradient_sum[HORIZONTAL];
    s2_diagonal_down <= gradient_sum[DIAGONAL_DOWN];
    s2_diagonal_up <= gradient_sum[DIAGONAL_UP];
  end

  // STAGE 3: DIRECTION, ACTIVITY AND CLASS
  localparam int THRESHOLDS = 15;
  localparam int ACTIVITY_THRESHOLD [THRESHOLDS] = '{
    16, 32, 64, 96, 128, 192, 256, 384, 512, 768, 1024, 1536, 2048, 3072, 4096
  };

  logic [15:0] activity;
  logic [14:0] spread_straight;   // max(V, H) - min(V, H)
  logic [14:0] spread_diagonal;
  logic [12:0] limit;
  logic [1:0]  direction;
  logic [3:0]  activity_class;

  assign activity = {1'b0, s2_vertical} + {1'b0, s2_horizontal};
  assign limit = activity[15:3];

  assign spread_straight = (s2_vertical >= s2_horizontal) ? s2_vertical - s2_horizontal
                                                          : s2_horizontal - s2_vertical;
  assign spread_diagonal = (s2_diagonal_down >= s2_diagonal_up) ? s2_diagonal_down - s2_diagonal_up
                                                                : s2_diagonal_up - s2_diagonal_down;

  always_comb begin
    if (spread_straight <= 15'(limit) && spread_diagonal <= 15'(limit)) begin
      direction = 2'd0;
    end else if (spread_straight >= spread_diagonal) begin
      direction = (s2_vertical > s2_horizontal) ? 2'd1 : 2'd2;
    end else begin
      direction = 2'd3;
    end
  end

  always_comb begin
    activity_class = '0;
    for (int step = 0; step < THRESHOLDS; step++) begin
      activity_class = activity_class + 4'(activity >= 16'(ACTIVITY_THRESHOLD[step]));
    end
  end

  assign bank_address = {cfg_qset, direction, activity_class};

endmodule
