// Generates the row steps of every pass, with their row maps, ahead of the issue stage.
module lr_window_steps #(
  parameter int STEP_BITS = 165
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic [4:0]           columns_last,
  input  logic [6:0]           rows_last,
  input  logic [6:0]           width_last,
  input  logic [6:0]           height_last,
  input  logic                 pop,            // the issue stage takes the head step
  output logic                 head_valid,
  output logic [STEP_BITS-1:0] head,
  output logic                 next_valid,
  output logic [STEP_BITS-1:0] next,
  output logic                 finished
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
  // verilator lint_off UNUSEDSIGNAL
    logic [20:0] luma_map;        // window row to luma slot
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
    logic [9:0]  chroma_map;      // window rows 1 to 5 to chroma slot
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
    logic [14:0] tap_map;         // tap row to source
  // verilator lint_on UNUSEDSIGNAL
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

  if ($bits(step_t) != STEP_BITS) begin : g_width_check
    $error("step width mismatch");
  end

  // tap sources
  localparam logic [2:0] REF_0 = 3'd3;
  localparam logic [2:0] REF_1 = 3'd4;
  localparam logic [2:0] NEW_A = 3'd5;
  localparam logic [2:0] NEW_B = 3'd6;

  // SUPERBLOCK
  logic [12:0] block;
  logic [4:0]  column;
  logic [6:0]  row_unused;
  logic        first_column;
  logic        last_column;
  logic        top;
  logic        bottom_unused;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  width;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]  height;
  logic        apron;
  logic        final_block;
  logic        advance;

  lr_window_place u_place (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .advance      (advance),
    .columns_last (columns_last),
    .rows_last    (rows_last),
    .width_last   (width_last),
    .height_last  (height_last),
    .index        (block),
    .column       (column),
    .row          (row_unused),
    .first_column (first_column),
    .last_column  (last_column),
    .top          (top),
    .bottom       (bottom_unused),
    .width        (width),
    .height       (height),
    .apron        (apron),
    .final_block  (final_block)
  );

  // PASS PARAMETERS
  logic              setup;
  logic              active;
  logic              done;
  logic [2:0]        pass;
  logic              luma;
  logic              main;
  logic              taps;
  logic signed [7:0] low;
  logic signed [7:0] high;
  logic [2:0]        slot_offset;
  logic [2:0]        label_offset;   // step number is the row less this
  logic signed [7:0] emit_row;       // first row that completes a step
  logic [6:0]        last_step;
  logic [6:0]        first_out;
  logic [4:0]        groups;
  logic [4:0]        out_items;
  logic signed [7:0] cdef_last_row;
  logic              has_refs;
  logic signed [7:0] tap_low;
  logic [6:0]        tap_high;
  logic signed [7:0] tap_start;      // first row that computes a tap pair
  logic              tap_apron;

  logic [6:0] h_less;
  logic [5:0] hc_less;
  logic [4:0] luma_groups;
  logic [4:0] chroma_groups;

  assign h_less        = height - 7'd1;
  assign hc_less       = height[6:1] - 6'd1;
  assign luma_groups   = width[6:2];
  assign chroma_groups = {1'b0, width[6:3]};

  // ROW COUNTERS
  logic signed [7:0] u;              // window row being mapped
  logic signed [7:0] t;              // first tap row of the pair being mapped
  logic [3:0]        chroma_word;
  logic [1:0]        chroma_third;

  // STAGE A: clamp the rows
  logic              a_valid;
  logic signed [7:0] a_row;
  logic [2:0]        a_slot;
  logic              a_incoming;
  logic              a_cdef;
  logic [3:0]        a_word;
  logic [1:0]        a_third;
  logic              a_tap;
  logic [1:0]        a_ref_a;        // 0 none, 1 reference 0, 2 reference 1
  logic [1:0]        a_ref_b;
  logic signed [7:0] a_tap_a;
  logic signed [7:0] a_tap_b;

  logic              stall;
  logic              step_now;

  function automatic logic signed [7:0] clamp(input logic signed [7:0] value,
                                               input logic signed [7:0] lower,
                                               input logic signed [7:0] upper);
    clamp = value < lower ? lower : (value > upper ? upper : value);
  endfunction

  function automatic logic [1:0] reference(input logic signed [7:0] value, input logic refs,
                                           input logic signed [7:0] lower);
    reference = (!refs || value >= lower) ? 2'd0 : (value == lower - 8'sd1 ? 2'd2 : 2'd1);
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic signed [7:0] clamped;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]        clamped_low;
  logic              apron_luma;
  logic [2:0]        apron_slot;

  assign clamped     = clamp(u, low, high);
  assign clamped_low = clamped[2:0];
  assign apron_luma  = pass == 3'd3;

  // apron luma rows: 61 and 62 in the slots that the luma pass frees after
  // its steps 61 and 62, the others in slots that the next priming leaves
  always_comb begin
    case (clamped_low)
      3'd3:    apron_slot = 3'd6;   // 59
      3'd4:    apron_slot = 3'd7;   // 60
      3'd5:    apron_slot = 3'd4;   // 61
      3'd6:    apron_slot = 3'd5;   // 62
      default: apron_slot = 3'd3;   // 63
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      a_valid <= 1'b0;
    end else if (setup || (step_now && a_row == 8'(last_step) + 8'(label_offset))) begin
      a_valid <= 1'b0;
    end else if (active && !stall) begin
      a_valid <= 1'b1;
    end
  end

  // Bit 1 of a first tap row (0, -3 or 61) and bit 0 of a first tap pair's
  // row (-2 or 30) are always 0, so they are not read and hold no register.
  logic signed [7:0] tap_low_row;
  logic signed [7:0] tap_start_row;
  logic signed [7:0] tap_high_row;

  assign tap_low_row   = tap_low & ~8'sd2;
  assign tap_start_row = tap_start & ~8'sd1;
  assign tap_high_row  = $signed({1'b0, tap_high});

  always_ff @(posedge clk) begin
    if (active && !stall && !setup) begin
      a_row      <= u;
      a_slot     <= apron_luma ? apron_slot : clamped_low + slot_offset;
      a_incoming <= main && u <= high;
      a_cdef     <= u <= cdef_last_row;
      a_word     <= chroma_word;
      a_third    <= chroma_third;
      a_tap      <= taps && u >= tap_start_row;
      a_ref_a    <= reference(t, has_refs, tap_low_row);
      a_ref_b    <= reference(t + 8'sd1, has_refs, tap_low_row);
      a_tap_a    <= clamp(t, tap_low_row, tap_high_row);
      a_tap_b    <= clamp(t + 8'sd1, tap_low_row, tap_high_row);
    end
  end

  // STAGE B: shift the maps and emit the step
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0]       luma_map;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]        chroma_map;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0]       tap_map;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]        tap_count;      // next free tap slot
  logic              tap_any;        // a tap row is written in this pass
  logic signed [7:0] tap_last;       // last written tap row
  logic [1:0]        last_a;
  logic [1:0]        last_b;

  logic [20:0]       luma_map_next;
  logic [9:0]        chroma_map_next;
  logic [14:0]       tap_map_next;
  logic              new_a;
  logic              new_b;
  logic [1:0]        slot_a;
  logic [1:0]        slot_b;
  logic [1:0]        count_after;
  logic [2:0]        code_a;
  logic [2:0]        code_b;
  logic              emit;
  logic              tap_final;      // this pair holds the new rows of a step

  function automatic logic [1:0] bump(input logic [1:0] value);
    bump = value == 2'd2 ? 2'd0 : value + 2'd1;
  endfunction

  function automatic logic [2:0] settle(input logic [2:0] code, input logic [1:0] slot_of_a,
                                        input logic [1:0] slot_of_b);
    settle = code == NEW_A ? {1'b0, slot_of_a} : (code == NEW_B ? {1'b0, slot_of_b} : code);
  endfunction

  assign emit      = a_valid && a_row >= emit_row;
  assign tap_final = emit;
  assign step_now  = emit && !stall;

  always_comb begin
    luma_map_next   = {a_slot, luma_map[20:3]};
    chroma_map_next = {a_slot[1:0], chroma_map[9:2]};

    new_a       = 1'b0;
    new_b       = 1'b0;
    slot_a      = tap_count;
    count_after = tap_count;
    if (a_ref_a != 2'd0) begin
      code_a = a_ref_a == 2'd1 ? REF_0 : REF_1;
    end else if (tap_final && (!tap_any || a_tap_a > tap_last)) begin
      new_a       = 1'b1;
      code_a      = NEW_A;
      count_after = bump(tap_count);
    end else begin
      // an old row: the last one written, or for the rows above the first
      // step the one that the first step will write
      code_a = {1'b0, tap_final ? (tap_count == 2'd0 ? 2'd2 : tap_count - 2'd1) : tap_count};
    end
    slot_b = count_after;
    if (a_ref_b != 2'd0) begin
      code_b = a_ref_b == 2'd1 ? REF_0 : REF_1;
    end else if (tap_final && ((!tap_any && !new_a) || a_tap_b > (new_a ? a_tap_a : tap_last))) begin
      new_b  = 1'b1;
      code_b = NEW_B;
    end else if (new_a) begin
      code_b = NEW_A;
    end else begin
      code_b = {1'b0, tap_final ? (tap_count == 2'd0 ? 2'd2 : tap_count - 2'd1) : tap_count};
    end
    tap_map_next = {code_b, code_a,
                    settle(tap_map[14:12], last_a, last_b),
                    settle(tap_map[11:9], last_a, last_b),
                    settle(tap_map[8:6], last_a, last_b)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || setup) begin
      tap_count <= '0;
      tap_any   <= 1'b0;
    end else if (a_valid && !stall && a_tap) begin
      tap_map <= tap_map_next;
      last_a  <= slot_a;
      last_b  <= slot_b;
      if (new_a || new_b) begin
        tap_any   <= 1'b1;
        tap_last  <= new_b ? a_tap_b : a_tap_a;
        tap_count <= new_b ? bump(count_after) : count_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && !stall) begin
      luma_map   <= luma_map_next;
      chroma_map <= chroma_map_next;
    end
  end

  // STEP FIELDS
  step_t             step;
  logic [6:0]        label;
  logic signed [7:0] kept_a;
  logic              kept_b_even;
  logic signed [7:0] luma_kept;

  assign label     = 7'(a_row - 8'(label_offset));
  assign kept_a    = tap_apron ? a_tap_a + 8'sd4 : a_tap_a;
  assign kept_b_even = !a_tap_b[0];   // adding 4 keeps the parity
  assign luma_kept = (a_row + 8'sd1) >>> 1;

  always_comb begin
    step              = '0;
    step.block        = block;
    step.top          = top;
    step.pass         = pass;
    step.plane        = luma ? 2'd0 : (pass == 3'd1 || pass == 3'd4 ? 2'd1 : 2'd2);
    step.first        = a_row == emit_row;
    step.pass_last    = label == last_step;
    step.final_step   = label == last_step && (pass == 3'd5 || (pass == 3'd2 && !apron));
    step.row          = label;
    step.out          = label >= first_out;
    step.incoming     = a_incoming ? (a_cdef ? 2'd1 : 2'd2) : 2'd0;
    step.inputs       = a_incoming ? groups : 5'd0;
    step.items        = step.out ? out_items : groups;
    step.groups       = groups;
    step.first_column = first_column;
    step.last_column  = last_column;
    step.column       = column;
    step.stripe_row   = luma ? {2'b01, !a_row[0]} : {pass == 3'd2, 1'b1, a_row[0]};
    step.kept_address = luma ? 8'd194 + 8'(luma_kept) : (pass == 3'd2 ? 8'd206 : 8'd192) + 8'(a_word);
    step.kept_part    = luma ? {1'b0, !a_row[0]} : a_third;
    step.kept_flush   = a_row == high;
    step.luma_map     = luma_map_next;
    step.chroma_map   = chroma_map_next;
    step.tap_map      = tap_map_next;
    step.new_a        = new_a;
    step.new_b        = new_b;
    step.slot_a       = slot_a;
    step.slot_b       = slot_b;
    step.tap_row_a    = 7'(a_tap_a);
    step.tap_row_b    = 7'(a_tap_b);
    step.line_a       = a_tap_a < 8'sd0;
    step.line_b       = a_tap_b < 8'sd0;
    step.tap_address  = 8'd194 + 8'((kept_a + 8'sd1) >>> 1);
    step.tap_part_a   = !kept_a[0];
    step.tap_part_b   = kept_b_even;
    step.luma_keep    = pass == 3'd0 && label == 7'd62 && !last_column && height >= 7'd62;
    step.keep_a       = (pass == 3'd2 || pass == 3'd5) && !last_column && label == first_out;
    step.keep_b       = (pass == 3'd2 || pass == 3'd5) && !last_column && step.out;
    step.keep_address_a = pass == 3'd5 ? 8'd226 : 8'd192 + 8'(label);
    step.keep_address_b = pass == 3'd5 ? (label == 7'd30 ? 8'd227 : 8'd228) : 8'd193 + 8'(label);
  end

  // STEP QUEUE
  step_t queue_head;
  step_t queue_next;

  assign stall = emit && head_valid && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= next_valid || step_now;
        next_valid <= next_valid && step_now;
      end else if (step_now) begin
        head_valid <= 1'b1;
        next_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_head <= next_valid ? queue_next : step;
      if (next_valid) begin
        queue_next <= step;
      end
    end else if (step_now) begin
      if (head_valid) begin
        queue_next <= step;
      end else begin
        queue_head <= step;
      end
    end
  end

  assign head = queue_head;
  assign next = queue_next;

  // PASS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      setup  <= 1'b1;
      active <= 1'b0;
      done   <= 1'b0;
      pass   <= 3'd0;
    end else if (setup) begin
      setup  <= 1'b0;
      active <= !done;
    end else if (step_now && label == last_step) begin
      setup  <= 1'b1;
      active <= 1'b0;
      if (pass == 3'd5 || (pass == 3'd2 && !apron)) begin
        pass <= 3'd0;
        if (final_block) begin
          done <= 1'b1;
        end
      end else begin
        pass <= pass + 3'd1;
      end
    end
  end

  assign advance  = step_now && label == last_step && (pass == 3'd5 || (pass == 3'd2 && !apron));
  assign finished = done;

  always_ff @(posedge clk) begin
    if (setup) begin
      case (pass)
        3'd0: begin
          luma          <= 1'b1;
          main          <= 1'b1;
          taps          <= 1'b0;
          low           <= top ? 8'sd0 : -8'sd5;
          high          <= h_less >= 7'd62 ? 8'sd62 : $signed({1'b0, h_less});
          slot_offset   <= 3'd5;
          label_offset  <= 3'd0;
          emit_row      <= 8'sd0;
          last_step     <= (h_less >= 7'd60 ? 7'd60 : h_less) + 7'd3;
          first_out     <= top ? 7'd3 : 7'd0;
          groups        <= luma_groups;
          out_items     <= last_column ? luma_groups + 5'd1 : 5'd16;
          cdef_last_row <= 8'sd60;
          u             <= -8'sd6;
        end
        3'd1, 3'd2: begin
          luma          <= 1'b0;
          main          <= 1'b1;
          taps          <= 1'b1;
          low           <= top ? 8'sd0 : -8'sd4;
          high          <= $signed({2'b00, hc_less});
          slot_offset   <= 3'd0;
          label_offset  <= 3'd0;
          emit_row      <= 8'sd0;
          last_step     <= (hc_less >= 6'd29 ? 7'd29 : {1'b0, hc_less}) + 7'd2;
          first_out     <= top ? 7'd2 : 7'd0;
          groups        <= chroma_groups;
          out_items     <= last_column ? chroma_groups + 5'd1 : 5'd8;
          cdef_last_row <= 8'sd29;
          has_refs      <= !top;
          tap_low       <= top ? 8'sd0 : -8'sd3;
          tap_high      <= h_less >= 7'd60 ? 7'd60 : h_less;
          tap_start     <= -8'sd2;
          tap_apron     <= 1'b0;
          u             <= -8'sd4;
          t             <= -8'sd7;
        end
        3'd3: begin
          luma          <= 1'b1;
          main          <= 1'b0;
          taps          <= 1'b0;
          low           <= 8'sd59;
          high          <= $signed({1'b0, h_less});
          slot_offset   <= 3'd2;
          label_offset  <= 3'd3;
          emit_row      <= 8'sd64;
          last_step     <= h_less;
          first_out     <= 7'd61;
          groups        <= luma_groups;
          out_items     <= last_column ? luma_groups + 5'd1 : 5'd16;
          cdef_last_row <= 8'sd60;
          u             <= 8'sd58;
        end
        default: begin
          luma          <= 1'b0;
          main          <= 1'b0;
          taps          <= 1'b1;
          low           <= 8'sd28;
          high          <= $signed({2'b00, hc_less});
          slot_offset   <= 3'd0;
          label_offset  <= 3'd2;
          emit_row      <= 8'sd32;
          last_step     <= {1'b0, hc_less};
          first_out     <= 7'd30;
          groups        <= chroma_groups;
          out_items     <= last_column ? chroma_groups + 5'd1 : 5'd8;
          cdef_last_row <= 8'sd29;
          has_refs      <= 1'b1;
          tap_low       <= 8'sd61;
          tap_high      <= h_less;
          tap_start     <= 8'sd30;
          tap_apron     <= 1'b1;
          u             <= 8'sd28;
          t             <= 8'sd57;
        end
      endcase
      chroma_word  <= '0;
      chroma_third <= '0;
    end else if (active && !stall) begin
      u <= u + 8'sd1;
      if (taps && u >= tap_start_row) begin
        t <= t + 8'sd2;
      end
      if (chroma_third == 2'd2) begin
        chroma_third <= 2'd0;
        chroma_word  <= chroma_word + 4'd1;
      end else begin
        chroma_third <= chroma_third + 2'd1;
      end
    end
  end

endmodule
