// APB register file with the shadow configuration and the crossings to the main domain.
module lr_apb_regs (
  // APB
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         apb_reset_pin_n,  // presetn as at the pin
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,        // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // MAIN DOMAIN
  input  logic         clk,              // ungated
  input  logic         rst_n,
  input  logic         main_reset_pin_n, // rst_n as at the pin
  input  logic         tile_busy,
  input  logic         err_cdef_last,
  input  logic         err_bnd_last,
  input  logic         err_prm_plane,
  input  logic         err_prm_mode,
  input  logic         sb_done,
  input  logic         cdef_open,
  output logic [11:0]  cfg_width,
  output logic [12:0]  cfg_height,
  output logic [1:0]   cfg_qset,
  output logic         cfg_ok,
  output logic         start_ok,
  output logic         start_next,
  output logic [3:0]   bank_we,
  output logic [7:0]   bank_addr,
  output logic [116:0] bank_wdata,
  output logic         root_enable,
  output logic         port_open
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_ERROR      = 12'h00C;
  localparam logic [11:0] ADDR_WIDTH      = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT     = 12'h014;
  localparam logic [11:0] ADDR_QSET       = 12'h018;
  localparam logic [11:0] ADDR_ACTIVE_CFG = 12'h01C;
  localparam logic [11:0] ADDR_BANK_ADDR  = 12'h020;
  localparam logic [11:0] ADDR_BANK_CTRL  = 12'h024;
  localparam logic [11:0] ADDR_BANK_DATA0 = 12'h030;
  localparam logic [11:0] ADDR_BANK_DATA1 = 12'h034;
  localparam logic [11:0] ADDR_BANK_DATA2 = 12'h038;
  localparam logic [11:0] ADDR_BANK_DATA3 = 12'h03C;
  localparam logic [11:0] ADDR_SB_DONE    = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4C52_0001;

  // APB REGISTERS
  logic         run;
  logic         commit_pending;
  logic         commit_request;
  logic         bank_pending;
  logic         bank_request;
  logic         commit_abort;
  logic         bank_abort;
  logic [11:0]  width;
  logic [12:0]  height;
  logic [1:0]   qset;
  logic [7:0]   bank_entry;
  logic [3:0]   bank_mask;
  logic [116:0] bank_data;

  // MAIN DOMAIN SIDE
  logic        commit_ack;
  logic        bank_ack;
  logic        main_in_reset;
  logic        tile_busy_held;
  logic        bank_cut;
  logic [3:0]  errors;
  logic [15:0] sb_count_gray;

  lr_apb_main u_main (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_rst_n      (prst_n),
    .apb_reset_pin_n (apb_reset_pin_n),
    .main_reset_pin_n (main_reset_pin_n),
    .run            (run),
    .commit_request (commit_request),
    .bank_request   (bank_request),
    .shadow_width   (width),
    .shadow_height  (height),
    .shadow_qset    (qset),
    .stage_entry    (bank_entry),
    .stage_mask     (bank_mask),
    .stage_data     (bank_data),
    .commit_ack     (commit_ack),
    .bank_ack       (bank_ack),
    .main_in_reset  (main_in_reset),
    .tile_busy_held (tile_busy_held),
    .bank_cut       (bank_cut),
    .errors         (errors),
    .sb_count_gray  (sb_count_gray),
    .tile_busy      (tile_busy),
    .err_cdef_last  (err_cdef_last),
    .err_bnd_last   (err_bnd_last),
    .err_prm_plane  (err_prm_plane),
    .err_prm_mode   (err_prm_mode),
    .sb_done        (sb_done),
    .cdef_open      (cdef_open),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_qset       (cfg_qset),
    .cfg_ok         (cfg_ok),
    .start_ok       (start_ok),
    .start_next     (start_next),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .root_enable    (root_enable),
    .port_open      (port_open)
  );

  // SYNCHRONIZERS
  // These mirror main-domain state and run through presetn without a reset,
  // so that the status is right in the first access after presetn rises.
  logic        commit_ack_seen;
  logic        bank_ack_seen;
  logic        main_reset_seen;
  logic        active_seen;
  logic        tile_busy_seen;
  logic        bank_cut_seen;
  logic [3:0]  errors_seen;
  logic [26:0] active_cfg_seen;
  logic [15:0] sb_count_gray_seen;

  lr_sync u_sync_commit_ack (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (commit_ack),
    .sync_out (commit_ack_seen)
  );

  lr_sync u_sync_bank_ack (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (bank_ack),
    .sync_out (bank_ack_seen)
  );

  lr_sync u_sync_main_reset (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (main_in_reset),
    .sync_out (main_reset_seen)
  );

  // Both reset pins, each through two stages without a reset, so that the
  // two are seen with the same delay. The reset trees stay low for five
  // edges after their pins rise, and a reset alone that falls within them
  // would otherwise be taken for both resets.
  logic main_live_held;
  logic apb_live_held;

  lr_sync u_sync_main_reset_held (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (main_reset_pin_n),
    .sync_out (main_live_held)
  );

  lr_sync u_sync_own_reset_held (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (apb_reset_pin_n),
    .sync_out (apb_live_held)
  );

  // Both pins seen low on two edges in a row. Two lone resets, one falling
  // after the other rose, overlap here on one edge at most, when a first
  // stage resolves late.
  logic resets_low_held;
  logic resets_together;

  always_ff @(posedge pclk) begin
    resets_low_held <= !main_live_held & !apb_live_held;
  end

  assign resets_together = resets_low_held & !main_live_held & !apb_live_held;

  lr_sync #(
    .WIDTH (3)
  ) u_sync_status (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in ({bank_cut, tile_busy_held, root_enable}),
    .sync_out ({bank_cut_seen, tile_busy_seen, active_seen})
  );

  lr_sync #(
    .WIDTH (4)
  ) u_sync_errors (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (errors),
    .sync_out (errors_seen)
  );

  lr_sync #(
    .WIDTH (27)
  ) u_sync_active_cfg (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in ({cfg_qset, cfg_height, cfg_width}),
    .sync_out (active_cfg_seen)
  );

  lr_sync #(
    .WIDTH (16)
  ) u_sync_sb_count (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (sb_count_gray),
    .sync_out (sb_count_gray_seen)
  );

  // DECODE
  logic access;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_error;
  logic hit_width;
  logic hit_height;
  logic hit_qset;
  logic hit_active_cfg;
  logic hit_bank_addr;
  logic hit_bank_ctrl;
  logic hit_bank_data0;
  logic hit_bank_data1;
  logic hit_bank_data2;
  logic hit_bank_data3;
  logic hit_sb_done;
  logic mapped;
  logic config_locked;
  logic bank_locked;
  logic refused;
  logic write;

  assign access = apb_psel & apb_penable;

  assign hit_id = apb_paddr[11:2] == ADDR_ID[11:2];
  assign hit_ctrl = apb_paddr[11:2] == ADDR_CTRL[11:2];
  assign hit_status = apb_paddr[11:2] == ADDR_STATUS[11:2];
  assign hit_error = apb_paddr[11:2] == ADDR_ERROR[11:2];
  assign hit_width = apb_paddr[11:2] == ADDR_WIDTH[11:2];
  assign hit_height = apb_paddr[11:2] == ADDR_HEIGHT[11:2];
  assign hit_qset = apb_paddr[11:2] == ADDR_QSET[11:2];
  assign hit_active_cfg = apb_paddr[11:2] == ADDR_ACTIVE_CFG[11:2];
  assign hit_bank_addr = apb_paddr[11:2] == ADDR_BANK_ADDR[11:2];
  assign hit_bank_ctrl = apb_paddr[11:2] == ADDR_BANK_CTRL[11:2];
  assign hit_bank_data0 = apb_paddr[11:2] == ADDR_BANK_DATA0[11:2];
  assign hit_bank_data1 = apb_paddr[11:2] == ADDR_BANK_DATA1[11:2];
  assign hit_bank_data2 = apb_paddr[11:2] == ADDR_BANK_DATA2[11:2];
  assign hit_bank_data3 = apb_paddr[11:2] == ADDR_BANK_DATA3[11:2];
  assign hit_sb_done = apb_paddr[11:2] == ADDR_SB_DONE[11:2];

  assign mapped = hit_id | hit_ctrl | hit_status | hit_error | hit_width | hit_height | hit_qset | hit_active_cfg
                | hit_bank_addr | hit_bank_ctrl | hit_bank_data0 | hit_bank_data1 | hit_bank_data2 | hit_bank_data3
                | hit_sb_done;

  assign config_locked = hit_ctrl | hit_width | hit_height | hit_qset;
  assign bank_locked = hit_bank_addr | hit_bank_ctrl | hit_bank_data0 | hit_bank_data1 | hit_bank_data2 | hit_bank_data3;

  // REFUSED ACCESSES
  assign refused = !mapped
                 | (apb_pwrite & config_locked & commit_pending)
                 | (apb_pwrite & bank_locked & bank_pending)
                 | (apb_pwrite & hit_ctrl & apb_pwdata[8] & main_reset_seen)
                 | (apb_pwrite & hit_bank_ctrl & apb_pwdata[0] & main_reset_seen);

  // RESPONSE REGISTERS
  // Read data and the error response are taken in the setup phase and held
  // through the access phase, so that no port-to-port path crosses the
  // block; an access that meets the APB side in reset waits for its release.
  logic [31:0] read_data;
  logic [31:0] read_data_held;
  logic        refused_held;
  logic        released;
  logic        setup;

  // One wait state after the release lets an access that waited take its response
  assign setup = apb_psel & (!apb_penable | !apb_pready);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      read_data_held <= 32'd0;
      refused_held <= 1'b0;
      released <= 1'b0;
    end else begin
      released <= 1'b1;
      if (setup) begin
        read_data_held <= read_data;
        refused_held <= refused;
      end
    end
  end

  assign apb_pready = released;
  assign apb_prdata = read_data_held;
  assign apb_pslverr = refused_held;
  assign write = access & apb_pwrite & !refused_held;

  // CONFIGURATION AND STAGED ENTRY
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      run <= 1'b0;
      width <= 12'd0;
      height <= 13'd0;
      qset <= 2'd0;
      bank_entry <= 8'd0;
      bank_mask <= 4'd0;
      bank_data <= 117'd0;
    end else if (write) begin
      if (hit_ctrl) begin
        run <= apb_pwdata[0];
      end
      if (hit_width) begin
        width <= apb_pwdata[11:0];
      end
      if (hit_height) begin
        height <= apb_pwdata[12:0];
      end
      if (hit_qset) begin
        qset <= apb_pwdata[1:0];
      end
      if (hit_bank_addr) begin
        bank_entry <= apb_pwdata[7:0];
        bank_mask <= apb_pwdata[19:16];
      end
      if (hit_bank_data0) begin
        bank_data[31:0] <= apb_pwdata;
      end
      if (hit_bank_data1) begin
        bank_data[63:32] <= apb_pwdata;
      end
      if (hit_bank_data2) begin
        bank_data[95:64] <= apb_pwdata;
      end
      if (hit_bank_data3) begin
        bank_data[116:96] <= apb_pwdata[20:0];
      end
    end
  end

  // REQUESTS
  // A request stays pending from the write until its acknowledge is seen.
  // The request line rises only while the acknowledge of the previous one is
  // low, so a request written during the return phase waits for it. The main
  // domain seen in reset aborts a pending request.
  logic write_commit;
  logic write_start;

  assign write_commit = write & hit_ctrl & apb_pwdata[8];
  assign write_start = write & hit_bank_ctrl & apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else if (main_reset_seen | (commit_request & commit_ack_seen)) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      if (write_commit) begin
        commit_pending <= 1'b1;
      end
      if ((write_commit | commit_pending) & !commit_ack_seen) begin
        commit_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      bank_pending <= 1'b0;
      bank_request <= 1'b0;
    end else if (main_reset_seen | (bank_request & bank_ack_seen)) begin
      bank_pending <= 1'b0;
      bank_request <= 1'b0;
    end else begin
      if (write_start) begin
        bank_pending <= 1'b1;
      end
      if ((write_start | bank_pending) & !bank_ack_seen) begin
        bank_request <= 1'b1;
      end
    end
  end

  // ABORT FLAGS
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      commit_abort <= 1'b0;
    end else begin
      if (commit_pending & main_reset_seen) begin
        commit_abort <= 1'b1;
      end else if (write & hit_error & apb_pwdata[9]) begin
        commit_abort <= 1'b0;
      end
    end
  end

  // An aborted bank load may have left the entry as it was, so its report
  // outlives a reset of either domain alone. Only both resets at once clear it.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      if (resets_together) begin
        bank_abort <= 1'b0;
      end
    end else if (bank_pending & main_reset_seen) begin
      bank_abort <= 1'b1;
    end else if (write & hit_error & apb_pwdata[8]) begin
      bank_abort <= 1'b0;
    end
  end

  // MULTI-BIT READBACK
  // The committed configuration and the count jump by more than one bit only
  // at a commit and in a main reset. They are held from the request to the
  // acknowledge (the count only once no tile is in flight) and read as zero
  // while the main domain is seen in reset.
  logic [15:0] sb_count_seen;
  logic        hold_config;
  logic        hold_count;
  logic [26:0] active_cfg_view;
  logic [15:0] sb_done_view;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_gray
    assign sb_count_seen[bit_index] = ^sb_count_gray_seen[15:bit_index];
  end

  assign hold_config = commit_request & !commit_ack_seen;
  assign hold_count = hold_config & !tile_busy_seen;

  // The synchronized main-reset flag would reach 43 view registers, more
  // than one register may drive, and a synchronizer stage may not be copied.
  // The flag only stops the views from loading, through one shared enable,
  // so that no sample taken while the configuration and the count jump to
  // zero is shown. A register level after the synchronizer clears the views
  // a pclk cycle later; it is kept apart for each view, so that each drives
  // at most 27 registers.
  logic load_config;
  logic load_count;
  logic clear_config_view;
  logic clear_count_view;

  assign load_config = !hold_config & !main_reset_seen;
  assign load_count = !hold_count & !main_reset_seen;

  always_ff @(posedge pclk) begin
    clear_config_view <= main_reset_seen;
    clear_count_view <= main_reset_seen;
  end

  always_ff @(posedge pclk) begin
    if (clear_config_view) begin
      active_cfg_view <= 27'd0;
    end else if (load_config) begin
      active_cfg_view <= active_cfg_seen;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_count_view) begin
      sb_done_view <= 16'd0;
    end else if (load_count) begin
      sb_done_view <= sb_count_seen;
    end
  end

  // READ DATA
  always_comb begin
    read_data = 32'd0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_data[0] = run;
      read_data[8] = commit_pending;
    end
    if (hit_status) begin
      read_data[5:0] = {bank_cut_seen, main_reset_seen, bank_pending, commit_pending, tile_busy_seen, active_seen};
    end
    if (hit_error) begin
      read_data[3:0] = errors_seen;
      read_data[9:8] = {commit_abort, bank_abort};
    end
    if (hit_width) begin
      read_data[11:0] = width;
    end
    if (hit_height) begin
      read_data[12:0] = height;
    end
    if (hit_qset) begin
      read_data[1:0] = qset;
    end
    if (hit_active_cfg) begin
      read_data[11:0] = active_cfg_view[11:0];
      read_data[28:16] = active_cfg_view[24:12];
      read_data[31:30] = active_cfg_view[26:25];
    end
    if (hit_bank_addr) begin
      read_data[7:0] = bank_entry;
      read_data[19:16] = bank_mask;
    end
    if (hit_bank_ctrl) begin
      read_data[0] = bank_pending;
    end
    if (hit_bank_data0) begin
      read_data = bank_data[31:0];
    end
    if (hit_bank_data1) begin
      read_data = bank_data[63:32];
    end
    if (hit_bank_data2) begin
      read_data = bank_data[95:64];
    end
    if (hit_bank_data3) begin
      read_data[20:0] = bank_data[116:96];
    end
    if (hit_sb_done) begin
      read_data[15:0] = sb_done_view;
    end
  end

endmodule
