// Radix-4 Booth digits of a 9-bit two's-complement coefficient.
module lr_booth_recode (
  input  logic [8:0] coeff,
  output logic [4:0] digit_one,       // magnitude 1
  output logic [4:0] digit_two,       // magnitude 2
  output logic [4:0] digit_negative
);

  // Digit i looks at bits 2i+1, 2i and 2i-1, with a zero below bit 0 and the
  // sign repeated above bit 8
  logic [10:0] extended;

  assign extended = {coeff[8], coeff, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2*digit +: 3];
    assign digit_one[digit] = bits[1] ^ bits[0];
    assign digit_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign digit_negative[digit] = bits[2];
  end

endmodule
