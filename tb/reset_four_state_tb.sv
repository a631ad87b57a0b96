// Resets the reedmace_lr netlist from an unknown state and checks that its control outputs are known.
`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam real CLK_PERIOD_NS = 0.68;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.141;
  localparam real RESET_NS = 300.0;
  localparam int  RUN_CYCLES = 800;
  localparam int  APB_WAIT_LIMIT = 16;

  // The interface's shortest reset: 64 clk and 4 pclk periods. Every output
  // must be at its reset value from then on.
  localparam real CHECK_FROM_NS = 64 * CLK_PERIOD_NS > 4 * PCLK_PERIOD_NS ?
                                  64 * CLK_PERIOD_NS : 4 * PCLK_PERIOD_NS;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // DUT
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  wire         cdef_ready;
  wire         bnd_ready;
  wire         prm_ready;
  wire         wb_valid;
  wire  [39:0] wb_data;
  wire  [3:0]  wb_mask;
  wire  [1:0]  wb_plane;
  wire         wb_eol;
  wire         wb_last;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  reedmace_lr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cdef_valid  (1'b0),
    .cdef_ready  (cdef_ready),
    .cdef_data   (40'd0),
    .cdef_last   (1'b0),
    .bnd_valid   (1'b0),
    .bnd_ready   (bnd_ready),
    .bnd_data    (40'd0),
    .bnd_last    (1'b0),
    .wb_valid    (wb_valid),
    .wb_ready    (1'b1),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask),
    .wb_plane    (wb_plane),
    .wb_eol      (wb_eol),
    .wb_last     (wb_last),
    .prm_valid   (1'b0),
    .prm_ready   (prm_ready),
    .prm_data    (128'd0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CHECKS
  // wb_data, wb_mask and wb_plane are valid only with wb_valid and come from
  // registers without a reset, and scan_out is a chain's last flop, so they
  // are only counted. apb_prdata is checked, since its register is reset.
  int  samples [string];
  int  unknown [string];
  real first_unknown [string];

  function automatic void check(string name, logic [31:0] value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $realtime;
        $display("ERROR: %s is %b at %.3f ns", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      check("cdef_ready", cdef_ready);
      check("bnd_ready", bnd_ready);
      check("prm_ready", prm_ready);
      check("wb_valid", wb_valid);
      check("wb_last", wb_last);
      check("wb_eol", wb_eol);
    end
  end

  always @(negedge pclk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", apb_prdata);
    end
  end

  // APB READ
  // Setup on a falling edge of pclk, then the access phase until a rising
  // edge sees apb_pready.
  int apb_timeouts;

  task automatic apb_read(logic [11:0] address);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (apb_pready === 1'b1) begin
      $display("APB read 0x%03h: 0x%08h, pslverr %b, at %.3f ns", address, apb_prdata, apb_pslverr, $realtime);
    end else begin
      $display("ERROR: APB read 0x%03h not answered in %0d pclk cycles", address, waits);
      apb_timeouts++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int failed;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %.3f ns", $realtime);
    fork
      begin
        apb_read(12'h000);
        apb_read(12'h008);
      end
      repeat (RUN_CYCLES) @(posedge clk);
    join

    // VERDICT
    failed = 0;
    $display("samples unknown first_unknown_ns output");
    foreach (samples[name]) begin
      if (unknown[name] > 0) begin
        $display("%7d %7d %16.3f %s", samples[name], unknown[name], first_unknown[name], name);
        failed++;
      end else begin
        $display("%7d %7d %16s %s", samples[name], 0, "-", name);
      end
    end
    $display("not checked, unknown bits at the end: wb_data %0d, wb_mask %0d, wb_plane %0d, scan_out %0d",
             $countbits(wb_data, 'x, 'z), $countbits(wb_mask, 'x, 'z), $countbits(wb_plane, 'x, 'z),
             $countbits(scan_out, 'x, 'z));
    if (samples.num() != 9) begin
      $display("ERROR: %0d of 9 outputs sampled", samples.num());
      failed++;
    end
    if (failed > 0 || apb_timeouts > 0) begin
      $error("RESET FOUR-STATE FAIL: %0d outputs unknown or unsampled, %0d reads unanswered", failed, apb_timeouts);
      $display("RESET FOUR-STATE FAIL: %0d outputs unknown or unsampled, %0d reads unanswered", failed, apb_timeouts);
    end else begin
      $display("RESET FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
