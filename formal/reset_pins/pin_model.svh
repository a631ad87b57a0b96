  // PIN MODEL
  // The pins as they are, and what each first synchronizer stage takes at an
  // edge: a stage that samples a pin while it changes may resolve to the old
  // or the new value. A pin holds for at least three edges after a change,
  // far less than the resets' least widths.
  logic main_pin_last;
  logic apb_pin_last;
  logic [1:0] main_held_edges = 2'd3;
  logic [1:0] apb_held_edges = 2'd3;
  logic [2:0] edges = 3'd0;
  logic past_valid;

  // The synchronizers start from any state, so the checks wait until four
  // edges have passed.
  assign past_valid = edges == 3'd4;

  always_ff @(posedge clk) begin
    edges <= (edges == 3'd4) ? 3'd4 : edges + 3'd1;
    main_pin_last <= main_pin;
    apb_pin_last <= apb_pin;
    main_held_edges <= (main_pin != main_pin_last) ? 2'd0 : (main_held_edges == 2'd3 ? 2'd3 : main_held_edges + 2'd1);
    apb_held_edges <= (apb_pin != apb_pin_last) ? 2'd0 : (apb_held_edges == 2'd3 ? 2'd3 : apb_held_edges + 2'd1);
  end

  always_comb begin
    if (edges != 3'd0 && main_held_edges < 2'd2) assume (main_pin == main_pin_last);
    if (edges != 3'd0 && apb_held_edges < 2'd2) assume (apb_pin == apb_pin_last);
  end

  assign main_pin_taken = main_late ? main_pin_last : main_pin;
  assign apb_pin_taken = apb_late ? apb_pin_last : apb_pin;

  // RESETS
  // ALONE: the pins are never low at once. Otherwise the domain's own tree
  // is low while its pin has been low at any of the last five edges (two
  // synchronizer stages and three tree levels), and both_low_edges counts
  // the edges in a row at which both pins are low.
  logic [4:0] own_pin_edges = 5'b11111;
  logic [3:0] both_low_edges = 4'd0;

  always_ff @(posedge clk) begin
    own_pin_edges <= {own_pin_edges[3:0], own_pin};
    if (!main_pin && !apb_pin) begin
      both_low_edges <= (both_low_edges == 4'd15) ? 4'd15 : both_low_edges + 4'd1;
    end else begin
      both_low_edges <= 4'd0;
    end
  end

`ifdef ALONE
  always_comb assume (main_pin || apb_pin);
`else
  always_comb begin
    if (!own_pin || !(&own_pin_edges)) assume (!tree_rst_n);
  end
`endif
