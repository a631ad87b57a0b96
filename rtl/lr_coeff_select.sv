// Coefficient banks, unit coefficient sets and the stage 4 coefficient registers.
module lr_coeff_select #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  // BANK READ, STAGE 3
  input  logic             read_enable,          // classified window in stage 3
  input  logic [7:0]       read_address [LANES],
  // BANK WRITE
  input  logic [LANES-1:0] bank_we,
  input  logic [7:0]       bank_addr,
  input  logic [116:0]     bank_wdata,
  // UNIT SETS
  input  logic             unit_load,
  input  logic             unit_sbpar,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [118:0]     par_y,                // mode bits come with the window
  input  logic [118:0]     par_cb,
  input  logic [118:0]     par_cr,
  // verilator lint_on UNUSEDSIGNAL
  // STAGE 4
  input  logic             coeff_enable,         // active window in stage 4
  input  logic             from_bank,            // classified window in stage 4
  input  logic [1:0]       set_plane,
  input  logic             set_number,
  output logic [107:0]     coeff [LANES]   // multiplier m in bits 9m+8:9m
);

  // COEFFICIENT ORDER
  // Words are kept in multiplier order: luma multiplier m takes w[m], while
  // chroma skips its centre w[6], so that multipliers 6 to 11 take w[7] to
  // w[12]. The centre coefficients have no effect and are not kept.
  function automatic logic [107:0] multiplier_order(logic [116:0] word, logic luma);
    return luma ? word[107:0] : {word[116:63], word[53:0]};
  endfunction

  // UNIT SETS
  // Set s is loaded only after every window that reads it has left stage 4
  logic [107:0] set_word [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic         set_clock;
    logic [107:0] unit_coeff [3];   // Y, Cb, Cr

    lr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((unit_load & (unit_sbpar == 1'(set))) | !rst_n),
      .test_enable (test_en),
      .gated_clk   (set_clock)
    );

    always_ff @(posedge set_clock) begin
      unit_coeff[0] <= multiplier_order(par_y[116:0], 1'b1);
      unit_coeff[1] <= multiplier_order(par_cb[116:0], 1'b0);
      unit_coeff[2] <= multiplier_order(par_cr[116:0], 1'b0);
    end

    assign set_word[set] = (set_plane == 2'd0) ? unit_coeff[0]
                         : (set_plane == 2'd1) ? unit_coeff[1]
                         : unit_coeff[2];
  end

  logic [107:0] unit_word;

  assign unit_word = set_word[set_number];

  // BANKS AND COEFFICIENT REGISTERS
  // A bank load is applied only while no tile is in flight, and takes the
  // port over a read
  logic set_luma;

  assign set_luma = set_plane == 2'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0] bank_data;    // bits 127:117 are never written
    // verilator lint_on UNUSEDSIGNAL
    logic         coeff_clock;
    logic [107:0] s4_coeff;

    lr_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_we[lane] | read_enable),
      .we    (bank_we[lane]),
      .addr  (bank_we[lane] ? bank_addr : read_address[lane]),
      .wdata ({11'b0, bank_wdata}),
      .rdata (bank_data)
    );

    lr_clock_gate u_gate (
      .clk         (clk),
      .enable      (coeff_enable | !rst_n),
      .test_enable (test_en),
      .gated_clk   (coeff_clock)
    );

    always_ff @(posedge coeff_clock) begin
      s4_coeff <= from_bank ? multiplier_order(bank_data[116:0], set_luma) : unit_word;
    end

    assign coeff[lane] = s4_coeff;
  end

endmodule
