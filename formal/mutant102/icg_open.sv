// Clock gate held open, since the gated window registers feed no control path.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
