// Output FIFO and writeback slice, with the credit return to the window unit.
module lr_output #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  // LANE OUTPUT REGISTER
  input  logic                out_valid,
  input  logic [10*LANES-1:0] out_data,
  input  logic [1:0]          out_plane,
  input  logic [LANES-1:0]    out_mask,
  input  logic                out_eol,
  input  logic                out_last,
  // WRITEBACK
  output logic                wb_valid,
  output logic [10*LANES-1:0] wb_data,
  output logic [1:0]          wb_plane,
  output logic [LANES-1:0]    wb_mask,
  output logic                wb_eol,
  output logic                wb_last,
  input  logic                wb_ready,
  // WINDOW UNIT AND REGISTERS
  output logic                credit_return,
  output logic                sb_done
);

  // The window unit holds 16 credits. The FIFO has 15 slots, and the
  // writeback slice holds a word whenever the FIFO holds more than one, so
  // the FIFO never has to take a sixteenth.
  localparam int SLOTS = 15;
  localparam int ENTRY_BITS = 11 * LANES + 4;

  logic [ENTRY_BITS-1:0] out_entry;

  assign out_entry = {out_last, out_eol, out_plane, out_mask, out_data};

  // TRANSFER CONTROL
  // Every output word is written into the buffer. When the buffer is empty
  // the writeback slice takes the word straight from the lanes as well, and
  // the read slot steps past it. The slice's ready is a register, so wb_ready
  // from the port reaches the slice alone.
  logic             wb_load;
  logic             buffer_empty;
  logic [3:0]       fill;
  logic [3:0]       fill_hold;
  logic [3:0]       fill_load;
  logic             empty_hold;
  logic             empty_load;
  logic [SLOTS-1:0] write_slot;    // one-hot
  logic [SLOTS-1:0] read_slot;     // one-hot

  assign fill_hold = fill + 4'(out_valid);
  assign fill_load = buffer_empty ? 4'd0 : fill + 4'(out_valid) - 4'd1;
  assign empty_hold = buffer_empty & !out_valid;
  assign empty_load = buffer_empty | ((fill == 4'd1) & !out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      buffer_empty <= 1'b1;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
    end else begin
      fill <= wb_load ? fill_load : fill_hold;
      buffer_empty <= wb_load ? empty_load : empty_hold;
      if (out_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (wb_load & (!buffer_empty | out_valid)) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  // BUFFER
  logic [ENTRY_BITS-1:0] slot_entry [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    lr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((out_valid & write_slot[slot]) | !rst_n),
      .test_enable (test_en),
      .gated_clk   (slot_clock)
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge slot_clock) begin
      entry <= out_entry;
    end

    assign slot_entry[slot] = entry;
  end

  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_entry = head_entry | (slot_entry[slot] & {ENTRY_BITS{read_slot[slot]}});
    end
  end

  // WRITEBACK SLICE
  // The framing bits are reset and load only with a word, so that they are
  // never unknown after reset while the pipeline behind them still is.
  lr_port_slice #(
    .WIDTH     (ENTRY_BITS),
    .FLAG_BITS (2)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (!buffer_empty | out_valid),
    .in_ready  (wb_load),
    .in_data   (buffer_empty ? out_entry : head_entry),
    .admit     (3'b111),
    .out_valid (wb_valid),
    .out_ready (wb_ready),
    .out_data  ({wb_last, wb_eol, wb_plane, wb_mask, wb_data})
  );

  // RETURN PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      sb_done <= 1'b0;
    end else begin
      credit_return <= wb_valid & wb_ready;
      sb_done <= wb_valid & wb_ready & wb_last;
    end
  end

endmodule
