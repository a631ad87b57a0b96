// Picks one background read a cycle for a group of macros and returns its data.
module lr_window_pick #(
  parameter int CLIENTS = 2,
  parameter int MACROS  = 2,
  parameter int MB      = 1       // macro index bits
) (
  input  logic                         clk,
  input  logic [CLIENTS-1:0]           request,
  input  logic [CLIENTS-1:0][MB-1:0]   macro,
  input  logic [CLIENTS-1:0][7:0]      address,
  input  logic [MACROS-1:0]            busy,        // taken by a higher priority
  output logic [CLIENTS-1:0]           grant,
  output logic [MACROS-1:0]            port_request,
  output logic [7:0]                   port_address,
  input  logic [MACROS-1:0][127:0]     read_data,
  output logic [127:0]                 bus
);

  logic [CLIENTS-1:0]            eligible;
  logic [2**MB-1:0]              busy_all;
  logic [2**MB-1:0][127:0]       data_all;

  assign busy_all = (2**MB)'(busy);
  assign data_all = (2**MB*128)'(read_data);

  logic [MB-1:0]      chosen_macro;
  logic [MB-1:0]      bus_macro;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      eligible[c] = request[c] && !busy_all[macro[c]];
    end
  end

  assign grant = eligible & ~(eligible - CLIENTS'(1));

  always_comb begin
    chosen_macro = '0;
    port_address = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (grant[c]) begin
        chosen_macro = chosen_macro | macro[c];
        port_address = port_address | address[c];
      end
    end
    port_request = '0;
    if (|grant) begin
      port_request[chosen_macro] = 1'b1;
    end
  end

  // READ BUS
  always_ff @(posedge clk) begin
    bus_macro <= chosen_macro;
  end

  assign bus = data_all[bus_macro];

endmodule
