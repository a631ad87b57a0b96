// Issue stage, kept stager and CDEF input, fed by the step generator or by a queue of any legal steps.
module issue_harness (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cdef_valid,
  input  logic             cdef_last,
  input  logic [11:0]      cfg_width,
  input  logic [12:0]      cfg_height,
  input  logic             start_ok,
  input  logic [12:0]      copy_next,
  input  logic             credit_return,
  input  logic             par_valid,
  input  logic [4:0][13:0] progress,
  input  logic [16:0]      bnd_written,
  input  logic [2:0]       line_free,          // grants of the line buffer pickers
  input  logic [2:0]       luma_free,
  input  logic [1:0]       chroma_free,
  input  logic             input_free,
  input  logic             push,
  input  logic [164:0]     step_in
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
  always_comb begin
    assume (cfg_width[2:0] == 3'd0 && cfg_width >= 12'd16 && cfg_width <= 12'd2048);
    assume (cfg_height[0] == 1'b0 && cfg_height >= 13'd16 && cfg_height <= 13'd8190);
  end

  // TILE
  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} tile_t;

  tile_t       tile;
  logic        restart;
  logic        run;
  logic        same_config;
  logic [11:0] armed_width;
  logic [12:0] armed_height;
  logic [11:0] width_less;
  logic [12:0] height_less;
  logic [4:0]  columns_last;
  logic [6:0]  rows_last;
  logic [6:0]  width_last;
  logic [6:0]  height_last;
  logic [12:0] total_blocks;
  logic        tile_done;
  logic        credits_home;
  logic        started;
  logic        cdef_ready;

  assign width_less  = cfg_width - 12'd1;
  assign height_less = cfg_height - 13'd1;
  assign same_config = armed_width == cfg_width && armed_height == cfg_height;
  assign restart     = tile == IDLE;
  assign run         = tile == RUNNING || (tile == ARMED && same_config);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile <= IDLE;
    end else begin
      case (tile)
        IDLE:    if (start_ok && credits_home) tile <= ARMED;
        ARMED:   if ((cdef_valid && cdef_ready) || started) tile <= RUNNING;
                 else if ((!start_ok || !same_config) && !cdef_ready) tile <= IDLE;
        default: if (tile_done) tile <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tile == IDLE) begin
      armed_width  <= cfg_width;
      armed_height <= cfg_height;
      columns_last <= width_less[10:6];
      rows_last    <= height_less[12:6];
      width_last   <= {1'b0, width_less[5:0]} + 7'd1;
      height_last  <= {1'b0, height_less[5:0]} + 7'd1;
    end
    total_blocks <= (13'(columns_last) + 13'd1) * (13'(rows_last) + 13'd1);
  end

  // CDEF INPUT
  logic [1:0]   input_line_grant;
  logic [13:0]  here;
  logic [13:0]  after;
  logic         here_valid;
  logic         after_valid;
  logic         here_free;
  logic         after_free;
  logic         here_free_ok;
  logic         after_free_ok;
  logic         here_first;
  logic [39:0]  in_data;
  logic [1:0]   input_line_request;
  logic         input_luma_request;
  logic         input_luma_macro;
  logic [7:0]   input_luma_address;
  logic [127:0] input_luma_data;
  logic [7:0]   input_line_address;
  logic [127:0] input_line_data;
  logic         input_line_idle;
  logic         err_cdef_last;
  logic [20:0]  input_mark;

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
    .cdef_data     (40'd0),
    .cdef_last     (cdef_last),
    .err_cdef_last (err_cdef_last),
    .started       (started),
    .here          (here),
    .after         (after),
    .here_valid    (here_valid),
    .after_valid   (after_valid),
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
    .line_idle     (input_line_idle)
  );

  // STEP QUEUE
  logic                 head_valid;
  logic                 next_valid;
  logic                 steps_finished;
  logic                 pop;
  logic [STEP_BITS-1:0] head;
  logic [STEP_BITS-1:0] next;
  step_t                head_step;
  step_t                next_step;

  assign head_step = head;
  assign next_step = next;

`ifdef STEPS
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
    .finished     (steps_finished)
  );
`else
  // Same update as the queue of lr_window_steps, with a free step at its input.
  step_t new_step;

  assign new_step       = step_in;
  assign steps_finished = 1'b0;

  // Every step has an item, and a luma step that pushes a row has at least two.
  function automatic logic legal(input step_t s);
    legal = s.items != 5'd0 && (s.plane != 2'd0 || s.incoming == 2'd0 || s.items >= 5'd2);
  endfunction

  always_comb begin
    assume (!(push && head_valid && next_valid));
    if (push) assume (legal(new_step));
    if (head_valid) assume (legal(head_step));
    if (next_valid) assume (legal(next_step));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= next_valid || push;
      next_valid <= next_valid && push;
    end else if (push) begin
      head_valid <= 1'b1;
      next_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= next_valid ? next : step_in;
      if (next_valid) next <= step_in;
    end else if (push) begin
      if (head_valid) next <= step_in;
      else head <= step_in;
    end
  end
`endif

  // KEPT STAGER
  logic [2:0]        kept_line_grant;
  logic [2:0]        luma_grant;
  logic [2:0]        want;
  logic [2:0][7:0]   want_address;
  logic [2:0]        staged_valid;
  logic [2:0][7:0]   staged_tag;
  logic [2:0][119:0] staged;
  logic [2:0]        kept_line_request;
  logic [2:0][1:0]   kept_line_macro;
  logic [2:0][7:0]   kept_line_address;
  logic [2:0]        luma_write;
  logic [2:0][7:0]   luma_write_address;
  logic [2:0][119:0] luma_write_data;
  logic [2:0]        luma_request;
  logic [2:0][7:0]   luma_address;
  logic [2:0][127:0] luma_data;
  logic [1:0]        chroma_write;
  logic [7:0]        chroma_write_address;
  logic [1:0]        chroma_write_part;
  logic              chroma_write_flush;
  logic [39:0]       chroma_write_data;
  logic [1:0]        chroma_request;
  logic [1:0][7:0]   chroma_address;
  logic [1:0][127:0] chroma_data;
  logic              luma_pending;
  logic              chroma_pending;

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
    .line_bus             (120'd0),
    .luma_write           (luma_write),
    .luma_write_address   (luma_write_address),
    .luma_write_data      (luma_write_data),
    .luma_request         (luma_request),
    .luma_address         (luma_address),
    .luma_data            (luma_data),
    .luma_grant           (luma_grant),
    .chroma_write         (chroma_write),
    .chroma_write_address ({2{chroma_write_address}}),
    .chroma_write_part    ({2{chroma_write_part}}),
    .chroma_write_flush   ({2{chroma_write_flush}}),
    .chroma_write_data    ({2{chroma_write_data}}),
    .chroma_request       (chroma_request),
    .chroma_address       (chroma_address),
    .chroma_data          (chroma_data),
    .chroma_grant         (chroma_request & chroma_free),
    .luma_pending         (luma_pending),
    .chroma_pending       (chroma_pending)
  );

  // LINE BUFFER C
  // The CDEF line write comes first, then the write-backs in order, then the
  // background reads, whose picker serves the luma staging word first. Without
  // STEPS every grant is free.
`ifdef STEPS
  assign input_line_grant     = input_line_request;
  assign luma_grant[0]        = luma_request[0] && !input_line_request[0];
  assign luma_grant[1]        = luma_request[1] && !input_line_request[0] && !luma_request[0];
  assign luma_grant[2]        = luma_request[2] && !input_line_request[0] && !luma_request[0] && !luma_request[1];
  assign kept_line_grant[0]   = kept_line_request[0] && !(input_line_request[0] || luma_pending);
  assign kept_line_grant[2:1] = kept_line_request[2:1] & line_free[2:1];
`else
  assign input_line_grant = input_line_request & {2{input_free}};
  assign luma_grant       = luma_request & luma_free;
  assign kept_line_grant  = kept_line_request & line_free;
`endif

  // ISSUE STAGE
  logic             par_pop;
  logic             unit_sbpar;
  logic [22:0]      mark;
  logic [15:0]      pass_mark;
  logic [5:0][15:0] read_group;
  logic             luma_push;
  logic [2:0]       luma_push_slot;
  logic [3:0]       luma_push_group;
  logic [39:0]      luma_push_data;
  logic             luma_push_left;
  logic [59:0]      luma_push_left_data;
  logic [1:0]       chroma_push;
  logic [1:0]       chroma_push_slot;
  logic [2:0]       chroma_push_group;
  logic [39:0]      chroma_push_data;
  logic             chroma_push_left;
  logic [39:0]      chroma_push_left_data;
  logic [1:0]       tap_push;
  logic [1:0][1:0]  tap_push_slot;
  logic [2:0]       tap_push_word;
  logic [1:0][79:0] tap_push_data;
  logic             tap_push_left;
  logic [1:0][59:0] tap_push_left_data;
  logic [5:0]       stripe_request;
  logic [7:0]       stripe_address;
  logic             issue_line_request;
  logic [7:0]       issue_line_address;
  logic [1:0]       issue_luma_request;
  logic [1:0][7:0]  issue_luma_address;
  logic             win_valid;
  logic [1:0]       win_plane;
  logic [1:0]       win_mode;
  logic             win_sbpar;
  logic [3:0]       win_mask;
  logic             win_eol;
  logic             win_last;
  logic [699:0]     win_pix;
  logic [549:0]     win_luma;

  lr_window_issue #(.STEP_BITS (STEP_BITS)) u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_en               (1'b0),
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
    .par_mode_y            (2'd0),
    .par_mode_cb           (2'd0),
    .par_mode_cr           (2'd0),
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
    .chroma_write          (chroma_write),
    .chroma_write_address  (chroma_write_address),
    .chroma_write_part     (chroma_write_part),
    .chroma_write_flush    (chroma_write_flush),
    .chroma_write_data     (chroma_write_data),
    .read_group            (read_group),
    .luma_rows             ('0),
    .luma_left             ('0),
    .chroma_rows           ('0),
    .chroma_left           ('0),
    .ref_rows              ('0),
    .ref_left              ('0),
    .tap_rows              ('0),
    .tap_left              ('0),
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
    .stripe_request        (stripe_request),
    .stripe_address        (stripe_address),
    .stripe_data           ('0),
    .line_request          (issue_line_request),
    .line_address          (issue_line_address),
    .line_data             ('0),
    .luma_request          (issue_luma_request),
    .luma_address          (issue_luma_address),
    .luma_data             ('0),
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

  // CHECKS
  // Only a pop reads next_holds[0], and only when the next step needs its
  // luma word. rst_n is free after the first cycle.
  logic first_cycle = 1'b1;
  logic checked_pop;
  logic settled_holds;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  assign settled_holds = staged_valid[0] && staged_tag[0] == next_step.kept_address;

  always_comb begin
    if (first_cycle) assume (!rst_n);

    // item pointer
    if (rst_n && !head_valid) assert (u_issue.item == 5'd0);
    if (rst_n && head_valid) assert (u_issue.item < head_step.items);
  end

`ifdef STEPS
  // ACROSS A RESET
  // rst_n clears the staged flag but not the tag, so every pop is checked. The
  // generator facts are checked again here, with the issue stage as consumer.
  logic [4:0] item;

  assign item = u_issue.item;

`define STEPS_FACT(x) assert (x)
`include "steps_facts.svh"
`undef STEPS_FACT

  assign checked_pop = rst_n && pop && next_luma;

  // FIRST LUMA STEP OF A SUPERBLOCK
  logic [3:0] since;          // cycles since next took its step
  logic [3:0] since_last;

  assign since = entered ? 4'd0 : since_last;

  always_ff @(posedge clk) begin
    if (!rst_n) since_last <= '0;
    else if (since != 4'd15) since_last <= since + 4'd1;
  end

  // CDEF INPUT AGAINST THE STEPS
  // Positions compare as {block, plane, row, transfer}. The front step is the
  // head, or the step popped last while the queue is empty.
  function automatic logic [24:0] place_key(input logic [12:0] block, input logic [1:0] plane,
                                            input logic [5:0] row, input logic [3:0] transfer);
    place_key = {block, plane, row, transfer};
  endfunction

  logic [24:0] input_key;
  logic [12:0] front_block;
  logic [2:0]  front_pass;
  logic [6:0]  front_row;
  logic [4:0]  front_column;
  logic        front_last_column;
  logic        front_known;     // a step was queued since the restart
  logic        front_past_cr0;  // every CDEF item of Cr step 0 taken
  logic [4:0]  taken;           // CDEF items of a head Cr step 0 taken so far

  assign input_key         = place_key(u_input.block, u_input.plane, u_input.row, u_input.transfer);
  assign front_block       = head_valid ? head_step.block : popped_block;
  assign front_pass        = head_valid ? head_step.pass : popped_pass;
  assign front_row         = head_valid ? head_step.row : popped_row;
  assign front_column      = head_valid ? head_step.column : popped_column;
  assign front_last_column = head_valid ? head_step.last_column : popped_last_column;
  assign front_known       = head_valid || popped_any;
  assign front_past_cr0    = front_pass >= 3'd3 || (front_pass == 3'd2 && (front_row != 7'd0 || !head_valid));
  assign taken             = item < head_step.inputs ? item : head_step.inputs;

  always_comb begin
    if (rst_n && !restart && !first_cycle) begin
      // input position
      assert (u_input.plane <= 2'd2 && u_input.transfer <= u_input.transfer_last
              && u_input.row <= u_input.row_last);
      assert (u_input.column <= columns_last && (u_input.u_place.row <= rows_last || u_input.done));
      assert (u_input.done ? u_input.block <= 13'd4096
                           : u_input.block <= {1'b0, u_input.u_place.row, u_input.column});
      if (!front_known) assert (input_key == '0);

      // one superblock behind the front step at most, or at the start of the one after it
      assert (u_input.block <= front_block + 13'd1);
      if (u_input.block == front_block + 13'd1)
        assert (u_input.plane == 2'd0 && u_input.row == 6'd0 && u_input.transfer == 4'd0);
      if (front_block != 13'd0) assert (u_input.block + 13'd1 >= front_block);

      // same superblock columns
      if (front_known && u_input.block == front_block) assert (u_input.column == front_column);
      if (front_known && u_input.block + 13'd1 == front_block)
        assert (front_column == (u_input.last_column ? 5'd0 : u_input.column + 5'd1));
      if (front_known && u_input.block == front_block + 13'd1)
        assert (u_input.column == (front_last_column ? 5'd0 : front_column + 5'd1));

      // CDEF row 0 of Cr taken
      if (head_valid && head_step.pass == 3'd2 && head_step.row == 7'd0 && item != 5'd0)
        assert (input_key >= place_key(head_step.block, 2'd2, 6'd0, taken[3:0]));
      if (front_past_cr0) assert (input_key >= place_key(front_block, 2'd2, 6'd0, 4'd1));
      if (front_past_cr0 && !front_last_column) assert (input_key >= place_key(front_block, 2'd2, 6'd0, 4'd2));

      // Cb line writes, one and two cycles after the transfer
      if (u_input.in_valid && u_input.in_plane == 2'd1 && u_input.in_row >= 6'd30)
        assert ((u_input.plane == 2'd1 && u_input.row >= 6'd30)
                || (u_input.plane == 2'd2 && u_input.row == 6'd0 && u_input.transfer == 4'd0)
                || (input_key == '0 && !head_valid));
      if (u_input.pending && !u_input.pending_odd)
        assert ((u_input.plane == 2'd1 && u_input.row >= 6'd30)
                || (u_input.plane == 2'd2 && u_input.row == 6'd0 && u_input.transfer <= 4'd1)
                || (u_input.plane == 2'd2 && u_input.row == 6'd1 && u_input.transfer == 4'd0
                    && u_input.transfer_last == 4'd0)
                || (input_key <= 25'd1 && !head_valid));
    end
  end

  // STAGING ACROSS A RESET
  always_comb begin
    // no Cb line write holds macro C while the first luma step of a superblock waits
    if (rst_n && next_luma && !head_luma) assert (!input_line_request[0]);

    // a head that needs its luma word has had it staged once it may advance
    if (rst_n && head_valid && head_luma && (item != 5'd0 || u_issue.head_ok_late)) assert (u_kept.valid[0]);

    // the word is staged within five cycles, and the step ahead takes six at least
    if (rst_n && !restart && !first_cycle && next_luma && !head_luma) begin
      assert (6'(since) + 6'(remaining) >= 6'd6);
      if (since >= 4'd5) assert (u_kept.valid[0]);
    end

    if (checked_pop) assert (u_issue.next_holds[0] == settled_holds);
  end
`else
  // WHILE NO RESET INTERVENES
  // u_kept.valid[0] keeps the check to pops after the first word staged
  // since the last reset.
  logic next_luma;

  assign next_luma   = next_valid && next_step.plane == 2'd0 && next_step.incoming != 2'd0
                       && !next_step.first_column;
  assign checked_pop = rst_n && u_kept.valid[0] && pop && next_luma;

  always_comb begin
`ifdef UNTAGGED
    // Without the tag condition the flag is low at some pops, so this one must fail.
    if (checked_pop) assert (staged_valid[0]);
`else
    if (checked_pop) assert (u_issue.next_holds[0] == settled_holds);
`endif

`ifdef COVER
    cover (checked_pop && u_issue.next_holds[0]);
`endif
  end
`endif

endmodule
