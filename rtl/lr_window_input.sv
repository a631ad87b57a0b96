// CDEF stream input register, position counter, superblock store and line row writes.
module lr_window_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [4:0]   columns_last,
  input  logic [6:0]   rows_last,
  input  logic [6:0]   width_last,
  input  logic [6:0]   height_last,
  // STREAM
  input  logic         cdef_valid,
  input  logic         cdef_ready,
  input  logic [39:0]  cdef_data,
  input  logic         cdef_last,
  output logic         err_cdef_last,
  output logic         started,           // first transfer of the tile taken
  // POSITION OF THE NEXT TWO TRANSFERS
  output logic [13:0]  here,              // superblock parity 2, plane 2, row 6, transfer 4
  output logic [13:0]  after,
  output logic         here_valid,
  output logic         after_valid,
  output logic         beyond_valid,      // the tile has a transfer after the one after here
  output logic         here_free,         // goes to the stores only
  output logic         after_free,
  output logic         here_free_ok,
  output logic         after_free_ok,
  output logic         here_first,        // first transfer of the tile
  output logic [20:0]  input_mark,        // block, plane and row of the next transfer
  input  logic [12:0]  copy_next,
  // INPUT REGISTER
  output logic [39:0]  in_data,
  // SUPERBLOCK STORE WRITE
  output logic         luma_request,
  output logic         luma_macro,
  output logic [7:0]   luma_address,
  output logic [127:0] luma_data,
  // LINE ROW WRITE
  output logic [1:0]   line_request,      // macros C and D
  output logic [7:0]   line_address,
  output logic [127:0] line_data,
  input  logic [1:0]   line_grant,
  output logic         line_idle
);

  logic [12:0] block;
  logic [4:0]  column;
  logic [6:0]  row_unused;
  // verilator lint_off UNUSEDSIGNAL
  logic        first_column;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic        last_column;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic        top;
  // verilator lint_on UNUSEDSIGNAL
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
    .row          (row_unused),
    .first_column (first_column),
    .last_column  (last_column),
    .top          (top),
    .bottom       (bottom),
    .width        (width),
    .height       (height),
    .apron        (apron),
    .final_block  (final_block)
  );

  // POSITION
  logic [1:0]  plane;
  logic [5:0]  row;
  logic [3:0]  transfer;
  logic        done;
  logic [1:0]  after_plane;
  logic [5:0]  after_row;
  logic [3:0]  after_transfer;
  logic        after_next_block;  // the next transfer starts the next superblock
  logic [3:0]  transfer_last;
  logic [5:0]  row_last;
  logic        row_end;
  logic        block_end;
  logic        after_end;         // the transfer after here ends its superblock
  logic        take;

  assign take          = cdef_valid && cdef_ready && !done;
  assign transfer_last = plane == 2'd0 ? 4'(width[6:2] - 5'd1) : 4'(width[6:3] - 4'd1);
  assign row_last      = plane == 2'd0 ? 6'(height - 7'd1) : 6'(height[6:1] - 6'd1);
  assign row_end       = transfer == transfer_last;
  assign block_end     = row_end && row == row_last && plane == 2'd2;
  assign after_end     = !after_next_block && after_plane == 2'd2 && after_row == 6'(height[6:1] - 6'd1)
                         && after_transfer == 4'(width[6:3] - 4'd1);
  assign advance       = take && block_end;

  // successor of the current transfer inside its superblock
  always_comb begin
    after_plane      = plane;
    after_row        = row;
    after_transfer   = transfer + 4'd1;
    after_next_block = 1'b0;
    if (row_end) begin
      after_transfer = '0;
      if (row == row_last) begin
        after_row = '0;
        if (plane == 2'd2) begin
          after_plane      = 2'd0;
          after_next_block = 1'b1;
        end else begin
          after_plane = plane + 2'd1;
        end
      end else begin
        after_row = row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      plane    <= '0;
      row      <= '0;
      transfer <= '0;
      done     <= 1'b0;
      started  <= 1'b0;
    end else if (take) begin
      plane    <= after_plane;
      row      <= after_row;
      transfer <= after_transfer;
      started  <= 1'b1;
      if (block_end && final_block) begin
        done <= 1'b1;
      end
    end
  end

  function automatic logic free_row(input logic [1:0] p, input logic [5:0] r);
    free_row = p == 2'd0 ? r >= 6'd61 : r >= 6'd30;
  endfunction

  logic [1:0] after_parity;

  assign after_parity   = after_next_block ? 2'(block + 13'd1) : block[1:0];
  assign here           = {block[1:0], plane, row, transfer};
  assign after          = {after_parity, after_plane, after_row, after_transfer};
  assign here_valid     = !done;
  assign after_valid    = !done && !(block_end && final_block);
  assign beyond_valid   = after_valid && !(after_end && final_block);
  assign here_free      = free_row(plane, row);
  assign after_free     = free_row(after_plane, after_row);
  // luma rows 61 to 63 overwrite the previous block's rows, which its line copy reads
  assign here_free_ok   = plane != 2'd0 || copy_next >= block;
  assign after_free_ok  = after_plane != 2'd0 || copy_next >= block;
  assign here_first     = !started;
  assign input_mark     = {block, plane, row};

  // INPUT REGISTER
  logic       in_valid;
  logic [1:0] in_plane;
  logic [5:0] in_row;
  logic [3:0] in_transfer;
  logic       in_row_end;
  logic [4:0] in_column;
  logic [39:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_data     <= cdef_data;
      in_plane    <= plane;
      in_row      <= row;
      in_transfer <= transfer;
      in_row_end  <= row_end;
      in_column   <= column;
    end
  end

  // SUPERBLOCK STORE WRITE
  always_ff @(posedge clk) begin
    if (in_valid && in_plane == 2'd0 && !in_transfer[0]) begin
      held <= in_data;
    end
  end

  assign luma_request = in_valid && in_plane == 2'd0 && in_transfer[0];
  assign luma_macro   = in_row[0];
  assign luma_address = {in_row[5:1], in_transfer[3:1]};
  assign luma_data    = {48'd0, in_data, held};

  // LINE ROW WRITE
  logic [1:0][39:0] gather;
  logic [1:0]       third;
  logic             pending;
  logic             pending_odd;
  logic [7:0]       row_base;
  logic             chroma_free;

  assign chroma_free = in_valid && in_plane != 2'd0 && in_row >= 6'd30;
  assign row_base    = 8'({in_column, 2'b00}) + 8'({in_column, 1'b0}) + (in_row[0] ? 8'd3 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      third   <= '0;
      pending <= 1'b0;
    end else begin
      if (pending && line_grant[pending_odd]) begin
        pending <= 1'b0;
      end
      if (chroma_free) begin
        if (third == 2'd2 || in_row_end) begin
          third   <= '0;
          pending <= 1'b1;
        end else begin
          third <= third + 2'd1;
        end
      end
    end
  end

  logic [119:0] line_word;

  always_ff @(posedge clk) begin
    if (chroma_free) begin
      gather[third[0]] <= in_data;
      if (third == 2'd2 || in_row_end) begin
        line_word    <= {in_data, third == 2'd2 ? gather[1] : in_data,
                         third != 2'd0 ? gather[0] : in_data};
        line_address <= row_base + 8'(in_transfer / 4'd3);
        pending_odd  <= in_plane == 2'd2;
      end
    end
  end

  assign line_data    = {8'd0, line_word};
  assign line_request = pending ? (pending_odd ? 2'b10 : 2'b01) : 2'b00;
  assign line_idle    = !pending && !chroma_free;

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_cdef_last <= 1'b0;
    end else begin
      err_cdef_last <= take && (cdef_last != block_end);
    end
  end

endmodule
