// BANK_ABORT's clear on the APB side, with both reset pins taken through their synchronizers.
module apb_harness (
  input  logic         clk,               // pclk; clk steps with it
  input  logic         main_pin,          // rst_n
  input  logic         apb_pin,           // presetn
  input  logic         main_late,
  input  logic         apb_late,
  input  logic         tree_rst_n,        // APB reset tree
  input  logic         main_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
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

  assign own_pin = apb_pin;

`include "pin_model.svh"

  // DESIGN
  lr_apb_regs u_regs (
    .pclk             (clk),
    .prst_n           (tree_rst_n),
    .apb_reset_pin_n  (apb_pin_taken),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .clk              (clk),
    .rst_n            (main_rst_n),
    .main_reset_pin_n (main_pin_taken),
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
  logic bank_abort;

  assign bank_abort = u_regs.bank_abort;

  always_ff @(posedge clk) begin
`ifdef ALONE
    if (past_valid && !$past(tree_rst_n) && $past(bank_abort)) assert (bank_abort);
`else
    if (past_valid && $past(both_low_edges, `CLEAR_EDGES) >= 4'd4) assert (!bank_abort);
`endif
  end

endmodule
