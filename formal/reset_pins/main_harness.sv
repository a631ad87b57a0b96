// BANK_CUT's clear on the main side, with both reset pins taken through their synchronizers.
module main_harness (
  input  logic         clk,
  input  logic         main_pin,          // rst_n
  input  logic         apb_pin,           // presetn
  input  logic         main_late,
  input  logic         apb_late,
  input  logic         tree_rst_n,        // main reset tree
  input  logic         apb_rst_n,
  input  logic         run,
  input  logic         commit_request,
  input  logic         bank_request,
  input  logic [11:0]  shadow_width,
  input  logic [12:0]  shadow_height,
  input  logic [1:0]   shadow_qset,
  input  logic [7:0]   stage_entry,
  input  logic [3:0]   stage_mask,
  input  logic [116:0] stage_data,
  input  logic         tile_busy,
  input  logic         err_cdef_last,
  input  logic         err_bnd_last,
  input  logic         err_prm_plane,
  input  logic         err_prm_mode,
  input  logic         sb_done,
  input  logic         cdef_open
);

  logic main_pin_taken;
  logic apb_pin_taken;
  logic own_pin;

  assign own_pin = main_pin;

`include "pin_model.svh"

  // DESIGN
  logic bank_cut;

  lr_apb_main u_main (
    .clk              (clk),
    .rst_n            (tree_rst_n),
    .main_reset_pin_n (main_pin_taken),
    .apb_rst_n        (apb_rst_n),
    .apb_reset_pin_n  (apb_pin_taken),
    .run              (run),
    .commit_request   (commit_request),
    .bank_request     (bank_request),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .shadow_qset      (shadow_qset),
    .stage_entry      (stage_entry),
    .stage_mask       (stage_mask),
    .stage_data       (stage_data),
    .commit_ack       (),
    .bank_ack         (),
    .main_in_reset    (),
    .tile_busy_held   (),
    .bank_cut         (bank_cut),
    .errors           (),
    .sb_count_gray    (),
    .tile_busy        (tile_busy),
    .err_cdef_last    (err_cdef_last),
    .err_bnd_last     (err_bnd_last),
    .err_prm_plane    (err_prm_plane),
    .err_prm_mode     (err_prm_mode),
    .sb_done          (sb_done),
    .cdef_open        (cdef_open),
    .cfg_width        (),
    .cfg_height       (),
    .cfg_qset         (),
    .cfg_ok           (),
    .start_ok         (),
    .start_next       (),
    .bank_we          (),
    .bank_addr        (),
    .bank_wdata       (),
    .root_enable      (),
    .port_open        ()
  );

  // CHECKS
  // With lone resets the flag holds under the tree's reset. Both pins low on
  // four edges in a row clear it by the next edge.
  always_ff @(posedge clk) begin
`ifdef ALONE
    if (past_valid && !$past(tree_rst_n) && $past(bank_cut)) assert (bank_cut);
`else
    if (past_valid && $past(both_low_edges, `CLEAR_EDGES) >= 4'd4) assert (!bank_cut);
`endif
  end

endmodule
