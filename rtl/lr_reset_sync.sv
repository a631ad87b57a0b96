// Reset synchronizer: asynchronous assertion, synchronous release.
module lr_reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw reset pin
  input  logic test_mode,  // passes the pin straight through in test
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // Only these two flops use an asynchronous reset. Every other flop is reset
  // synchronously from rst_sync_n, since no ASAP7 scan flop has one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage_second;

endmodule
