// Booth partial-product rows of one 9-bit by 12-bit product.
module lr_booth_multiplier (
  input  logic [8:0]  coeff,
  input  logic [11:0] multiplicand,
  output logic [23:0] rows [5],
  output logic        top_negative   // +1 still owed at bit 8
);

  logic [4:0] digit_one;
  logic [4:0] digit_two;
  logic [4:0] digit_negative;

  lr_booth_recode u_recode (
    .coeff          (coeff),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_negative (digit_negative)
  );

  // ROWS
  // Row i holds digit i times the multiplicand at bit 2i, inverted for a
  // negative digit. Its sign bit is inverted, and the -2^(12+2i) that this
  // leaves over goes into the tree constant. The +1 of a negative digit i sits
  // in row i+1 at bit 2i, where that row is still empty.
  logic [12:0] single;
  logic [12:0] double;

  assign single = {multiplicand[11], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_row
    logic [12:0] chosen;
    logic [12:0] partial;
    logic [23:0] placed;

    assign chosen = ({13{digit_one[digit]}} & single) | ({13{digit_two[digit]}} & double);
    assign partial = chosen ^ {13{digit_negative[digit]}};
    assign placed = {11'b0, ~partial[12], partial[11:0]} << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = placed;
    end else begin : g_later
      assign rows[digit] = placed | (24'(digit_negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign top_negative = digit_negative[4];

endmodule
