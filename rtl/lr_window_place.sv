// Superblock position walker for one agent of the window unit.
module lr_window_place (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,       // back to superblock 0
  input  logic        advance,       // on to the next superblock
  input  logic [4:0]  columns_last,  // superblock columns less one
  input  logic [6:0]  rows_last,     // superblock rows less one
  input  logic [6:0]  width_last,    // width of the last column
  input  logic [6:0]  height_last,   // height of the last row
  output logic [12:0] index,
  output logic [4:0]  column,
  output logic [6:0]  row,
  output logic        first_column,
  output logic        last_column,
  output logic        top,
  output logic        bottom,
  output logic [6:0]  width,
  output logic [6:0]  height,
  output logic        apron,
  output logic        final_block
);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      index  <= '0;
      column <= '0;
      row    <= '0;
    end else if (advance) begin
      index <= index + 13'd1;
      if (last_column) begin
        column <= '0;
        row    <= row + 7'd1;
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  assign first_column = column == 5'd0;
  assign last_column  = column == columns_last;
  assign top          = row == 7'd0;
  assign bottom       = row == rows_last;
  assign width        = last_column ? width_last : 7'd64;
  assign height       = bottom ? height_last : 7'd64;
  assign apron        = bottom && height >= 7'd62;
  assign final_block  = last_column && bottom;

endmodule
