// Issue stage: one window item a cycle, CDEF readiness, credits and window formation.
module lr_window_issue #(
  parameter int STEP_BITS = 165
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  restart,
  input  logic                  run,               // tile armed or under way
  input  logic                  start_ok,
  input  logic [12:0]           total_blocks,
  // STEPS
  input  logic                  head_valid,
  input  logic [STEP_BITS-1:0]  head,
  input  logic                  next_valid,
  input  logic [STEP_BITS-1:0]  next,
  input  logic                  steps_finished,
  output logic                  pop,
  // CDEF INPUT
  input  logic                  cdef_valid,
  output logic                  cdef_ready,
  input  logic [13:0]           here,
  input  logic [13:0]           after,
  input  logic                  here_valid,
  input  logic                  after_valid,
  input  logic                  here_free,
  input  logic                  after_free,
  input  logic                  here_free_ok,
  input  logic                  after_free_ok,
  input  logic                  here_first,
  input  logic                  started,
  input  logic [39:0]           in_data,
  // CREDITS AND PARAMETERS
  input  logic                  credit_return,
  input  logic                  par_valid,
  input  logic [1:0]            par_mode_y,
  input  logic [1:0]            par_mode_cb,
  input  logic [1:0]            par_mode_cr,
  output logic                  par_pop,
  output logic                  unit_sbpar,
  // PROGRESS
  input  logic [13:0]           luma_progress,
  input  logic [13:0]           apron_progress,
  input  logic [13:0]           taps_progress,
  input  logic [13:0]           cb_progress,
  input  logic [13:0]           cr_progress,
  input  logic [16:0]           bnd_written,
  output logic [22:0]           mark,
  output logic [15:0]           pass_mark,        // first pass not finished
  output logic                  tile_done,
  output logic                  credits_home,
  // KEPT COLUMNS
  output logic [2:0]            want,
  output logic [2:0][7:0]       want_address,
  input  logic [2:0]            staged_valid,
  input  logic [2:0][7:0]       staged_tag,
  input  logic [2:0][119:0]     staged,
  output logic [2:0]            luma_write,
  output logic [2:0][7:0]       luma_write_address,
  output logic [2:0][119:0]     luma_write_data,
  output logic [1:0]            chroma_write,
  output logic [7:0]            chroma_write_address,
  output logic [1:0]            chroma_write_part,
  output logic                  chroma_write_flush,
  output logic [39:0]           chroma_write_data,
  // ROW BUFFER READS
  output logic [5:0][15:0]      read_group,        // copies: luma 0 to 3, 4 to 7, Cb, Cr, taps, references
  input  logic [7:0][39:0]      luma_rows,
  input  logic [7:0][59:0]      luma_left,
  input  logic [1:0][3:0][39:0] chroma_rows,
  input  logic [1:0][3:0][39:0] chroma_left,
  input  logic [1:0][79:0]      ref_rows,
  input  logic [1:0][59:0]      ref_left,
  input  logic [2:0][79:0]      tap_rows,
  input  logic [2:0][59:0]      tap_left,
  // ROW BUFFER WRITES
  output logic                  luma_push,
  output logic [2:0]            luma_push_slot,
  output logic [3:0]            luma_push_group,
  output logic [39:0]           luma_push_data,
  output logic                  luma_push_left,
  output logic [59:0]           luma_push_left_data,
  output logic [1:0]            chroma_push,       // a bank each
  output logic [1:0]            chroma_push_slot,
  output logic [2:0]            chroma_push_group,
  output logic [39:0]           chroma_push_data,
  output logic                  chroma_push_left,
  output logic [39:0]           chroma_push_left_data,
  output logic [1:0]            tap_push,          // rows a and b
  output logic [1:0][1:0]       tap_push_slot,
  output logic [2:0]            tap_push_word,
  output logic [1:0][79:0]      tap_push_data,
  output logic                  tap_push_left,
  output logic [1:0][59:0]      tap_push_left_data,
  // SYNCHRONOUS STORE READS
  output logic [5:0]            stripe_request,
  output logic [7:0]            stripe_address,
  input  logic [5:0][127:0]     stripe_data,
  output logic                  line_request,      // macros A and B
  output logic [7:0]            line_address,
  input  logic [1:0][127:0]     line_data,
  output logic [1:0]            luma_request,      // macros E and O
  output logic [1:0][7:0]       luma_address,
  input  logic [1:0][127:0]     luma_data,
  // WINDOW BUS
  output logic                  win_valid,
  output logic [1:0]            win_plane,
  output logic [1:0]            win_mode,
  output logic                  win_sbpar,
  output logic [3:0]            win_mask,
  output logic                  win_eol,
  output logic                  win_last,
  output logic [699:0]          win_pix,
  output logic [549:0]          win_luma
);

  typedef struct packed {
    logic [12:0] block;
    logic        top;
    logic [2:0]  pass;            // Y, Cb, Cr, then the apron passes
    logic [1:0]  plane;
    logic        first;           // first step of the pass
    logic        pass_last;       // last step of the pass
    logic        final_step;      // last step of the superblock
    logic [6:0]  row;             // step number, the CDEF row for CDEF steps
    logic        out;             // issues windows
    logic [4:0]  items;
    logic [4:0]  inputs;          // items that push a new row
    logic [1:0]  incoming;        // 0 none, 1 CDEF, 2 stripe store
    logic [4:0]  groups;          // sample groups of a row
    logic        first_column;
    logic        last_column;
    logic [4:0]  column;
    logic [2:0]  stripe_row;
    logic [7:0]  kept_address;    // kept word of the pushed row
    logic [1:0]  kept_part;
    logic        kept_flush;
    logic [20:0] luma_map;        // window row to luma slot
    logic [9:0]  chroma_map;      // window rows 1 to 5 to chroma slot
    logic [14:0] tap_map;         // tap row to source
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

  localparam logic [1:0] CDEF   = 2'd1;
  localparam logic [1:0] STRIPE = 2'd2;
  localparam int         CREDITS = 16;

  step_t s0;
  step_t s1;

  assign s0 = head;
  assign s1 = next;

  // STEP READINESS
  logic [12:0] pops;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic needs_luma(input step_t s);
    needs_luma = s.plane == 2'd0 && s.incoming != 2'd0 && !s.first_column;
  endfunction

  function automatic logic needs_chroma(input step_t s);
    needs_chroma = s.plane != 2'd0 && s.incoming != 2'd0 && !s.first_column;
  endfunction

  function automatic logic needs_taps(input step_t s);
    needs_taps = (s.new_a || s.new_b) && !s.first_column;
  endfunction

  function automatic logic [3:0] bnd_index(input step_t s);
    bnd_index = s.plane == 2'd0 ? {3'd0, s.stripe_row[0]}
                                : 4'd2 + {2'd0, s.stripe_row[2], 1'b0} + {3'd0, s.stripe_row[0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic step_ok(input step_t s, input logic [2:0] holds, input logic [13:0] luma_done,
                                    input logic [13:0] apron_done, input logic [13:0] taps_done,
                                    input logic [13:0] cb_done, input logic [13:0] cr_done,
                                    input logic [12:0] popped, input logic [16:0] written);
    logic primed;
    logic [13:0] main_phase;
    logic [13:0] apron_phase;
    main_phase  = {s.block, 1'b0};
    apron_phase = {s.block, 1'b1};
    case (s.pass)
      3'd0:    primed = s.top || luma_done > main_phase;
      3'd1:    primed = s.top || (cb_done > main_phase && taps_done > main_phase);
      3'd2:    primed = s.top || (cr_done > main_phase && taps_done > main_phase);
      3'd3:    primed = apron_done > apron_phase;
      3'd4:    primed = cb_done > apron_phase && taps_done > apron_phase;
      default: primed = cr_done > apron_phase && taps_done > apron_phase;
    endcase
    step_ok = (!s.first || primed)
              && (!s.out || popped > s.block)
              && (s.incoming != STRIPE || written > {s.block, bnd_index(s)})
              && (!needs_luma(s) || holds[0])
              && (!needs_chroma(s) || holds[2])
              && (!needs_taps(s) || holds[1]);
  endfunction

  logic [2:0] head_holds;
  logic [2:0] next_holds;
  logic       head_ok;
  logic       next_ok;

  always_comb begin
    head_holds[0] = staged_valid[0] && staged_tag[0] == s0.kept_address;
    head_holds[1] = staged_valid[1] && staged_tag[1] == s0.tap_address;
    head_holds[2] = staged_valid[2] && staged_tag[2] == s0.kept_address;
    next_holds[0] = staged_valid[0] && staged_tag[0] == s1.kept_address;
    next_holds[1] = staged_valid[1] && staged_tag[1] == s1.tap_address;
    next_holds[2] = staged_valid[2] && staged_tag[2] == s1.kept_address;
  end

  assign head_ok = step_ok(s0, head_holds, luma_progress, apron_progress, taps_progress, cb_progress,
                           cr_progress, pops, bnd_written);
  assign next_ok = step_ok(s1, next_holds, luma_progress, apron_progress, taps_progress, cb_progress,
                           cr_progress, pops, bnd_written);

  // The prerequisites only ever become true, so a registered copy may lag but
  // never lies. It gates the items that the unit itself paces and the stripe
  // reads; the readiness of the CDEF stream looks at the live values.
  logic head_ok_late;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head_ok_late <= 1'b0;
    end else begin
      head_ok_late <= head_valid && (pop ? next_valid && next_ok : head_ok);
    end
  end

  // ITEM POINTER
  logic [4:0]  item;
  logic [2:0]  item_word;      // item / 3
  logic [1:0]  item_third;     // item % 3
  logic        item_last;
  logic        item_cdef;
  logic        item_push;
  logic        item_ok;
  logic        item_ok_late;
  logic        following_cdef; // the item after this one
  logic        following_out;
  logic        following_ok;
  logic        following_valid;
  logic [13:0] item_place;
  logic [13:0] following_place;
  logic        advance;
  logic        take;           // a CDEF transfer at the next edge
  logic        take_item;
  logic [4:0]  credits;

  assign item_last = item == s0.items - 5'd1;
  assign item_cdef = s0.incoming == CDEF && item < s0.inputs;
  assign item_push = s0.incoming != 2'd0 && item < s0.inputs;
  assign item_ok      = item != 5'd0 || head_ok;
  assign item_ok_late = item != 5'd0 || head_ok_late;

  always_comb begin
    if (!item_last) begin
      following_valid = head_valid;
      following_cdef  = s0.incoming == CDEF && item + 5'd1 < s0.inputs;
      following_out   = s0.out;
      following_ok    = 1'b1;
      following_place = {s0.block[1:0], s0.plane, s0.row[5:0], 4'(item + 5'd1)};
    end else begin
      following_valid = next_valid;
      following_cdef  = s1.incoming == CDEF && s1.inputs != 5'd0;
      following_out   = s1.out;
      following_ok    = next_ok;
      following_place = {s1.block[1:0], s1.plane, s1.row[5:0], 4'd0};
    end
  end

  assign item_place = {s0.block[1:0], s0.plane, s0.row[5:0], item[3:0]};
  assign take       = cdef_valid && cdef_ready;
  assign take_item  = take && here_valid && !here_free;
  assign advance    = head_valid
                      && (item_cdef ? take_item : (item_ok_late && (!s0.out || credits != 5'd0)));
  assign pop        = advance && item_last;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      item       <= '0;
      item_word  <= '0;
      item_third <= '0;
    end else if (advance) begin
      if (item_last) begin
        item       <= '0;
          item_word  <= '0;
        item_third <= '0;
      end else begin
        item     <= item + 5'd1;
        if (item_third == 2'd2) begin
          item_third <= 2'd0;
          item_word  <= item_word + 3'd1;
        end else begin
          item_third <= item_third + 2'd1;
        end
      end
    end
  end

  // CDEF READINESS
  // cdef_ready is a register, so it is decided two edges before the transfer
  // that it admits; the item that will take that transfer is the current one
  // or the one after it.
  logic match_item_here;
  logic match_item_after;
  logic match_following_here;
  logic match_following_after;
  logic credit_item;
  logic credit_following;
  logic ready_here;
  logic ready_after;
  logic ready_next;

  assign credit_item      = credits != 5'd0;
  assign credit_following = (s0.out ? credits >= 5'd2 : credits != 5'd0);

  assign match_item_here       = head_valid && item_cdef && item_ok && item_place == here
                                 && (!s0.out || credit_item);
  assign match_item_after      = head_valid && item_cdef && item_ok && item_place == after
                                 && (!s0.out || credit_item);
  assign match_following_here  = following_valid && following_cdef && following_ok
                                 && following_place == here && (!following_out || credit_following);
  assign match_following_after = following_valid && following_cdef && following_ok
                                 && following_place == after && (!following_out || credit_following);

  assign ready_here  = here_valid && (here_first ? start_ok : 1'b1)
                       && (here_free ? here_free_ok : (advance ? match_following_here : match_item_here));
  assign ready_after = after_valid
                       && (after_free ? after_free_ok : (advance ? match_following_after : match_item_after));
  assign ready_next  = run && (take ? ready_after : ready_here);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      cdef_ready <= 1'b0;
    end else begin
      cdef_ready <= ready_next;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits - 5'(advance && s0.out) + 5'(credit_return);
    end
  end

  assign credits_home = credits == 5'(CREDITS);

  // PARAMETERS
  logic             pop_ready;
  logic [1:0][5:0]  modes;       // a superblock parity each: Cr, Cb, Y

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pops      <= '0;
      pop_ready <= 1'b0;
    end else begin
      pop_ready <= run && pops != total_blocks && !par_pop
                   && (pops == 13'd0 ? started : pass_mark > {pops - 13'd1, 3'd0});
      if (par_pop) begin
        pops <= pops + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (par_pop) begin
      modes[pops[0]] <= {par_mode_cr, par_mode_cb, par_mode_y};
    end
  end

  assign par_pop    = pop_ready && par_valid;
  assign unit_sbpar = pops[0];

  // KEPT STAGING
  always_comb begin
    want[0]         = 1'b0;
    want_address[0] = s0.kept_address;
    if (head_valid && item == 5'd0 && needs_luma(s0)) begin
      want[0] = 1'b1;
    end else if (next_valid && needs_luma(s1)) begin
      want[0]         = 1'b1;
      want_address[0] = s1.kept_address;
    end
    want[2]         = 1'b0;
    want_address[2] = s0.kept_address;
    if (head_valid && item == 5'd0 && needs_chroma(s0)) begin
      want[2] = 1'b1;
    end else if (next_valid && needs_chroma(s1)) begin
      want[2]         = 1'b1;
      want_address[2] = s1.kept_address;
    end
    want[1]         = 1'b0;
    want_address[1] = s0.tap_address;
    if (head_valid && item == 5'd0 && needs_taps(s0)) begin
      want[1] = 1'b1;
    end else if (next_valid && needs_taps(s1)) begin
      want[1]         = 1'b1;
      want_address[1] = s1.tap_address;
    end
  end

  // SYNCHRONOUS STORE READS
  // The reads for the current item go out every cycle, so that their data is
  // there in the cycle after the item is taken, whenever that is.
  logic       tap_item;
  logic       read_a;
  logic       read_b;
  logic [7:0] address_a;
  logic [7:0] address_b;

  assign tap_item  = head_valid && item < s0.groups && s0.plane != 2'd0;
  assign read_a    = tap_item && s0.new_a;
  assign read_b    = tap_item && s0.new_b;
  assign address_a = {s0.tap_row_a[5:1], item[2:0]};
  assign address_b = {s0.tap_row_b[5:1], item[2:0]};

  always_comb begin
    stripe_request = '0;
    if (head_valid && item_ok_late && item_push && s0.incoming == STRIPE) begin
      stripe_request[(s0.plane == 2'd0 ? 3'd0 : (s0.stripe_row[0] ? 3'd3 : 3'd0)) + item_word] = 1'b1;
    end
    stripe_address = s0.plane == 2'd0 ? {s0.column, 1'b0, s0.stripe_row[1:0]}
                                      : {s0.column, 1'b1, s0.stripe_row[2:1]};
    line_request = (read_a && s0.line_a) || (read_b && s0.line_b);
    line_address = {s0.column, item[2:0]};
    luma_request[0] = (read_a && !s0.line_a && !s0.tap_row_a[0]) || (read_b && !s0.line_b && !s0.tap_row_b[0]);
    luma_request[1] = (read_a && !s0.line_a && s0.tap_row_a[0]) || (read_b && !s0.line_b && s0.tap_row_b[0]);
    luma_address[0] = (read_a && !s0.line_a && !s0.tap_row_a[0]) ? address_a : address_b;
    luma_address[1] = (read_a && !s0.line_a && s0.tap_row_a[0]) ? address_a : address_b;
  end

  // ROW BUFFER READS FOR THE CURRENT ITEM
  logic [6:0][39:0] luma_group_next;
  logic [6:0][59:0] luma_left_next;
  logic [4:0][39:0] chroma_group_next;
  logic [4:0][39:0] chroma_left_next;
  logic [4:0][79:0] tap_word_next;
  logic [4:0][59:0] tap_left_next;

  // The select drives every row buffer read, so each group of slots has its own copy.
  logic [5:0][15:0] item_hot_copy;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      item_hot_copy <= {6{16'd1}};
    end else if (advance) begin
      item_hot_copy <= {6{item_last ? 16'd1 : {item_hot_copy[0][14:0], 1'b0}}};
    end
  end

  assign read_group = item_hot_copy;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      luma_group_next[i] <= luma_rows[s0.luma_map[3*i +: 3]];
      luma_left_next[i]  <= luma_left[s0.luma_map[3*i +: 3]];
    end
    for (int i = 0; i < 5; i++) begin
      chroma_group_next[i] <= chroma_rows[s0.plane == 2'd2][s0.chroma_map[2*i +: 2]];
      chroma_left_next[i]  <= chroma_left[s0.plane == 2'd2][s0.chroma_map[2*i +: 2]];
      case (s0.tap_map[3*i +: 3])
        3'd0: begin
          tap_word_next[i] <= tap_rows[0];
          tap_left_next[i] <= tap_left[0];
        end
        3'd1: begin
          tap_word_next[i] <= tap_rows[1];
          tap_left_next[i] <= tap_left[1];
        end
        3'd2: begin
          tap_word_next[i] <= tap_rows[2];
          tap_left_next[i] <= tap_left[2];
        end
        3'd3: begin
          tap_word_next[i] <= ref_rows[0];
          tap_left_next[i] <= ref_left[0];
        end
        default: begin
          tap_word_next[i] <= ref_rows[1];
          tap_left_next[i] <= ref_left[1];
        end
      endcase
    end
  end

  // CURRENT ITEM
  logic        cur_valid;
  logic        cur_load;        // the window registers take this item
  logic        cur_push;
  logic        cur_stripe;
  logic [1:0]  cur_plane;
  logic        cur_first;       // first item of its row
  logic        cur_extra;       // beyond the last group: edge repeat
  logic [3:0]  cur_item;
  logic [2:0]  cur_luma_slot;
  logic [1:0]  cur_chroma_slot;
  logic [2:0]  cur_stripe_macro;
  logic [1:0]  cur_stripe_part;
  logic        cur_replicate;
  logic [1:0]  cur_kept_part;
  logic [14:0] cur_tap_map;
  logic        cur_new_a;
  logic        cur_new_b;
  logic [1:0]  cur_slot_a;
  logic [1:0]  cur_slot_b;
  logic        cur_line_a;
  logic        cur_line_b;
  logic        cur_odd_a;
  logic        cur_odd_b;
  logic [1:0]  cur_part_a;
  logic [1:0]  cur_part_b;
  logic        cur_tap_part_a;
  logic        cur_tap_part_b;
  logic        cur_last_item;
  logic        cur_luma_keep;
  logic        cur_keep_a;
  logic        cur_keep_b;
  logic [7:0]  cur_keep_address_a;
  logic [7:0]  cur_keep_address_b;
  logic        cur_chroma_keep;
  logic [7:0]  cur_kept_address;
  logic        cur_kept_flush;
  logic [22:0] cur_mark;
  logic        cur_pass_last;
  logic        cur_final;
  logic [3:0]  cur_mask;
  logic        cur_eol;
  logic        cur_last;
  logic [1:0]  cur_mode;
  logic        cur_sbpar;

  logic [3:0]  item_mask;
  logic        item_extra;

  assign item_extra = item >= s0.groups;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (s0.plane == 2'd0) begin
        item_mask[l] = (!s0.first_column || item != 5'd0 || l == 3)
                       && (!s0.last_column || item < s0.groups || l <= 2);
      end else begin
        item_mask[l] = (!s0.first_column || item != 5'd0 || l >= 2)
                       && (!s0.last_column || item < s0.groups || l <= 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      cur_valid <= 1'b0;
      cur_load  <= 1'b0;
    end else begin
      cur_valid <= advance;
      cur_load  <= advance && s0.out;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cur_push           <= item_push;
      cur_stripe         <= s0.incoming == STRIPE;
      cur_plane          <= s0.plane;
      cur_first          <= item == 5'd0;
      cur_extra          <= item_extra;
      cur_item           <= item[3:0];
      cur_luma_slot      <= s0.luma_map[20:18];
      cur_chroma_slot    <= s0.chroma_map[9:8];
      cur_stripe_macro   <= (s0.plane == 2'd0 ? 3'd0 : (s0.stripe_row[0] ? 3'd3 : 3'd0)) + item_word;
      cur_stripe_part    <= item_third;
      cur_replicate      <= s0.first_column;
      cur_kept_part      <= s0.kept_part;
      cur_tap_map        <= s0.tap_map;
      cur_new_a          <= s0.new_a && !item_extra && s0.plane != 2'd0;
      cur_new_b          <= s0.new_b && !item_extra && s0.plane != 2'd0;
      cur_slot_a         <= s0.slot_a;
      cur_slot_b         <= s0.slot_b;
      cur_line_a         <= s0.line_a;
      cur_line_b         <= s0.line_b;
      cur_odd_a          <= s0.tap_row_a[0];
      cur_odd_b          <= s0.tap_row_b[0];
      cur_part_a         <= 2'(s0.tap_row_a[1:0] + 2'd3);
      cur_part_b         <= 2'(s0.tap_row_b[1:0] + 2'd3);
      cur_tap_part_a     <= s0.tap_part_a;
      cur_tap_part_b     <= s0.tap_part_b;
      cur_last_item      <= item_last;
      cur_luma_keep      <= s0.luma_keep && item_last;
      cur_keep_a         <= s0.keep_a && item_last;
      cur_keep_b         <= s0.keep_b && item_last;
      cur_keep_address_a <= s0.keep_address_a;
      cur_keep_address_b <= s0.keep_address_b;
      cur_chroma_keep    <= item_push && s0.plane != 2'd0 && !s0.last_column && item == 5'd7;
      cur_kept_address   <= s0.kept_address;
      cur_kept_flush     <= s0.kept_flush;
      cur_mark           <= {s0.block, s0.pass, s0.row};
      cur_pass_last      <= s0.pass_last;
      cur_final          <= s0.final_step;
      cur_mask           <= item_mask;
      cur_eol            <= item_last;
      cur_last           <= item_last && s0.final_step;
      cur_mode           <= s0.plane == 2'd0 ? modes[s0.block[0]][1:0]
                            : (s0.plane == 2'd1 ? modes[s0.block[0]][3:2] : modes[s0.block[0]][5:4]);
      cur_sbpar          <= s0.block[0];
    end
  end

  // MARKS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      mark      <= '0;
      pass_mark <= '0;
    end else if (cur_valid && cur_last_item) begin
      mark <= cur_mark;
      if (cur_pass_last) begin
        pass_mark <= cur_final ? {cur_mark[22:10] + 13'd1, 3'd0} : {cur_mark[22:10], cur_mark[9:7] + 3'd1};
      end
    end
  end

  // A finished tile marks its last block done, so no step comparison matches.
  assign tile_done = steps_finished && !head_valid && !cur_valid && credits_home;

  // INCOMING ROW
  logic [39:0] incoming;
  logic [59:0] incoming_luma_left;
  logic [39:0] incoming_chroma_left;

  function automatic logic [39:0] third_of(input logic [119:0] value, input logic [1:0] index);
    case (index)
      2'd0:    third_of = value[39:0];
      2'd1:    third_of = value[79:40];
      default: third_of = value[119:80];
    endcase
  endfunction

  logic [7:0][119:0] stripe_all;
  logic [119:0]      stripe_word;

  always_comb begin
    stripe_all = '0;
    for (int m = 0; m < 6; m++) begin
      stripe_all[m] = stripe_data[m][119:0];
    end
  end

  assign stripe_word          = stripe_all[cur_stripe_macro];
  assign incoming             = cur_stripe ? third_of(stripe_word, cur_stripe_part) : in_data;
  assign incoming_luma_left   = cur_replicate ? {6{incoming[9:0]}}
                                              : (cur_kept_part[0] ? staged[0][119:60] : staged[0][59:0]);
  assign incoming_chroma_left = cur_replicate ? {4{incoming[9:0]}} : third_of(staged[2], cur_kept_part);

  // NEW TAP ROWS
  logic [1:0][79:0] new_rows;
  logic [1:0][59:0] new_left;

  always_comb begin
    new_rows[0] = cur_line_a ? {third_of(line_data[1][119:0], cur_part_a), third_of(line_data[0][119:0], cur_part_a)}
                             : luma_data[cur_odd_a][79:0];
    new_rows[1] = cur_line_b ? {third_of(line_data[1][119:0], cur_part_b), third_of(line_data[0][119:0], cur_part_b)}
                             : luma_data[cur_odd_b][79:0];
    new_left[0] = cur_replicate ? {6{new_rows[0][9:0]}} : (cur_tap_part_a ? staged[1][119:60] : staged[1][59:0]);
    new_left[1] = cur_replicate ? {6{new_rows[1][9:0]}} : (cur_tap_part_b ? staged[1][119:60] : staged[1][59:0]);
  end

  // WINDOW FORMATION
  logic [6:0][99:0] pix_next;
  logic [4:0][139:0] tap_next;
  logic [4:0][139:0] tap_window;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      logic [39:0] group;
      logic [59:0] left;
      logic [59:0] previous;
      previous = win_pix[100*i+40 +: 60];
      if (cur_plane == 2'd0 || i == 0 || i == 6) begin
        group = (i == 6 && cur_push) ? incoming : luma_group_next[i];
        left  = (i == 6 && cur_push) ? incoming_luma_left : luma_left_next[i];
      end else begin
        group = (i == 5 && cur_push) ? incoming : chroma_group_next[i-1];
        left  = (i == 5 && cur_push) ? {incoming_chroma_left, {2{incoming_chroma_left[9:0]}}}
                                     : {chroma_left_next[i-1], {2{chroma_left_next[i-1][9:0]}}};
      end
      if (cur_first) begin
        pix_next[i] = {group, left};
      end else if (cur_extra) begin
        pix_next[i] = {{4{previous[59:50]}}, previous};
      end else begin
        pix_next[i] = {group, previous};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic [79:0] word;
      logic [59:0] left;
      logic [59:0] previous;
      previous = tap_window[i][139:80];
      case (cur_tap_map[3*i +: 3])
        3'd5: begin
          word = new_rows[0];
          left = new_left[0];
        end
        3'd6: begin
          word = new_rows[1];
          left = new_left[1];
        end
        default: begin
          word = tap_word_next[i];
          left = tap_left_next[i];
        end
      endcase
      if (cur_first) begin
        tap_next[i] = {word, left};
      end else if (cur_extra) begin
        tap_next[i] = {{8{previous[59:50]}}, previous};
      end else begin
        tap_next[i] = {word, previous};
      end
    end
  end

  // WINDOW REGISTERS
  // The advance enable is a register and reaches the window registers through
  // clock gates; placement copies it where its load is too high.
  logic window_clk;
  logic tap_clk;
  logic tap_enable;

  assign tap_enable = cur_load && cur_plane != 2'd0;

  lr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (cur_load),
    .test_enable (test_en),
    .gated_clk   (window_clk)
  );

  lr_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (test_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge window_clk) begin
    win_pix   <= pix_next;
    win_plane <= cur_plane;
    win_mode  <= cur_mode;
    win_sbpar <= cur_sbpar;
    win_mask  <= cur_mask;
    win_eol   <= cur_eol;
    win_last  <= cur_last;
  end

  always_ff @(posedge tap_clk) begin
    tap_window <= tap_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= cur_load;
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_luma_window
    assign win_luma[110*r +: 110] = tap_window[r][109:0];
  end

  // ROW BUFFER WRITES
  assign luma_push           = cur_valid && cur_push && cur_plane == 2'd0;
  assign luma_push_slot      = cur_luma_slot;
  assign luma_push_group     = cur_item;
  assign luma_push_data      = incoming;
  assign luma_push_left      = cur_first;
  assign luma_push_left_data = incoming_luma_left;

  assign chroma_push[0]        = cur_valid && cur_push && cur_plane == 2'd1;
  assign chroma_push[1]        = cur_valid && cur_push && cur_plane == 2'd2;
  assign chroma_push_slot      = cur_chroma_slot;
  assign chroma_push_group     = cur_item[2:0];
  assign chroma_push_data      = incoming;
  assign chroma_push_left      = cur_first;
  assign chroma_push_left_data = incoming_chroma_left;

  assign tap_push[0]           = cur_valid && cur_new_a;
  assign tap_push[1]           = cur_valid && cur_new_b;
  assign tap_push_slot[0]      = cur_slot_a;
  assign tap_push_slot[1]      = cur_slot_b;
  assign tap_push_word         = cur_item[2:0];
  assign tap_push_data         = new_rows;
  assign tap_push_left         = cur_first;
  assign tap_push_left_data    = new_left;

  // KEPT COLUMN WRITE-BACKS
  // The last item of a row holds columns 58 to 63 (luma) or 28 to 31 (chroma).
  assign luma_write[0]         = cur_valid && cur_keep_a;
  assign luma_write[1]         = cur_valid && cur_keep_b;
  assign luma_write[2]         = cur_valid && cur_luma_keep;
  assign luma_write_address[0] = cur_keep_address_a;
  assign luma_write_address[1] = cur_keep_address_b;
  assign luma_write_address[2] = 8'd225;
  assign luma_write_data[0]    = {tap_next[2][139:80], tap_next[1][139:80]};
  assign luma_write_data[1]    = {tap_next[4][139:80], tap_next[3][139:80]};
  assign luma_write_data[2]    = {pix_next[6][99:40], pix_next[5][99:40]};

  assign chroma_write[0]       = cur_valid && cur_chroma_keep && cur_plane == 2'd1;
  assign chroma_write[1]       = cur_valid && cur_chroma_keep && cur_plane == 2'd2;
  assign chroma_write_address  = cur_kept_address;
  assign chroma_write_part     = cur_kept_part;
  assign chroma_write_flush    = cur_kept_flush;
  assign chroma_write_data     = incoming;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && take_item) begin
      assert (head_valid && item_cdef && item_place == here);
    end
  end

endmodule
