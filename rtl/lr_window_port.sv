// Fixed-priority arbiter in front of one SRAM macro.
module lr_window_port #(
  parameter int CLIENTS = 2
) (
  input  logic                      clk,
  input  logic [CLIENTS-1:0]        request,
  input  logic [CLIENTS-1:0]        write,
  input  logic [CLIENTS-1:0][7:0]   address,
  input  logic [CLIENTS-1:0][127:0] write_data,
  output logic [CLIENTS-1:0]        grant,
  output logic [127:0]              read_data
);

  logic         pin_enable;
  logic         pin_write;
  logic [7:0]   pin_address;
  logic [127:0] pin_data;

  // Client 0 has the highest priority
  assign grant = request & ~(request - CLIENTS'(1));

  always_comb begin
    pin_write   = 1'b0;
    pin_address = '0;
    pin_data    = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (grant[c]) begin
        pin_write   = pin_write | write[c];
        pin_address = pin_address | address[c];
        pin_data    = pin_data | write_data[c];
      end
    end
  end

  assign pin_enable = |request;

  lr_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (pin_enable),
    .we    (pin_write),
    .addr  (pin_address),
    .wdata (pin_data),
    .rdata (read_data)
  );

endmodule
