// STEP GENERATOR FACTS
  logic       entered;      // next took a step at the last edge
  logic       next_luma;
  logic       head_luma;
  logic [4:0] remaining;

  always_ff @(posedge clk) begin
    entered <= rst_n && !restart && u_steps.step_now && (pop ? next_valid : head_valid);
  end

  assign next_luma = next_valid && next_step.plane == 2'd0 && next_step.incoming != 2'd0
                     && !next_step.first_column;
  assign head_luma = head_step.plane == 2'd0 && head_step.incoming != 2'd0 && !head_step.first_column;
  assign remaining = head_step.items - item;

  function automatic logic [1:0] plane_of(input logic [2:0] pass);
    plane_of = pass == 3'd0 || pass == 3'd3 ? 2'd0 : (pass == 3'd1 || pass == 3'd4 ? 2'd1 : 2'd2);
  endfunction

  function automatic logic late(input step_t s);
    late = s.pass >= 3'd3 || (s.pass == 3'd2 && s.row != 7'd0);
  endfunction

  function automatic logic final_chroma(input step_t s);
    final_chroma = s.final_step && !s.last_column && s.plane == 2'd2
                   && (s.pass == 3'd5 || (s.pass == 3'd2 && s.row != 7'd0));
  endfunction

  // LAST STEPS EMITTED AND POPPED
  logic [12:0] emitted_block;
  logic [2:0]  emitted_pass;
  logic [12:0] popped_block;
  logic [2:0]  popped_pass;
  logic [6:0]  popped_row;
  logic [4:0]  popped_column;
  logic        popped_last_column;
  logic        popped_final;
  logic        popped_any;       // a step was popped since the restart

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      emitted_block      <= '0;
      emitted_pass       <= '0;
      popped_block       <= '0;
      popped_pass        <= '0;
      popped_row         <= '0;
      popped_column      <= '0;
      popped_last_column <= 1'b0;
      popped_final       <= 1'b0;
      popped_any         <= 1'b0;
    end else begin
      if (u_steps.step_now) begin
        emitted_block <= u_steps.block;
        emitted_pass  <= u_steps.pass;
      end
      if (pop) begin
        popped_block       <= head_step.block;
        popped_pass        <= head_step.pass;
        popped_row         <= head_step.row;
        popped_column      <= head_step.column;
        popped_last_column <= head_step.last_column;
        popped_final       <= head_step.final_step;
        popped_any         <= 1'b1;
      end
    end
  end

  // WORK AHEAD OF THE GENERATOR
  // In the gaps before the apron chroma passes and before the luma pass of the
  // next superblock, the queue holds more items than the cycles the generator
  // needs to emit its next step.
  step_t      newest;        // the step queued last
  logic [5:0] work;          // items not yet taken in the queue
  logic       gap;
  logic [3:0] wait_cycles;   // until the generator emits, if not stalled

  assign newest = next_valid ? next_step : head_step;
  assign work   = (head_valid ? 6'(remaining) : 6'd0) + (next_valid ? 6'(next_step.items) : 6'd0);
  assign gap    = !u_steps.done && (u_steps.setup || (u_steps.active
                  && (!u_steps.a_valid || u_steps.a_row <= u_steps.emit_row)));

  always_comb begin
    if (u_steps.setup) wait_cycles = u_steps.pass == 3'd0 ? 4'd8 : 4'd6;
    else if (!u_steps.a_valid) wait_cycles = u_steps.pass == 3'd0 ? 4'd7 : 4'd5;
    else wait_cycles = 4'(u_steps.emit_row - u_steps.a_row);
  end

  always_comb begin
    if (rst_n && !restart && !first_cycle) begin
      // first luma step of a superblock
      if (entered && next_luma && !head_luma) `STEPS_FACT(head_valid && remaining >= 5'd6);
      if (next_luma && !head_luma) `STEPS_FACT(head_valid && final_chroma(head_step));
      if (next_luma && !next_step.first)
        `STEPS_FACT(head_step.pass == 3'd0 && head_step.incoming != 2'd0
                    && head_step.first_column == next_step.first_column);

      // item pointer
      if (!head_valid) `STEPS_FACT(item == 5'd0);
      if (head_valid) `STEPS_FACT(item < head_step.items);

      // geometry and superblock
      `STEPS_FACT(width_last >= 7'd8 && width_last <= 7'd64 && width_last[2:0] == 3'd0);
      `STEPS_FACT(height_last >= 7'd2 && height_last <= 7'd64 && !height_last[0]);
      `STEPS_FACT(u_steps.column <= columns_last && (u_steps.u_place.row <= rows_last || u_steps.done));
      `STEPS_FACT(u_steps.done ? u_steps.block <= 13'd4096
                               : u_steps.block <= {1'b0, u_steps.u_place.row, u_steps.column});

      // pass registers
      `STEPS_FACT(u_steps.pass <= 3'd5 && !(u_steps.setup && u_steps.active));
      if (u_steps.pass >= 3'd3) `STEPS_FACT(u_steps.apron);
      if (u_steps.done) `STEPS_FACT(!u_steps.active && !u_steps.a_valid);
      if (u_steps.a_valid) `STEPS_FACT(u_steps.active && u_steps.u == u_steps.a_row + 8'sd1);
      if (u_steps.active) begin
        `STEPS_FACT(u_steps.luma == (u_steps.pass == 3'd0 || u_steps.pass == 3'd3));
        `STEPS_FACT(u_steps.main == (u_steps.pass <= 3'd2));
        `STEPS_FACT(u_steps.cdef_last_row == (u_steps.luma ? 8'sd60 : 8'sd29));
        `STEPS_FACT(u_steps.high >= 8'sd0 && u_steps.last_step <= 7'd63);
        `STEPS_FACT(u_steps.groups != 5'd0 && u_steps.groups <= (u_steps.luma ? 5'd16 : 5'd8));
        `STEPS_FACT(u_steps.out_items == (u_steps.last_column ? u_steps.groups + 5'd1 : u_steps.groups));
        if (!u_steps.last_column) `STEPS_FACT(u_steps.groups == (u_steps.luma ? 5'd16 : 5'd8));
      end
      if (u_steps.active || u_steps.a_valid) begin
        case (u_steps.pass)
          3'd0: `STEPS_FACT(u_steps.emit_row == 8'sd0 && u_steps.label_offset == 3'd0 && u_steps.last_step >= 7'd3);
          3'd1, 3'd2:
                `STEPS_FACT(u_steps.emit_row == 8'sd0 && u_steps.label_offset == 3'd0 && u_steps.last_step >= 7'd2);
          3'd3: `STEPS_FACT(u_steps.emit_row == 8'sd64 && u_steps.label_offset == 3'd3 && u_steps.last_step >= 7'd61);
          default:
                `STEPS_FACT(u_steps.emit_row == 8'sd32 && u_steps.label_offset == 3'd2 && u_steps.last_step >= 7'd30);
        endcase
      end

      // rows
      if (u_steps.a_valid) begin
        `STEPS_FACT(u_steps.a_row <= $signed(8'(u_steps.last_step) + 8'(u_steps.label_offset)));
        `STEPS_FACT(u_steps.a_incoming == (u_steps.main && u_steps.a_row <= u_steps.high));
        `STEPS_FACT(u_steps.a_cdef == (u_steps.a_row <= u_steps.cdef_last_row));
        case (u_steps.pass)
          3'd0:       `STEPS_FACT(u_steps.a_row >= -8'sd6);
          3'd1, 3'd2: `STEPS_FACT(u_steps.a_row >= -8'sd4);
          3'd3:       `STEPS_FACT(u_steps.a_row >= 8'sd58);
          default:    `STEPS_FACT(u_steps.a_row >= 8'sd28);
        endcase
      end
      if (u_steps.active && !u_steps.a_valid) begin
        case (u_steps.pass)
          3'd0:       `STEPS_FACT(u_steps.u == -8'sd6);
          3'd1, 3'd2: `STEPS_FACT(u_steps.u == -8'sd4);
          3'd3:       `STEPS_FACT(u_steps.u == 8'sd58);
          default:    `STEPS_FACT(u_steps.u == 8'sd28);
        endcase
      end

      // queued steps
      if (head_valid) begin
        `STEPS_FACT(head_step.pass <= 3'd5 && head_step.plane == plane_of(head_step.pass));
        `STEPS_FACT(head_step.items != 5'd0 && head_step.last_column == (head_step.column == columns_last));
        if (head_step.plane != 2'd0) `STEPS_FACT(head_step.inputs <= 5'd8 && head_step.items <= 5'd9);
        if (!head_step.last_column) `STEPS_FACT(head_step.items == (head_step.plane == 2'd0 ? 5'd16 : 5'd8));
        if (head_step.final_step)
          `STEPS_FACT(head_step.plane == 2'd2
                      && (head_step.pass == 3'd5 || (head_step.pass == 3'd2 && head_step.row >= 7'd2)));
        if (head_step.pass == 3'd2 && head_step.row == 7'd0)
          `STEPS_FACT(head_step.incoming == 2'd1 && head_step.inputs != 5'd0 && head_step.inputs <= head_step.items
                      && (head_step.last_column || (head_step.inputs == 5'd8 && head_step.items == 5'd8)));
      end
      if (next_valid) begin
        `STEPS_FACT(next_step.pass <= 3'd5 && next_step.plane == plane_of(next_step.pass));
        `STEPS_FACT(next_step.items != 5'd0 && next_step.last_column == (next_step.column == columns_last));
        if (next_step.plane != 2'd0) `STEPS_FACT(next_step.inputs <= 5'd8 && next_step.items <= 5'd9);
        if (!next_step.last_column) `STEPS_FACT(next_step.items == (next_step.plane == 2'd0 ? 5'd16 : 5'd8));
        if (next_step.final_step)
          `STEPS_FACT(next_step.plane == 2'd2
                      && (next_step.pass == 3'd5 || (next_step.pass == 3'd2 && next_step.row >= 7'd2)));
        if (next_step.pass == 3'd2 && next_step.row == 7'd0)
          `STEPS_FACT(next_step.incoming == 2'd1 && next_step.inputs != 5'd0 && next_step.inputs <= next_step.items
                      && (next_step.last_column || (next_step.inputs == 5'd8 && next_step.items == 5'd8)));
      end
      if (!head_valid && popped_any) `STEPS_FACT(popped_last_column == (popped_column == columns_last));
      if (!head_valid && popped_final) `STEPS_FACT(popped_pass == 3'd5 || (popped_pass == 3'd2 && popped_row >= 7'd2));

      // inside a pass the step before is still queued, and fresh if it is alone
      if (u_steps.a_valid && u_steps.a_row > u_steps.emit_row) begin
        `STEPS_FACT(head_valid && !newest.final_step && newest.pass == u_steps.pass
                    && newest.column == u_steps.column && newest.last_column == u_steps.last_column
                    && newest.first_column == u_steps.first_column);
        `STEPS_FACT(emitted_block == u_steps.block && emitted_pass == u_steps.pass);
        if (u_steps.a_incoming) `STEPS_FACT(newest.incoming != 2'd0);
        if (!next_valid) `STEPS_FACT(item == 5'd0);
      end

      // work ahead in the gaps
      if (gap && (u_steps.pass == 3'd4 || u_steps.pass == 3'd5) && !u_steps.last_column) begin
        `STEPS_FACT(work >= 6'd8 + 6'(wait_cycles));
        if (next_valid) `STEPS_FACT(next_step.items >= 5'd8);
      end
      if (gap && u_steps.pass == 3'd0 && !u_steps.first_column) begin
        `STEPS_FACT(work >= 6'd7 + 6'(wait_cycles));
        if (next_valid) `STEPS_FACT(next_step.items >= 5'd8);
        `STEPS_FACT(head_valid && final_chroma(newest));
      end

      // order of the steps in the gaps
      if (gap && u_steps.pass != 3'd0)
        `STEPS_FACT(emitted_block == u_steps.block && emitted_pass == u_steps.pass - 3'd1
                    && (head_valid ? !newest.final_step && newest.column == u_steps.column
                                   : !popped_final && popped_column == u_steps.column));
      if (gap && u_steps.pass == 3'd0 && u_steps.block != 13'd0)
        `STEPS_FACT(emitted_block + 13'd1 == u_steps.block
                    && (head_valid
                        ? newest.final_step && u_steps.column == (newest.last_column ? 5'd0 : newest.column + 5'd1)
                        : popped_final && u_steps.column == (popped_last_column ? 5'd0 : popped_column + 5'd1)));
      if (gap && u_steps.pass == 3'd0 && u_steps.block == 13'd0)
        `STEPS_FACT(!head_valid && !popped_any && emitted_block == 13'd0 && popped_block == 13'd0);

      // order of the queue
      if (head_valid) `STEPS_FACT(newest.block == emitted_block && newest.pass == emitted_pass);
      else `STEPS_FACT(popped_block == emitted_block && popped_pass == emitted_pass);
      if (head_valid && !popped_any)
        `STEPS_FACT(head_step.block == 13'd0 && head_step.pass == 3'd0 && head_step.column == 5'd0);
      if (head_valid && popped_any)
        `STEPS_FACT(head_step.block == popped_block
                    ? head_step.pass >= popped_pass && !popped_final && head_step.column == popped_column
                    : head_step.block == popped_block + 13'd1 && head_step.pass == 3'd0 && popped_final
                      && head_step.column == (popped_last_column ? 5'd0 : popped_column + 5'd1));
      if (next_valid)
        `STEPS_FACT(next_step.block == head_step.block
                    ? next_step.pass >= head_step.pass && !head_step.final_step && next_step.column == head_step.column
                    : next_step.block == head_step.block + 13'd1 && next_step.pass == 3'd0 && head_step.final_step
                      && next_step.column == (head_step.last_column ? 5'd0 : head_step.column + 5'd1));
      if (next_valid && late(next_step)) `STEPS_FACT(head_step.block == next_step.block && head_step.pass >= 3'd2);
      if (head_valid && late(head_step)) `STEPS_FACT(popped_block == head_step.block && popped_pass >= 3'd2);
    end
  end
