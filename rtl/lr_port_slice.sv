// Two-entry register slice between a stream port and its unit.
module lr_port_slice #(
  parameter int WIDTH = 41,
  parameter int FLAG_BITS = 0      // top data bits that are reset and load only with a transfer
) (
  input  logic             clk,
  input  logic             rst_n,
  // SOURCE SIDE
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [2:0]       admit,        // bit n: one more may follow n held or on their way
  // SINK SIDE
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             load_in;
  logic             load_skid;
  logic             skid_next;
  logic [1:0]       ahead;
  logic             admitted;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // The data registers load whenever a transfer could arrive. The source's
  // valid then reaches the valid flags alone, and the sink's ready the flags
  // and the output register.
  assign load_in = in_ready & (!out_valid | pop);
  assign load_skid = in_ready & out_valid;

  // READY
  // The ready does not look at the source's valid. A transfer is assumed
  // whenever the ready is high, so the skid entry counts as taken and the
  // transfers held or on their way as one more.
  assign skid_next = skid_valid ? !pop : load_skid & !pop;
  assign ahead = 2'(out_valid) + 2'(skid_valid) + 2'(in_ready);
  assign admitted = ahead == 2'd0 ? admit[0] : (ahead == 2'd1 ? admit[1] : admit[2]);

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (skid_valid) begin
        skid_valid <= !pop;
      end else begin
        out_valid <= push | (out_valid & !pop);
        skid_valid <= push & out_valid & !pop;
      end
      in_ready <= !skid_next & admitted;
    end
  end

  // DATA
  localparam int WORD_BITS = WIDTH - FLAG_BITS;

  logic [WORD_BITS-1:0] word;

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid & pop) begin
      word <= skid_data[WORD_BITS-1:0];
    end else if (load_in) begin
      word <= in_data[WORD_BITS-1:0];
    end
  end

  if (FLAG_BITS > 0) begin : g_flags
    logic [FLAG_BITS-1:0] flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags <= '0;
      end else if (skid_valid & pop) begin
        flags <= skid_data[WIDTH-1 -: FLAG_BITS];
      end else if (push & (!out_valid | pop)) begin
        flags <= in_data[WIDTH-1 -: FLAG_BITS];
      end
    end

    assign out_data = {flags, word};
  end else begin : g_word
    assign out_data = word;
  end

endmodule
