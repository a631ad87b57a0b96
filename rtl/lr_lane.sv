// One lane of the filter: pair differences, twelve Booth products, round and clip.
module lr_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [7:1]   stage_enable,   // the sN registers load a window
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   win_plane,
  input  logic [699:0] win_pix,
  input  logic [549:0] win_luma,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [107:0] coeff,          // stage 4 register, multiplier m in bits 9m+8:9m
  input  logic         s6_filtered,    // window entering stage 7 is not off
  input  logic [9:0]   s6_centre,
  output logic [9:0]   s7_sample
);

  localparam int PAIRS         = 12;
  localparam int CHROMA_PAIRS  = 6;
  localparam int WIDTH         = 24;
  localparam int ROWS          = 6 * PAIRS;   // five Booth rows a product, one spare row each
  localparam int CUT_LEVELS    = 4;           // carry-save levels in stage 5

  // Offsets (dy, dx) of the pairs
  localparam int LUMA_DY [PAIRS] = '{-3, -2, -2, -2, -1, -1, -1, -1, -1, 0, 0, 0};
  localparam int LUMA_DX [PAIRS] = '{0, -1, 0, 1, -2, -1, 0, 1, 2, -3, -2, -1};
  localparam int CHROMA_DY [CHROMA_PAIRS] = '{-2, -1, -1, -1, 0, 0};
  localparam int CHROMA_DX [CHROMA_PAIRS] = '{0, -1, 0, 1, -2, -1};

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int CUT_ROWS    = rows_after(ROWS, CUT_LEVELS);
  localparam int LATE_LEVELS = levels_to_two(CUT_ROWS);

  // Rounding half up, and the -2^(12+2i) left by each inverted row sign
  localparam int SHIFT         = 7;
  localparam int ROUNDING      = 1 << (SHIFT - 1);
  localparam int SIGN_CONSTANT = 4096 * (1 + 4 + 16 + 64 + 256);
  localparam logic [WIDTH-1:0] TREE_CONSTANT = WIDTH'(ROUNDING - PAIRS * SIGN_CONSTANT);

  // KNOWN BITS
  // Many bits of the rows are constant. Each bit is followed through the
  // levels as variable or known, so that the stage 5 and stage 6 registers
  // hold only the bits that can change. A row state is {variable, value}.
  typedef logic [2*WIDTH-1:0] row_state_t [ROWS];

  function automatic row_state_t first_state();
    row_state_t state;
    for (int row = 0; row < ROWS; row++) begin
      state[row] = '0;
    end
    for (int digit = 0; digit < 5; digit++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        logic [WIDTH-1:0] variable;
        variable = WIDTH'(13'h1fff) << (2 * digit);
        if (digit > 0) begin
          variable = variable | (WIDTH'(1) << (2 * digit - 2));
        end
        state[PAIRS*digit+pair] = {variable, WIDTH'(0)};
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      state[5*PAIRS+pair] = {WIDTH'(1) << 8, (pair == 0) ? TREE_CONSTANT : WIDTH'(0)};
    end
    return state;
  endfunction

  // The same grouping as lr_csa_tree
  function automatic row_state_t reduce_state(row_state_t state_in, int rows, int levels);
    row_state_t state;
    row_state_t next;
    int         count;
    state = state_in;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        next[row] = '0;
      end
      for (int group = 0; group < count / 3; group++) begin
        logic [WIDTH-1:0] variable [3];
        logic [WIDTH-1:0] value [3];
        logic [WIDTH-1:0] carry_known;
        logic [WIDTH-1:0] carry_value;
        logic [WIDTH-1:0] sum_variable;
        for (int input_row = 0; input_row < 3; input_row++) begin
          {variable[input_row], value[input_row]} = state[3*group+input_row];
        end
        sum_variable = variable[0] | variable[1] | variable[2];
        carry_known = ~sum_variable
                    | (~variable[0] & ~variable[1] & ~(value[0] ^ value[1]))
                    | (~variable[0] & ~variable[2] & ~(value[0] ^ value[2]))
                    | (~variable[1] & ~variable[2] & ~(value[1] ^ value[2]));
        carry_value = ((value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2])) & carry_known;
        next[2*group] = {sum_variable, (value[0] ^ value[1] ^ value[2]) & ~sum_variable};
        next[2*group+1] = {~carry_known << 1, carry_value << 1};
      end
      for (int row = 3 * (count / 3); row < count; row++) begin
        next[row-count/3] = state[row];
      end
      state = next;
      count = 2 * (count / 3) + count % 3;
    end
    return state;
  endfunction

  // Below the rounding shift a bit matters only through its carry, and none
  // arises below the lowest bit that the other row can set
  function automatic int lowest_bit(logic [2*WIDTH-1:0] row_state);
    int lowest;
    lowest = WIDTH;
    for (int position = WIDTH - 1; position >= 0; position--) begin
      if (row_state[WIDTH+position] || row_state[position]) begin
        lowest = position;
      end
    end
    return lowest;
  endfunction

  function automatic row_state_t needed_state(row_state_t state);
    row_state_t       needed;
    logic [WIDTH-1:0] keep;
    needed = state;
    for (int row = 0; row < 2; row++) begin
      int start;
      start = lowest_bit(state[1-row]);
      start = (start < SHIFT) ? start : SHIFT;
      keep = ~((WIDTH'(1) << start) - WIDTH'(1));
      needed[row] = state[row] & {keep, keep};
    end
    return needed;
  endfunction

  function automatic int live_bits(row_state_t state, int rows);
    int count;
    count = 0;
    for (int row = 0; row < rows; row++) begin
      for (int position = 0; position < WIDTH; position++) begin
        count += int'(state[row][WIDTH+position]);
      end
    end
    return count;
  endfunction

  function automatic int live_index(row_state_t state, int row, int position);
    int count;
    count = 0;
    for (int earlier = 0; earlier < row * WIDTH + position; earlier++) begin
      count += int'(state[earlier/WIDTH][WIDTH+earlier%WIDTH]);
    end
    return count;
  endfunction

  localparam row_state_t CUT_STATE  = reduce_state(first_state(), ROWS, CUT_LEVELS);
  localparam row_state_t LAST_STATE = needed_state(reduce_state(CUT_STATE, CUT_ROWS, LATE_LEVELS));
  localparam int CUT_BITS  = live_bits(CUT_STATE, CUT_ROWS);
  localparam int LAST_BITS = live_bits(LAST_STATE, 2);

  // STAGE CLOCKS
  logic [7:1] stage_clock;

  for (genvar stage = 1; stage <= 7; stage++) begin : g_gate
    lr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | !rst_n),
      .test_enable (test_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // STAGE 1: PAIR DIFFERENCES
  // Luma and chroma differences are both registered and the plane picks one
  // in stage 2. Synthesis otherwise shares one adder between the planes and
  // puts the select, with its fanout of some 600 loads, ahead of it.
  logic        luma;
  logic [11:0] luma_differences [PAIRS];
  logic [11:0] chroma_differences [PAIRS];

  assign luma = win_plane == 2'd0;

  function automatic logic [11:0] pair_difference(logic [9:0] plus, logic [9:0] minus, logic [9:0] reference);
    return {2'b0, plus} + {2'b0, minus} - {1'b0, reference, 1'b0};
  endfunction

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int LUMA_PLUS   = (3 + LUMA_DY[pair]) * 10 + 3 + LANE + LUMA_DX[pair];
    localparam int LUMA_MINUS  = (3 - LUMA_DY[pair]) * 10 + 3 + LANE - LUMA_DX[pair];
    localparam int LUMA_CENTRE = 3 * 10 + 3 + LANE;

    logic [11:0] luma_difference;
    logic [11:0] chroma_difference;

    assign luma_difference = pair_difference(win_pix[LUMA_PLUS*10 +: 10], win_pix[LUMA_MINUS*10 +: 10],
                                             win_pix[LUMA_CENTRE*10 +: 10]);

    if (pair < CHROMA_PAIRS) begin : g_chroma
      localparam int PLUS   = (3 + CHROMA_DY[pair]) * 10 + 4 + LANE + CHROMA_DX[pair];
      localparam int MINUS  = (3 - CHROMA_DY[pair]) * 10 + 4 + LANE - CHROMA_DX[pair];
      localparam int CENTRE = 3 * 10 + 4 + LANE;

      assign chroma_difference = pair_difference(win_pix[PLUS*10 +: 10], win_pix[MINUS*10 +: 10],
                                                 win_pix[CENTRE*10 +: 10]);
    end else begin : g_luma_of_chroma
      // Radius-2 pairs in luma samples about the co-located luma sample
      localparam int DY     = CHROMA_DY[pair-CHROMA_PAIRS];
      localparam int DX     = CHROMA_DX[pair-CHROMA_PAIRS];
      localparam int PLUS   = (2 + DY) * 11 + 2 + 2 * LANE + DX;
      localparam int MINUS  = (2 - DY) * 11 + 2 + 2 * LANE - DX;
      localparam int CENTRE = 2 * 11 + 2 + 2 * LANE;

      assign chroma_difference = pair_difference(win_luma[PLUS*10 +: 10], win_luma[MINUS*10 +: 10],
                                                 win_luma[CENTRE*10 +: 10]);
    end

    assign luma_differences[pair] = luma_difference;
    assign chroma_differences[pair] = chroma_difference;
  end

  logic        s1_luma;
  logic [11:0] s1_luma_difference [PAIRS];
  logic [11:0] s1_chroma_difference [PAIRS];

  always_ff @(posedge stage_clock[1]) begin
    s1_luma <= luma;
    s1_luma_difference <= luma_differences;
    s1_chroma_difference <= chroma_differences;
  end

  // STAGES 2 TO 4: PLANE SELECT AND DELAY
  logic [11:0] s2_difference [PAIRS];
  logic [11:0] s3_difference [PAIRS];
  logic [11:0] s4_difference [PAIRS];

  always_ff @(posedge stage_clock[2]) begin
    s2_difference <= s1_luma ? s1_luma_difference : s1_chroma_difference;
  end

  always_ff @(posedge stage_clock[3]) begin
    s3_difference <= s2_difference;
  end

  always_ff @(posedge stage_clock[4]) begin
    s4_difference <= s3_difference;
  end

  // STAGE 5: BOOTH ROWS AND FIRST LEVELS
  logic [WIDTH-1:0] first_rows [ROWS];
  logic [WIDTH-1:0] cut_rows [CUT_ROWS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_product
    logic [WIDTH-1:0] rows [5];
    logic             top_negative;

    lr_booth_multiplier u_multiplier (
      .coeff        (coeff[9*pair +: 9]),
      .multiplicand (s4_difference[pair]),
      .rows         (rows),
      .top_negative (top_negative)
    );

    for (genvar row = 0; row < 5; row++) begin : g_row
      assign first_rows[PAIRS*row+pair] = rows[row];
    end

    // The +1 of a negative top digit takes a row of its own, which also
    // carries the constant once
    if (pair == 0) begin : g_constant
      assign first_rows[5*PAIRS+pair] = TREE_CONSTANT | (WIDTH'(top_negative) << 8);
    end else begin : g_spare
      assign first_rows[5*PAIRS+pair] = WIDTH'(top_negative) << 8;
    end
  end

  lr_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (ROWS),
    .LEVELS   (CUT_LEVELS),
    .OUT_ROWS (CUT_ROWS)
  ) u_early_tree (
    .rows_in  (first_rows),
    .rows_out (cut_rows)
  );

  // Only the bits that can change are registered; known bits come back as constants
  logic [CUT_BITS-1:0] cut_live;
  logic [CUT_BITS-1:0] s5_live;
  logic [WIDTH-1:0]    late_rows [CUT_ROWS];

  for (genvar row = 0; row < CUT_ROWS; row++) begin : g_cut_row
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (CUT_STATE[row][WIDTH+position]) begin : g_live
        localparam int INDEX = live_index(CUT_STATE, row, position);

        assign cut_live[INDEX] = cut_rows[row][position];
        assign late_rows[row][position] = s5_live[INDEX];
      end else begin : g_known
        assign late_rows[row][position] = CUT_STATE[row][position];
      end
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    s5_live <= cut_live;
  end

  // STAGE 6: LAST LEVELS
  logic [WIDTH-1:0]     last_rows [2];
  logic [LAST_BITS-1:0] last_live;
  logic [LAST_BITS-1:0] s6_live;
  logic [WIDTH-1:0]     s6_sum;
  logic [WIDTH-1:0]     s6_carry;

  lr_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (CUT_ROWS),
    .LEVELS   (LATE_LEVELS),
    .OUT_ROWS (2)
  ) u_late_tree (
    .rows_in  (late_rows),
    .rows_out (last_rows)
  );

  for (genvar position = 0; position < WIDTH; position++) begin : g_last_bit
    if (LAST_STATE[0][WIDTH+position]) begin : g_sum_live
      localparam int INDEX = live_index(LAST_STATE, 0, position);

      assign last_live[INDEX] = last_rows[0][position];
      assign s6_sum[position] = s6_live[INDEX];
    end else begin : g_sum_known
      assign s6_sum[position] = LAST_STATE[0][position];
    end

    if (LAST_STATE[1][WIDTH+position]) begin : g_carry_live
      localparam int INDEX = live_index(LAST_STATE, 1, position);

      assign last_live[INDEX] = last_rows[1][position];
      assign s6_carry[position] = s6_live[INDEX];
    end else begin : g_carry_known
      assign s6_carry[position] = LAST_STATE[1][position];
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    s6_live <= last_live;
  end

  // STAGE 7: ADD, SHIFT, CENTRE AND CLIP
  // The sum fits 24 bits with the rounding constant, so the word wraps safely
  logic signed [16:0] correction;
  logic signed [17:0] centre_wide;
  logic signed [17:0] filtered;
  logic [9:0]         clipped;

  assign correction = 17'((s6_sum + s6_carry) >> SHIFT);
  assign centre_wide = {8'b0, s6_centre};
  assign filtered = centre_wide + correction;

  always_comb begin
    if (filtered[17]) begin
      clipped = 10'd0;
    end else if (|filtered[16:10]) begin
      clipped = 10'd1023;
    end else begin
      clipped = filtered[9:0];
    end
  end

  always_ff @(posedge stage_clock[7]) begin
    s7_sample <= s6_filtered ? clipped : s6_centre;
  end

endmodule
