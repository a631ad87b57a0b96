// Unit parameter port with its input register, six-word FIFO and plane check.
module lr_param (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         port_open,        // the port may be ready from the next edge
  // PORT
  input  logic         prm_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] prm_data,         // bits 127:121 reserved
  // verilator lint_on UNUSEDSIGNAL
  output logic         prm_ready,
  // NEXT SUPERBLOCK
  output logic         par_valid,
  output logic [118:0] par_y,
  output logic [118:0] par_cb,
  output logic [118:0] par_cr,
  input  logic         par_pop,
  // ERRORS
  output logic         err_prm_plane,
  output logic         err_prm_mode
);

  // INPUT REGISTER
  // The word stays here for one cycle only and moves on to the FIFO, so it
  // is simply loaded in every cycle in which the port is ready. Bits 127:121
  // are reserved and never stored.
  logic         accept;
  logic         input_valid;
  logic         input_clock;
  logic [120:0] input_word;

  assign accept = prm_valid & prm_ready;

  lr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (prm_ready | !rst_n),
    .test_enable (test_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= prm_data[120:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // PLANE AND MODE CHECK
  // The position of a word decides its plane, whatever its plane field says
  logic [1:0]   expected_plane;
  logic [1:0]   input_mode;
  logic [118:0] stored_word;

  assign input_mode = (input_word[118:117] == 2'd3) ? 2'd0 : input_word[118:117];
  assign stored_word = {input_mode, input_word[116:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_plane <= 2'd0;
      err_prm_plane <= 1'b0;
      err_prm_mode <= 1'b0;
    end else begin
      if (input_valid) begin
        expected_plane <= (expected_plane == 2'd2) ? 2'd0 : expected_plane + 2'd1;
      end
      err_prm_plane <= input_valid & (input_word[120:119] != expected_plane);
      err_prm_mode <= input_valid & (input_word[118:117] == 2'd3);
    end
  end

  // FIFO
  // Two halves of three slots, one superblock each, with the slot of a word
  // given by its expected plane.
  logic       write_half;
  logic       read_half;
  logic [1:0] half_full;
  logic [2:0] fill;
  logic       pop;
  logic [2:0] fill_next;

  assign pop = par_pop & par_valid;
  assign fill_next = fill + 3'(input_valid) - (pop ? 3'd3 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      read_half <= 1'b0;
      half_full <= 2'b00;
      fill <= 3'd0;
      prm_ready <= 1'b0;
    end else begin
      if (input_valid & (expected_plane == 2'd2)) begin
        write_half <= !write_half;
        half_full[write_half] <= 1'b1;
      end
      if (pop) begin
        read_half <= !read_half;
        half_full[read_half] <= 1'b0;
      end
      fill <= fill_next;
      // Room for one more word even if nothing is popped
      prm_ready <= port_open & (accept ? (fill_next <= 3'd4) : (fill_next <= 3'd5));
    end
  end

  logic [118:0] slot_word [2][3];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar plane = 0; plane < 3; plane++) begin : g_slot
      logic slot_clock;

      lr_clock_gate u_gate (
        .clk         (clk),
        .enable      ((input_valid & (write_half == 1'(half)) & (expected_plane == 2'(plane))) | !rst_n),
        .test_enable (test_en),
        .gated_clk   (slot_clock)
      );

      logic [118:0] word;

      always_ff @(posedge slot_clock) begin
        word <= stored_word;
      end

      assign slot_word[half][plane] = word;
    end
  end

  // OUTPUT
  assign par_valid = half_full[read_half];
  assign par_y = slot_word[read_half][0];
  assign par_cb = slot_word[read_half][1];
  assign par_cr = slot_word[read_half][2];

endmodule
