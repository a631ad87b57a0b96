// Two-stage synchronizer for level signals into the clk domain.
module lr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,   // synchronous, of the receiving domain
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first;  // kept off the scan chains

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_first <= '0;
      sync_out   <= '0;
    end else begin
      sync_first <= async_in;
      sync_out   <= sync_first;
    end
  end

endmodule
