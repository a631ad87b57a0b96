// Boundary stream input: pre-CDEF rows into the stripe-boundary stores.
module lr_window_bound (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         run,               // tile under way
  input  logic [4:0]   columns_last,
  input  logic [6:0]   rows_last,
  input  logic [6:0]   width_last,
  input  logic [6:0]   height_last,
  // STREAM
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [39:0]  bnd_data,
  input  logic         bnd_last,
  output logic         err_bnd_last,
  output logic [2:0]   admit,             // to the port slice
  // PROGRESS ELSEWHERE
  input  logic [15:0] pass_mark,     // first unfinished pass: block, pass
  input  logic [13:0]  luma_progress,     // priming still to do: block, phase
  input  logic [13:0]  taps_progress,
  input  logic [13:0]  cb_progress,
  input  logic [13:0]  cr_progress,
  output logic [16:0]  bnd_written,       // next row to be written: block, row index
  // STRIPE STORE WRITE
  output logic [5:0]   stripe_request,
  output logic [7:0]   stripe_address,
  output logic [127:0] stripe_data,
  input  logic [5:0]   stripe_grant
);

  logic [12:0] block;
  logic [4:0]  column;
  logic [6:0]  row;
  // verilator lint_off UNUSEDSIGNAL
  logic        first_column;
  // verilator lint_on UNUSEDSIGNAL
  logic        last_column;
  logic        top;
  // verilator lint_off UNUSEDSIGNAL
  logic        bottom;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  width;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]  height;
  // verilator lint_off UNUSEDSIGNAL
  logic        apron;
  // verilator lint_on UNUSEDSIGNAL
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
    .row          (row),
    .first_column (first_column),
    .last_column  (last_column),
    .top          (top),
    .bottom       (bottom),
    .width        (width),
    .height       (height),
    .apron        (apron),
    .final_block  (final_block)
  );

  // ROW ORDER
  // Index 0 to 5 are the rows below the edge (luma 61, 62, Cb 30, 31, Cr 30, 31),
  // 6 to 11 those above it (luma 59, 60, Cb 28, 29, Cr 28, 29).
  logic [3:0] index;
  logic [3:0] transfer;
  logic       done;
  logic       has_rows;
  logic       full_height;
  logic       luma;
  logic [2:0] code;          // stripe row code
  logic [3:0] transfer_last;
  logic       row_end;
  logic       block_end;
  logic [3:0] next_index;
  logic       take;

  assign has_rows    = height >= 7'd62;
  assign full_height = height == 7'd64;
  assign luma        = index == 4'd0 || index == 4'd1 || index == 4'd6 || index == 4'd7;

  always_comb begin
    case (index)
      4'd0:    code = 3'd2;
      4'd1:    code = 3'd3;
      4'd2:    code = 3'd2;
      4'd3:    code = 3'd3;
      4'd4:    code = 3'd6;
      4'd5:    code = 3'd7;
      4'd6:    code = 3'd0;
      4'd7:    code = 3'd1;
      4'd8:    code = 3'd0;
      4'd9:    code = 3'd1;
      4'd10:   code = 3'd4;
      default: code = 3'd5;
    endcase
  end

  // with a height of 62 the rows 62 and 31 are not sent
  assign next_index    = (!full_height && (index == 4'd0 || index == 4'd2 || index == 4'd4))
                         ? index + 4'd2 : index + 4'd1;
  assign transfer_last = luma ? 4'(width[6:2] - 5'd1) : 4'(width[6:3] - 4'd1);
  assign row_end       = transfer == transfer_last;
  assign block_end     = row_end && index == 4'd11;
  assign take          = bnd_valid && bnd_ready;
  assign advance       = !done && run && (has_rows ? take && block_end : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      index    <= '0;
      transfer <= '0;
      done     <= 1'b0;
    end else begin
      if (take) begin
        transfer <= row_end ? 4'd0 : transfer + 4'd1;
        if (row_end) begin
          index <= block_end ? 4'd0 : next_index;
        end
      end
      if (advance && final_block) begin
        done <= 1'b1;
      end
    end
  end

  // ACCEPTANCE
  // Rows below the edge overwrite the area of the superblock above, whose Cr
  // pass reads it last. Rows above the edge wait until every priming of this
  // superblock has read the old ones.
  logic        below_allowed;
  logic        above_allowed;
  logic        allowed;
  logic [12:0] above_block;

  assign above_block   = block - {8'd0, columns_last} - 13'd1;
  assign below_allowed = row == 7'd0 || pass_mark > {above_block, 3'd2};
  assign above_allowed = top || (luma_progress > {block, 1'b0} && taps_progress > {block, 1'b0}
                                 && cb_progress > {block, 1'b0} && cr_progress > {block, 1'b0});

  // PORT ADMISSION
  // The port slice holds up to two transfers that this unit has not taken.
  // Bit n lets it take one more with n transfers on their way: the tile must
  // still have that transfer, and every row up to it must be let in. Both
  // only ever become true at a given position, so the unit takes whatever
  // the slice holds. The last three rows of a superblock are chroma, and in
  // a last column 8 samples wide a chroma row is a single transfer, so the
  // transfer two places on can lie two rows ahead.
  logic       single;            // chroma rows of one transfer
  logic [3:0] after_next_index;
  logic       next_single;       // the next row is one transfer
  logic       next_last_row;     // the next superblock is in the last row
  logic       later_rows;        // a later superblock of the tile sends rows
  logic       second_end;        // the transfer after the next one ends the superblock
  logic [2:0] left;
  logic       row_allowed;
  logic       next_allowed;      // the row after this one
  logic       after_next_allowed;
  logic       next_block_allowed;
  logic [1:0] past_row;          // the transfer 1 or 2 places on is past this row

  function automatic logic gate(input logic [3:0] i, input logic above, input logic below);
    gate = i >= 4'd6 ? above : below;
  endfunction

  function automatic logic luma_row(input logic [3:0] i);
    luma_row = i == 4'd0 || i == 4'd1 || i == 4'd6 || i == 4'd7;
  endfunction

  assign single             = width[6:3] == 4'd1;
  assign after_next_index   = (!full_height && (next_index == 4'd2 || next_index == 4'd4))
                              ? next_index + 4'd2 : next_index + 4'd1;
  assign next_single        = single && index != 4'd11 && !luma_row(next_index);
  assign next_last_row      = row == rows_last || (row + 7'd1 == rows_last && last_column);
  assign later_rows         = !final_block && (!next_last_row || height_last >= 7'd62);
  assign second_end         = (index == 4'd11 && transfer + 4'd1 == transfer_last)
                              || (index == 4'd10 && row_end && single);
  assign left[0]            = !done && has_rows;
  assign left[1]            = left[0] && (!block_end || later_rows);
  assign left[2]            = left[0] && ((!block_end && !second_end) || later_rows);
  assign next_block_allowed = (top && !last_column) || pass_mark > {above_block + 13'd1, 3'd2};
  assign row_allowed        = gate(index, above_allowed, below_allowed);
  assign next_allowed       = index == 4'd11 ? next_block_allowed
                                             : gate(next_index, above_allowed, below_allowed);
  assign after_next_allowed = index >= 4'd10 ? next_block_allowed
                                             : gate(after_next_index, above_allowed, below_allowed);
  assign past_row[0]        = row_end;
  assign past_row[1]        = 5'(transfer) + 5'd2 > 5'(transfer_last);

  assign admit[0] = run && left[0] && row_allowed;
  assign admit[1] = run && left[1] && row_allowed && (!past_row[0] || next_allowed);
  assign admit[2] = run && left[2] && row_allowed && (!past_row[1] || next_allowed)
                    && (!(row_end && next_single) || after_next_allowed);

  // GATHER
  logic [1:0][39:0] gather;
  logic [1:0]       third;
  logic [2:0]       word;
  logic             pending;
  logic [5:0]       pending_macro;
  logic             pending_end;
  logic [16:0]      pending_row;
  logic             completes;
  logic [3:0]       after_index;

  assign completes   = third == 2'd2 || row_end;
  assign after_index = (take && row_end) ? (block_end ? 4'd0 : next_index) : index;
  assign allowed     = run && !done && has_rows && (after_index >= 4'd6 ? above_allowed : below_allowed)
                       && !(take && block_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bnd_ready <= 1'b0;
    end else begin
      bnd_ready <= allowed && !pending && !(take && completes);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      third   <= '0;
      word    <= '0;
      pending <= 1'b0;
    end else begin
      if (pending && (stripe_grant & pending_macro) != 6'd0) begin
        pending <= 1'b0;
      end
      if (take) begin
        if (completes) begin
          third   <= '0;
          word    <= row_end ? 3'd0 : word + 3'd1;
          pending <= 1'b1;
        end else begin
          third <= third + 2'd1;
        end
      end
    end
  end

  logic [119:0] stripe_word;

  always_ff @(posedge clk) begin
    if (take) begin
      gather[third[0]] <= bnd_data;
      if (completes) begin
        stripe_word    <= {bnd_data, third == 2'd2 ? gather[1] : bnd_data,
                           third != 2'd0 ? gather[0] : bnd_data};
        stripe_address <= luma ? {column, 1'b0, code[1:0]} : {column, 1'b1, code[2:1]};
        pending_macro  <= 6'b000001 << ((luma ? 3'd0 : (code[0] ? 3'd3 : 3'd0)) + word);
        pending_end    <= row_end;
        pending_row    <= {block, index};
      end
    end
  end

  assign stripe_data    = {8'd0, stripe_word};
  assign stripe_request = pending ? pending_macro : 6'd0;

  // WRITTEN ROWS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      bnd_written <= '0;
    end else if (pending && pending_end && (stripe_grant & pending_macro) != 6'd0) begin
      bnd_written <= pending_row[3:0] == 4'd11 ? {pending_row[16:4] + 13'd1, 4'd0}
                                               : pending_row + 17'd1;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_bnd_last <= 1'b0;
    end else begin
      err_bnd_last <= take && (bnd_last != block_end);
    end
  end

endmodule
