// Window and line-buffer control unit: input streams, stores, row buffers and the window bus.
module lr_window #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  // CDEF STREAM
  input  logic         cdef_valid,
  output logic         cdef_ready,
  input  logic [39:0]  cdef_data,
  input  logic         cdef_last,
  output logic [2:0]   cdef_admit,       // to the port slice
  // BOUNDARY STREAM
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [39:0]  bnd_data,
  input  logic         bnd_last,
  output logic [2:0]   bnd_admit,
  // CONFIGURATION
  input  logic [11:0]  cfg_width,
  input  logic [12:0]  cfg_height,
  input  logic         cfg_ok,
  input  logic         start_ok,
  input  logic         start_next,       // start_ok from the next edge
  // UNIT PARAMETERS
  input  logic         par_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [118:0] par_y,            // the coefficients go to the filter
  input  logic [118:0] par_cb,
  input  logic [118:0] par_cr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         par_pop,
  output logic         unit_sbpar,
  // STATUS
  input  logic         credit_return,
  output logic         tile_busy,
  output logic         err_cdef_last,
  output logic         err_bnd_last,
  // WINDOW BUS
  output logic         win_valid,
  output logic [1:0]   win_plane,
  output logic [1:0]   win_mode,
  output logic         win_sbpar,
  output logic [LANES-1:0] win_mask,
  output logic         win_eol,
  output logic         win_last,
  output logic [699:0] win_pix,
  output logic [549:0] win_luma
);

  if (LANES != 4) begin : g_lanes_check
    $error("lr_window is built for LANES = 4 only");
  end

  localparam int STEP_BITS = 165;

  // TILE
  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} tile_t;

  tile_t       tile;
  logic        restart;
  logic        run;
  logic [4:0]  columns_last;
  logic [6:0]  rows_last;
  logic [6:0]  width_last;
  logic [6:0]  height_last;
  logic        single_column;
  logic [12:0] total_blocks;
  logic        tile_done;
  logic        credits_home;
  logic        started;
  logic        first_take;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] width_less;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] height_less;

  assign width_less  = cfg_width - 12'd1;
  assign height_less = cfg_height - 13'd1;
  logic [11:0] armed_width;
  logic [12:0] armed_height;
  logic        same_config;     // no commit since the geometry was taken

  assign same_config = armed_width == cfg_width && armed_height == cfg_height;
  assign restart     = tile == IDLE;
  assign run         = tile == RUNNING || (tile == ARMED && same_config && cfg_ok);
  assign first_take  = cdef_valid && cdef_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile <= IDLE;
    end else begin
      case (tile)
        IDLE: begin
          if (cfg_ok && start_ok && credits_home) begin
            tile <= ARMED;
          end
        end
        ARMED: begin
          if (first_take || started) begin
            tile <= RUNNING;
          end else if ((!start_ok || !cfg_ok || !same_config) && !cdef_ready) begin
            tile <= IDLE;
          end
        end
        default: begin
          if (tile_done) begin
            tile <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tile == IDLE) begin
      armed_width   <= cfg_width;
      armed_height  <= cfg_height;
      columns_last  <= width_less[10:6];
      rows_last     <= height_less[12:6];
      width_last    <= {1'b0, width_less[5:0]} + 7'd1;
      height_last   <= {1'b0, height_less[5:0]} + 7'd1;
      single_column <= width_less[10:6] == 5'd0;
    end
  end

  // from the registered counts: it is first needed when the first superblock is done
  always_ff @(posedge clk) begin
    total_blocks <= (13'(columns_last) + 13'd1) * (13'(rows_last) + 13'd1);
  end

  assign tile_busy = tile == RUNNING;

  // PROGRESS
  logic [22:0] mark;
  logic [15:0] pass_mark;
  logic [16:0] bnd_written;
  logic [20:0] input_mark;
  logic [12:0] copy_next;
  logic        line_idle;
  logic [4:0][13:0] progress;    // luma, apron, taps, Cb, Cr

  // CDEF INPUT
  logic [13:0]  here;
  logic [13:0]  after;
  logic         here_valid;
  logic         after_valid;
  logic         beyond_valid;
  logic         here_free;
  logic         after_free;
  logic         here_free_ok;
  logic         after_free_ok;
  logic         here_first;
  logic [39:0]  in_data;
  logic         input_luma_request;
  logic         input_luma_macro;
  logic [7:0]   input_luma_address;
  logic [127:0] input_luma_data;
  logic [1:0]   input_line_request;
  logic [7:0]   input_line_address;
  logic [127:0] input_line_data;
  logic [1:0]   input_line_grant;

  lr_window_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .columns_last  (columns_last),
    .rows_last     (rows_last),
    .width_last    (width_last),
    .height_last   (height_last),
    .cdef_valid    (cdef_valid),
    .cdef_ready    (cdef_ready),
    .cdef_data     (cdef_data),
    .cdef_last     (cdef_last),
    .err_cdef_last (err_cdef_last),
    .started       (started),
    .here          (here),
    .after         (after),
    .here_valid    (here_valid),
    .after_valid   (after_valid),
    .beyond_valid  (beyond_valid),
    .here_free     (here_free),
    .after_free    (after_free),
    .here_free_ok  (here_free_ok),
    .after_free_ok (after_free_ok),
    .here_first    (here_first),
    .input_mark    (input_mark),
    .copy_next     (copy_next),
    .in_data       (in_data),
    .luma_request  (input_luma_request),
    .luma_macro    (input_luma_macro),
    .luma_address  (input_luma_address),
    .luma_data     (input_luma_data),
    .line_request  (input_line_request),
    .line_address  (input_line_address),
    .line_data     (input_line_data),
    .line_grant    (input_line_grant),
    .line_idle     (line_idle)
  );

  // CDEF PORT ADMISSION
  // The port slice holds up to two transfers that the issue stage has not
  // taken, so bit n asks for a transfer n places after the next one taken
  // here. No transfer beyond the tile's last is taken. A tile's first
  // transfer is taken only while this unit is ready for it and start_ok
  // stays high at the next edge, so that the issue stage takes it at the
  // edge after and the tile is in flight before a commit or bank load could
  // be applied.
  logic cdef_first_ok;

  assign cdef_first_ok = started || (cdef_ready && start_next);
  assign cdef_admit    = {beyond_valid, after_valid, here_valid} & {3{cdef_first_ok}};

  // BOUNDARY INPUT
  logic [5:0]   bound_request;
  logic [7:0]   bound_address;
  logic [127:0] bound_data;
  logic [5:0]   bound_grant;

  lr_window_bound u_bound (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .run            (tile == RUNNING),
    .columns_last   (columns_last),
    .rows_last      (rows_last),
    .width_last     (width_last),
    .height_last    (height_last),
    .bnd_valid      (bnd_valid),
    .bnd_ready      (bnd_ready),
    .bnd_data       (bnd_data),
    .bnd_last       (bnd_last),
    .err_bnd_last   (err_bnd_last),
    .admit          (bnd_admit),
    .pass_mark      (pass_mark),
    .luma_progress  (progress[0]),
    .taps_progress  (progress[2]),
    .cb_progress    (progress[3]),
    .cr_progress    (progress[4]),
    .bnd_written    (bnd_written),
    .stripe_request (bound_request),
    .stripe_address (bound_address),
    .stripe_data    (bound_data),
    .stripe_grant   (bound_grant)
  );

  // STEPS
  logic                 head_valid;
  logic [STEP_BITS-1:0] head;
  logic                 next_valid;
  logic [STEP_BITS-1:0] next;
  logic                 steps_finished;
  logic                 pop;

  lr_window_steps #(
    .STEP_BITS (STEP_BITS)
  ) u_steps (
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
    .finished     (steps_finished)
  );

  // KEPT COLUMNS
  logic [2:0]            want;
  logic [2:0][7:0]       want_address;
  logic [2:0]            staged_valid;
  logic [2:0][7:0]       staged_tag;
  logic [2:0][119:0]     staged;
  logic [2:0]            kept_line_request;
  logic [2:0][1:0]       kept_line_macro;
  logic [2:0][7:0]       kept_line_address;
  logic [2:0]            kept_line_grant;
  logic [2:0]            luma_write;
  logic [2:0][7:0]       luma_write_address;
  logic [2:0][119:0]     luma_write_data;
  logic [2:0]            kept_luma_request;
  logic [2:0][7:0]       kept_luma_address;
  logic [2:0][127:0]     kept_luma_data;
  logic [2:0]            kept_luma_grant;
  logic [1:0]            issue_chroma_write;
  logic [7:0]            issue_chroma_address;
  logic [1:0]            issue_chroma_part;
  logic                  issue_chroma_flush;
  logic [39:0]           issue_chroma_data;
  logic [1:0]            chroma_write;
  logic [1:0][7:0]       chroma_write_address;
  logic [1:0][1:0]       chroma_write_part;
  logic [1:0]            chroma_write_flush;
  logic [1:0][39:0]      chroma_write_data;
  logic [1:0]            kept_chroma_request;
  logic [1:0][7:0]       kept_chroma_address;
  logic [1:0][127:0]     kept_chroma_data;
  logic [1:0]            kept_chroma_grant;
  logic                  luma_pending;
  logic                  chroma_pending;
  logic [119:0]          line_bus;

  lr_window_kept u_kept (
    .clk                  (clk),
    .rst_n                (rst_n),
    .want                 (want),
    .want_address         (want_address),
    .staged_valid         (staged_valid),
    .staged_tag           (staged_tag),
    .staged               (staged),
    .line_request         (kept_line_request),
    .line_macro           (kept_line_macro),
    .line_address         (kept_line_address),
    .line_grant           (kept_line_grant),
    .line_bus             (line_bus),
    .luma_write           (luma_write),
    .luma_write_address   (luma_write_address),
    .luma_write_data      (luma_write_data),
    .luma_request         (kept_luma_request),
    .luma_address         (kept_luma_address),
    .luma_data            (kept_luma_data),
    .luma_grant           (kept_luma_grant),
    .chroma_write         (chroma_write),
    .chroma_write_address (chroma_write_address),
    .chroma_write_part    (chroma_write_part),
    .chroma_write_flush   (chroma_write_flush),
    .chroma_write_data    (chroma_write_data),
    .chroma_request       (kept_chroma_request),
    .chroma_address       (kept_chroma_address),
    .chroma_data          (kept_chroma_data),
    .chroma_grant         (kept_chroma_grant),
    .luma_pending         (luma_pending),
    .chroma_pending       (chroma_pending)
  );

  // LINE COPY
  logic             copy_luma_request;
  logic             copy_luma_macro;
  logic [7:0]       copy_luma_address;
  logic             copy_luma_grant;
  logic [1:0]       copy_line_request;
  logic [7:0]       copy_line_address;
  logic [1:0][127:0] copy_line_data;
  logic [1:0]       copy_line_grant;
  logic [79:0]      luma_bus;

  lr_window_copy u_copy (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .columns_last (columns_last),
    .rows_last    (rows_last),
    .width_last   (width_last),
    .height_last  (height_last),
    .mark         (mark),
    .copy_next    (copy_next),
    .luma_request (copy_luma_request),
    .luma_macro   (copy_luma_macro),
    .luma_address (copy_luma_address),
    .luma_grant   (copy_luma_grant),
    .luma_bus     (luma_bus),
    .line_request (copy_line_request),
    .line_address (copy_line_address),
    .line_data    (copy_line_data),
    .line_grant   (copy_line_grant)
  );

  // PRIMING: luma rows, luma apron rows, tap references, Cb rows, Cr rows
  logic [4:0]       job_valid;
  logic [4:0]       job_take;
  logic [4:0]       job_done;
  logic [4:0][2:0]  job_slot;
  logic [4:0][1:0]  job_source;
  logic [4:0]       job_odd;
  logic [4:0][7:0]  job_base;
  logic [4:0][1:0]  job_part;
  logic [4:0][4:0]  job_groups;
  logic [4:0]       job_replicate;
  logic [4:0]       job_kept_odd;
  logic [4:0][7:0]  job_kept_address;
  logic [4:0][1:0]  job_kept_part;
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]       job_keep;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]       job_flush;
  // verilator lint_on UNUSEDSIGNAL

  logic [4:0]       prime_stripe_request;
  logic [4:0][2:0]  prime_stripe_macro;
  logic [4:0][7:0]  prime_stripe_address;
  logic [4:0]       prime_stripe_grant;
  logic [4:0]       prime_line_request;
  logic [4:0][1:0]  prime_line_macro;
  logic [4:0][7:0]  prime_line_address;
  logic [4:0]       prime_line_grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]       prime_luma_request;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]       prime_luma_macro;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0][7:0]  prime_luma_address;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]       prime_luma_grant;
  logic [4:0]       prime_write;
  logic [4:0][2:0]  prime_write_slot;
  logic [4:0][3:0]  prime_write_group;
  logic [4:0][39:0] prime_write_data;
  logic [4:0]       prime_write_left;
  logic [4:0][59:0] prime_write_left_data;
  logic [4:0]       prime_blocked;
  logic [119:0]     stripe_bus;

  // Job bits that each kind of job never sets, from the job tables
  localparam logic [4:0][1:0] SOURCE_UNSET       = {2'b01, 2'b01, 2'b11, 2'b00, 2'b10};
  localparam logic [4:0]      ODD_UNSET          = 5'b00101;
  localparam logic [4:0][7:0] BASE_UNSET         = {8'h00, 8'h00, 8'h06, 8'h06, 8'h06};
  localparam logic [4:0][1:0] PART_UNSET         = {2'b11, 2'b11, 2'b11, 2'b11, 2'b00};
  localparam logic [4:0][4:0] GROUPS_UNSET       = {5'h10, 5'h10, 5'h00, 5'h00, 5'h00};
  localparam logic [4:0]      KEPT_ODD_UNSET     = 5'b00111;
  localparam logic [4:0][7:0] KEPT_ADDRESS_UNSET = {8'h20, 8'h32, 8'h1d, 8'h18, 8'h3c};

  for (genvar k = 0; k < 5; k++) begin : g_prime
    lr_window_jobs #(
      .KIND (k)
    ) u_jobs (
      .clk              (clk),
      .rst_n            (rst_n),
      .restart          (restart),
      .columns_last     (columns_last),
      .rows_last        (rows_last),
      .width_last       (width_last),
      .height_last      (height_last),
      .single_column    (single_column),
      .mark             (mark),
      .pass_mark        (pass_mark),
      .bnd_block        (bnd_written[16:4]),
      .input_mark       (input_mark),
      .line_idle        (line_idle),
      .copy_next        (copy_next),
      .job_valid        (job_valid[k]),
      .job_take         (job_take[k]),
      .job_done         (job_done[k]),
      .job_slot         (job_slot[k]),
      .job_source       (job_source[k]),
      .job_odd          (job_odd[k]),
      .job_base         (job_base[k]),
      .job_part         (job_part[k]),
      .job_groups       (job_groups[k]),
      .job_replicate    (job_replicate[k]),
      .job_kept_odd     (job_kept_odd[k]),
      .job_kept_address (job_kept_address[k]),
      .job_kept_part    (job_kept_part[k]),
      .job_keep         (job_keep[k]),
      .job_flush        (job_flush[k]),
      .progress         (progress[k])
    );

    if (k >= 3) begin : g_chroma
      logic [39:0] left;

      lr_window_primer #(
        .SB   (3),
        .LEFT (4),
        .SOURCE_UNSET       (SOURCE_UNSET[k]),
        .ODD_UNSET          (ODD_UNSET[k]),
        .BASE_UNSET         (BASE_UNSET[k]),
        .PART_UNSET         (PART_UNSET[k]),
        .GROUPS_UNSET       (GROUPS_UNSET[k]),
        .KEPT_ODD_UNSET     (KEPT_ODD_UNSET[k]),
        .KEPT_ADDRESS_UNSET (KEPT_ADDRESS_UNSET[k])
      ) u_primer (
        .clk              (clk),
        .rst_n            (rst_n),
        .blocked          (prime_blocked[k]),
        .job_valid        (job_valid[k]),
        .job_slot         (job_slot[k]),
        .job_source       (job_source[k]),
        .job_odd          (job_odd[k]),
        .job_base         (job_base[k]),
        .job_part         (job_part[k]),
        .job_groups       (job_groups[k]),
        .job_replicate    (job_replicate[k]),
        .job_kept_odd     (job_kept_odd[k]),
        .job_kept_address (job_kept_address[k]),
        .job_kept_part    (job_kept_part[k]),
        .job_take         (job_take[k]),
        .job_done         (job_done[k]),
        .stripe_request   (prime_stripe_request[k]),
        .stripe_macro     (prime_stripe_macro[k]),
        .stripe_address   (prime_stripe_address[k]),
        .stripe_grant     (prime_stripe_grant[k]),
        .stripe_bus       (stripe_bus),
        .line_request     (prime_line_request[k]),
        .line_macro       (prime_line_macro[k]),
        .line_address     (prime_line_address[k]),
        .line_grant       (prime_line_grant[k]),
        .line_bus         (line_bus),
        .luma_request     (prime_luma_request[k]),
        .luma_macro       (prime_luma_macro[k]),
        .luma_address     (prime_luma_address[k]),
        .luma_grant       (prime_luma_grant[k]),
        .luma_bus         (luma_bus),
        .write            (prime_write[k]),
        .write_slot       (prime_write_slot[k]),
        .write_group      (prime_write_group[k]),
        .write_data       (prime_write_data[k]),
        .write_left       (prime_write_left[k]),
        .write_left_data  (left)
      );

      assign prime_write_left_data[k] = {20'd0, left};
    end else begin : g_luma
      lr_window_primer #(
        .SB   (3),
        .LEFT (6),
        .SOURCE_UNSET       (SOURCE_UNSET[k]),
        .ODD_UNSET          (ODD_UNSET[k]),
        .BASE_UNSET         (BASE_UNSET[k]),
        .PART_UNSET         (PART_UNSET[k]),
        .GROUPS_UNSET       (GROUPS_UNSET[k]),
        .KEPT_ODD_UNSET     (KEPT_ODD_UNSET[k]),
        .KEPT_ADDRESS_UNSET (KEPT_ADDRESS_UNSET[k])
      ) u_primer (
        .clk              (clk),
        .rst_n            (rst_n),
        .blocked          (prime_blocked[k]),
        .job_valid        (job_valid[k]),
        .job_slot         (job_slot[k]),
        .job_source       (job_source[k]),
        .job_odd          (job_odd[k]),
        .job_base         (job_base[k]),
        .job_part         (job_part[k]),
        .job_groups       (job_groups[k]),
        .job_replicate    (job_replicate[k]),
        .job_kept_odd     (job_kept_odd[k]),
        .job_kept_address (job_kept_address[k]),
        .job_kept_part    (job_kept_part[k]),
        .job_take         (job_take[k]),
        .job_done         (job_done[k]),
        .stripe_request   (prime_stripe_request[k]),
        .stripe_macro     (prime_stripe_macro[k]),
        .stripe_address   (prime_stripe_address[k]),
        .stripe_grant     (prime_stripe_grant[k]),
        .stripe_bus       (stripe_bus),
        .line_request     (prime_line_request[k]),
        .line_macro       (prime_line_macro[k]),
        .line_address     (prime_line_address[k]),
        .line_grant       (prime_line_grant[k]),
        .line_bus         (line_bus),
        .luma_request     (prime_luma_request[k]),
        .luma_macro       (prime_luma_macro[k]),
        .luma_address     (prime_luma_address[k]),
        .luma_grant       (prime_luma_grant[k]),
        .luma_bus         (luma_bus),
        .write            (prime_write[k]),
        .write_slot       (prime_write_slot[k]),
        .write_group      (prime_write_group[k]),
        .write_data       (prime_write_data[k]),
        .write_left       (prime_write_left[k]),
        .write_left_data  (prime_write_left_data[k])
      );
    end
  end

  // chroma kept columns: the pass writes its own rows, the primer the stored ones
  for (genvar b = 0; b < 2; b++) begin : g_chroma_keep
    logic primer_keep;

    assign primer_keep = prime_write[3+b] && prime_write_group[3+b] == 4'd7 && job_keep[3+b];

    assign chroma_write[b]         = issue_chroma_write[b] || primer_keep;
    assign chroma_write_address[b] = issue_chroma_write[b] ? issue_chroma_address : job_kept_address[3+b];
    assign chroma_write_part[b]    = issue_chroma_write[b] ? issue_chroma_part : job_kept_part[3+b];
    assign chroma_write_flush[b]   = issue_chroma_write[b] ? issue_chroma_flush : job_flush[3+b];
    assign chroma_write_data[b]    = issue_chroma_write[b] ? issue_chroma_data : prime_write_data[3+b];
  end

  // ROW BUFFERS
  logic [5:0][15:0]      read_group;
  logic [7:0][39:0]      luma_rows;
  logic [7:0][59:0]      luma_left;
  logic [1:0][3:0][39:0] chroma_rows;
  logic [1:0][3:0][39:0] chroma_left;
  logic [1:0][79:0]      ref_rows;
  logic [1:0][59:0]      ref_left;
  logic [2:0][79:0]      tap_rows;
  logic [2:0][59:0]      tap_left;

  logic                  luma_push;
  logic [2:0]            luma_push_slot;
  logic [3:0]            luma_push_group;
  logic [39:0]           luma_push_data;
  logic                  luma_push_left;
  logic [59:0]           luma_push_left_data;
  logic [1:0]            chroma_push;
  logic [1:0]            chroma_push_slot;
  logic [2:0]            chroma_push_group;
  logic [39:0]           chroma_push_data;
  logic                  chroma_push_left;
  logic [39:0]           chroma_push_left_data;
  logic [1:0]            tap_push;
  logic [1:0][1:0]       tap_push_slot;
  logic [2:0]            tap_push_word;
  logic [1:0][79:0]      tap_push_data;
  logic                  tap_push_left;
  logic [1:0][59:0]      tap_push_left_data;

  // The luma row buffer has one write port: the pass's own pushes come first,
  // then the apron rows, then the priming of the next superblock.
  assign prime_blocked = {3'b000, luma_push, luma_push || prime_write[1]};

  // luma rows: pushed by the luma pass, or primed
  logic        luma_write_any;
  logic [2:0]  luma_write_slot;
  logic [3:0]  luma_write_group;
  logic [39:0] luma_write_row;
  logic        luma_write_left;
  logic [59:0] luma_write_left_data;
  logic [2:0]  luma_primer;      // primer that writes: 0 priming, 1 apron

  assign luma_primer          = prime_write[1] ? 3'd1 : 3'd0;
  assign luma_write_any       = luma_push || prime_write[0] || prime_write[1];
  assign luma_write_slot      = luma_push ? luma_push_slot : prime_write_slot[luma_primer];
  assign luma_write_group     = luma_push ? luma_push_group : prime_write_group[luma_primer];
  assign luma_write_row       = luma_push ? luma_push_data : prime_write_data[luma_primer];
  assign luma_write_left      = luma_push ? luma_push_left : prime_write_left[luma_primer];
  assign luma_write_left_data = luma_push ? luma_push_left_data : prime_write_left_data[luma_primer];

  lr_window_rowbuf #(
    .SLOTS  (8),
    .GROUPS (16),
    .WIDTH  (40),
    .LEFT   (60),
    .SB     (3),
    .GB     (4)
  ) u_luma_rows (
    .clk             (clk),
    .test_en         (test_en),
    .write           (luma_write_any),
    .write_samples   (1'b1),
    .write_slot      (luma_write_slot),
    .write_group     (luma_write_group),
    .write_data      (luma_write_row),
    .write_left      (luma_write_left),
    .write_left_data (luma_write_left_data),
    .read_group      ({{4{read_group[1]}}, {4{read_group[0]}}}),
    .read_data       (luma_rows),
    .read_left       (luma_left)
  );

  for (genvar b = 0; b < 2; b++) begin : g_chroma_rows
    logic        primed;

    assign primed = prime_write[3+b];

    lr_window_rowbuf #(
      .SLOTS  (4),
      .GROUPS (8),
      .WIDTH  (40),
      .LEFT   (40),
      .SB     (2),
      .GB     (3)
    ) u_rows (
      .clk             (clk),
      .test_en         (test_en),
      .write           (chroma_push[b] || primed),
      .write_samples   (1'b1),
      .write_slot      (chroma_push[b] ? chroma_push_slot : prime_write_slot[3+b][1:0]),
      .write_group     (chroma_push[b] ? chroma_push_group : prime_write_group[3+b][2:0]),
      .write_data      (chroma_push[b] ? chroma_push_data : prime_write_data[3+b]),
      .write_left      (chroma_push[b] ? chroma_push_left : prime_write_left[3+b]),
      .write_left_data (chroma_push[b] ? chroma_push_left_data : prime_write_left_data[3+b][39:0]),
      .read_group      ({4{read_group[2+b][7:0]}}),
      .read_data       (chroma_rows[b]),
      .read_left       (chroma_left[b])
    );
  end

  // tap references, even and odd groups apart so that a read gives eight samples
  logic [1:0][1:0][39:0] ref_half;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]            ref_unused;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar o = 0; o < 2; o++) begin : g_ref_rows
    if (o == 0) begin : g_even
      lr_window_rowbuf #(
        .SLOTS  (2),
        .GROUPS (8),
        .WIDTH  (40),
        .LEFT   (60),
        .SB     (1),
        .GB     (3)
      ) u_rows (
        .clk             (clk),
        .test_en         (test_en),
        .write           (prime_write[2] && (!prime_write_group[2][0] || prime_write_left[2])),
        .write_samples   (!prime_write_group[2][0]),
        .write_slot      (prime_write_slot[2][0]),
        .write_group     (prime_write_group[2][3:1]),
        .write_data      (prime_write_data[2]),
        .write_left      (prime_write_left[2]),
        .write_left_data (prime_write_left_data[2]),
        .read_group      ({2{read_group[5][7:0]}}),
        .read_data       (ref_half[0]),
        .read_left       (ref_left)
      );
    end else begin : g_odd
      lr_window_rowbuf #(
        .SLOTS  (2),
        .GROUPS (8),
        .WIDTH  (40),
        .LEFT   (1),
        .SB     (1),
        .GB     (3)
      ) u_rows (
        .clk             (clk),
        .test_en         (test_en),
        .write           (prime_write[2] && prime_write_group[2][0]),
        .write_samples   (1'b1),
        .write_slot      (prime_write_slot[2][0]),
        .write_group     (prime_write_group[2][3:1]),
        .write_data      (prime_write_data[2]),
        .write_left      (1'b0),
        .write_left_data (1'b0),
        .read_group      ({2{read_group[5][7:0]}}),
        .read_data       (ref_half[1]),
        .read_left       (ref_unused)
      );
    end
  end

  assign ref_rows[0] = {ref_half[1][0], ref_half[0][0]};
  assign ref_rows[1] = {ref_half[1][1], ref_half[0][1]};

  lr_window_rowbuf #(
    .SLOTS    (3),
    .GROUPS   (8),
    .WIDTH    (80),
    .LEFT     (60),
    .CHANNELS (2),
    .SB       (2),
    .GB       (3)
  ) u_tap_rows (
    .clk             (clk),
    .test_en         (test_en),
    .write           (tap_push),
    .write_samples   (2'b11),
    .write_slot      (tap_push_slot),
    .write_group     ({2{tap_push_word}}),
    .write_data      (tap_push_data),
    .write_left      ({2{tap_push_left}}),
    .write_left_data (tap_push_left_data),
    .read_group      ({3{read_group[4][7:0]}}),
    .read_data       (tap_rows),
    .read_left       (tap_left)
  );

  // SRAM PORTS
  logic [5:0]            issue_stripe_request;
  logic [7:0]            issue_stripe_address;
  logic                  issue_line_request;
  logic [7:0]            issue_line_address;
  logic [1:0]            issue_luma_request;
  logic [1:0][7:0]       issue_luma_address;
  logic [5:0][127:0]     stripe_data;
  logic [3:0][127:0]     line_data;
  logic [1:0][127:0]     luma_data;

  // stripe-boundary stores
  logic [5:0]            stripe_busy;
  logic [5:0]            stripe_bg_request;
  logic [7:0]            stripe_bg_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]          stripe_bus_wide;
  // verilator lint_on UNUSEDSIGNAL

  assign stripe_busy = issue_stripe_request | bound_request;
  assign stripe_bus  = stripe_bus_wide[119:0];

  // Apron rows are due first, the luma rows of the next superblock next, and
  // the Cb, Cr and tap rows of the next superblock only at its Cb pass.
  logic [7:0]      stripe_pick_request;
  logic [7:0][2:0] stripe_pick_macro;
  logic [7:0][7:0] stripe_pick_address;
  logic [7:0]      stripe_pick_grant;
  logic [2:0]      late;          // taps, Cb and Cr primers in their main phase

  assign late = {!progress[4][0], !progress[3][0], !progress[2][0]};

  assign stripe_pick_request = {prime_stripe_request[4:2] & late,
                                prime_stripe_request[0],
                                prime_stripe_request[4:2] & ~late,
                                prime_stripe_request[1]};
  assign stripe_pick_macro   = {prime_stripe_macro[4], prime_stripe_macro[3], prime_stripe_macro[2],
                                prime_stripe_macro[0],
                                prime_stripe_macro[4], prime_stripe_macro[3], prime_stripe_macro[2],
                                prime_stripe_macro[1]};
  assign stripe_pick_address = {prime_stripe_address[4], prime_stripe_address[3], prime_stripe_address[2],
                                prime_stripe_address[0],
                                prime_stripe_address[4], prime_stripe_address[3], prime_stripe_address[2],
                                prime_stripe_address[1]};
  assign prime_stripe_grant  = {stripe_pick_grant[7:5] | stripe_pick_grant[3:1],
                                stripe_pick_grant[0], stripe_pick_grant[4]};

  lr_window_pick #(
    .CLIENTS (8),
    .MACROS  (6),
    .MB      (3)
  ) u_stripe_pick (
    .clk          (clk),
    .request      (stripe_pick_request),
    .macro        (stripe_pick_macro),
    .address      (stripe_pick_address),
    .busy         (stripe_busy),
    .grant        (stripe_pick_grant),
    .port_request (stripe_bg_request),
    .port_address (stripe_bg_address),
    .read_data    (stripe_data),
    .bus          (stripe_bus_wide)
  );

  for (genvar m = 0; m < 6; m++) begin : g_stripe
  // verilator lint_off UNUSEDSIGNAL
    logic [2:0] grant;
  // verilator lint_on UNUSEDSIGNAL

    lr_window_port #(
      .CLIENTS (3)
    ) u_port (
      .clk        (clk),
      .request    ({stripe_bg_request[m], bound_request[m], issue_stripe_request[m]}),
      .write      (3'b010),
      .address    ({stripe_bg_address, bound_address, issue_stripe_address}),
      .write_data ({128'd0, bound_data, 128'd0}),
      .grant      (grant),
      .read_data  (stripe_data[m])
    );

    assign bound_grant[m] = grant[1];
  end

  // line buffers: A and B luma words, C Cb rows and luma kept columns, D Cr rows and chroma kept columns
  logic [3:0]   line_busy;
  logic [3:0]   line_bg_request;
  logic [7:0]   line_bg_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] line_bus_wide;
  // verilator lint_on UNUSEDSIGNAL

  assign line_busy[0] = issue_line_request || copy_line_request[0];
  assign line_busy[1] = issue_line_request || copy_line_request[1];
  assign line_busy[2] = input_line_request[0] || luma_pending;
  assign line_busy[3] = input_line_request[1] || chroma_pending;
  assign line_bus     = line_bus_wide[119:0];

  // the staging words first, then the primers in the order of the stripe reads
  logic [10:0]      line_pick_request;
  logic [10:0][1:0] line_pick_macro;
  logic [10:0][7:0] line_pick_address;
  logic [10:0]      line_pick_grant;

  assign line_pick_request = {prime_line_request[4:2] & late, prime_line_request[0],
                              prime_line_request[4:2] & ~late, prime_line_request[1], kept_line_request};
  assign line_pick_macro   = {prime_line_macro[4], prime_line_macro[3], prime_line_macro[2], prime_line_macro[0],
                              prime_line_macro[4], prime_line_macro[3], prime_line_macro[2], prime_line_macro[1],
                              kept_line_macro};
  assign line_pick_address = {prime_line_address[4], prime_line_address[3], prime_line_address[2],
                              prime_line_address[0],
                              prime_line_address[4], prime_line_address[3], prime_line_address[2],
                              prime_line_address[1], kept_line_address};
  assign kept_line_grant   = line_pick_grant[2:0];
  assign prime_line_grant  = {line_pick_grant[10:8] | line_pick_grant[6:4], line_pick_grant[3], line_pick_grant[7]};

  lr_window_pick #(
    .CLIENTS (11),
    .MACROS  (4),
    .MB      (2)
  ) u_line_pick (
    .clk          (clk),
    .request      (line_pick_request),
    .macro        (line_pick_macro),
    .address      (line_pick_address),
    .busy         (line_busy),
    .grant        (line_pick_grant),
    .port_request (line_bg_request),
    .port_address (line_bg_address),
    .read_data    (line_data),
    .bus          (line_bus_wide)
  );

  for (genvar m = 0; m < 2; m++) begin : g_line_luma
  // verilator lint_off UNUSEDSIGNAL
    logic [2:0] grant;
  // verilator lint_on UNUSEDSIGNAL

    lr_window_port #(
      .CLIENTS (3)
    ) u_port (
      .clk        (clk),
      .request    ({line_bg_request[m], copy_line_request[m], issue_line_request}),
      .write      (3'b010),
      .address    ({line_bg_address, copy_line_address, issue_line_address}),
      .write_data ({128'd0, copy_line_data[m], 128'd0}),
      .grant      (grant),
      .read_data  (line_data[m])
    );

    assign copy_line_grant[m] = grant[1];
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] line_c_grant;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] line_d_grant;
  // verilator lint_on UNUSEDSIGNAL

  lr_window_port #(
    .CLIENTS (5)
  ) u_line_c (
    .clk        (clk),
    .request    ({line_bg_request[2], kept_luma_request, input_line_request[0]}),
    .write      (5'b01111),
    .address    ({line_bg_address, kept_luma_address, input_line_address}),
    .write_data ({128'd0, kept_luma_data, input_line_data}),
    .grant      (line_c_grant),
    .read_data  (line_data[2])
  );

  lr_window_port #(
    .CLIENTS (4)
  ) u_line_d (
    .clk        (clk),
    .request    ({line_bg_request[3], kept_chroma_request, input_line_request[1]}),
    .write      (4'b0111),
    .address    ({line_bg_address, kept_chroma_address, input_line_address}),
    .write_data ({128'd0, kept_chroma_data, input_line_data}),
    .grant      (line_d_grant),
    .read_data  (line_data[3])
  );

  assign input_line_grant  = {line_d_grant[0], line_c_grant[0]};
  assign kept_luma_grant   = line_c_grant[3:1];
  assign kept_chroma_grant = line_d_grant[2:1];

  // superblock luma stores: even rows in E, odd rows in O
  logic [1:0]   luma_busy;
  logic [1:0]   luma_bg_request;
  logic [7:0]   luma_bg_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] luma_bus_wide;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]   input_luma;

  assign input_luma = {input_luma_request && input_luma_macro, input_luma_request && !input_luma_macro};
  assign luma_busy  = input_luma | issue_luma_request;
  assign luma_bus   = luma_bus_wide[79:0];

  lr_window_pick #(
    .CLIENTS (2),
    .MACROS  (2),
    .MB      (1)
  ) u_luma_pick (
    .clk          (clk),
    .request      ({copy_luma_request, prime_luma_request[1]}),
    .macro        ({copy_luma_macro, prime_luma_macro[1]}),
    .address      ({copy_luma_address, prime_luma_address[1]}),
    .busy         (luma_busy),
    .grant        ({copy_luma_grant, prime_luma_grant[1]}),
    .port_request (luma_bg_request),
    .port_address (luma_bg_address),
    .read_data    (luma_data),
    .bus          (luma_bus_wide)
  );

  assign prime_luma_grant[0] = 1'b0;
  assign prime_luma_grant[2] = 1'b0;
  assign prime_luma_grant[3] = 1'b0;
  assign prime_luma_grant[4] = 1'b0;

  for (genvar m = 0; m < 2; m++) begin : g_luma_store
    logic [2:0] grant_unused;

    lr_window_port #(
      .CLIENTS (3)
    ) u_port (
      .clk        (clk),
      .request    ({luma_bg_request[m], issue_luma_request[m], input_luma[m]}),
      .write      (3'b001),
      .address    ({luma_bg_address, issue_luma_address[m], input_luma_address}),
      .write_data ({128'd0, 128'd0, input_luma_data}),
      .grant      (grant_unused),
      .read_data  (luma_data[m])
    );
  end

  // ISSUE
  lr_window_issue #(
    .STEP_BITS (STEP_BITS)
  ) u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_en               (test_en),
    .restart               (restart),
    .run                   (run),
    .start_ok              (start_ok),
    .total_blocks          (total_blocks),
    .head_valid            (head_valid),
    .head                  (head),
    .next_valid            (next_valid),
    .next                  (next),
    .steps_finished        (steps_finished),
    .pop                   (pop),
    .cdef_valid            (cdef_valid),
    .cdef_ready            (cdef_ready),
    .here                  (here),
    .after                 (after),
    .here_valid            (here_valid),
    .after_valid           (after_valid),
    .here_free             (here_free),
    .after_free            (after_free),
    .here_free_ok          (here_free_ok),
    .after_free_ok         (after_free_ok),
    .here_first            (here_first),
    .started               (started),
    .in_data               (in_data),
    .credit_return         (credit_return),
    .par_valid             (par_valid),
    .par_mode_y            (par_y[118:117]),
    .par_mode_cb           (par_cb[118:117]),
    .par_mode_cr           (par_cr[118:117]),
    .par_pop               (par_pop),
    .unit_sbpar            (unit_sbpar),
    .luma_progress         (progress[0]),
    .apron_progress        (progress[1]),
    .taps_progress         (progress[2]),
    .cb_progress           (progress[3]),
    .cr_progress           (progress[4]),
    .bnd_written           (bnd_written),
    .mark                  (mark),
    .pass_mark             (pass_mark),
    .tile_done             (tile_done),
    .credits_home          (credits_home),
    .want                  (want),
    .want_address          (want_address),
    .staged_valid          (staged_valid),
    .staged_tag            (staged_tag),
    .staged                (staged),
    .luma_write            (luma_write),
    .luma_write_address    (luma_write_address),
    .luma_write_data       (luma_write_data),
    .chroma_write          (issue_chroma_write),
    .chroma_write_address  (issue_chroma_address),
    .chroma_write_part     (issue_chroma_part),
    .chroma_write_flush    (issue_chroma_flush),
    .chroma_write_data     (issue_chroma_data),
    .read_group            (read_group),
    .luma_rows             (luma_rows),
    .luma_left             (luma_left),
    .chroma_rows           (chroma_rows),
    .chroma_left           (chroma_left),
    .ref_rows              (ref_rows),
    .ref_left              (ref_left),
    .tap_rows              (tap_rows),
    .tap_left              (tap_left),
    .luma_push             (luma_push),
    .luma_push_slot        (luma_push_slot),
    .luma_push_group       (luma_push_group),
    .luma_push_data        (luma_push_data),
    .luma_push_left        (luma_push_left),
    .luma_push_left_data   (luma_push_left_data),
    .chroma_push           (chroma_push),
    .chroma_push_slot      (chroma_push_slot),
    .chroma_push_group     (chroma_push_group),
    .chroma_push_data      (chroma_push_data),
    .chroma_push_left      (chroma_push_left),
    .chroma_push_left_data (chroma_push_left_data),
    .tap_push              (tap_push),
    .tap_push_slot         (tap_push_slot),
    .tap_push_word         (tap_push_word),
    .tap_push_data         (tap_push_data),
    .tap_push_left         (tap_push_left),
    .tap_push_left_data    (tap_push_left_data),
    .stripe_request        (issue_stripe_request),
    .stripe_address        (issue_stripe_address),
    .stripe_data           (stripe_data),
    .line_request          (issue_line_request),
    .line_address          (issue_line_address),
    .line_data             (line_data[1:0]),
    .luma_request          (issue_luma_request),
    .luma_address          (issue_luma_address),
    .luma_data             (luma_data),
    .win_valid             (win_valid),
    .win_plane             (win_plane),
    .win_mode              (win_mode),
    .win_sbpar             (win_sbpar),
    .win_mask              (win_mask),
    .win_eol               (win_eol),
    .win_last              (win_last),
    .win_pix               (win_pix),
    .win_luma              (win_luma)
  );

endmodule
