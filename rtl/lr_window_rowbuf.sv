// Register row buffer: slots of sample groups, each slot with a left margin.
module lr_window_rowbuf #(
  parameter int SLOTS    = 8,
  parameter int GROUPS   = 16,
  parameter int WIDTH    = 40,    // bits a group
  parameter int LEFT     = 60,    // bits of the left margin
  parameter int CHANNELS = 1,     // write channels
  parameter int SB       = 3,     // slot index bits
  parameter int GB       = 4      // group index bits
) (
  input  logic                               clk,
  input  logic                               test_en,
  input  logic [CHANNELS-1:0]                write,
  input  logic [CHANNELS-1:0]                write_samples,  // else the margin alone
  input  logic [CHANNELS-1:0][SB-1:0]        write_slot,
  input  logic [CHANNELS-1:0][GB-1:0]        write_group,
  input  logic [CHANNELS-1:0][WIDTH-1:0]     write_data,
  input  logic [CHANNELS-1:0]                write_left,
  input  logic [CHANNELS-1:0][LEFT-1:0]      write_left_data,
  input  logic [SLOTS-1:0][GROUPS-1:0]       read_group,     // one-hot, a copy a slot
  output logic [SLOTS-1:0][WIDTH-1:0]        read_data,
  output logic [SLOTS-1:0][LEFT-1:0]         read_left
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    logic [GROUPS-1:0][WIDTH-1:0] shown;   // the group read, the others zero

    // GROUPS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic             enable;
      logic             gated_clk;
      logic [WIDTH-1:0] data;
      logic [WIDTH-1:0] entry;

      always_comb begin
        enable = 1'b0;
        data   = write_data[0];
        for (int c = CHANNELS - 1; c >= 0; c--) begin
          if (write[c] && write_samples[c] && write_slot[c] == SB'(s) && write_group[c] == GB'(g)) begin
            enable = 1'b1;
            data   = write_data[c];
          end
        end
      end

      lr_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry <= data;
      end

      assign shown[g] = entry & {WIDTH{read_group[s][g]}};
    end

    // LEFT MARGIN
    logic             left_enable;
    logic             left_clk;
    logic [LEFT-1:0]  left_data;
    logic [LEFT-1:0]  margin;

    always_comb begin
      left_enable = 1'b0;
      left_data   = write_left_data[0];
      for (int c = CHANNELS - 1; c >= 0; c--) begin
        if (write[c] && write_left[c] && write_slot[c] == SB'(s)) begin
          left_enable = 1'b1;
          left_data   = write_left_data[c];
        end
      end
    end

    lr_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (left_enable),
      .test_enable (test_en),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge left_clk) begin
      margin <= left_data;
    end

    // READ
    always_comb begin
      read_data[s] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        read_data[s] = read_data[s] | shown[g];
      end
    end

    assign read_left[s] = margin;
  end

endmodule
