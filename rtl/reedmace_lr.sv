// Loop-restoration filter block of the AV2 decoder.
module reedmace_lr #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  // Each reset pin also enters the other clock through a plain synchronizer,
  // for BANK_CUT and BANK_ABORT
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  // verilator lint_on SYNCASYNCNET
  // CDEF STREAM
  input  logic         cdef_valid,
  output logic         cdef_ready,
  input  logic [39:0]  cdef_data,
  input  logic         cdef_last,
  // BOUNDARY STREAM
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [39:0]  bnd_data,
  input  logic         bnd_last,
  // WRITEBACK STREAM
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [39:0]  wb_data,
  output logic [3:0]   wb_mask,
  output logic [1:0]   wb_plane,
  output logic         wb_eol,
  output logic         wb_last,
  // PARAMETER STREAM
  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [127:0] prm_data,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,          // read once the chains are stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // The streams carry four samples a transfer
  if (LANES != 4) begin : g_lanes_check
    $error("reedmace_lr is built for LANES = 4 only");
  end

  // TEST
  logic test_en;

  assign test_en = scan_en | test_mode;
  assign scan_out = 8'd0;

  // MAIN RESET
  logic main_rst_sync_n;
  logic rst_tree_main_1;
  logic rst_tree_main_2;
  logic rst_tree_main_3;

  lr_reset_sync u_main_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (main_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_tree_main_1 <= main_rst_sync_n;
    rst_tree_main_2 <= rst_tree_main_1;
    rst_tree_main_3 <= rst_tree_main_2;
  end

  // APB RESET
  logic apb_rst_sync_n;
  logic rst_tree_apb_1;
  logic rst_tree_apb_2;
  logic rst_tree_apb_3;

  lr_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  always_ff @(posedge pclk) begin
    rst_tree_apb_1 <= apb_rst_sync_n;
    rst_tree_apb_2 <= rst_tree_apb_1;
    rst_tree_apb_3 <= rst_tree_apb_2;
  end

  // ROOT CLOCK GATE
  logic root_enable;
  logic port_open;
  logic datapath_clk;

  lr_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_en),
    .gated_clk   (datapath_clk)
  );

  // REGISTERS
  logic [11:0]  cfg_width;
  logic [12:0]  cfg_height;
  logic [1:0]   cfg_qset;
  logic         cfg_ok;
  logic         start_ok;
  logic         start_next;
  logic [LANES-1:0] bank_we;
  logic [7:0]   bank_addr;
  logic [116:0] bank_wdata;
  logic         tile_busy;
  logic         err_cdef_last;
  logic         err_bnd_last;
  logic         err_prm_plane;
  logic         err_prm_mode;
  logic         sb_done;
  logic         cdef_open;     // the CDEF port's ready register

  lr_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst_n        (rst_tree_apb_3),
    .apb_reset_pin_n (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (rst_tree_main_3),
    .main_reset_pin_n (rst_n),
    .tile_busy     (tile_busy),
    .err_cdef_last (err_cdef_last),
    .err_bnd_last  (err_bnd_last),
    .err_prm_plane (err_prm_plane),
    .err_prm_mode  (err_prm_mode),
    .sb_done       (sb_done),
    .cdef_open     (cdef_open),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_qset      (cfg_qset),
    .cfg_ok        (cfg_ok),
    .start_ok      (start_ok),
    .start_next    (start_next),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .root_enable   (root_enable),
    .port_open     (port_open)
  );

  // PORT QUALIFIERS
  // Every ready and wb_valid at the pins comes from a register on the
  // datapath clock. The readies take port_open into their next state, so
  // none is high while the root gate is closed, and wb_valid needs no such
  // term because the gate stays open until a tile's last word has left. Only
  // the main reset synchronizer output still gates the pins, since it falls
  // with rst_n before any clock edge.

  // The units and slices see a transfer only where the port shows one. Their
  // side takes the reset from the second tree level, a synchronous copy of
  // the synchronizer output. It closes two cycles after the pins when rst_n
  // falls, and the tree resets the slices and units a cycle later, so a
  // transfer taken in between is dropped. It opens a cycle before they leave
  // reset, while every ready and valid is still low.
  logic unit_open;

  assign unit_open = rst_tree_main_2;

  // CDEF PORT
  logic [2:0]  cdef_admit;
  logic        slice_cdef_valid;
  logic        slice_cdef_last;
  logic [39:0] slice_cdef_data;
  logic        window_cdef_ready;

  lr_port_slice #(
    .WIDTH (41)
  ) u_cdef_slice (
    .clk       (datapath_clk),
    .rst_n     (rst_tree_main_3),
    .in_valid  (cdef_valid & unit_open),
    .in_ready  (cdef_open),
    .in_data   ({cdef_last, cdef_data}),
    .admit     (cdef_admit & {3{port_open}}),
    .out_valid (slice_cdef_valid),
    .out_ready (window_cdef_ready),
    .out_data  ({slice_cdef_last, slice_cdef_data})
  );

  assign cdef_ready = cdef_open & main_rst_sync_n;

  // BOUNDARY PORT
  logic        bnd_slice_ready;
  logic [2:0]  bnd_admit;
  logic        slice_bnd_valid;
  logic        slice_bnd_last;
  logic [39:0] slice_bnd_data;
  logic        window_bnd_ready;

  lr_port_slice #(
    .WIDTH (41)
  ) u_bnd_slice (
    .clk       (datapath_clk),
    .rst_n     (rst_tree_main_3),
    .in_valid  (bnd_valid & unit_open),
    .in_ready  (bnd_slice_ready),
    .in_data   ({bnd_last, bnd_data}),
    .admit     (bnd_admit & {3{port_open}}),
    .out_valid (slice_bnd_valid),
    .out_ready (window_bnd_ready),
    .out_data  ({slice_bnd_last, slice_bnd_data})
  );

  assign bnd_ready = bnd_slice_ready & main_rst_sync_n;

  // PARAMETER PORT
  logic         par_valid;
  logic [118:0] par_y;
  logic [118:0] par_cb;
  logic [118:0] par_cr;
  logic         par_pop;
  logic         param_ready;

  lr_param u_param (
    .clk           (datapath_clk),
    .rst_n         (rst_tree_main_3),
    .test_en       (test_en),
    .port_open     (port_open),
    .prm_valid     (prm_valid & unit_open),
    .prm_data      (prm_data),
    .prm_ready     (param_ready),
    .par_valid     (par_valid),
    .par_y         (par_y),
    .par_cb        (par_cb),
    .par_cr        (par_cr),
    .par_pop       (par_pop),
    .err_prm_plane (err_prm_plane),
    .err_prm_mode  (err_prm_mode)
  );

  assign prm_ready = param_ready & main_rst_sync_n;

  // WINDOW UNIT
  logic               unit_sbpar;
  logic               credit_return;
  logic               win_valid;
  logic [1:0]         win_plane;
  logic [1:0]         win_mode;
  logic               win_sbpar;
  logic [LANES-1:0]   win_mask;
  logic               win_eol;
  logic               win_last;
  logic [699:0]       win_pix;
  logic [549:0]       win_luma;

  lr_window #(
    .LANES (LANES)
  ) u_window (
    .clk           (datapath_clk),
    .rst_n         (rst_tree_main_3),
    .test_en       (test_en),
    .cdef_valid    (slice_cdef_valid),
    .cdef_ready    (window_cdef_ready),
    .cdef_data     (slice_cdef_data),
    .cdef_last     (slice_cdef_last),
    .cdef_admit    (cdef_admit),
    .bnd_valid     (slice_bnd_valid),
    .bnd_ready     (window_bnd_ready),
    .bnd_data      (slice_bnd_data),
    .bnd_last      (slice_bnd_last),
    .bnd_admit     (bnd_admit),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_ok        (cfg_ok),
    .start_ok      (start_ok),
    .start_next    (start_next),
    .par_valid     (par_valid),
    .par_y         (par_y),
    .par_cb        (par_cb),
    .par_cr        (par_cr),
    .par_pop       (par_pop),
    .unit_sbpar    (unit_sbpar),
    .credit_return (credit_return),
    .tile_busy     (tile_busy),
    .err_cdef_last (err_cdef_last),
    .err_bnd_last  (err_bnd_last),
    .win_valid     (win_valid),
    .win_plane     (win_plane),
    .win_mode      (win_mode),
    .win_sbpar     (win_sbpar),
    .win_mask      (win_mask),
    .win_eol       (win_eol),
    .win_last      (win_last),
    .win_pix       (win_pix),
    .win_luma      (win_luma)
  );

  // FILTER
  logic                out_valid;
  logic [10*LANES-1:0] out_data;
  logic [1:0]          out_plane;
  logic [LANES-1:0]    out_mask;
  logic                out_eol;
  logic                out_last;

  lr_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk        (datapath_clk),
    .rst_n      (rst_tree_main_3),
    .test_en    (test_en),
    .win_valid  (win_valid),
    .win_plane  (win_plane),
    .win_mode   (win_mode),
    .win_sbpar  (win_sbpar),
    .win_mask   (win_mask),
    .win_eol    (win_eol),
    .win_last   (win_last),
    .win_pix    (win_pix),
    .win_luma   (win_luma),
    .unit_load  (par_pop),
    .unit_sbpar (unit_sbpar),
    .par_y      (par_y),
    .par_cb     (par_cb),
    .par_cr     (par_cr),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .cfg_qset   (cfg_qset),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_plane  (out_plane),
    .out_mask   (out_mask),
    .out_eol    (out_eol),
    .out_last   (out_last)
  );

  // OUTPUT
  logic output_wb_valid;

  lr_output #(
    .LANES (LANES)
  ) u_output (
    .clk           (datapath_clk),
    .rst_n         (rst_tree_main_3),
    .test_en       (test_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_plane     (out_plane),
    .out_mask      (out_mask),
    .out_eol       (out_eol),
    .out_last      (out_last),
    .wb_valid      (output_wb_valid),
    .wb_data       (wb_data),
    .wb_plane      (wb_plane),
    .wb_mask       (wb_mask),
    .wb_eol        (wb_eol),
    .wb_last       (wb_last),
    .wb_ready      (wb_ready & unit_open),
    .credit_return (credit_return),
    .sb_done       (sb_done)
  );

  assign wb_valid = output_wb_valid & main_rst_sync_n;

endmodule
