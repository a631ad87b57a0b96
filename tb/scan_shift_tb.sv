// Shifts a random pattern through every scan chain of the reedmace_lr netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 1.3;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  reedmace_lr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .cdef_valid  (1'b0),
    .cdef_ready  (),
    .cdef_data   (40'd0),
    .cdef_last   (1'b0),
    .bnd_valid   (1'b0),
    .bnd_ready   (),
    .bnd_data    (40'd0),
    .bnd_last    (1'b0),
    .wb_valid    (),
    .wb_ready    (1'b1),
    .wb_data     (),
    .wb_mask     (),
    .wb_plane    (),
    .wb_eol      (),
    .wb_last     (),
    .prm_valid   (1'b0),
    .prm_ready   (),
    .prm_data    (128'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN TABLE
  int    length [CHAINS];
  bit    invert [CHAINS];
  string clock [CHAINS];
  int    errors [CHAINS];
  int    checked [CHAINS];
  int    first_error [CHAINS];
  int    cycles;
  int    setup_errors;

  task automatic read_table();
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("ERROR: the chain table names %0d chains, the testbench drives %0d", chains, CHAINS);
      setup_errors++;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      first_error[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock[chain]) ||
          !(clock[chain] inside {"clk", "pclk"})) begin
        $display("ERROR: chain %0d is missing from the chain table", chain);
        setup_errors++;
        length[chain] = 0;
      end
      invert[chain] = value[0];
      if (length[chain] > cycles) cycles = length[chain];
    end
    // Two lengths of the longest chain, so that every chain is loaded and then
    // unloaded whole
    cycles *= 2;
  endtask

  // SHIFT
  // Each chain takes a new bit on the falling edge of its own clock, where
  // the bit that left it after the rising edge is checked as well. After
  // edge n the last flop holds the bit driven ahead of edge n - length + 1.
  task automatic shift(int chain);
    bit sent [$];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      sent.push_back(1'($urandom));
      scan_in[chain] = sent[$];
      if (clock[chain] == "pclk") @(negedge pclk);
      else @(negedge clk);
      if (edge_count >= length[chain]) begin
        logic expected;
        expected = sent[edge_count - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("ERROR: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                     scan_out[chain], expected);
          end
          if (first_error[chain] < 0) first_error[chain] = edge_count;
          errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    read_table();
    if (setup_errors == 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = chain;
        fork
          shift(index);
        join_none
      end
      wait fork;
    end

    // VERDICT
    failed = 0;
    $display("chain clock length inverting checked errors first_error");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %5s %6d %9d %7d %6d %11d", chain, clock[chain], length[chain], invert[chain],
               checked[chain], errors[chain], first_error[chain]);
      if (errors[chain] > 0 || checked[chain] <= length[chain]) failed++;
    end
    $display("%0d shift cycles at %.1f ns", cycles, PERIOD_NS);
    if (setup_errors > 0) begin
      $error("SCAN SHIFT FAIL: incomplete chain table");
      $display("SCAN SHIFT FAIL: incomplete chain table");
    end else if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
