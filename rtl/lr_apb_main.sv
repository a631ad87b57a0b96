// Main-domain side of the register block, on the ungated clock.
module lr_apb_main (
  input  logic         clk,              // ungated
  input  logic         rst_n,
  input  logic         main_reset_pin_n, // rst_n as at the pin
  // FROM THE APB DOMAIN
  input  logic         apb_rst_n,        // APB reset tree output
  input  logic         apb_reset_pin_n,  // presetn as at the pin
  input  logic         run,
  input  logic         commit_request,
  input  logic         bank_request,
  input  logic [11:0]  shadow_width,
  input  logic [12:0]  shadow_height,
  input  logic [1:0]   shadow_qset,
  input  logic [7:0]   stage_entry,
  input  logic [3:0]   stage_mask,
  input  logic [116:0] stage_data,
  // TO THE APB DOMAIN
  output logic         commit_ack,
  output logic         bank_ack,
  output logic         main_in_reset,
  output logic         tile_busy_held,
  output logic         bank_cut,
  output logic [3:0]   errors,           // PRM_MODE, PRM_PLANE, BND_LAST, CDEF_LAST
  output logic [15:0]  sb_count_gray,
  // DATAPATH
  input  logic         tile_busy,
  input  logic         err_cdef_last,
  input  logic         err_bnd_last,
  input  logic         err_prm_plane,
  input  logic         err_prm_mode,
  input  logic         sb_done,
  input  logic         cdef_open,        // the CDEF port's ready register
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
  output logic         port_open         // the stream ports may be ready from the next edge
);

  // SYNCHRONIZERS
  logic apb_live;
  logic apb_live_held;
  logic run_seen;
  logic commit_seen;
  logic bank_seen;

  lr_sync u_sync_apb_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_live)
  );

  // Both reset pins, each through two stages without a reset, so that the
  // two are seen with the same delay. The reset trees stay low for five
  // edges after their pins rise, and a reset alone that falls within them
  // would otherwise be taken for both resets.
  logic main_live_held;

  lr_sync u_sync_apb_reset_held (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (apb_reset_pin_n),
    .sync_out (apb_live_held)
  );

  lr_sync u_sync_own_reset_held (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (main_reset_pin_n),
    .sync_out (main_live_held)
  );

  // Both pins seen low on two edges in a row. Two lone resets, one falling
  // after the other rose, overlap here on one edge at most, when a first
  // stage resolves late.
  logic resets_low_held;
  logic resets_together;

  always_ff @(posedge clk) begin
    resets_low_held <= !main_live_held & !apb_live_held;
  end

  assign resets_together = resets_low_held & !main_live_held & !apb_live_held;

  lr_sync u_sync_run (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run),
    .sync_out (run_seen)
  );

  lr_sync u_sync_commit_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_request),
    .sync_out (commit_seen)
  );

  lr_sync u_sync_bank_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bank_request),
    .sync_out (bank_seen)
  );

  // RESET FLAG
  // The committed configuration and the count are cleared one cycle after
  // this flag rises, so that the APB side sees the flag before their
  // multi-bit jump and masks it.
  always_ff @(posedge clk) begin
    main_in_reset <= !rst_n;
  end

  // TILE START GATE
  // A request is taken only once start_ok has been low for three cycles, so
  // that a tile admitted just before it fell shows in tile_busy_held.
  logic [1:0] start_quiet;
  logic       settled;

  assign start_next = run_seen & !commit_seen & !bank_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok <= 1'b0;
      start_quiet <= 2'b00;
      tile_busy_held <= 1'b0;
    end else begin
      start_ok <= start_next;
      start_quiet <= {start_quiet[0] & !start_ok, !start_ok};
      tile_busy_held <= tile_busy;
    end
  end

  assign settled = start_quiet[1] & !start_ok;

  // COMMIT HANDSHAKE
  logic       commit_go;
  logic       commit_taken;
  logic       commit_apply;
  logic [1:0] commit_ack_delay;

  assign commit_go = commit_seen & !commit_taken & apb_live & settled & !tile_busy_held;

  // The acknowledge rises one cycle after the configuration and the count
  // change, so that any APB sample that sees it took them settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_taken <= 1'b0;
      commit_apply <= 1'b0;
      commit_ack_delay <= 2'b00;
    end else begin
      commit_taken <= commit_seen & (commit_taken | commit_go);
      commit_apply <= commit_go;
      commit_ack_delay <= {commit_ack_delay[0], commit_taken} & {2{commit_taken}};
    end
  end

  assign commit_ack = commit_ack_delay[1];

  // COMMITTED CONFIGURATION
  always_ff @(posedge clk) begin
    if (main_in_reset) begin
      cfg_width <= 12'd0;
      cfg_height <= 13'd0;
      cfg_qset <= 2'd0;
    end else if (commit_apply) begin
      cfg_width <= shadow_width;
      cfg_height <= shadow_height;
      cfg_qset <= shadow_qset;
    end
  end

  // Width a multiple of 8 from 16 to 2048, height even from 16 to 8190
  logic width_ok;
  logic height_ok;

  assign width_ok = (cfg_width[2:0] == 3'd0) & (cfg_width[11:4] != 8'd0) & (!cfg_width[11] | (cfg_width[10:0] == 11'd0));
  assign height_ok = !cfg_height[0] & (cfg_height[12:4] != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ok <= 1'b0;
    end else begin
      cfg_ok <= width_ok & height_ok;
    end
  end

  // STICKY ERRORS
  // Pulses from behind the root gate count only in cycles the gate passes
  logic [3:0] error_events;

  assign error_events = {err_prm_mode, err_prm_plane, err_bnd_last, err_cdef_last} & {4{root_enable}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 4'd0;
    end else if (commit_apply) begin
      errors <= 4'd0;
    end else begin
      errors <= errors | error_events;
    end
  end

  // SUPERBLOCK COUNT
  logic        sb_step;
  logic [15:0] sb_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_step <= 1'b0;
    end else begin
      sb_step <= sb_done & root_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (main_in_reset | commit_apply) begin
      sb_count <= 16'd0;
      sb_count_gray <= 16'd0;
    end else begin
      sb_count <= sb_count + 16'(sb_step);
      sb_count_gray <= sb_count ^ (sb_count >> 1);
    end
  end

  // BANK HANDSHAKE
  logic       bank_go;
  logic       bank_taken;
  logic       bank_apply;
  logic [1:0] bank_ack_delay;

  assign bank_go = bank_seen & !bank_taken & apb_live & settled & !tile_busy_held & root_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_taken <= 1'b0;
      bank_apply <= 1'b0;
      bank_ack_delay <= 2'b00;
      bank_we <= 4'd0;
    end else begin
      bank_taken <= bank_seen & (bank_taken | bank_go);
      bank_apply <= bank_go;
      bank_ack_delay <= {bank_ack_delay[0], bank_taken} & {2{bank_taken}};
      bank_we <= bank_apply ? stage_mask : 4'd0;
    end
  end

  // A cut bank load leaves the entry with coefficients that the driver did
  // not ask for, so its report outlives a reset of either domain alone. Only
  // both resets at once clear it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (resets_together) begin
        bank_cut <= 1'b0;
      end
    end else if (bank_apply) begin
      bank_cut <= 1'b0;
    end else if (bank_seen & !bank_taken & !apb_live) begin
      bank_cut <= 1'b1;
    end
  end

  assign bank_ack = bank_ack_delay[1];

  always_ff @(posedge clk) begin
    if (bank_apply) begin
      bank_addr <= stage_entry;
      bank_wdata <= stage_data;
    end
  end

  // CLOCK ENABLE AND OPEN PORTS
  // The root gate opens in reset so that the synchronous reset reaches the
  // datapath. It stays open for a cycle after the CDEF port was ready, so
  // that a tile's first transfer, held in the port slice, reaches the window
  // unit even when RUN falls meanwhile. The port ready registers on the
  // gated clock take port_open, so none is high while the gate is closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= run_seen | tile_busy | commit_seen | bank_seen | cdef_open;
    end
  end

  assign port_open = cfg_ok & (run_seen | tile_busy);

endmodule
