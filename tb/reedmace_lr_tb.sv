// Self-checking testbench of the loop-restoration filter block.
`timescale 1ns / 1ps

module reedmace_lr_tb;

  // SIZES
  localparam int CDEF_MAX = 32768;
  localparam int BND_MAX  = 4096;
  localparam int PRM_MAX  = 256;
  localparam int BANK_MAX = 1024;
  localparam int WB_MAX   = 32768;
  localparam int PICTURE  = 64;            // largest picture the bench model rebuilds
  localparam int NEVER    = 32'h7fff_ffff;
  localparam logic [23:0] NO_INDEX = 24'hFF_FFFF;
  localparam int SB_MAX = 256;
  localparam int HOLD_MAX = 8;
  localparam int SETUP_CYCLES = 36;        // last-row set-up allowed by the schedule check
  localparam int FILTER_LATENCY = 7;       // L, window register to lane output register

  // REGISTER MAP
  localparam logic [11:0] ID_REG         = 12'h000;
  localparam logic [11:0] CTRL_REG       = 12'h004;
  localparam logic [11:0] STATUS_REG     = 12'h008;
  localparam logic [11:0] ERROR_REG      = 12'h00C;
  localparam logic [11:0] WIDTH_REG      = 12'h010;
  localparam logic [11:0] HEIGHT_REG     = 12'h014;
  localparam logic [11:0] QSET_REG       = 12'h018;
  localparam logic [11:0] ACTIVE_CFG_REG = 12'h01C;
  localparam logic [11:0] BANK_ADDR_REG  = 12'h020;
  localparam logic [11:0] BANK_CTRL_REG  = 12'h024;
  localparam logic [11:0] BANK_DATA_REG  = 12'h030;
  localparam logic [11:0] SB_DONE_REG    = 12'h040;

  localparam logic [31:0] ID_VALUE       = 32'h4C52_0001;
  localparam logic [31:0] RUN            = 32'h0000_0001;
  localparam logic [31:0] COMMIT         = 32'h0000_0100;
  localparam logic [31:0] ACTIVE         = 32'h01;
  localparam logic [31:0] TILE_BUSY      = 32'h02;
  localparam logic [31:0] COMMIT_PENDING = 32'h04;
  localparam logic [31:0] BANK_PENDING   = 32'h08;
  localparam logic [31:0] MAIN_RESET     = 32'h10;
  localparam logic [31:0] BANK_CUT       = 32'h20;
  localparam logic [31:0] STATUS_BITS    = 32'h3F;
  localparam logic [31:0] CDEF_LAST_BIT  = 32'h001;
  localparam logic [31:0] BND_LAST_BIT   = 32'h002;
  localparam logic [31:0] PRM_PLANE_BIT  = 32'h004;
  localparam logic [31:0] PRM_MODE_BIT   = 32'h008;
  localparam logic [31:0] STREAM_BITS    = 32'h00F;
  localparam logic [31:0] BANK_ABORT     = 32'h100;
  localparam logic [31:0] COMMIT_ABORT   = 32'h200;
  localparam logic [31:0] ERROR_BITS     = 32'h30F;

  // FILTER TABLES
  localparam int LUMA_DY [12] = '{-3, -2, -2, -2, -1, -1, -1, -1, -1, 0, 0, 0};
  localparam int LUMA_DX [12] = '{0, -1, 0, 1, -2, -1, 0, 1, 2, -3, -2, -1};
  localparam int CHROMA_DY [6] = '{-2, -1, -1, -1, 0, 0};
  localparam int CHROMA_DX [6] = '{0, -1, 0, 1, -2, -1};
  localparam int ACTIVITY_STEP [15] = '{16, 32, 64, 96, 128, 192, 256, 384, 512, 768, 1024, 1536, 2048, 3072, 4096};

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  string then_name = "";                   // case of a second tile, or none
  int    seed = 1;
  real   period_ns = 0.68;
  real   pclk_offset_ns = 3.141;
  real   main_reset_ns = 43.52;
  real   apb_reset_ns = 40.0;
  int    errors = 0;
  int    shown = 16;                         // errors printed in full
  bit    finished = 1'b0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   cycle = 0;
  real  clk_rise_ns = 0.0;
  real  pclk_rise_ns = 0.0;
  real  main_release_ns = 0.0;
  real  apb_release_ns = 0.0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_rise_ns = $realtime;

  // PORTS
  logic         cdef_valid = 1'b0;
  logic         cdef_ready;
  logic [39:0]  cdef_data = '0;
  logic         cdef_last = 1'b0;
  logic         bnd_valid = 1'b0;
  logic         bnd_ready;
  logic [39:0]  bnd_data = '0;
  logic         bnd_last = 1'b0;
  logic         wb_valid;
  logic         wb_ready = 1'b1;
  logic [39:0]  wb_data;
  logic [3:0]   wb_mask;
  logic [1:0]   wb_plane;
  logic         wb_eol;
  logic         wb_last;
  logic         prm_valid = 1'b0;
  logic         prm_ready;
  logic [127:0] prm_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  reedmace_lr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cdef_valid  (cdef_valid),
    .cdef_ready  (cdef_ready),
    .cdef_data   (cdef_data),
    .cdef_last   (cdef_last),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (bnd_ready),
    .bnd_data    (bnd_data),
    .bnd_last    (bnd_last),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask),
    .wb_plane    (wb_plane),
    .wb_eol      (wb_eol),
    .wb_last     (wb_last),
    .prm_valid   (prm_valid),
    .prm_ready   (prm_ready),
    .prm_data    (prm_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE DATA
  logic [31:0]  cfg_mem [0:8];
  logic [43:0]  cdef_mem [0:CDEF_MAX-1];
  logic [43:0]  bnd_mem [0:BND_MAX-1];
  logic [127:0] prm_mem [0:PRM_MAX-1];
  logic [131:0] bank_mem [0:BANK_MAX-1];
  logic [131:0] bank_next [0:BANK_MAX-1];
  logic [79:0]  wb_mem [0:WB_MAX-1];
  logic [79:0]  wb_alt [0:WB_MAX-1];      // second expectation of the short tile

  int          tile_width = 0;
  int          tile_height = 0;
  int          tile_qset = 0;
  int          sb_count = 0;
  int          cdef_count = 1;
  int          bnd_count = 1;
  int          prm_count = 1;
  int          bank_count = 0;
  int          bank_next_count = 0;
  int          wb_count = 1;
  logic [31:0] case_errors = '0;          // ERROR bits the case raises by itself

  // GEOMETRY
  logic [7:0] geo_side [0:WB_MAX-1];      // plane, eol, last, mask
  int         geo_row [0:WB_MAX-1];
  int         geo_column [0:WB_MAX-1];    // tile column of sample 0
  int         geo_sb [0:WB_MAX-1];
  bit         geo_cdef_last [0:CDEF_MAX-1];
  bit         geo_bnd_last [0:BND_MAX-1];
  int         geo_wb = 0;
  int         geo_cdef = 0;
  int         geo_bnd = 0;
  int         geo_sbs = 0;
  int         geo_cdef_first [0:SB_MAX-1];  // first CDEF transfer of each superblock
  int         geo_bnd_first [0:SB_MAX-1];   // first boundary transfer, or -1

  // BENCH MODEL
  int           picture [3][PICTURE][PICTURE];
  int           picture_width = 0;
  int           picture_height = 0;
  logic [116:0] bank_shadow [4][256];
  bit           bank_known [4][256];
  int           class_uses [4][64];

  // STREAM STATE
  int          tiles_posted = 0;
  int          tiles_started = 0;
  int          tiles_done = 0;
  int          cdef_posted = 0;
  int          cdef_sent = 0;
  int          cdef_shown = -1;
  int          bnd_posted = 0;
  int          bnd_sent = 0;
  int          bnd_shown = -1;
  int          prm_posted = 0;
  int          prm_sent = 0;
  int          prm_shown = -1;
  bit          prm_ahead = 1'b0;           // next tile's words already posted
  int          prm_poison_from = NEVER;
  int          wb_expected = 0;
  int          wb_seen = 0;
  int          cdef_gap = 0;               // percent of idle cycles
  int          bnd_gap = 0;
  int          prm_gap = 0;
  int          cdef_pause = 0;
  int          bnd_pause = 0;
  int          prm_pause = 0;
  int          wb_pause = 0;
  int          bnd_holds = 0;              // boundary transfers of a tile held back
  int          bnd_hold [0:HOLD_MAX-1];
  int          bnd_release [0:HOLD_MAX-1]; // until this CDEF transfer of the tile has been taken
  bit          wb_stalls = 1'b0;
  bit          wb_hold = 1'b0;
  int          wb_every = 0;               // wb_ready high one cycle in this many, or 0
  int unsigned cdef_random = 1;
  int unsigned bnd_random = 2;
  int unsigned prm_random = 3;
  int unsigned wb_random = 4;
  int unsigned test_random = 5;
  int unsigned flag_random = 6;            // reset widths around the bank flags
  int          stream_epoch = 0;           // counts stream restarts
  int          cdef_stamp [0:CDEF_MAX-1];
  int          cdef_stamp_tile [0:CDEF_MAX-1];
  int          cdef_stamp_epoch [0:CDEF_MAX-1];
  int          cdef_later [0:CDEF_MAX-1];  // edge of the transfer two places on, or NEVER
  bit          cdef_later_held [0:CDEF_MAX-1]; // and that transfer was held off by cdef_ready
  bit          cdef_waiting = 1'b0;         // cdef_valid seen without cdef_ready

  // OUTPUT CHECK STATE
  bit  dual = 1'b0;                       // compare against wb_mem and wb_alt
  bit  dual_main_ok = 1'b1;
  bit  dual_alt_ok = 1'b1;
  int  dual_first_miss = -1;               // first transfer that differs from wb_mem
  logic [39:0] first_miss_data = '0;
  bit  check_latency = 1'b0;
  int  latency_value = -1;
  int  latency_count [4];
  int  latency_low [4];
  int  latency_high [4];
  int  latency_held = 0;                   // timed outputs whose transfer waited in the CDEF slice
  int  latency_wait_max = 0;
  int  latency_bounded = 0;                // outputs only bounded by the slice's rules
  int  take_source = -1;                   // last timed CDEF transfer of the tile, and its take edge
  int  take_edge = 0;
  int  late_output = -1;
  int  output_mismatches = 0;
  int  tile_first_cycle = 0;
  int  tile_last_cycle = 0;
  real tile_first_ns = 0.0;
  real tile_last_ns = 0.0;
  int  sb_mark = 0;
  int  sb_longest = 0;
  int  sb_span [0:SB_MAX-1];               // cycles of each superblock of the last tile
  int  sb_done_expected = 0;
  bit  sb_done_known = 1'b1;

  // INTERFACE RULE STATE
  bit  checks_armed = 1'b0;
  bit  apb_armed = 1'b0;
  bit  quiet_wanted = 1'b1;               // main domain in reset or not committed
  int  quiet_from = 16;
  bit  run_set = 1'b0;
  real run_off_ns = 0.0;
  bit  in_flight = 1'b0;
  int  last_busy_cycle = 0;
  bit  check_quiet = 1'b0;
  bit  check_closed = 1'b0;
  bit  check_ready_closed = 1'b0;

  // APB STATE
  logic [31:0] apb_seen_data = '0;
  logic        apb_seen_error = 1'b0;
  real         apb_end_ns = -1.0;
  real         apb_free_ns = -1.0;
  bit          apb_go = 1'b0;
  int          apb_wait = 0;
  bit          apb_command_write = 1'b0;
  logic [11:0] apb_command_address = '0;
  logic [31:0] apb_command_data = '0;
  bit          apb_command_at_once = 1'b0;
  logic [31:0] apb_result_data = '0;
  logic        apb_result_error = 1'b0;
  logic [31:0] staged_word [5];            // BANK_ADDR, BANK_DATA0 to BANK_DATA3
  bit          staged_valid [5];
  bit          bank_request_open = 1'b0;
  int          width_reg = 0;
  int          height_reg = 0;
  int          qset_reg = 0;

  // SHORT TILE
  int           short_qset [2];
  int           short_class = 0;
  logic [116:0] short_value [2];
  int           short_state = 0;           // which value the banks hold
  int           committed_index = 0;       // which short_qset is committed
  int           sweep_length = 0;
  real          first_written_ns = -1.0;
  real          first_clear_ns = -1.0;

  // MESSAGES
  function automatic void note_error(input string message);
    if (finished) return;
    errors++;
    if (errors <= shown) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (latency_count[0] + latency_count[1] + latency_count[2] + latency_count[3] + latency_bounded > 0) begin
      $display("latency: %0d outputs timed exactly, %0d within the CDEF slice's bounds",
               latency_count[0] + latency_count[1] + latency_count[2] + latency_count[3], latency_bounded);
    end
    finished = 1'b1;
    if (errors > shown) $display("%0d more errors not shown", errors - shown);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int draw(input int span);
    test_random = next_random(test_random);
    return int'(test_random % span);
  endfunction

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int magnitude(input int a);
    return (a < 0) ? -a : a;
  endfunction

  // CDEF DRIVER
  always @(negedge clk) begin
    if (!(cdef_valid && cdef_shown == cdef_sent)) begin
      cdef_valid = 1'b0;
      if (cdef_sent < cdef_posted) begin
        if (cdef_pause > 0) begin
          cdef_pause--;
        end else begin
          cdef_random = next_random(cdef_random);
          if (cdef_gap > 0 && cdef_random % 1000 < 2) begin
            cdef_pause = 20 + int'((cdef_random >> 10) % 200);
          end else if (cdef_gap == 0 || (cdef_random >> 20) % 100 >= cdef_gap) begin
            {cdef_last, cdef_data} = cdef_mem[cdef_sent % cdef_count][40:0];
            cdef_valid = 1'b1;
            cdef_shown = cdef_sent;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    int position;
    if (rst_n && cdef_valid && cdef_ready !== 1'b1) cdef_waiting = 1'b1;
    if (rst_n && cdef_valid && cdef_ready) begin
      position = cdef_sent % cdef_count;
      if (position == 0) begin
        tiles_started++;
        tile_first_cycle = cycle;
        tile_first_ns = $realtime;
        sb_mark = cycle;
        sb_longest = 0;
      end
      cdef_stamp[position] = cycle;
      cdef_stamp_tile[position] = tiles_started;
      cdef_stamp_epoch[position] = stream_epoch;
      cdef_later[position] = NEVER;
      if (cdef_sent >= 2) begin
        cdef_later[(cdef_sent - 2) % cdef_count] = cycle;
        cdef_later_held[(cdef_sent - 2) % cdef_count] = cdef_waiting && position >= 2;
      end
      cdef_waiting = 1'b0;
      cdef_sent++;
    end
  end

  // BOUNDARY DRIVER
  function automatic bit boundary_held();
    if (bnd_holds == 0 || bnd_sent / bnd_count != cdef_sent / cdef_count) return 1'b0;
    /*verilator unroll_disable*/
    for (int index = 0; index < bnd_holds; index++) begin
      if (bnd_sent % bnd_count == bnd_hold[index] && cdef_sent % cdef_count < bnd_release[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (!(bnd_valid && bnd_shown == bnd_sent)) begin
      bnd_valid = 1'b0;
      if (bnd_sent < bnd_posted && !boundary_held()) begin
        if (bnd_pause > 0) begin
          bnd_pause--;
        end else begin
          bnd_random = next_random(bnd_random);
          if (bnd_gap > 0 && bnd_random % 1000 < 2) begin
            bnd_pause = 20 + int'((bnd_random >> 10) % 200);
          end else if (bnd_gap == 0 || (bnd_random >> 20) % 100 >= bnd_gap) begin
            {bnd_last, bnd_data} = bnd_mem[bnd_sent % bnd_count][40:0];
            bnd_valid = 1'b1;
            bnd_shown = bnd_sent;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && bnd_valid && bnd_ready) bnd_sent++;
  end

  // PARAMETER DRIVER
  function automatic logic [127:0] poison_word(input int index);
    logic [127:0] word;
    int unsigned  state;
    state = 32'h9E37_79B9 ^ index;
    /*verilator unroll_disable*/
    for (int part = 0; part < 4; part++) begin
      state = next_random(state);
      word[32*part +: 32] = state;
    end
    word[127:121] = '0;
    word[120:119] = 2'(index % 3);
    word[118:117] = 2'd2;
    return word;
  endfunction

  always @(negedge clk) begin
    if (!(prm_valid && prm_shown == prm_sent)) begin
      prm_valid = 1'b0;
      if (prm_sent < prm_posted) begin
        if (prm_pause > 0) begin
          prm_pause--;
        end else begin
          prm_random = next_random(prm_random);
          if (prm_gap > 0 && prm_random % 1000 < 3) begin
            prm_pause = 20 + int'((prm_random >> 10) % 300);
          end else if (prm_gap == 0 || (prm_random >> 20) % 100 >= prm_gap) begin
            prm_data = (prm_sent >= prm_poison_from) ? poison_word(prm_sent) : prm_mem[prm_sent % prm_count];
            prm_valid = 1'b1;
            prm_shown = prm_sent;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && prm_valid && prm_ready) begin
      if ($test$plusargs("trace")) $display("TRACE %0.2f prm %0d plane %0d mode %0d", $realtime, prm_sent, prm_data[120:119], prm_data[118:117]);
      prm_sent++;
    end
  end

  // WRITEBACK READY
  always @(negedge clk) begin
    if (wb_hold) begin
      wb_ready = 1'b0;
    end else if (wb_every > 0) begin
      wb_ready = cycle % wb_every == 0;
    end else if (!wb_stalls) begin
      wb_ready = 1'b1;
    end else if (wb_pause > 0) begin
      wb_pause--;
      wb_ready = 1'b0;
    end else begin
      wb_random = next_random(wb_random);
      if (wb_random % 1000 < 3) begin
        wb_pause = 50 + int'((wb_random >> 10) % 600);
        wb_ready = 1'b0;
      end else begin
        wb_ready = (wb_random >> 20) % 100 >= 35;
      end
    end
  end

  // OUTPUT CHECK
  function automatic bit output_matches(input logic [79:0] expected);
    if ({wb_plane, wb_eol, wb_last, wb_mask} !== expected[47:40]) return 1'b0;
    for (int sample = 0; sample < 4; sample++) begin
      if (expected[40 + sample] && wb_data[10*sample +: 10] !== expected[10*sample +: 10]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [39:0] masked_data();
    logic [39:0] data;
    for (int sample = 0; sample < 4; sample++) begin
      data[10*sample +: 10] = wb_mask[sample] ? wb_data[10*sample +: 10] : 10'd0;
    end
    return data;
  endfunction

  function automatic void check_output();
    int          position;
    int          mode;
    int          latency;
    int          take;
    int          first_take;
    int          last_take;
    logic [79:0] expected;
    logic [23:0] source;

    if (wb_seen >= wb_expected) begin
      note_error($sformatf("unexpected output transfer %0d (plane %0d mask %h data %h): no tile is posted for it",
                           wb_seen, wb_plane, wb_mask, wb_data));
      wb_seen++;
      return;
    end

    position = wb_seen % wb_count;
    expected = wb_mem[position];

    if ({wb_plane, wb_eol, wb_last, wb_mask} !== geo_side[position]) begin
      note_error($sformatf("output transfer %0d: sideband plane %0d eol %0d last %0d mask %h disagrees with the geometry (plane %0d row %0d column %0d: eol %0d last %0d mask %h)",
                           position, wb_plane, wb_eol, wb_last, wb_mask, geo_side[position][7:6], geo_row[position],
                           geo_column[position], geo_side[position][5], geo_side[position][4], geo_side[position][3:0]));
    end

    if (dual) begin
      if (!output_matches(wb_mem[position])) begin
        if (dual_main_ok) begin
          dual_first_miss = position;
          first_miss_data = masked_data();
        end
        dual_main_ok = 1'b0;
      end
      if (!output_matches(wb_alt[position])) dual_alt_ok = 1'b0;
    end else if (!output_matches(expected)) begin
      output_mismatches++;
      note_error($sformatf("output transfer %0d of tile %0d (plane %0d row %0d column %0d): expected mask %h eol %0d last %0d data %h, got plane %0d mask %h eol %0d last %0d data %h",
                           position, tiles_done + 1, expected[47:46], geo_row[position], geo_column[position],
                           expected[43:40], expected[45], expected[44], expected[39:0], wb_plane, wb_mask, wb_eol,
                           wb_last, masked_data()));
    end

    // LATENCY
    // The CDEF slice holds at most two transfers and decides its ready a cycle ahead, so the window unit takes
    // transfer n at an edge from the one after n arrived, and after the transfers before it, to the one before
    // n + 2 arrived. Within a tile the ready is low only while the slice is full, so where n + 2 was held off
    // the slice handed n on at the edge before n + 2 arrived. The output leaves L + 3 cycles after that take.
    source = expected[71:48];
    mode = int'(expected[79:78]);
    if (check_latency && !dual && source != NO_INDEX) begin
      if (cdef_stamp_tile[source] != tiles_done + 1 || cdef_stamp_epoch[source] != stream_epoch) begin
        note_error($sformatf("output transfer %0d left before CDEF transfer %0d that completes its window",
                             position, source));
      end else begin
        take = cycle - FILTER_LATENCY - 3;
        first_take = cdef_stamp[source] + 1;
        if (take_source >= 0 && int'(source) > take_source && take_edge + int'(source) - take_source > first_take)
          first_take = take_edge + int'(source) - take_source;
        last_take = (cdef_later[source] == NEVER) ? NEVER : cdef_later[source] - 1;
        if (last_take < first_take) begin
          note_error($sformatf("CDEF transfer %0d arrived %0d cycles after transfer %0d, before the slice can have handed on the one before it",
                               int'(source) + 2, cdef_later[source] - cdef_stamp[source], source));
        end else if (last_take == first_take || (last_take != NEVER && cdef_later_held[source])) begin
          latency = cycle - last_take - 3;
          if (latency_value < 0) latency_value = latency;
          latency_count[mode]++;
          if (last_take > cdef_stamp[source] + 1) latency_held++;
          if (last_take - cdef_stamp[source] - 1 > latency_wait_max) latency_wait_max = last_take - cdef_stamp[source] - 1;
          if (latency < latency_low[mode]) latency_low[mode] = latency;
          if (latency > latency_high[mode]) latency_high[mode] = latency;
          if (latency != latency_value || latency != FILTER_LATENCY) begin
            note_error($sformatf("output transfer %0d (mode %0d) left %0d cycles after CDEF transfer %0d, which the slice handed on after %0d, so L = %0d (first L seen %0d, required %0d)",
                                 position, mode, cycle - cdef_stamp[source], source, last_take - cdef_stamp[source],
                                 latency, latency_value, FILTER_LATENCY));
          end
          take_source = int'(source);
          take_edge = last_take;
        end else if (take < first_take || take > last_take) begin
          note_error($sformatf("output transfer %0d (mode %0d) left %0d cycles after CDEF transfer %0d: with L = %0d the window unit took it %0d cycles after the pins, but the slice hands it on from %0d to %0d cycles after",
                               position, mode, cycle - cdef_stamp[source], source, FILTER_LATENCY,
                               take - cdef_stamp[source], first_take - cdef_stamp[source],
                               last_take - cdef_stamp[source]));
        end else begin
          latency_bounded++;
        end
      end
    end

    // SUPERBLOCK TIMING
    if (wb_last) begin
      if (cycle - sb_mark > sb_longest) sb_longest = cycle - sb_mark;
      if (geo_sb[position] < SB_MAX) sb_span[geo_sb[position]] = cycle - sb_mark;
      sb_mark = cycle;
    end

    wb_seen++;
    if (wb_seen % wb_count == 0) begin
      tiles_done++;
      take_source = -1;
      tile_last_cycle = cycle;
      tile_last_ns = $realtime;
      sb_done_expected += sb_count;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && wb_valid === 1'b1 && wb_ready) check_output();
  end

  // A transfer that the slice took is never dropped: the output it completes leaves by L + 3 cycles after the
  // last edge at which the slice can hand it on.
  always @(posedge clk) begin
    logic [23:0] source;
    if (rst_n && check_latency && !dual && wb_seen < wb_expected && wb_seen != late_output) begin
      source = wb_mem[wb_seen % wb_count][71:48];
      if (source != NO_INDEX && cdef_stamp_tile[source] == tiles_done + 1 && cdef_stamp_epoch[source] == stream_epoch
          && cdef_later[source] != NEVER && cycle > cdef_later[source] - 1 + FILTER_LATENCY + 3) begin
        note_error($sformatf("output transfer %0d has not left %0d cycles after CDEF transfer %0d that completes its window, which the slice must have handed on %0d cycles after the pins",
                             wb_seen % wb_count, cycle - cdef_stamp[source], source,
                             cdef_later[source] - 1 - cdef_stamp[source]));
        late_output = wb_seen;
      end
    end
  end

  // INTERFACE RULES
  always @(negedge clk) begin
    in_flight = tiles_started > tiles_done;
    if (in_flight) last_busy_cycle = cycle;
    check_quiet = checks_armed && quiet_wanted && cycle >= quiet_from;
    check_closed = checks_armed && !run_set && ($realtime - run_off_ns > 60.0) && !in_flight
                   && cycle - last_busy_cycle > 1;
    check_ready_closed = check_closed && cycle - last_busy_cycle > 16;
  end

  // The readies, wb_valid and the writeback outputs come from registers, so they change only just after a rising
  // edge of clk. The readies and wb_valid also fall with rst_n.
  function automatic void check_port_change(input string name, input bit falls_with_reset, input logic value);
    if (!checks_armed || finished) return;
    if (falls_with_reset && rst_n === 1'b0 && value === 1'b0) return;
    if (clk !== 1'b1 || $realtime - clk_rise_ns > period_ns / 4.0) begin
      note_error($sformatf("%s changed to %b %0.3f ns after the last rising edge of clk", name, value,
                           $realtime - clk_rise_ns));
    end
  endfunction

  always @(cdef_ready) check_port_change("cdef_ready", 1'b1, cdef_ready);
  always @(bnd_ready) check_port_change("bnd_ready", 1'b1, bnd_ready);
  always @(prm_ready) check_port_change("prm_ready", 1'b1, prm_ready);
  always @(wb_valid) check_port_change("wb_valid", 1'b1, wb_valid);
  always @(wb_data or wb_mask or wb_plane or wb_eol or wb_last) check_port_change("wb_data or its sideband", 1'b0, 1'b0);

  // bnd_ready is high only while a tile is in flight and while a started tile still has boundary transfers.
  always @(negedge clk) begin
    if (checks_armed && rst_n === 1'b1 && bnd_ready === 1'b1) begin
      if (tiles_started <= tiles_done) begin
        note_error($sformatf("bnd_ready is high with no tile in flight (%0d tiles started, %0d done)", tiles_started,
                             tiles_done));
      end else if (bnd_sent >= tiles_started * bnd_count) begin
        note_error($sformatf("bnd_ready is high after all %0d boundary transfers of the %0d tiles started",
                             bnd_sent, tiles_started));
      end
    end
  end

  // Ports close as soon as rst_n falls, through the synchronizer's asynchronous
  // assertion; checked half a period later, away from the edge that drives rst_n
  always @(negedge clk) begin
    if (checks_armed && rst_n === 1'b0 && (cdef_ready !== 1'b0 || bnd_ready !== 1'b0 || prm_ready !== 1'b0 || wb_valid !== 1'b0))
      note_error($sformatf("a ready or wb_valid is high while rst_n is low (cdef %b bnd %b prm %b wb_valid %b)", cdef_ready, bnd_ready, prm_ready, wb_valid));
  end

  assert property (@(posedge clk) check_quiet |->
                   cdef_ready === 1'b0 && bnd_ready === 1'b0 && prm_ready === 1'b0 && wb_valid === 1'b0)
    else note_error($sformatf("a ready or wb_valid is high while the main domain is in reset or not committed (cdef %b bnd %b prm %b wb_valid %b)",
                              cdef_ready, bnd_ready, prm_ready, wb_valid));

  assert property (@(posedge clk) check_closed |->
                   !(cdef_valid && cdef_ready) && !(bnd_valid && bnd_ready) && !(prm_valid && prm_ready)
                   && wb_valid !== 1'b1)
    else note_error("a transfer happened while RUN = 0 and no tile is in flight");

  assert property (@(posedge clk) check_ready_closed |->
                   cdef_ready === 1'b0 && bnd_ready === 1'b0 && prm_ready === 1'b0)
    else note_error("a ready is high while RUN = 0 and no tile is in flight");

  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
                   (wb_valid === 1'b1 && wb_ready === 1'b0) |=>
                   (wb_valid === 1'b1 && wb_data === $past(wb_data) && wb_mask === $past(wb_mask)
                    && wb_plane === $past(wb_plane) && wb_eol === $past(wb_eol) && wb_last === $past(wb_last)))
    else note_error("wb_valid, wb_data or the sideband changed before the transfer");

  assert property (@(posedge clk) checks_armed |-> !$isunknown({cdef_ready, bnd_ready, prm_ready, wb_valid}))
    else note_error("a ready or wb_valid is unknown");

  assert property (@(posedge clk) checks_armed && wb_valid === 1'b1 |->
                   !$isunknown({wb_plane, wb_mask, wb_eol, wb_last}))
    else note_error("the writeback sideband is unknown while wb_valid is high");

  // The APB side answers from the sixth pclk edge after presetn rises
  int presetn_high_edges = 0;

  always @(posedge pclk) presetn_high_edges <= presetn ? presetn_high_edges + 1 : 0;

  assert property (@(posedge pclk) apb_armed && presetn_high_edges >= 6 |-> apb_pready === 1'b1)
    else note_error("apb_pready is not 1 six pclk edges after presetn rose");

  // APB ACCESS
  // Register writes take effect at the edge that completes them, so the bench's view follows that edge.
  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      WIDTH_REG[11:2]: width_reg = int'(data[11:0]);
      HEIGHT_REG[11:2]: height_reg = int'(data[12:0]);
      QSET_REG[11:2]: qset_reg = int'(data[1:0]);
      CTRL_REG[11:2]: begin
        run_set = data[0];
        if (!data[0]) run_off_ns = $realtime;
        if (data[8]) begin
          if (geometry_in_range(width_reg, height_reg)) begin
            quiet_wanted = 1'b0;
          end else if (!quiet_wanted) begin
            quiet_wanted = 1'b1;
            quiet_from = cycle + 200;
          end
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_seen_data = apb_prdata;
      apb_seen_error = apb_pslverr;
      apb_end_ns = $realtime;
      if (apb_pwrite && apb_pslverr === 1'b0 && presetn) note_write(apb_paddr, apb_pwdata);
    end
  end

  // One process drives the bus, so that callers stay small after the simulator inlines them. Setup is driven
  // on a falling edge, or at once when the access must start in the first cycle after a reset.
  always begin
    wait (apb_go);
    if (!apb_command_at_once && $realtime != apb_free_ns) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_command_write;
    apb_paddr = apb_command_address;
    apb_pwdata = apb_command_write ? apb_command_data : 32'h0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_wait = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && apb_wait < 16) begin
      apb_wait++;
      @(posedge pclk);
    end
    @(negedge pclk);
    apb_result_data = apb_seen_data;
    apb_result_error = apb_seen_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_ns = $realtime;
    if ($test$plusargs("trace")) $display("TRACE %0.2f apb %s %h %h err %b", $realtime, apb_command_write ? "W" : "R", apb_command_address, apb_command_write ? apb_command_data : apb_result_data, apb_result_error);
    apb_go = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit at_once,
                            output logic [31:0] rdata, output logic error);
    apb_command_write = write;
    apb_command_address = address;
    apb_command_data = wdata;
    apb_command_at_once = at_once;
    apb_go = 1'b1;
    wait (!apb_go);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, 1'b0, unused, error);
    if (error !== expect_error) begin
      note_error($sformatf("write of %h to %h ended with PSLVERR %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error);
    if (error !== 1'b0) note_error($sformatf("read of %h ended with PSLVERR %b", address, error));
    if ($isunknown(data)) note_error($sformatf("read of %h returned %h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      note_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // Status and main-domain fields cross through synchronizers, so they are polled.
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int tries, input string what);
    logic [31:0] data;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < tries; attempt++) begin
      apb_read(address, data);
      if ((data & mask) === (value & mask)) return;
    end
    note_error($sformatf("%s: register %h still reads %h after %0d reads, expected %h under mask %h",
                         what, address, data, tries, value, mask));
  endtask

  // CONFIGURATION
  function automatic bit geometry_in_range(input int width, input int height);
    return width % 8 == 0 && width >= 16 && width <= 2048 && height % 2 == 0 && height >= 16 && height <= 8190;
  endfunction

  function automatic logic [31:0] active_cfg_value(input int width, input int height, input int qset);
    return {2'(qset), 1'b0, 13'(height), 4'b0, 12'(width)};
  endfunction

  task automatic write_config(input int width, input int height, input int qset);
    apb_write(WIDTH_REG, 32'(width), 1'b0);
    apb_write(HEIGHT_REG, 32'(height), 1'b0);
    apb_write(QSET_REG, 32'(qset), 1'b0);
  endtask

  task automatic note_commit();
    sb_done_expected = 0;
    sb_done_known = 1'b1;
  endtask

  task automatic commit_config(input bit run);
    apb_write(CTRL_REG, COMMIT | (run ? RUN : 32'h0), 1'b0);
    note_commit();
    poll_register(CTRL_REG, COMMIT, 32'h0, 60, "commit");
    poll_register(ACTIVE_CFG_REG, 32'hC01F_0FFF, active_cfg_value(width_reg, height_reg, qset_reg), 6,
                  "ACTIVE_CFG after the commit");
  endtask

  task automatic write_run(input bit run);
    apb_write(CTRL_REG, run ? RUN : 32'h0, 1'b0);
  endtask

  // A commit is refused while STATUS.MAIN_RESET still shows the reset, which lags by up to three pclk cycles.
  task automatic commit_after_main_reset();
    logic [31:0] unused;
    logic        error;
    int          tries;
    tries = 0;
    forever begin
      apb_access(1'b1, CTRL_REG, COMMIT | RUN, tries == 0, unused, error);
      tries++;
      if (error === 1'b0) break;
      if (error !== 1'b1 || apb_end_ns - main_release_ns > 50.0) begin
        note_error($sformatf("commit %0.1f ns after rst_n rose ended with PSLVERR %b", apb_end_ns - main_release_ns,
                             error));
        break;
      end
    end
    note_commit();
    poll_register(CTRL_REG, COMMIT, 32'h0, 60, "commit after rst_n");
  endtask

  // BANK LOADS
  function automatic logic [11:0] staged_address(input int index);
    return (index == 0) ? BANK_ADDR_REG : BANK_DATA_REG + 12'(4 * (index - 1));
  endfunction

  task automatic forget_staged(input bit cleared);
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) begin
      staged_word[index] = 32'h0;
      staged_valid[index] = cleared;
    end
  endtask

  // The first write after a START may meet the load still pending, which ends with PSLVERR and no effect.
  task automatic bank_register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          tries;
    if (!bank_request_open) begin
      apb_write(address, data, 1'b0);
      return;
    end
    tries = 0;
    do begin
      apb_access(1'b1, address, data, 1'b0, unused, error);
      tries++;
    end while (error === 1'b1 && tries < 60);
    if (error !== 1'b0) note_error($sformatf("bank load still pending after %0d writes", tries));
    bank_request_open = 1'b0;
  endtask

  task automatic stage_bank_line(input logic [131:0] line);
    logic [31:0] word [5];
    word[0] = {12'b0, line[128:125], 8'b0, line[124:117]};
    word[1] = line[31:0];
    word[2] = line[63:32];
    word[3] = line[95:64];
    word[4] = {11'b0, line[116:96]};
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) begin
      if (!staged_valid[index] || staged_word[index] !== word[index]) begin
        bank_register_write(staged_address(index), word[index]);
        staged_word[index] = word[index];
        staged_valid[index] = 1'b1;
      end
    end
  endtask

  task automatic shadow_bank_line(input logic [131:0] line);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      if (line[125 + lane]) begin
        bank_shadow[lane][line[124:117]] = line[116:0];
        bank_known[lane][line[124:117]] = 1'b1;
      end
    end
  endtask

  task automatic bank_load(input logic [131:0] line);
    stage_bank_line(line);
    bank_register_write(BANK_CTRL_REG, 32'h1);
    bank_request_open = 1'b1;
    shadow_bank_line(line);
  endtask

  task automatic bank_settle();
    if (bank_request_open) poll_register(BANK_CTRL_REG, 32'h1, 32'h0, 60, "bank load");
    bank_request_open = 1'b0;
  endtask

  task automatic load_case_banks();
    /*verilator unroll_disable*/
    for (int line = 0; line < bank_count; line++) bank_load(bank_mem[line]);
    bank_settle();
  endtask

  // RESETS
  task automatic restart_streams();
    cdef_valid = 1'b0;
    bnd_valid = 1'b0;
    prm_valid = 1'b0;
    cdef_posted = 0;
    cdef_sent = 0;
    cdef_shown = -1;
    bnd_posted = 0;
    bnd_sent = 0;
    bnd_shown = -1;
    prm_posted = 0;
    prm_sent = 0;
    prm_shown = -1;
    prm_ahead = 1'b0;
    prm_poison_from = NEVER;
    wb_expected = 0;
    wb_seen = 0;
    tiles_posted = 0;
    tiles_started = 0;
    tiles_done = 0;
    stream_epoch++;
    cdef_waiting = 1'b0;
    take_source = -1;
    late_output = -1;
  endtask

  task automatic main_reset_starts();
    restart_streams();
    quiet_wanted = 1'b1;
    quiet_from = cycle + 16;
    sb_done_known = 1'b0;
  endtask

  task automatic apb_reset_starts();
    run_set = 1'b0;
    run_off_ns = $realtime;
    forget_staged(1'b1);
    bank_request_open = 1'b0;
    width_reg = 0;
    height_reg = 0;
    qset_reg = 0;
  endtask

  // First access right at the release: 1 reads ID, 2 writes WIDTH.
  task automatic first_apb_access(input int kind);
    logic [31:0] data;
    logic        error;
    if (kind == 1) begin
      apb_access(1'b0, ID_REG, 32'h0, 1'b1, data, error);
      if (error !== 1'b0 || data !== ID_VALUE) begin
        note_error($sformatf("first access after presetn: ID read %h with PSLVERR %b", data, error));
      end
    end else if (kind == 2) begin
      apb_access(1'b1, WIDTH_REG, 32'(tile_width), 1'b1, data, error);
      if (error !== 1'b0) note_error("first access after presetn: write of WIDTH ended with PSLVERR");
    end
  endtask

  task automatic pulse_resets(input bit main, input bit apb, input int first_access);
    fork
      begin
        if (main) begin
          rst_n = 1'b0;
          main_reset_starts();
          #(main_reset_ns);
          rst_n = 1'b1;
          main_release_ns = $realtime;
        end
      end
      begin
        if (apb) begin
          presetn = 1'b0;
          apb_reset_starts();
          #(apb_reset_ns);
          presetn = 1'b1;
          apb_release_ns = $realtime;
          first_apb_access(first_access);
        end
      end
    join
  endtask

  // A request written over APB, with the resets starting at an offset from the edge that completes it.
  task automatic request_with_reset(input logic [11:0] address, input logic [31:0] data, input real offset,
                                    input bit main, input bit apb, input int first_access);
    fork
      apb_write(address, data, 1'b0);
      begin
        @(posedge pclk);
        while (!(apb_psel && apb_penable && apb_pready === 1'b1)) @(posedge pclk);
        #(offset);
        pulse_resets(main, apb, first_access);
      end
    join
  endtask

  task automatic start_up();
    main_reset_ns = 64.0 * period_ns;
    if (main_reset_ns < 40.0) main_reset_ns = 40.0;
    forget_staged(1'b1);
    /*verilator unroll_disable*/
    for (int position = 0; position < CDEF_MAX; position++) begin
      cdef_stamp_tile[position] = 0;
      cdef_stamp_epoch[position] = -1;
    end
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int entry = 0; entry < 256; entry++) bank_known[lane][entry] = 1'b0;
    end
    quiet_wanted = 1'b1;
    quiet_from = 16;
    repeat (20) @(posedge clk);
    checks_armed = 1'b1;
    #(100.0);
    presetn = 1'b1;
    apb_release_ns = $realtime;
    @(posedge pclk);
    apb_armed = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    main_release_ns = $realtime;
    repeat (4) @(posedge pclk);
    expect_register(ID_REG, 32'hFFFF_FFFF, ID_VALUE, "ID");
  endtask

  // TILES
  task automatic post_tile();
    tiles_posted++;
    cdef_posted += cdef_count;
    bnd_posted += bnd_count;
    if (prm_ahead) prm_ahead = 1'b0;
    else prm_posted += prm_count;
    wb_expected += wb_count;
    dual_main_ok = 1'b1;
    dual_alt_ok = 1'b1;
    dual_first_miss = -1;
  endtask

  task automatic post_parameters_ahead();
    prm_posted += prm_count;
    prm_ahead = 1'b1;
  endtask

  // Words for a tile that is never sent, so that words left behind by a reset show up in the output.
  task automatic post_poison_parameters();
    prm_poison_from = prm_posted;
    prm_posted += prm_count;
  endtask

  task automatic report_stall(input string what);
    note_error($sformatf("%s: no progress (cdef %0d of %0d, bnd %0d of %0d, prm %0d of %0d, wb %0d of %0d; ready cdef %b bnd %b prm %b, wb_valid %b wb_ready %b)",
                         what, cdef_sent, cdef_posted, bnd_sent, bnd_posted, prm_sent, prm_posted, wb_seen,
                         wb_expected, cdef_ready, bnd_ready, prm_ready, wb_valid, wb_ready));
    finish_bench();
  endtask

  task automatic wait_tiles(input int count, input string what);
    int start;
    int limit;
    start = cycle;
    limit = 30000 + 8 * wb_count;
    while (tiles_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) report_stall(what);
    end
  endtask

  task automatic wait_outputs(input int count, input string what);
    int start;
    start = cycle;
    while (wb_seen < count) begin
      @(posedge clk);
      if (cycle - start > 30000 + 8 * wb_count) report_stall(what);
    end
  endtask

  task automatic check_after_tile(input logic [31:0] status, input logic [31:0] error_bits, input string what);
    repeat (6) @(posedge pclk);
    poll_register(STATUS_REG, STATUS_BITS, status, 8, {what, ": STATUS"});
    expect_register(ERROR_REG, ERROR_BITS, error_bits, {what, ": ERROR"});
    if (sb_done_known) expect_register(SB_DONE_REG, 32'hFFFF, 32'(sb_done_expected), {what, ": SB_DONE"});
  endtask

  // GEOMETRY
  task automatic add_rows(input int plane, input int first, input int last, input int k, input int x, input int w,
                          input bit right, input int sb);
    int origin_row;
    int origin_column;
    int first_column;
    int last_column;
    int transfers;
    int column;
    logic [3:0] mask;
    origin_row = (plane == 0) ? 64 * k : 32 * k;
    origin_column = (plane == 0) ? 64 * x : 32 * x;
    first_column = (plane == 0) ? -3 : -2;
    last_column = (plane == 0) ? (right ? w - 1 : 60) : (right ? w / 2 - 1 : 29);
    transfers = (last_column - first_column + 1 + 3) / 4;
    /*verilator unroll_disable*/
    for (int row = first; row <= last; row++) begin
      /*verilator unroll_disable*/
      for (int transfer = 0; transfer < transfers; transfer++) begin
        column = origin_column + first_column + 4 * transfer;
        /*verilator unroll_disable*/
        for (int sample = 0; sample < 4; sample++) begin
          mask[sample] = column + sample >= 0 && column + sample <= origin_column + last_column;
        end
        if (geo_wb < WB_MAX) begin
          geo_side[geo_wb] = {2'(plane), transfer == transfers - 1, 1'b0, mask};
          geo_row[geo_wb] = origin_row + row;
          geo_column[geo_wb] = column;
          geo_sb[geo_wb] = sb;
        end
        geo_wb++;
      end
    end
  endtask

  task automatic build_geometry(input int width, input int height);
    int columns;
    int rows;
    int h;
    int w;
    int plane;
    int first;
    int last;
    columns = (width + 63) / 64;
    rows = (height + 63) / 64;
    geo_wb = 0;
    geo_cdef = 0;
    geo_bnd = 0;
    geo_sbs = 0;
    /*verilator unroll_disable*/
    for (int position = 0; position < CDEF_MAX; position++) geo_cdef_last[position] = 1'b0;
    /*verilator unroll_disable*/
    for (int position = 0; position < BND_MAX; position++) geo_bnd_last[position] = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < rows; k++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < columns; x++) begin
        h = smaller(64, height - 64 * k);
        w = smaller(64, width - 64 * x);
        if (geo_sbs < SB_MAX) begin
          geo_cdef_first[geo_sbs] = geo_cdef;
          geo_bnd_first[geo_sbs] = (h >= 62) ? geo_bnd : -1;
        end

        geo_cdef += h * w / 4 + h * w / 8;
        if (geo_cdef <= CDEF_MAX) geo_cdef_last[geo_cdef - 1] = 1'b1;

        if (h >= 62) begin
          geo_bnd += ((h > 62) ? 2 : 1) * (w / 4) + 2 * ((h > 62) ? 2 : 1) * (w / 8);
          geo_bnd += 2 * (w / 4) + 4 * (w / 8);
          if (geo_bnd <= BND_MAX) geo_bnd_last[geo_bnd - 1] = 1'b1;
        end

        // main rows of Y, Cb and Cr, then the apron rows in the last superblock row
        /*verilator unroll_disable*/
        for (int pass = 0; pass < 6; pass++) begin
          plane = pass % 3;
          if (pass < 3) begin
            first = (k == 0) ? 0 : ((plane == 0) ? -3 : -2);
            last = (plane == 0) ? smaller(60, h - 1) : smaller(29, h / 2 - 1);
          end else begin
            first = (plane == 0) ? 61 : 30;
            last = (k == rows - 1 && h >= 62) ? ((plane == 0) ? h - 1 : h / 2 - 1) : first - 1;
          end
          add_rows(plane, first, last, k, x, w, x == columns - 1, geo_sbs);
        end
        if (geo_wb <= WB_MAX) geo_side[geo_wb - 1][4] = 1'b1;
        geo_sbs++;
      end
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    /*verilator unroll_disable*/
    for (int index = 0; index < 9; index++) cfg_mem[index] = 32'h0;
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    if (cfg_mem[0] == 32'h0 || $isunknown(cfg_mem[0])) begin
      note_error($sformatf("case %s: cfg.hex is missing or empty", name));
      finish_bench();
    end
    tile_width = int'(cfg_mem[0]);
    tile_height = int'(cfg_mem[1]);
    tile_qset = int'(cfg_mem[2]);
    sb_count = int'(cfg_mem[3]);
    cdef_count = int'(cfg_mem[4]);
    bnd_count = int'(cfg_mem[5]);
    prm_count = int'(cfg_mem[6]);
    bank_count = int'(cfg_mem[7]);
    wb_count = int'(cfg_mem[8]);
    if (cdef_count > CDEF_MAX || bnd_count > BND_MAX || prm_count > PRM_MAX || bank_count > BANK_MAX
        || wb_count > WB_MAX || cdef_count == 0 || prm_count == 0 || wb_count == 0) begin
      note_error($sformatf("case %s: counts out of the bench's range", name));
      finish_bench();
    end
    $readmemh({folder, "cdef.hex"}, cdef_mem);
    if (bnd_count > 0) $readmemh({folder, "bnd.hex"}, bnd_mem);
    $readmemh({folder, "prm.hex"}, prm_mem);
    if (bank_count > 0) $readmemh({folder, "bank.hex"}, bank_mem);
    $readmemh({folder, "wb.hex"}, wb_mem);
    if (bnd_count == 0) bnd_count = 1;
    check_case(name);
    if (cfg_mem[5] == 32'h0) bnd_count = 0;
  endtask

  // The case must agree with the geometry of interface.rst before its data are trusted.
  task automatic check_case(input string name);
    int   cdef_total;
    int   bnd_total;
    int   problems;
    int   mode;
    cdef_total = cdef_count;
    bnd_total = int'(cfg_mem[5]);
    build_geometry(tile_width, tile_height);
    problems = 0;
    if (geo_sbs != sb_count || geo_cdef != cdef_total || geo_bnd != bnd_total || geo_wb != wb_count
        || prm_count != 3 * sb_count) begin
      note_error($sformatf("case %s: counts sb %0d cdef %0d bnd %0d prm %0d wb %0d, geometry gives %0d %0d %0d %0d %0d",
                           name, sb_count, cdef_total, bnd_total, prm_count, wb_count, geo_sbs, geo_cdef, geo_bnd,
                           3 * geo_sbs, geo_wb));
      finish_bench();
    end
    case_errors = '0;
    /*verilator unroll_disable*/
    for (int index = 0; index < cdef_total; index++) begin
      if (cdef_mem[index][40] !== geo_cdef_last[index]) case_errors |= CDEF_LAST_BIT;
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < bnd_total; index++) begin
      if (bnd_mem[index][40] !== geo_bnd_last[index]) case_errors |= BND_LAST_BIT;
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < prm_count; index++) begin
      if (prm_mem[index][120:119] !== 2'(index % 3)) case_errors |= PRM_PLANE_BIT;
      if (prm_mem[index][118:117] === 2'd3) case_errors |= PRM_MODE_BIT;
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < wb_count; index++) begin
      mode = int'(prm_mem[3 * geo_sb[index] + int'(geo_side[index][7:6])][118:117]);
      if (mode == 3) mode = 0;
      if (wb_mem[index][47:40] !== geo_side[index] || wb_mem[index][79:78] !== 2'(mode)) begin
        problems++;
        if (problems <= 3) begin
          note_error($sformatf("case %s: wb.hex line %0d has sideband %h mode %0d, geometry gives %h mode %0d",
                               name, index, wb_mem[index][47:40], wb_mem[index][79:78], geo_side[index], mode));
        end
      end
    end
    $display("case %s: W %0d H %0d QSET %0d, %0d superblocks, %0d CDEF, %0d boundary, %0d parameter, %0d bank and %0d output transfers",
             name, tile_width, tile_height, tile_qset, sb_count, cdef_total, bnd_total, prm_count, bank_count, wb_count);
  endtask

  task automatic load_next_banks(input string name);
    logic [31:0] counts [0:8];
    /*verilator unroll_disable*/
    for (int index = 0; index < 9; index++) counts[index] = 32'h0;
    $readmemh({"tests/cases/", name, "/cfg.hex"}, counts);
    bank_next_count = int'(counts[7]);
    if (bank_next_count == 0 || bank_next_count > BANK_MAX) begin
      note_error($sformatf("case %s: no bank lines", name));
      finish_bench();
    end
    $readmemh({"tests/cases/", name, "/bank.hex"}, bank_next);
  endtask

  // BENCH MODEL
  // Single-stripe arithmetic of plan.rst for superblock (0, 0) of a one-column tile: every row a window reads
  // lies in stripe 0, so the fetch rule reduces to clamping at the picture edges.
  function automatic int fetch(input int plane, input int row, input int column);
    int rows;
    int columns;
    rows = (plane == 0) ? picture_height : picture_height / 2;
    columns = (plane == 0) ? picture_width : picture_width / 2;
    if (row < 0) row = 0;
    if (row > rows - 1) row = rows - 1;
    if (column < 0) column = 0;
    if (column > columns - 1) column = columns - 1;
    return picture[plane][row][column];
  endfunction

  function automatic int classify(input int plane, input int row, input int column);
    int v [5][5];
    int vertical;
    int horizontal;
    int down;
    int up;
    int twice;
    int activity;
    int straight;
    int diagonal;
    int limit;
    int direction;
    int level;
    /*verilator unroll_disable*/
    for (int a = 0; a < 5; a++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 5; b++) v[a][b] = fetch(plane, row + a - 2, column + b - 2);
    end
    vertical = 0;
    horizontal = 0;
    down = 0;
    up = 0;
    /*verilator unroll_disable*/
    for (int i = 1; i <= 3; i++) begin
      /*verilator unroll_disable*/
      for (int j = 1; j <= 3; j++) begin
        twice = 2 * v[i][j];
        vertical += magnitude(twice - v[i-1][j] - v[i+1][j]);
        horizontal += magnitude(twice - v[i][j-1] - v[i][j+1]);
        down += magnitude(twice - v[i-1][j-1] - v[i+1][j+1]);
        up += magnitude(twice - v[i-1][j+1] - v[i+1][j-1]);
      end
    end
    activity = vertical + horizontal;
    straight = magnitude(vertical - horizontal);
    diagonal = magnitude(down - up);
    limit = activity >> 3;
    if (straight <= limit && diagonal <= limit) direction = 0;
    else if (straight >= diagonal && vertical > horizontal) direction = 1;
    else if (straight >= diagonal) direction = 2;
    else direction = 3;
    level = 0;
    /*verilator unroll_disable*/
    for (int step = 0; step < 15; step++) begin
      if (activity >= ACTIVITY_STEP[step]) level++;
    end
    return 16 * direction + level;
  endfunction

  function automatic int weight(input logic [116:0] weights, input int k);
    logic signed [8:0] value;
    value = weights[9*k +: 9];
    return int'(value);
  endfunction

  function automatic int filter_sample(input int plane, input int row, input int column, input int mode,
                                       input logic [116:0] weights);
    int centre;
    int reference;
    int sum;
    int result;
    centre = fetch(plane, row, column);
    if (mode != 1 && mode != 2) return centre;
    sum = 0;
    if (plane == 0) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 12; m++) begin
        sum += weight(weights, m) * (fetch(0, row + LUMA_DY[m], column + LUMA_DX[m])
                                     + fetch(0, row - LUMA_DY[m], column - LUMA_DX[m]) - 2 * centre);
      end
    end else begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 6; m++) begin
        sum += weight(weights, m) * (fetch(plane, row + CHROMA_DY[m], column + CHROMA_DX[m])
                                     + fetch(plane, row - CHROMA_DY[m], column - CHROMA_DX[m]) - 2 * centre);
      end
      reference = fetch(0, 2 * row, 2 * column);
      /*verilator unroll_disable*/
      for (int m = 0; m < 6; m++) begin
        sum += weight(weights, m + 7) * (fetch(0, 2 * row + CHROMA_DY[m], 2 * column + CHROMA_DX[m])
                                         + fetch(0, 2 * row - CHROMA_DY[m], 2 * column - CHROMA_DX[m])
                                         - 2 * reference);
      end
    end
    result = centre + ((sum + 64) >>> 7);
    if (result < 0) result = 0;
    if (result > 1023) result = 1023;
    return result;
  endfunction

  function automatic logic [39:0] model_transfer(input int index, input int qset, input bit count_classes);
    logic [39:0]  data;
    logic [127:0] word;
    logic [116:0] weights;
    int           plane;
    int           mode;
    int           column;
    int           entry;
    int           class_index;
    plane = int'(geo_side[index][7:6]);
    word = prm_mem[plane];
    mode = int'(word[118:117]);
    data = '0;
    /*verilator unroll_disable*/
    for (int sample = 0; sample < 4; sample++) begin
      if (geo_side[index][sample]) begin
        column = geo_column[index] + sample;
        weights = word[116:0];
        if (mode == 1) begin
          class_index = classify(plane, geo_row[index], column);
          entry = 64 * qset + class_index;
          if (count_classes) class_uses[sample][class_index]++;
          if (!bank_known[sample][entry]) begin
            note_error($sformatf("bench model: lane %0d bank entry %0d was never loaded", sample, entry));
          end
          weights = bank_shadow[sample][entry];
        end
        data[10*sample +: 10] = 10'(filter_sample(plane, geo_row[index], column, mode, weights));
      end
    end
    return data;
  endfunction

  task automatic rebuild_first_superblock();
    int h;
    int w;
    int index;
    h = smaller(64, tile_height);
    w = smaller(64, tile_width);
    picture_width = w;
    picture_height = h;
    index = 0;
    /*verilator unroll_disable*/
    for (int row = 0; row < h; row++) begin
      /*verilator unroll_disable*/
      for (int transfer = 0; transfer < w / 4; transfer++) begin
        /*verilator unroll_disable*/
        for (int sample = 0; sample < 4; sample++) begin
          picture[0][row][4*transfer + sample] = int'(cdef_mem[index][10*sample +: 10]);
        end
        index++;
      end
    end
    /*verilator unroll_disable*/
    for (int plane = 1; plane < 3; plane++) begin
      /*verilator unroll_disable*/
      for (int row = 0; row < h / 2; row++) begin
        /*verilator unroll_disable*/
        for (int transfer = 0; transfer < w / 8; transfer++) begin
          /*verilator unroll_disable*/
          for (int sample = 0; sample < 4; sample++) begin
            picture[plane][row][4*transfer + sample] = int'(cdef_mem[index][10*sample +: 10]);
          end
          index++;
        end
      end
    end
  endtask

  // Rows whose windows stay within stripe 0 of superblock (0, 0) are compared with the case, which checks the
  // bench model before it predicts the short tile.
  task automatic check_model_on_case(input string name);
    logic [39:0] data;
    int          compared;
    int          different;
    int          limit;
    rebuild_first_superblock();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 64; index++) class_uses[lane][index] = 0;
    end
    compared = 0;
    different = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < wb_count; index++) begin
      limit = (geo_side[index][7:6] == 2'd0) ? 57 : 27;
      if (geo_sb[index] == 0 && geo_row[index] <= limit) begin
        data = model_transfer(index, tile_qset, 1'b1);
        compared++;
        /*verilator unroll_disable*/
        for (int sample = 0; sample < 4; sample++) begin
          if (geo_side[index][sample] && data[10*sample +: 10] !== wb_mem[index][10*sample +: 10]) begin
            different++;
            if (different <= 3) begin
              note_error($sformatf("bench model disagrees with case %s at output transfer %0d sample %0d (plane %0d row %0d column %0d): model %0d, case %0d",
                                   name, index, sample, geo_side[index][7:6], geo_row[index],
                                   geo_column[index] + sample, data[10*sample +: 10], wb_mem[index][10*sample +: 10]));
            end
          end
        end
      end
    end
    $display("bench model: %0d output transfers of case %s compared, %0d samples differ", compared, name, different);
  endtask

  // SHORT TILE
  function automatic logic [116:0] random_weights();
    logic [116:0] weights;
    /*verilator unroll_disable*/
    for (int k = 0; k < 13; k++) weights[9*k +: 9] = 9'(draw(201) - 100);
    return weights;
  endfunction

  task automatic build_short_tile();
    int index;
    int best;
    int least;
    tile_width = 16;
    tile_height = 16;
    sb_count = 1;
    bank_count = 0;
    build_geometry(tile_width, tile_height);
    cdef_count = geo_cdef;
    bnd_count = 0;
    prm_count = 3;
    wb_count = geo_wb;
    case_errors = '0;
    picture_width = tile_width;
    picture_height = tile_height;
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 3; plane++) begin
      /*verilator unroll_disable*/
      for (int row = 0; row < PICTURE; row++) begin
        /*verilator unroll_disable*/
        for (int column = 0; column < PICTURE; column++) picture[plane][row][column] = 508 + draw(9);
      end
    end
    index = 0;
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 3; plane++) begin
      /*verilator unroll_disable*/
      for (int row = 0; row < ((plane == 0) ? 16 : 8); row++) begin
        /*verilator unroll_disable*/
        for (int transfer = 0; transfer < ((plane == 0) ? 4 : 2); transfer++) begin
          cdef_mem[index] = '0;
          /*verilator unroll_disable*/
          for (int sample = 0; sample < 4; sample++) begin
            cdef_mem[index][10*sample +: 10] = 10'(picture[plane][row][4*transfer + sample]);
          end
          cdef_mem[index][40] = index == cdef_count - 1;
          index++;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 3; plane++) prm_mem[plane] = {7'b0, 2'(plane), 2'd1, random_weights()};
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int entry = 0; entry < 64; entry++) class_uses[lane][entry] = 0;
    end
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 64; entry++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        bank_shadow[lane][64 * short_qset[0] + entry] = '0;
        bank_known[lane][64 * short_qset[0] + entry] = 1'b1;
      end
    end
    /*verilator unroll_disable*/
    for (index = 0; index < wb_count; index++) void'(model_transfer(index, short_qset[0], 1'b1));
    best = -1;
    short_class = 0;
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 64; entry++) begin
      least = class_uses[0][entry];
      /*verilator unroll_disable*/
      for (int lane = 1; lane < 4; lane++) least = smaller(least, class_uses[lane][entry]);
      if (least > best) begin
        best = least;
        short_class = entry;
      end
    end
    $display("short tile: class %0d is used by lanes 0 to 3 %0d, %0d, %0d and %0d times", short_class,
             class_uses[0][short_class], class_uses[1][short_class], class_uses[2][short_class],
             class_uses[3][short_class]);
  endtask

  task automatic load_short_banks();
    logic [131:0] line;
    /*verilator unroll_disable*/
    for (int set = 0; set < 2; set++) begin
      /*verilator unroll_disable*/
      for (int entry = 0; entry < 64; entry++) begin
        if (class_uses[0][entry] + class_uses[1][entry] + class_uses[2][entry] + class_uses[3][entry] > 0) begin
          line = {3'b0, 4'hF, 8'(64 * short_qset[set] + entry), random_weights()};
          bank_load(line);
        end
      end
    end
    bank_settle();
    short_value[0] = bank_shadow[0][64 * short_qset[0] + short_class];
    short_value[1] = random_weights();
    short_state = 0;
  endtask

  task automatic fill_short_expectation(input bit alternative, input int qset);
    logic [79:0] line;
    /*verilator unroll_disable*/
    for (int index = 0; index < wb_count; index++) begin
      line = {2'd1, 6'b0, NO_INDEX, geo_side[index], model_transfer(index, qset, 1'b0)};
      if (alternative) wb_alt[index] = line;
      else wb_mem[index] = line;
    end
  endtask

  task automatic set_swept_entry(input logic [116:0] value);
    for (int lane = 0; lane < 4; lane++) bank_shadow[lane][64 * short_qset[0] + short_class] = value;
  endtask

  task automatic count_lane_differences(input string what);
    int differ [4];
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) differ[lane] = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < wb_count; index++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        if (geo_side[index][lane] && wb_mem[index][10*lane +: 10] !== wb_alt[index][10*lane +: 10]) differ[lane]++;
      end
    end
    $display("short tile, %s: the two expectations differ in %0d, %0d, %0d and %0d samples of lanes 0 to 3", what,
             differ[0], differ[1], differ[2], differ[3]);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      if (differ[lane] == 0) note_error($sformatf("short tile, %s: lane %0d cannot tell the two outcomes apart", what, lane));
    end
  endtask

  task automatic run_short_tile(output int outcome);
    post_tile();
    wait_tiles(tiles_posted, "short tile");
    outcome = dual_main_ok ? 0 : (dual_alt_ok ? 1 : -1);
  endtask

  // SCHEDULE
  // stores.rst: with the input never starved and the output never stalled, a superblock of full height takes the
  // larger of its CDEF transfers and its steps. Its steps take its windows, the rows pushed without output in the
  // first superblock row, and the staging waits of short steps. The last row adds a set-up of 18 cycles of luma
  // apron priming and about 11 of luma priming, for which we allow SETUP_CYCLES. Superblocks of a shorter last row
  // are left out, and the first superblock counts from the first CDEF transfer.
  function automatic int wait_of(input int items, input int floor);
    return (floor > items) ? floor - items : 0;
  endfunction

  // Outside the first column a step that stages a new kept word starts at least 4 cycles after the step before
  // it, and 5 after it when it stages two (a tap word and a chroma word).
  function automatic int staging_waits(input int w, input bit top, input bit last_row, input bit first_column,
                                       input bit last_column);
    int luma_items;
    int chroma_items;
    int items;
    int waits;
    if (first_column) return 0;
    luma_items = last_column ? w / 4 + 1 : 16;
    chroma_items = last_column ? w / 8 + 1 : 8;
    waits = 0;

    // luma steps 1, 3, ..., 61, first rows of kept words
    /*verilator unroll_disable*/
    for (int step = 1; step <= 61; step += 2) begin
      items = (top && step < 3) ? w / 4 : luma_items;
      waits += wait_of(items, 4);
    end

    // Cb and Cr steps, a tap word each and a chroma word in steps 2, 5, ..., 29
    /*verilator unroll_disable*/
    for (int step = 0; step < 32; step++) begin
      items = (top && step < 2) ? w / 8 : chroma_items;
      waits += 2 * wait_of(items, (step % 3 == 2) ? 5 : 4);
    end
    if (last_row) waits += 4 * wait_of(chroma_items, 4);
    return waits;
  endfunction

  task automatic check_schedule();
    int windows [0:SB_MAX-1];
    int columns;
    int rows;
    int h;
    int w;
    int k;
    int x;
    int sb;
    int bound;
    int setup;
    int worst;
    int worst_sb;
    int checked;
    columns = (tile_width + 63) / 64;
    rows = (tile_height + 63) / 64;
    if (sb_count > SB_MAX) begin
      note_error($sformatf("schedule: %0d superblocks, more than the bench keeps", sb_count));
      return;
    end
    /*verilator unroll_disable*/
    for (sb = 0; sb < sb_count; sb++) windows[sb] = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < wb_count; index++) windows[geo_sb[index]]++;
    worst = -NEVER;
    worst_sb = 0;
    checked = 0;
    /*verilator unroll_disable*/
    for (sb = 0; sb < sb_count; sb++) begin
      k = sb / columns;
      x = sb % columns;
      h = smaller(64, tile_height - 64 * k);
      w = smaller(64, tile_width - 64 * x);
      if (h < 64) continue;
      bound = windows[sb] + staging_waits(w, k == 0, k == rows - 1, x == 0, x == columns - 1);
      if (k == 0) bound += 3 * (w / 4) + 4 * (w / 8);
      if (h * w / 4 + h * w / 8 > bound) bound = h * w / 4 + h * w / 8;
      setup = sb_span[sb] - bound;
      checked++;
      if (setup > worst) begin
        worst = setup;
        worst_sb = sb;
      end
      if (setup > SETUP_CYCLES) begin
        note_error($sformatf("superblock (%0d, %0d) took %0d cycles, %0d over the larger of its CDEF transfers and steps (at most %0d allowed)",
                             k, x, sb_span[sb], setup, SETUP_CYCLES));
      end
    end
    $display("schedule: %0d of %0d superblocks checked, at most %0d cycles over the larger of CDEF transfers and steps (superblock (%0d, %0d))",
             checked, sb_count, worst, worst_sb / columns, worst_sb % columns);
  endtask

  // RUNS
  task automatic run_case(input bit latency);
    start_up();
    post_tile();
    load_case_banks();
    write_config(tile_width, tile_height, tile_qset);
    check_latency = latency;
    commit_config(1'b1);
    wait_outputs(wb_count / 8, "first outputs");
    poll_register(STATUS_REG, ACTIVE | TILE_BUSY, ACTIVE | TILE_BUSY, 4, "STATUS during the tile");
    wait_tiles(1, "tile");
    if (latency) check_schedule();
    check_after_tile(ACTIVE, case_errors, "after the tile");
  endtask

  // A second tile of another geometry after a fresh commit, checked as the first
  task automatic run_then_case(input string name);
    restart_streams();
    /*verilator unroll_disable*/
    for (int position = 0; position < CDEF_MAX; position++) cdef_stamp_tile[position] = 0;
    load_case(name);
    load_case_banks();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    post_tile();
    wait_tiles(1, {"tile of ", name});
    check_schedule();
    check_after_tile(ACTIVE, case_errors, {"after the tile of ", name});
  endtask

  task automatic test_workload();
    int lanes;
    /*verilator unroll_disable*/
    for (int mode = 0; mode < 4; mode++) begin
      latency_count[mode] = 0;
      latency_low[mode] = NEVER;
      latency_high[mode] = -1;
    end
    run_case(1'b1);
    /*verilator unroll_disable*/
    for (int mode = 0; mode < 3; mode++) begin
      if (latency_count[mode] > 0) begin
        $display("mode %0d: %0d outputs with L from %0d to %0d", mode, latency_count[mode], latency_low[mode],
                 latency_high[mode]);
      end else begin
        note_error($sformatf("no output of mode %0d was timed", mode));
      end
    end
    $display("latency: %0d of the outputs timed exactly waited in the CDEF slice, up to %0d cycles", latency_held,
             latency_wait_max);
    lanes = $bits(wb_mask);
    $display("FIGURE sb_cycles %0d", (tile_last_cycle - tile_first_cycle + sb_count / 2) / sb_count);
    $display("FIGURE sb_cycles_max %0d", sb_longest);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE latency %0d", latency_value);
    $display("FIGURE tile_start_ns %0d", $rtoi(tile_first_ns));
    $display("FIGURE tile_end_ns %0d", $rtoi(tile_last_ns));
  endtask

  task automatic test_stalls();
    cdef_gap = 30;
    bnd_gap = 30;
    prm_gap = 40;
    wb_stalls = 1'b1;
    run_case(1'b0);
    late_boundary_tiles();
  endtask

  // LATE BOUNDARY ROWS
  // Each boundary transfer in the hold table waits until a given CDEF transfer of its tile has been taken. This
  // moves the boundary writes and the background reads of the stripe-boundary stores against each other.
  task automatic late_boundary_tiles();
    int luma;
    int chroma_row;
    int offset;
    cdef_gap = 0;
    bnd_gap = 0;
    prm_gap = 0;
    cdef_pause = 0;
    bnd_pause = 0;
    prm_pause = 0;
    wb_stalls = 1'b0;
    check_latency = 1'b1;

    // apron rows above the edge against the chroma steps 30 and 31
    restart_streams();
    load_case("small");
    load_case_banks();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    luma = tile_width * tile_height / 4;
    chroma_row = tile_width / 8;
    bnd_holds = 1;
    bnd_hold[0] = bnd_count - 1;
    /*verilator unroll_disable*/
    for (int plane = 0; plane < 2; plane++) begin
      /*verilator unroll_disable*/
      for (int position = 26 * chroma_row; position < 32 * chroma_row; position += 3) begin
        bnd_release[0] = luma + plane * tile_height / 2 * chroma_row + position;
        post_tile();
        wait_tiles(tiles_posted, $sformatf("small tile with its last boundary transfer at CDEF transfer %0d",
                                           bnd_release[0]));
      end
    end
    check_after_tile(ACTIVE, case_errors, "after the late boundary rows of small");

    // tap references of the superblock above against the boundary writes
    restart_streams();
    load_case("rows3");
    load_case_banks();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    offset = -40;
    /*verilator unroll_disable*/
    for (int tile = 0; tile < 4; tile++) begin
      bnd_holds = 0;
      /*verilator unroll_disable*/
      for (int sb = (tile_width + 63) / 64; sb < sb_count; sb++) begin
        if (geo_bnd_first[sb] >= 0 && bnd_holds < HOLD_MAX) begin
          bnd_hold[bnd_holds] = geo_bnd_first[sb];
          bnd_release[bnd_holds] = geo_cdef_first[sb] + offset;
          bnd_holds++;
          offset += 4;
        end
      end
      post_tile();
      wait_tiles(tiles_posted, "rows3 tile with late boundary rows");
    end
    bnd_holds = 0;
    check_after_tile(ACTIVE, case_errors, "after the late boundary rows of rows3");
  endtask

  // BANK LOAD RUN
  task automatic test_bankload();
    logic [131:0] line;
    logic [31:0]  data;
    int           chosen;
    int           score;
    int           best;
    int           entry;
    load_next_banks("bank_b");
    start_up();
    load_case_banks();
    check_model_on_case("bank_a");

    // the bank_b line whose premature use would change the most bank_a outputs
    chosen = 0;
    best = -1;
    /*verilator unroll_disable*/
    for (int index = 0; index < bank_next_count; index++) begin
      line = bank_next[index];
      entry = int'(line[124:117]);
      score = 0;
      if (entry / 64 == tile_qset) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 4; lane++) begin
          if (line[125 + lane] && bank_shadow[lane][entry] !== line[116:0]) score += class_uses[lane][entry % 64];
        end
      end
      if (score > best) begin
        best = score;
        chosen = index;
      end
    end
    line = bank_next[chosen];
    $display("bank load during the tile: entry %0d, lanes %b, %0d uses in the first superblock", line[124:117],
             line[128:125], best);
    stage_bank_line(line);

    post_tile();
    write_config(tile_width, tile_height, tile_qset);
    check_latency = 1'b1;
    commit_config(1'b1);
    wait_outputs(wb_count / 20, "first outputs of bank_a");
    apb_write(BANK_CTRL_REG, 32'h1, 1'b0);
    expect_register(BANK_CTRL_REG, 32'h1, 32'h1, "BANK_CTRL while the tile is in flight");
    poll_register(STATUS_REG, BANK_PENDING | TILE_BUSY, BANK_PENDING | TILE_BUSY, 4, "STATUS.BANK_PENDING during the tile");
    apb_write(BANK_ADDR_REG, 32'h0, 1'b1);
    apb_write(BANK_DATA_REG, ~staged_word[1], 1'b1);
    apb_write(BANK_CTRL_REG, 32'h1, 1'b1);
    expect_register(BANK_ADDR_REG, 32'hF00FF, staged_word[0], "BANK_ADDR after a refused write");
    expect_register(BANK_DATA_REG, 32'hFFFF_FFFF, staged_word[1], "BANK_DATA0 after a refused write");
    if (tiles_done != 0) note_error("the bank_a tile ended before the pending load was checked");
    wait_outputs(wb_count * 3 / 4, "bank_a tile");
    expect_register(STATUS_REG, BANK_PENDING, BANK_PENDING, "STATUS.BANK_PENDING late in the tile");
    wait_tiles(1, "bank_a tile");
    poll_register(BANK_CTRL_REG, 32'h1, 32'h0, 10, "bank load after the tile");
    shadow_bank_line(line);
    check_after_tile(ACTIVE, case_errors, "after bank_a");

    // reload from bank_b
    /*verilator unroll_disable*/
    for (int index = 0; index < bank_next_count; index++) bank_load(bank_next[index]);
    bank_settle();
    load_case("bank_b");
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    post_tile();
    wait_tiles(tiles_posted, "bank_b tile");
    check_after_tile(ACTIVE, case_errors, "after bank_b");
    apb_read(STATUS_REG, data);
    if (data & BANK_CUT) note_error("STATUS.BANK_CUT is set without any presetn");

    // A load that waits for the tile in flight is dropped by presetn and sets BANK_CUT. The staged entry has
    // every coefficient inverted, so the bank_b tiles show whether it was written.
    stage_bank_line({line[131:117], ~line[116:0]});
    post_tile();
    wait_outputs(wb_seen + wb_count / 4, "bank_b tile before presetn");
    apb_write(BANK_CTRL_REG, 32'h1, 1'b0);
    poll_register(STATUS_REG, BANK_PENDING | TILE_BUSY, BANK_PENDING | TILE_BUSY, 4, "STATUS.BANK_PENDING before presetn");
    pulse_resets(1'b0, 1'b1, 1);
    poll_register(STATUS_REG, BANK_CUT | BANK_PENDING, BANK_CUT, 6, "STATUS.BANK_CUT after presetn");
    expect_register(BANK_CTRL_REG, 32'h1, 32'h0, "BANK_CTRL after presetn");
    expect_register(ERROR_REG, ERROR_BITS, case_errors, "ERROR after presetn");
    if (tiles_done == tiles_posted) note_error("the bank_b tile ended before presetn was checked");
    wait_tiles(tiles_posted, "bank_b tile through presetn");
    poll_register(STATUS_REG, STATUS_BITS, BANK_CUT, 10, "STATUS after the tile through presetn");
    write_run(1'b1);
    post_tile();
    wait_tiles(tiles_posted, "bank_b tile after the dropped load");
    check_after_tile(ACTIVE | BANK_CUT, case_errors, "after the dropped load");
    bank_load(line);
    bank_settle();
    poll_register(STATUS_REG, BANK_CUT, 32'h0, 6, "STATUS.BANK_CUT after a completed load");
  endtask

  // ERROR RUN
  task automatic check_register_map();
    logic [31:0] data;
    logic        error;
    logic [11:0] unmapped [7];
    unmapped = '{12'h028, 12'h02C, 12'h044, 12'h048, 12'h100, 12'h800, 12'hFFC};

    expect_register(CTRL_REG, 32'h101, 32'h0, "CTRL after reset");
    poll_register(STATUS_REG, STATUS_BITS, 32'h0, 6, "STATUS after reset");
    expect_register(ERROR_REG, ERROR_BITS, 32'h0, "ERROR after reset");
    expect_register(WIDTH_REG, 32'hFFF, 32'h0, "WIDTH after reset");
    expect_register(HEIGHT_REG, 32'h1FFF, 32'h0, "HEIGHT after reset");
    expect_register(QSET_REG, 32'h3, 32'h0, "QSET after reset");
    expect_register(ACTIVE_CFG_REG, 32'hC01F_0FFF, 32'h0, "ACTIVE_CFG after reset");
    expect_register(BANK_ADDR_REG, 32'hF00FF, 32'h0, "BANK_ADDR after reset");
    expect_register(BANK_CTRL_REG, 32'h1, 32'h0, "BANK_CTRL after reset");
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      expect_register(BANK_DATA_REG + 12'(4 * index), (index == 3) ? 32'h1F_FFFF : 32'hFFFF_FFFF, 32'h0,
                      "BANK_DATA after reset");
    end
    expect_register(SB_DONE_REG, 32'hFFFF, 32'h0, "SB_DONE after reset");

    /*verilator unroll_disable*/
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], 32'h0, 1'b0, data, error);
      if (error !== 1'b1 || data !== 32'h0) begin
        note_error($sformatf("unmapped read of %h gave %h with PSLVERR %b", unmapped[index], data, error));
      end
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end

    /*verilator unroll_disable*/
    for (int low = 1; low < 4; low++) expect_register(12'(low), 32'hFFFF_FFFF, ID_VALUE, "ID at an unaligned address");
    apb_write(WIDTH_REG + 12'h3, 32'h40, 1'b0);
    expect_register(WIDTH_REG, 32'hFFF, 32'h40, "WIDTH written at an unaligned address");

    apb_write(WIDTH_REG, 32'hFFFF_FFFF, 1'b0);
    apb_write(HEIGHT_REG, 32'hFFFF_FFFF, 1'b0);
    apb_write(QSET_REG, 32'hFFFF_FFFF, 1'b0);
    apb_write(BANK_ADDR_REG, 32'hFFFF_FFFF, 1'b0);
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) apb_write(BANK_DATA_REG + 12'(4 * index), 32'hFFFF_FFFF, 1'b0);
    expect_register(WIDTH_REG, 32'hFFF, 32'hFFF, "WIDTH read back");
    expect_register(HEIGHT_REG, 32'h1FFF, 32'h1FFF, "HEIGHT read back");
    expect_register(QSET_REG, 32'h3, 32'h3, "QSET read back");
    expect_register(BANK_ADDR_REG, 32'hF00FF, 32'hF00FF, "BANK_ADDR read back");
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      expect_register(BANK_DATA_REG + 12'(4 * index), (index == 3) ? 32'h1F_FFFF : 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                      "BANK_DATA read back");
    end
    forget_staged(1'b0);
  endtask

  task automatic stream_error_tile(input int kind, input logic [31:0] error_bits, input string what);
    logic [43:0]  keep_cdef_early;
    logic [43:0]  keep_cdef_last;
    logic [43:0]  keep_bnd_last;
    logic [127:0] keep_prm [3];
    int           early;
    early = cdef_count / 3;
    keep_cdef_early = cdef_mem[early];
    keep_cdef_last = cdef_mem[cdef_count - 1];
    keep_bnd_last = bnd_mem[bnd_count - 1];
    /*verilator unroll_disable*/
    for (int index = 0; index < 3; index++) keep_prm[index] = prm_mem[index];

    if (kind[0]) begin
      cdef_mem[early][40] = 1'b1;
      cdef_mem[cdef_count - 1][40] = 1'b0;
    end
    if (kind[1]) bnd_mem[bnd_count - 1][40] = 1'b0;
    if (kind[2]) prm_mem[1][120:119] = 2'd2;
    if (kind[3]) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 3; index++) begin
        if (prm_mem[index][118:117] == 2'd0) prm_mem[index][118:117] = 2'd3;
      end
    end

    post_tile();
    wait_tiles(tiles_posted, what);
    check_after_tile(ACTIVE, case_errors | error_bits, what);

    cdef_mem[early] = keep_cdef_early;
    cdef_mem[cdef_count - 1] = keep_cdef_last;
    bnd_mem[bnd_count - 1] = keep_bnd_last;
    /*verilator unroll_disable*/
    for (int index = 0; index < 3; index++) prm_mem[index] = keep_prm[index];

    commit_config(1'b1);
    expect_register(ERROR_REG, ERROR_BITS, 32'h0, {what, ": ERROR after the commit"});
    expect_register(SB_DONE_REG, 32'hFFFF, 32'h0, {what, ": SB_DONE after the commit"});
  endtask

  // The next tile's data follow a tile in flight without a gap, while RUN = 0 (kind 0), a commit of the same
  // configuration (kind 1) or a load of a bank line with its own contents (kind 2) is written during that tile. The
  // next tile must not start before the tile in flight has ended, and with RUN = 0 not at all.
  task automatic next_tile_behind_request(input int kind);
    string what;
    int    ended;
    what = (kind == 0) ? "RUN = 0" : ((kind == 1) ? "commit" : "bank load");
    post_tile();
    wait_outputs(wb_seen + wb_count / 4, {"tile before a ", what});
    if (kind == 0) write_run(1'b0);
    else if (kind == 1) apb_write(CTRL_REG, COMMIT | RUN, 1'b0);
    else bank_load(bank_mem[0]);
    post_tile();
    wait_tiles(tiles_posted - 1, {"tile with a ", what, " behind it"});
    ended = tile_last_cycle;
    if (kind == 1) note_commit();
    if (kind == 0) begin
      repeat (300) @(posedge clk);
      if (tiles_started != tiles_posted - 1) note_error("the next tile started with RUN = 0");
      poll_register(STATUS_REG, ACTIVE | TILE_BUSY, 32'h0, 10, "STATUS.ACTIVE after RUN = 0");
      write_run(1'b1);
    end
    wait_tiles(tiles_posted, {"tile behind a ", what});
    if (tile_first_cycle <= ended) begin
      note_error($sformatf("the tile behind a %s started %0d cycles before the tile in flight ended", what,
                           ended - tile_first_cycle));
    end
    if (kind == 1) poll_register(CTRL_REG, COMMIT, 32'h0, 10, "commit behind a tile");
    if (kind == 2) bank_settle();
    check_after_tile(ACTIVE, case_errors, {"after the tile behind a ", what});
  endtask

  task automatic test_errors();
    int widths [6];
    int heights [6];
    bit off_unit;
    widths = '{8, 20, 2056, 64, 64, 64};
    heights = '{64, 64, 64, 15, 0, 8192};
    start_up();
    check_register_map();
    load_case_banks();

    // out-of-range geometry keeps every ready low
    post_tile();
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      write_config(widths[index], heights[index] % 8192, tile_qset);
      commit_config(1'b1);
      repeat (300) @(posedge clk);
      if (tiles_started != 0) note_error($sformatf("a tile started with W %0d H %0d", widths[index], heights[index]));
    end
    write_config(tile_width, tile_height, tile_qset);
    check_latency = 1'b1;
    commit_config(1'b1);
    wait_tiles(1, "tile after the out-of-range commits");
    check_after_tile(ACTIVE, case_errors, "clean tile");

    // commit while a tile is in flight
    post_tile();
    wait_outputs(wb_seen + wb_count / 4, "tile before the commit");
    apb_write(QSET_REG, 32'((tile_qset + 1) % 4), 1'b0);
    apb_write(CTRL_REG, COMMIT | RUN, 1'b0);
    expect_register(CTRL_REG, COMMIT | RUN, COMMIT | RUN, "CTRL with a commit pending");
    apb_write(WIDTH_REG, 32'h10, 1'b1);
    apb_write(HEIGHT_REG, 32'h10, 1'b1);
    apb_write(QSET_REG, 32'h0, 1'b1);
    apb_write(CTRL_REG, RUN, 1'b1);
    expect_register(WIDTH_REG, 32'hFFF, 32'(tile_width), "WIDTH after a refused write");
    expect_register(QSET_REG, 32'h3, 32'((tile_qset + 1) % 4), "QSET after a refused write");
    poll_register(STATUS_REG, COMMIT_PENDING | TILE_BUSY, COMMIT_PENDING | TILE_BUSY, 4,
                  "STATUS.COMMIT_PENDING during the tile");
    if (tiles_done != 1) note_error("the tile ended before the pending commit was checked");
    wait_tiles(2, "tile with a pending commit");
    poll_register(CTRL_REG, COMMIT, 32'h0, 10, "commit after the tile");
    note_commit();
    poll_register(ACTIVE_CFG_REG, 32'hC01F_0FFF, active_cfg_value(tile_width, tile_height, qset_reg), 6,
                  "ACTIVE_CFG after the delayed commit");
    repeat (6) @(posedge pclk);
    expect_register(SB_DONE_REG, 32'hFFFF, 32'h0, "SB_DONE after the delayed commit");
    apb_write(QSET_REG, 32'(tile_qset), 1'b0);
    commit_config(1'b1);
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) next_tile_behind_request(kind);

    // stream errors, one at a time and together
    off_unit = 1'b0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 3; index++) off_unit |= prm_mem[index][118:117] == 2'd0;
    if (!off_unit) note_error("case has no unit that is off in superblock 0");
    stream_error_tile(1, CDEF_LAST_BIT, "misplaced cdef_last");
    stream_error_tile(2, BND_LAST_BIT, "missing bnd_last");
    stream_error_tile(4, PRM_PLANE_BIT, "wrong plane field");
    stream_error_tile(8, PRM_MODE_BIT, "mode 3 on an off unit");
    stream_error_tile(15, STREAM_BITS, "all four stream errors");
  endtask

  // IDLE RUN
  task automatic test_idle();
    real idle_start;
    start_up();
    post_tile();
    load_case_banks();
    write_config(tile_width, tile_height, tile_qset);
    check_latency = 1'b1;
    commit_config(1'b1);
    wait_outputs(wb_count / 4, "first tile");
    poll_register(STATUS_REG, ACTIVE | TILE_BUSY, ACTIVE | TILE_BUSY, 4, "STATUS during the first tile");
    post_parameters_ahead();
    write_run(1'b0);
    wait_tiles(1, "first tile");
    poll_register(STATUS_REG, ACTIVE | TILE_BUSY, 32'h0, 10, "STATUS.ACTIVE after RUN = 0");

    post_tile();
    repeat (20) @(negedge pclk);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    while ($realtime - idle_start < 10000.0) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (tiles_started != 1 || cdef_sent != cdef_count) note_error("the second tile moved while RUN = 0");
    expect_register(STATUS_REG, ACTIVE | TILE_BUSY, 32'h0, "STATUS at the end of the idle stretch");

    write_run(1'b1);
    wait_tiles(2, "second tile");
    check_after_tile(ACTIVE, case_errors, "after the second tile");
  endtask

  // RESET RUN
  task automatic mid_traffic_resets();
    // rst_n alone
    post_tile();
    post_poison_parameters();
    wait_outputs(wb_count / 2, "tile before rst_n");
    pulse_resets(1'b1, 1'b0, 0);
    post_tile();
    commit_after_main_reset();
    wait_tiles(1, "tile after rst_n");
    check_after_tile(ACTIVE, case_errors, "after rst_n in mid-traffic");
    expect_register(WIDTH_REG, 32'hFFF, 32'(tile_width), "WIDTH kept through rst_n");
    expect_register(HEIGHT_REG, 32'h1FFF, 32'(tile_height), "HEIGHT kept through rst_n");
    expect_register(QSET_REG, 32'h3, 32'(tile_qset), "QSET kept through rst_n");

    // presetn alone: the tile in flight finishes
    post_tile();
    wait_outputs(wb_seen + wb_count / 2, "tile before presetn");
    pulse_resets(1'b0, 1'b1, 1);
    expect_register(CTRL_REG, 32'h101, 32'h0, "CTRL after presetn");
    expect_register(WIDTH_REG, 32'hFFF, 32'h0, "WIDTH after presetn");
    expect_register(QSET_REG, 32'h3, 32'h0, "QSET after presetn");
    expect_register(BANK_ADDR_REG, 32'hF00FF, 32'h0, "BANK_ADDR after presetn");
    expect_register(ERROR_REG, ERROR_BITS, case_errors, "ERROR after presetn");
    expect_register(ACTIVE_CFG_REG, 32'hC01F_0FFF, active_cfg_value(tile_width, tile_height, tile_qset),
                    "ACTIVE_CFG kept through presetn");
    wait_tiles(2, "tile in flight through presetn");
    poll_register(STATUS_REG, ACTIVE | TILE_BUSY, 32'h0, 10, "STATUS.ACTIVE after presetn");
    write_run(1'b1);
    post_tile();
    wait_tiles(3, "tile after presetn");
    check_after_tile(ACTIVE, case_errors, "after presetn in mid-traffic");
    write_config(tile_width, tile_height, tile_qset);

    // rst_n long enough to read its status
    post_tile();
    wait_outputs(wb_seen + wb_count / 3, "tile before the long rst_n");
    rst_n = 1'b0;
    main_reset_starts();
    poll_register(STATUS_REG, MAIN_RESET, MAIN_RESET, 6, "STATUS.MAIN_RESET during rst_n");
    apb_write(CTRL_REG, COMMIT | RUN, 1'b1);
    apb_write(BANK_CTRL_REG, 32'h1, 1'b1);
    expect_register(CTRL_REG, 32'h101, RUN, "CTRL after a refused commit");
    expect_register(BANK_CTRL_REG, 32'h1, 32'h0, "BANK_CTRL after a refused start");
    expect_register(ACTIVE_CFG_REG, 32'hC01F_0FFF, 32'h0, "ACTIVE_CFG during rst_n");
    expect_register(ERROR_REG, STREAM_BITS, 32'h0, "ERROR during rst_n");
    rst_n = 1'b1;
    main_release_ns = $realtime;
    post_tile();
    commit_after_main_reset();
    wait_tiles(1, "tile after the long rst_n");
    check_after_tile(ACTIVE, case_errors, "after the long rst_n");

    // rst_n with writeback stalled
    post_tile();
    wait_outputs(wb_count / 4, "tile before the stall");
    check_latency = 1'b0;
    wb_hold = 1'b1;
    repeat (400) @(posedge clk);
    pulse_resets(1'b1, 1'b0, 0);
    post_tile();
    commit_after_main_reset();
    repeat (300) @(posedge clk);
    wb_hold = 1'b0;
    wait_tiles(1, "tile after rst_n with writeback stalled");
    check_latency = 1'b1;
    check_after_tile(ACTIVE, case_errors, "after rst_n with writeback stalled");

    // rst_n while idle
    post_tile();
    wait_outputs(wb_count / 4, "tile before idle");
    post_poison_parameters();
    write_run(1'b0);
    wait_tiles(tiles_posted, "tile before idle");
    poll_register(STATUS_REG, ACTIVE, 32'h0, 10, "STATUS.ACTIVE before the idle rst_n");
    repeat (200) @(posedge clk);
    pulse_resets(1'b1, 1'b0, 0);
    post_tile();
    commit_after_main_reset();
    wait_tiles(1, "tile after rst_n while idle");
    check_after_tile(ACTIVE, case_errors, "after rst_n while idle");

    // both in mid-traffic
    post_tile();
    post_poison_parameters();
    wait_outputs(wb_count / 2, "tile before both resets");
    pulse_resets(1'b1, 1'b1, 2);
    write_config(tile_width, tile_height, tile_qset);
    post_tile();
    commit_config(1'b1);
    wait_tiles(1, "tile after both resets");
    check_after_tile(ACTIVE, case_errors, "after both resets");
  endtask

  // BANK FLAGS THROUGH RESETS
  function automatic logic [131:0] entry_line(input int entry, input logic [116:0] weights);
    return {3'b0, 4'hF, 8'(entry), weights};
  endfunction

  task automatic forget_entry(input int entry);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) bank_known[lane][entry] = 1'b0;
  endtask

  // pulse_resets releases presetn 3.5 ns before rst_n. Here both are held for the longer minimum, so that each
  // meets its own minimum while the other is low.
  task automatic both_resets_together(input string what);
    rst_n = 1'b0;
    presetn = 1'b0;
    main_reset_starts();
    apb_reset_starts();
    #((main_reset_ns > apb_reset_ns) ? main_reset_ns : apb_reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    main_release_ns = $realtime;
    apb_release_ns = $realtime;
    poll_register(STATUS_REG, STATUS_BITS, 32'h0, 8, {what, ": STATUS"});
    expect_register(ERROR_REG, ERROR_BITS, 32'h0, {what, ": ERROR"});
  endtask

  // The writeback is ready one cycle in five, so a bank load waits for the tile.
  task automatic start_slow_tile(input string what);
    int started;
    int start;
    started = tiles_started;
    start = cycle;
    wb_every = 5;
    post_tile();
    while (tiles_started == started) begin
      @(posedge clk);
      if (cycle - start > 30000) report_stall(what);
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic expect_flags(input logic [31:0] status, input logic [31:0] error_bits, input string what,
                              input bit error_first = 1'b0);
    logic [31:0] status_seen;
    logic [31:0] error_seen;
    if (error_first) apb_read(ERROR_REG, error_seen);
    apb_read(STATUS_REG, status_seen);
    if (!error_first) apb_read(ERROR_REG, error_seen);
    status_seen &= STATUS_BITS;
    error_seen &= ERROR_BITS;
    $display("%s: STATUS %h, ERROR %h", what, status_seen[7:0], error_seen[11:0]);
    if (status_seen !== status || error_seen !== error_bits) begin
      note_error($sformatf("%s: STATUS reads %h and ERROR %h, expected %h and %h", what, status_seen[7:0],
                           error_seen[11:0], status[7:0], error_bits[11:0]));
    end
  endtask

  task automatic start_on_slow_tile(input int entry, input logic [116:0] weights, input string what);
    start_slow_tile({"tile before ", what});
    stage_bank_line(entry_line(entry, weights));
    apb_write(BANK_CTRL_REG, 32'h1, 1'b0);
  endtask

  task automatic cut_by_presetn(input string what);
    poll_register(STATUS_REG, BANK_PENDING | TILE_BUSY, BANK_PENDING | TILE_BUSY, 4, {what, ": STATUS.BANK_PENDING"});
    pulse_resets(1'b0, 1'b1, 0);
    poll_register(STATUS_REG, BANK_CUT | BANK_PENDING | TILE_BUSY, BANK_CUT | TILE_BUSY, 6,
                  {what, ": STATUS.BANK_CUT after presetn alone"});
    expect_register(BANK_CTRL_REG, 32'h1, 32'h0, {what, ": BANK_CTRL after presetn alone"});
    expect_register(ERROR_REG, BANK_ABORT | COMMIT_ABORT, 32'h0, {what, ": ERROR after presetn alone"});
  endtask

  task automatic aborted_by_main_reset(input int entry, input string what);
    repeat (4) @(posedge pclk);
    expect_register(BANK_CTRL_REG, 32'h1, 32'h1, {what, ": BANK_CTRL before rst_n alone"});
    if (tiles_done == tiles_posted) note_error({what, ": the tile ended before rst_n"});
    pulse_resets(1'b1, 1'b0, 0);
    wb_every = 0;
    forget_entry(entry);
  endtask

  // The first reset is released phase ns after a rising pclk edge, and the second falls gap ns after that release.
  task automatic reset_after_release(input bit cut, input real gap, input real phase, input logic [116:0] old_weights,
                                     input logic [116:0] new_weights);
    string what;
    real   lead;
    real   edge_ns;
    real   release_ns;
    real   fall_ns;
    what = cut ? $sformatf("cut load, rst_n alone %0.1f ns after presetn", gap)
               : $sformatf("aborted load, presetn alone %0.1f ns after rst_n", gap);
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    start_on_slow_tile(cut ? 0 : 5, new_weights, what);
    if (cut) begin
      poll_register(STATUS_REG, BANK_PENDING | TILE_BUSY, BANK_PENDING | TILE_BUSY, 4, {what, ": STATUS.BANK_PENDING"});
    end else begin
      repeat (4) @(posedge pclk);
      expect_register(BANK_CTRL_REG, 32'h1, 32'h1, {what, ": BANK_CTRL before rst_n"});
    end
    if (tiles_done == tiles_posted) note_error({what, ": the tile ended before the first reset"});

    // first reset, then the other alone
    lead = phase - (cut ? apb_reset_ns : main_reset_ns);
    while (lead < 0.0) lead += 10.0;
    @(posedge pclk);
    edge_ns = $realtime;
    #(lead);
    pulse_resets(!cut, cut, 0);
    release_ns = cut ? apb_release_ns : main_release_ns;
    #(gap);
    fall_ns = $realtime;
    pulse_resets(cut, !cut, 0);
    wb_every = 0;
    if (!cut) forget_entry(5);
    what = $sformatf("%s (measured %0.2f ns, release %0.2f ns after a pclk edge)", what, fall_ns - release_ns,
                     release_ns - edge_ns - 10.0 * $floor((release_ns - edge_ns) / 10.0));

    // flag kept, then cleared
    if (cut) begin
      repeat (10) @(posedge pclk);
      poll_register(STATUS_REG, MAIN_RESET, 32'h0, 6, {what, ": STATUS.MAIN_RESET"});
      expect_flags(BANK_CUT, 32'h0, what);
      bank_load(entry_line(0, old_weights));
      bank_settle();
      poll_register(STATUS_REG, BANK_CUT, 32'h0, 6, {what, ": STATUS.BANK_CUT after a completed load"});
    end else begin
      repeat (8) @(posedge pclk);
      expect_flags(32'h0, BANK_ABORT, what);
      apb_write(ERROR_REG, BANK_ABORT, 1'b0);
      expect_register(ERROR_REG, ERROR_BITS, 32'h0, {what, ": ERROR after writing 1 to BANK_ABORT"});
    end
  endtask

  // SAME RESET AGAIN
  function automatic real extra_width();
    flag_random = next_random(flag_random);
    return 0.001 * (flag_random % 2001);
  endfunction

  task automatic reset_alone(input bit main, input real width);
    if (main) begin
      rst_n = 1'b0;
      main_reset_starts();
      #(width);
      rst_n = 1'b1;
      main_release_ns = $realtime;
    end else begin
      presetn = 1'b0;
      apb_reset_starts();
      #(width);
      presetn = 1'b1;
      apb_release_ns = $realtime;
    end
  endtask

  // The reset that dropped the load comes again, alone, gap ns after the other reset alone rose. The middle reset
  // is up to 2 ns longer than its minimum, which moves its release against the clock that samples it.
  task automatic reset_again_after_other(input bit cut, input real gap, input logic [116:0] old_weights,
                                         input logic [116:0] new_weights);
    string what;
    int    entry;
    real   phase;
    string clock_name;
    entry = cut ? 0 : 5;
    clock_name = cut ? "clk" : "pclk";
    what = cut ? $sformatf("cut load, presetn alone again %0.1f ns after rst_n alone", gap)
               : $sformatf("aborted load, rst_n alone again %0.1f ns after presetn alone", gap);

    // clean start
    both_resets_together({what, ": both resets first"});
    load_case_banks();
    bank_load(entry_line(0, old_weights));
    bank_load(entry_line(5, old_weights));
    bank_settle();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    start_on_slow_tile(entry, new_weights, what);
    repeat (4) @(posedge pclk);
    expect_register(BANK_CTRL_REG, 32'h1, 32'h1, {what, ": BANK_CTRL while the tile is in flight"});
    if (tiles_done == tiles_posted) note_error({what, ": the tile ended before the first reset"});

    // flag set by the first reset
    if (cut) begin
      reset_alone(1'b0, apb_reset_ns + extra_width());
      poll_register(STATUS_REG, BANK_CUT | BANK_PENDING | TILE_BUSY, BANK_CUT | TILE_BUSY, 6,
                    {what, ": STATUS after the first presetn"});
    end else begin
      reset_alone(1'b1, main_reset_ns);
      wb_every = 0;
      forget_entry(5);
      repeat (8) @(posedge pclk);
      expect_register(ERROR_REG, ERROR_BITS, BANK_ABORT, {what, ": ERROR after the first rst_n"});
    end

    // the other reset, then the first again
    reset_alone(cut, (cut ? main_reset_ns : apb_reset_ns) + extra_width());
    phase = $realtime - (cut ? clk_rise_ns : pclk_rise_ns);
    #(gap);
    reset_alone(!cut, cut ? apb_reset_ns : main_reset_ns);
    wb_every = 0;
    what = $sformatf("%s (release %0.2f ns after a %s edge)", what, phase, clock_name);

    // flag kept, then cleared
    repeat (10) @(posedge pclk);
    if (cut) begin
      expect_flags(BANK_CUT, 32'h0, what);
      bank_load(entry_line(0, old_weights));
      bank_settle();
      poll_register(STATUS_REG, BANK_CUT, 32'h0, 6, {what, ": STATUS.BANK_CUT after a completed load"});
    end else begin
      expect_flags(32'h0, BANK_ABORT, what, 1'b1);
      apb_write(ERROR_REG, BANK_ABORT, 1'b0);
      expect_register(ERROR_REG, ERROR_BITS, 32'h0, {what, ": ERROR after writing 1 to BANK_ABORT"});
    end
  endtask

  task automatic bank_flags_through_resets();
    logic [116:0] old_weights;
    logic [116:0] new_weights;
    int unsigned  state;
    real          gaps [6];
    real          phases [6];
    real          cut_gaps [8];
    real          abort_gaps [9];

    // Drawn from a state of their own, so that the short tile's picture does not move.
    state = 32'h2468_ACE1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 13; k++) begin
      state = next_random(state);
      old_weights[9*k +: 9] = 9'(int'(state % 201) - 100);
    end
    new_weights = ~old_weights;
    check_latency = 1'b0;

    // presetn alone drops a waiting load, then rst_n alone
    both_resets_together("both resets before the cut load");
    load_case_banks();
    bank_load(entry_line(0, old_weights));
    bank_load(entry_line(5, old_weights));
    bank_settle();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    start_on_slow_tile(0, new_weights, "the cut load");
    cut_by_presetn("cut load");
    if (tiles_done == tiles_posted) note_error("cut load: the tile ended before presetn was checked");
    wait_tiles(tiles_posted, "tile through presetn alone");
    wb_every = 0;
    poll_register(STATUS_REG, STATUS_BITS, BANK_CUT, 10, "cut load: STATUS after the tile");
    pulse_resets(1'b1, 1'b0, 0);
    repeat (10) @(posedge pclk);
    poll_register(STATUS_REG, MAIN_RESET, 32'h0, 6, "cut load: STATUS.MAIN_RESET after rst_n alone");
    expect_flags(BANK_CUT, 32'h0, "cut load, then rst_n alone");
    bank_load(entry_line(0, old_weights));
    bank_settle();
    poll_register(STATUS_REG, BANK_CUT, 32'h0, 6, "cut load: STATUS.BANK_CUT after a completed load");

    // rst_n alone drops a waiting load, then presetn alone
    both_resets_together("both resets before the aborted load");
    load_case_banks();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    start_on_slow_tile(5, new_weights, "the aborted load");
    aborted_by_main_reset(5, "aborted load");
    repeat (8) @(posedge pclk);
    expect_register(ERROR_REG, ERROR_BITS, BANK_ABORT, "aborted load: ERROR after rst_n alone");
    expect_register(BANK_CTRL_REG, 32'h1, 32'h0, "aborted load: BANK_CTRL after rst_n alone");
    poll_register(STATUS_REG, MAIN_RESET, 32'h0, 6, "aborted load: STATUS.MAIN_RESET after rst_n alone");
    while ($realtime < main_release_ns + 200.0) @(posedge pclk);
    pulse_resets(1'b0, 1'b1, 0);
    repeat (8) @(posedge pclk);
    expect_flags(32'h0, BANK_ABORT, "aborted load, then presetn alone");
    apb_write(ERROR_REG, BANK_ABORT, 1'b0);
    expect_register(ERROR_REG, ERROR_BITS, 32'h0, "aborted load: ERROR after writing 1 to BANK_ABORT");

    // one reset alone soon after the other's release
    gaps = '{0.5, 2.0, 5.0, 10.0, 20.0, 45.0};
    phases = '{1.37, 6.21, 8.9, 4.4, 7.3, 2.2};
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      reset_after_release(1'b1, gaps[index], phases[index], old_weights, new_weights);
      reset_after_release(1'b0, gaps[index], phases[(index + 3) % 6], old_weights, new_weights);
    end

    // the first reset again, soon after the other's release
    cut_gaps = '{0.3, 0.7, 1.0, 1.2, 1.8, 2.5, 30.0, 45.0};
    abort_gaps = '{0.3, 2.0, 5.0, 10.0, 18.0, 22.0, 25.0, 30.0, 45.0};
    /*verilator unroll_disable*/
    foreach (cut_gaps[index]) reset_again_after_other(1'b1, cut_gaps[index], old_weights, new_weights);
    /*verilator unroll_disable*/
    foreach (abort_gaps[index]) reset_again_after_other(1'b0, abort_gaps[index], old_weights, new_weights);

    // both flags set, then both resets together
    bank_load(entry_line(5, old_weights));
    bank_settle();
    write_config(tile_width, tile_height, tile_qset);
    commit_config(1'b1);
    start_on_slow_tile(0, new_weights, "both flags");
    cut_by_presetn("both flags");
    stage_bank_line(entry_line(5, new_weights));
    apb_write(BANK_CTRL_REG, 32'h1, 1'b0);
    aborted_by_main_reset(5, "both flags");
    repeat (10) @(posedge pclk);
    poll_register(STATUS_REG, MAIN_RESET, 32'h0, 6, "both flags: STATUS.MAIN_RESET after rst_n alone");
    expect_flags(BANK_CUT, BANK_ABORT, "cut load and aborted load");
    both_resets_together("both flags, then both resets");

    // the block works again
    bank_load(entry_line(5, old_weights));
    bank_settle();
    write_config(tile_width, tile_height, tile_qset);
    check_latency = 1'b1;
    commit_config(1'b1);
    post_tile();
    wait_tiles(tiles_posted, "tile after the bank flags");
    check_after_tile(ACTIVE, case_errors, "after the bank flags");
  endtask

  task automatic note_written(input bit written, input real offset, input string what);
    if (written) begin
      if (first_written_ns < 0.0) first_written_ns = offset;
    end else if (first_written_ns >= 0.0 && offset > first_written_ns + 10.0) begin
      note_error($sformatf("%s at %0.2f ns: the request was lost although it stood at %0.2f ns", what, offset,
                           first_written_ns));
    end
  endtask

  task automatic note_clear(input bit clear, input real offset, input string what);
    if (clear) begin
      if (first_clear_ns < 0.0) first_clear_ns = offset;
    end else if (first_clear_ns >= 0.0 && offset > first_clear_ns + 10.0) begin
      note_error($sformatf("%s at %0.2f ns: flagged although it was complete at %0.2f ns", what, offset,
                           first_clear_ns));
    end
  endtask

  task automatic measure_pending(input bit bank, output int length);
    logic [31:0] data;
    int          reads;
    if (bank) begin
      stage_bank_line({3'b0, 4'hF, 8'(64 * short_qset[0] + short_class), short_value[short_state]});
      apb_write(BANK_CTRL_REG, 32'h1, 1'b0);
    end else begin
      apb_write(CTRL_REG, COMMIT | RUN, 1'b0);
    end
    reads = 0;
    do begin
      apb_read(bank ? BANK_CTRL_REG : CTRL_REG, data);
      reads++;
    end while ((data & (bank ? 32'h1 : COMMIT)) != 0 && reads < 40);
    length = 2 * reads;
    $display("%s request: pending for at most %0d pclk cycles", bank ? "bank load" : "commit", length);
  endtask

  task automatic bank_experiment(input bit main, input bit apb, input int step, input real offset, input string what);
    logic [31:0] error_bits;
    logic [31:0] status;
    int          target;
    int          outcome;
    bit          written;
    target = 1 - short_state;
    stage_bank_line({3'b0, 4'hF, 8'(64 * short_qset[0] + short_class), short_value[target]});
    request_with_reset(BANK_CTRL_REG, 32'h1, offset, main, apb, 1 + step % 2);
    bank_request_open = 1'b0;

    if (main && !apb) begin
      post_tile();
      commit_after_main_reset();
    end else if (apb && !main) begin
      if (step % 2 == 1) expect_register(WIDTH_REG, 32'hFFF, 32'(tile_width), "WIDTH written in the first cycle");
      write_run(1'b1);
      post_tile();
    end else begin
      write_config(tile_width, tile_height, short_qset[0]);
      post_tile();
      commit_config(1'b1);
    end
    wait_tiles(tiles_posted, {what, " short tile"});
    outcome = dual_main_ok ? 0 : (dual_alt_ok ? 1 : -1);
    expect_register(BANK_CTRL_REG, 32'h1, 32'h0, {what, ": BANK_CTRL"});
    apb_read(ERROR_REG, error_bits);
    apb_read(STATUS_REG, status);
    written = outcome == target;
    $display("%s at %0.2f ns: outcome %0d of target %0d, ERROR %h, STATUS %h", what, offset, outcome, target,
             error_bits, status);

    if ((status & (TILE_BUSY | COMMIT_PENDING | BANK_PENDING | MAIN_RESET)) != 0) begin
      note_error($sformatf("%s at %0.2f ns: STATUS reads %h with no tile in flight and nothing pending", what, offset,
                           status));
    end
    if (outcome < 0) begin
      note_error($sformatf("%s at %0.2f ns: the short tile matches neither the old nor the new bank entry", what,
                           offset));
    end else begin
      note_written(written, offset, what);
    end
    if (main && !apb) begin
      if (!written && (error_bits & BANK_ABORT) == 0) begin
        note_error($sformatf("%s at %0.2f ns: the load was lost without BANK_ABORT", what, offset));
      end
      if (step == 0 && (error_bits & BANK_ABORT) == 0) begin
        note_error($sformatf("%s at %0.2f ns: rst_n fell while the load was pending, but BANK_ABORT is clear", what,
                             offset));
      end
      note_clear((error_bits & BANK_ABORT) == 0, offset, what);
      if (status & BANK_CUT) note_error($sformatf("%s at %0.2f ns: BANK_CUT set by rst_n", what, offset));
    end
    if (apb && !main) begin
      if (outcome >= 0 && ((status & BANK_CUT) != 0) == written) begin
        note_error($sformatf("%s at %0.2f ns: entry %s but BANK_CUT is %0d", what, offset,
                             written ? "written" : "untouched", (status & BANK_CUT) != 0));
      end
      if ((error_bits & (BANK_ABORT | COMMIT_ABORT)) != 0) begin
        note_error($sformatf("%s at %0.2f ns: ERROR reads %h after presetn", what, offset, error_bits));
      end
    end
    if (step >= sweep_length + 2 && (!written || (main && !apb && (error_bits & BANK_ABORT) != 0))) begin
      note_error($sformatf("%s at %0.2f ns: the load was not complete %0d pclk cycles after it was requested", what,
                           offset, step));
    end

    if (error_bits & (BANK_ABORT | COMMIT_ABORT)) begin
      apb_write(ERROR_REG, BANK_ABORT | COMMIT_ABORT, 1'b0);
      expect_register(ERROR_REG, BANK_ABORT | COMMIT_ABORT, 32'h0, {what, ": ERROR after clearing"});
    end
    if (outcome >= 0) short_state = outcome;
    if (outcome < 0 || (status & BANK_CUT) != 0) begin
      bank_load({3'b0, 4'hF, 8'(64 * short_qset[0] + short_class), short_value[short_state]});
      bank_settle();
      poll_register(STATUS_REG, BANK_CUT, 32'h0, 6, {what, ": BANK_CUT after a completed load"});
    end
    set_swept_entry(short_value[short_state]);
  endtask

  task automatic commit_experiment(input bit main, input bit apb, input int step, input real offset,
                                   input string what);
    logic [31:0] error_bits;
    logic [31:0] status;
    logic [31:0] active;
    int          target;
    int          outcome;
    int          standing;
    target = 1 - committed_index;
    apb_write(QSET_REG, 32'(short_qset[target]), 1'b0);
    request_with_reset(CTRL_REG, COMMIT | RUN, offset, main, apb, 1 + step % 2);

    standing = target;
    if (main && !apb) begin
      post_tile();
      commit_after_main_reset();
    end else if (apb && !main) begin
      apb_read(ACTIVE_CFG_REG, active);
      if (active == active_cfg_value(tile_width, tile_height, short_qset[0])) standing = 0;
      else if (active == active_cfg_value(tile_width, tile_height, short_qset[1])) standing = 1;
      else begin
        standing = -1;
        note_error($sformatf("%s at %0.2f ns: ACTIVE_CFG reads %h, neither the old nor the new configuration",
                             what, offset, active));
      end
      expect_register(CTRL_REG, 32'h101, 32'h0, {what, ": CTRL after presetn"});
      write_run(1'b1);
      post_tile();
    end else begin
      standing = 0;
      write_config(tile_width, tile_height, short_qset[0]);
      post_tile();
      commit_config(1'b1);
    end
    wait_tiles(tiles_posted, {what, " short tile"});
    outcome = dual_main_ok ? 0 : (dual_alt_ok ? 1 : -1);
    apb_read(ERROR_REG, error_bits);
    apb_read(STATUS_REG, status);
    $display("%s at %0.2f ns: outcome %0d of target %0d, standing %0d, ERROR %h, STATUS %h", what, offset, outcome,
             target, standing, error_bits, status);
    if ((status & (TILE_BUSY | COMMIT_PENDING | BANK_PENDING | MAIN_RESET)) != 0) begin
      note_error($sformatf("%s at %0.2f ns: STATUS reads %h with no tile in flight and nothing pending", what, offset,
                           status));
    end

    if (outcome != standing) begin
      note_error($sformatf("%s at %0.2f ns: the short tile ran as configuration %0d, the standing one is %0d", what,
                           offset, outcome, standing));
    end
    if (apb && !main && standing >= 0) note_written(standing == target, offset, what);
    if (main && !apb) begin
      if (step == 0 && (error_bits & COMMIT_ABORT) == 0) begin
        note_error($sformatf("%s at %0.2f ns: rst_n fell while the commit was pending, but COMMIT_ABORT is clear",
                             what, offset));
      end
      if (step >= sweep_length + 2 && (error_bits & COMMIT_ABORT) != 0) begin
        note_error($sformatf("%s at %0.2f ns: COMMIT_ABORT set %0d pclk cycles after the commit", what, offset, step));
      end
      note_clear((error_bits & COMMIT_ABORT) == 0, offset, what);
    end
    if (apb && !main) begin
      if ((error_bits & (BANK_ABORT | COMMIT_ABORT)) != 0) begin
        note_error($sformatf("%s at %0.2f ns: ERROR reads %h after presetn", what, offset, error_bits));
      end
      if (step >= sweep_length + 2 && standing != target) begin
        note_error($sformatf("%s at %0.2f ns: the commit was dropped %0d pclk cycles after it was requested", what,
                             offset, step));
      end
    end
    if (error_bits & (BANK_ABORT | COMMIT_ABORT)) begin
      apb_write(ERROR_REG, BANK_ABORT | COMMIT_ABORT, 1'b0);
      expect_register(ERROR_REG, BANK_ABORT | COMMIT_ABORT, 32'h0, {what, ": ERROR after clearing"});
    end
    if (outcome >= 0) committed_index = outcome;
    if (apb || outcome < 0) begin
      write_config(tile_width, tile_height, short_qset[committed_index]);
      commit_config(1'b1);
    end
  endtask

  task automatic test_resets();
    int    outcome;
    real   offset;
    string sweep_name [6];
    sweep_name = '{"rst_n during a bank load", "presetn during a bank load", "both resets during a bank load",
                   "rst_n during a commit", "presetn during a commit", "both resets during a commit"};
    start_up();
    load_case_banks();
    check_model_on_case(case_name);
    write_config(tile_width, tile_height, tile_qset);
    check_latency = 1'b1;
    commit_config(1'b1);
    mid_traffic_resets();
    bank_flags_through_resets();

    // short classified tile for the handshake sweeps
    check_latency = 1'b0;
    short_qset[0] = (tile_qset + 2) % 4;
    short_qset[1] = (tile_qset + 3) % 4;
    build_short_tile();
    load_short_banks();
    dual = 1'b1;
    set_swept_entry(short_value[0]);
    fill_short_expectation(1'b0, short_qset[0]);
    set_swept_entry(short_value[1]);
    fill_short_expectation(1'b1, short_qset[0]);
    set_swept_entry(short_value[0]);
    count_lane_differences("swept bank entry");
    write_config(tile_width, tile_height, short_qset[0]);
    commit_config(1'b1);
    run_short_tile(outcome);
    if (outcome != 0) begin
      note_error($sformatf("the short tile does not match the bench model, first at output transfer %0d (plane %0d row %0d column %0d): expected %h, got %h",
                           dual_first_miss, geo_side[dual_first_miss][7:6], geo_row[dual_first_miss],
                           geo_column[dual_first_miss], wb_mem[dual_first_miss][39:0], first_miss_data));
    end

    // Kinds 0 to 2 reset during a bank load, 3 to 5 during a commit: rst_n alone, presetn alone, both.
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 6; kind++) begin
      if (kind == 3) begin
        set_swept_entry(short_value[short_state]);
        fill_short_expectation(1'b0, short_qset[0]);
        fill_short_expectation(1'b1, short_qset[1]);
        count_lane_differences("quantizer set");
        committed_index = 0;
        write_config(tile_width, tile_height, short_qset[0]);
        commit_config(1'b1);
      end
      if (kind % 3 == 0) measure_pending(kind < 3, sweep_length);
      first_written_ns = -1.0;
      first_clear_ns = -1.0;
      /*verilator unroll_disable*/
      for (int step = 0; step <= sweep_length + 3 && step < 16; step++) begin
        /*verilator unroll_disable*/
        for (int phase = 0; phase < 2; phase++) begin
          offset = 10.0 * step + ((phase == 0) ? 1.37 : 6.21);
          if (kind < 3) bank_experiment(kind % 3 != 1, kind % 3 != 0, step, offset, sweep_name[kind]);
          else commit_experiment(kind % 3 != 1, kind % 3 != 0, step, offset, sweep_name[kind]);
        end
      end
    end
    tile_start_sweeps();
    test_mode_bypass();
  endtask

  // TILE START
  // A tile's first CDEF transfer may come only while the main domain still sees RUN set and nothing pending at that
  // edge. It sees a write within three clk cycles, through two synchronizer stages, and takes a request no sooner
  // than three cycles after that, so a first transfer is refused from three to four cycles after the write and,
  // for RUN = 0, from three cycles on. It is offered from 3 periods before to 6 after the pclk edge that completes
  // the write. Kind 0 writes RUN = 0, kind 1 commits the other quantizer set and kind 2 loads the other value of
  // the swept entry.
  task automatic start_experiment(input int kind, input int step);
    string what;
    real   written_ns;
    real   first_ns;
    int    old_state;
    int    target;
    int    outcome;
    int    started;
    int    sent;
    what = (kind == 0) ? "RUN = 0" : ((kind == 1) ? "commit" : "bank load");
    old_state = (kind == 1) ? committed_index : short_state;
    target = 1 - old_state;
    if (kind == 1) apb_write(QSET_REG, 32'(short_qset[target]), 1'b0);
    if (kind == 2) stage_bank_line({3'b0, 4'hF, 8'(64 * short_qset[0] + short_class), short_value[target]});
    repeat (4) @(posedge pclk);
    started = tiles_started;
    sent = cdef_sent;

    // The write ends at the fourth pclk edge after this one.
    @(posedge pclk);
    fork
      begin
        if (kind == 0) apb_write(CTRL_REG, 32'h0, 1'b0);
        else if (kind == 1) apb_write(CTRL_REG, COMMIT | RUN, 1'b0);
        else apb_write(BANK_CTRL_REG, 32'h1, 1'b0);
        written_ns = apb_end_ns;
      end
      begin
        #(20.0 + (step - 1) * period_ns);
        post_tile();
      end
    join

    if (kind == 0) begin
      repeat (300) @(posedge clk);
      outcome = (tiles_started != started) ? 1 : 0;
      first_ns = tile_first_ns - written_ns;
      if (outcome == 0 && cdef_sent != sent) note_error($sformatf("%s, step %0d: a CDEF transfer but no tile", what, step));
      if (outcome == 1) wait_tiles(tiles_posted, {what, " short tile"});
      poll_register(STATUS_REG, ACTIVE | TILE_BUSY, 32'h0, 10, {what, ": STATUS.ACTIVE"});
      write_run(1'b1);
      if (outcome == 0) wait_tiles(tiles_posted, {what, " short tile after RUN = 1"});
      if (!dual_main_ok) note_error($sformatf("%s, step %0d: the short tile does not match", what, step));
    end else begin
      wait_tiles(tiles_posted, {what, " short tile"});
      first_ns = tile_first_ns - written_ns;
      outcome = dual_main_ok ? 0 : (dual_alt_ok ? 1 : -1);
      if (kind == 1) begin
        poll_register(CTRL_REG, COMMIT, 32'h0, 10, {what, ": CTRL.COMMIT"});
        note_commit();
        committed_index = target;
      end else begin
        poll_register(BANK_CTRL_REG, 32'h1, 32'h0, 10, {what, ": BANK_CTRL.START"});
        short_state = target;
      end
      if (outcome < 0) begin
        note_error($sformatf("%s, step %0d: the short tile matches neither the old nor the new outcome", what, step));
      end
    end

    if (kind == 0 && outcome == 0) $display("%s, step %0d: no CDEF transfer until RUN = 1", what, step);
    else $display("%s, step %0d: first CDEF transfer %0.2f ns after the write, outcome %0d of old %0d", what, step,
                  first_ns, outcome, (kind == 0) ? 1 : old_state);
    if (outcome == ((kind == 0) ? 1 : old_state) && first_ns > 3.0 * period_ns + 0.001) begin
      note_error($sformatf("%s, step %0d: the tile started %0.2f ns after the write, later than three clk cycles",
                           what, step, first_ns));
    end
    if (kind != 0 && first_ns > 3.0 * period_ns + 0.001 && first_ns < 4.0 * period_ns + 0.001) begin
      note_error($sformatf("%s, step %0d: the tile started %0.2f ns after the write, while the request was pending",
                           what, step, first_ns));
    end
  endtask

  task automatic tile_start_sweeps();
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 1) begin
        set_swept_entry(short_value[short_state]);
        fill_short_expectation(1'b0, short_qset[0]);
        fill_short_expectation(1'b1, short_qset[1]);
      end else begin
        write_config(tile_width, tile_height, short_qset[0]);
        commit_config(1'b1);
        committed_index = 0;
        set_swept_entry(short_value[0]);
        fill_short_expectation(1'b0, short_qset[0]);
        set_swept_entry(short_value[1]);
        fill_short_expectation(1'b1, short_qset[0]);
        if (kind == 0) begin
          /*verilator unroll_disable*/
          for (int index = 0; index < wb_count; index++) begin
            if (short_state == 1) wb_mem[index] = wb_alt[index];
            else wb_alt[index] = wb_mem[index];
          end
        end
      end
      /*verilator unroll_disable*/
      for (int step = -3; step <= 6; step++) start_experiment(kind, step);
    end
  endtask

  // TEST MODE
  // With test_mode high the reset synchronizers pass the pins straight on, so
  // the APB side answers two pclk edges earlier than in functional use.
  task automatic test_mode_bypass();
    int edges;
    @(negedge pclk);
    test_mode = 1'b1;
    repeat (2) @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    edges = 0;
    @(posedge pclk);
    edges = 1;
    while (apb_pready !== 1'b1 && edges < 10) begin
      @(posedge pclk);
      edges++;
    end
    if (edges != 5) note_error($sformatf("test_mode: apb_pready rose at pclk edge %0d after presetn, expected 5", edges));
    @(negedge pclk);
    test_mode = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    edges = 0;
    @(posedge pclk);
    edges = 1;
    while (apb_pready !== 1'b1 && edges < 10) begin
      @(posedge pclk);
      edges++;
    end
    if (edges != 7) note_error($sformatf("functional: apb_pready rose at pclk edge %0d after presetn, expected 7", edges));
  endtask

  // TOP
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("shown=%d", shown));
    if (case_name == "") case_name = (test_name == "bankload") ? "bank_a" : test_name;
    pclk_offset_ns = 3.141 + 0.02 * ((seed * 7) % 17);
    cdef_random = 32'h1234_5678 ^ seed;
    bnd_random = 32'h2345_6789 ^ seed;
    prm_random = 32'h3456_789A ^ seed;
    wb_random = 32'h4567_89AB ^ seed;
    test_random = 32'h5678_9ABC ^ seed;
    flag_random = 32'h6789_ABCD ^ seed;
    for (int mode = 0; mode < 4; mode++) begin
      latency_count[mode] = 0;
      latency_low[mode] = NEVER;
      latency_high[mode] = -1;
    end
    $display("test %s, case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
        if (clk) clk_rise_ns = $realtime;
      end
      begin
        #(pclk_offset_ns);
        forever #(5.0) pclk = ~pclk;
      end
      begin
        #(3_000_000.0);
        note_error("watchdog: the run did not finish within 3 ms");
        finish_bench();
      end
    join_none

    load_case(case_name);
    case (test_name)
      "workload": test_workload();
      "edges", "units", "taps", "rows3": begin
        run_case(1'b1);
        if (then_name != "") run_then_case(then_name);
      end
      "stalls": test_stalls();
      "bankload": test_bankload();
      "resets": test_resets();
      "errors": test_errors();
      "idle": test_idle();
      default: note_error($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (10) @(posedge pclk);
    finish_bench();
  end

endmodule
