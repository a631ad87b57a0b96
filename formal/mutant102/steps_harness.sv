// Step generator and its queue, drained by a consumer that advances at most one item a cycle.
module steps_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [11:0] cfg_width,
  input  logic [12:0] cfg_height,
  input  logic        advance
);

  localparam int STEP_BITS = 165;

  typedef struct packed {
    logic [12:0] block;
    logic        top;
    logic [2:0]  pass;
    logic [1:0]  plane;
    logic        first;
    logic        pass_last;
    logic        final_step;
    logic [6:0]  row;
    logic        out;
    logic [4:0]  items;
    logic [4:0]  inputs;
    logic [1:0]  incoming;
    logic [4:0]  groups;
    logic        first_column;
    logic        last_column;
    logic [4:0]  column;
    logic [2:0]  stripe_row;
    logic [7:0]  kept_address;
    logic [1:0]  kept_part;
    logic        kept_flush;
    logic [20:0] luma_map;
    logic [9:0]  chroma_map;
    logic [14:0] tap_map;
    logic        new_a;
    logic        new_b;
    logic [1:0]  slot_a;
    logic [1:0]  slot_b;
    logic [6:0]  tap_row_a;
    logic [6:0]  tap_row_b;
    logic        line_a;
    logic        line_b;
    logic [7:0]  tap_address;
    logic        tap_part_a;
    logic        tap_part_b;
    logic        luma_keep;
    logic        keep_a;
    logic        keep_b;
    logic [7:0]  keep_address_a;
    logic [7:0]  keep_address_b;
  } step_t;

  // CONFIGURATION
  // The geometry is taken while the generator is held, as lr_window does in IDLE.
  logic [11:0] width_less;
  logic [12:0] height_less;
  logic [4:0]  columns_last;
  logic [6:0]  rows_last;
  logic [6:0]  width_last;
  logic [6:0]  height_last;

  always_comb begin
    assume (cfg_width[2:0] == 3'd0 && cfg_width >= 12'd16 && cfg_width <= 12'd2048);
    assume (cfg_height[0] == 1'b0 && cfg_height >= 13'd16 && cfg_height <= 13'd8190);
  end

  assign width_less  = cfg_width - 12'd1;
  assign height_less = cfg_height - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      columns_last <= width_less[10:6];
      rows_last    <= height_less[12:6];
      width_last   <= {1'b0, width_less[5:0]} + 7'd1;
      height_last  <= {1'b0, height_less[5:0]} + 7'd1;
    end
  end

  // GENERATOR
  logic                 head_valid;
  logic                 next_valid;
  logic                 finished;
  logic                 pop;
  logic [STEP_BITS-1:0] head;
  logic [STEP_BITS-1:0] next;
  step_t                head_step;
  step_t                next_step;

  assign head_step = head;
  assign next_step = next;

  lr_window_steps #(.STEP_BITS (STEP_BITS)) u_steps (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .columns_last (columns_last),
    .rows_last    (rows_last),
    .width_last   (width_last),
    .height_last  (height_last),
    .pop          (pop),
    .head_valid   (head_valid),
    .head         (head),
    .next_valid   (next_valid),
    .next         (next),
    .finished     (finished)
  );

  // CONSUMER
  // The item pointer of the issue stage, with any advance pattern.
  logic [4:0] item;
  logic       moving;

  assign moving = advance && head_valid;
  assign pop    = moving && item == head_step.items - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || restart || pop) begin
      item <= '0;
    end else if (moving) begin
      item <= item + 5'd1;
    end
  end

  // CHECKS
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;
  always_comb if (first_cycle) assume (!rst_n);

  // Checked here for any consumer, and again in issue_harness.sv with the issue stage.
`define STEPS_FACT(x) assert (x)
`include "steps_facts.svh"
`undef STEPS_FACT

endmodule
