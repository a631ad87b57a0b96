// Copies the last three luma rows of each superblock from the superblock store to the line buffer.
module lr_window_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [4:0]   columns_last,
  input  logic [6:0]   rows_last,
  input  logic [6:0]   width_last,
  input  logic [6:0]   height_last,
  input  logic [22:0]  mark,            // last finished step: block, pass, row
  output logic [12:0]  copy_next,       // every block before this one is copied
  // SUPERBLOCK STORE READS
  output logic         luma_request,
  output logic         luma_macro,
  output logic [7:0]   luma_address,
  input  logic         luma_grant,
  input  logic [79:0]  luma_bus,
  // LINE BUFFER WRITES
  output logic [1:0]   line_request,    // macros A and B
  output logic [7:0]   line_address,
  output logic [1:0][127:0] line_data,
  input  logic [1:0]   line_grant
);

  logic [12:0] block;
  logic [4:0]  column;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  row;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic        first_column;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic        last_column;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic        top;
  // verilator lint_on UNUSEDSIGNAL
  logic        bottom;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  width;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  height;
  // verilator lint_on UNUSEDSIGNAL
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

  logic        finished;
  logic [2:0]  word;        // superblock store word of the three rows
  logic [1:0]  read;        // rows 61, 62, 63 read so far
  logic        inflight;
  logic [1:0]  inflight_row;
  logic [2:0][79:0] rows;
  logic [1:0]  pending;     // line buffer words still to write
  logic        allowed;
  logic        last_word;

  // The old line words of this column are read by the Cr pass up to its second step.
  assign allowed   = !finished && (bottom || mark >= {block, 3'd2, 7'd1});
  assign last_word = word == 3'(width[6:3] - 4'd1);

  // READS
  assign luma_request = allowed && !bottom && read != 2'd3 && pending == 2'b00;
  assign luma_macro   = read != 2'd1;
  assign luma_address = {read == 2'd0 ? 5'd30 : 5'd31, word};

  always_ff @(posedge clk) begin
    if (inflight) begin
      rows[inflight_row] <= luma_bus;
    end
  end

  // WRITES
  assign line_request = pending;
  assign line_address = {column, word};
  assign line_data[0] = {8'd0, rows[2][39:0], rows[1][39:0], rows[0][39:0]};
  assign line_data[1] = {8'd0, rows[2][79:40], rows[1][79:40], rows[0][79:40]};

  assign advance   = allowed && (bottom || (pending != 2'b00 && (pending & ~line_grant) == 2'b00 && last_word));
  assign copy_next = block;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      finished <= 1'b0;
      word     <= '0;
      read     <= '0;
      inflight <= 1'b0;
      pending  <= '0;
    end else begin
      inflight <= luma_request && luma_grant;
      if (luma_request && luma_grant) begin
        inflight_row <= read;
        read         <= read + 2'd1;
      end
      if (read == 2'd3 && !inflight && pending == 2'b00 && !bottom) begin
        pending <= 2'b11;
      end else if (pending != 2'b00) begin
        pending <= pending & ~line_grant;
        if ((pending & ~line_grant) == 2'b00) begin
          read <= '0;
          word <= last_word ? 3'd0 : word + 3'd1;
        end
      end
      if (advance && final_block) begin
        finished <= 1'b1;
      end
    end
  end

endmodule
