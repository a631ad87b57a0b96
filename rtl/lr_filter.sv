// Filter pipeline from the complete window register to the lane output register.
module lr_filter #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  // WINDOW
  input  logic                 win_valid,
  input  logic [1:0]           win_plane,
  input  logic [1:0]           win_mode,
  input  logic                 win_sbpar,
  input  logic [LANES-1:0]     win_mask,
  input  logic                 win_eol,
  input  logic                 win_last,
  input  logic [699:0]         win_pix,
  input  logic [549:0]         win_luma,
  // UNIT PARAMETERS
  input  logic                 unit_load,
  input  logic                 unit_sbpar,
  input  logic [118:0]         par_y,
  input  logic [118:0]         par_cb,
  input  logic [118:0]         par_cr,
  // BANK WRITE
  input  logic [LANES-1:0]     bank_we,
  input  logic [7:0]           bank_addr,
  input  logic [116:0]         bank_wdata,
  // CONFIGURATION
  input  logic [1:0]           cfg_qset,
  // OUTPUT
  output logic                 out_valid,
  output logic [10*LANES-1:0]  out_data,
  output logic [1:0]           out_plane,
  output logic [LANES-1:0]     out_mask,
  output logic                 out_eol,
  output logic                 out_last
);

  // The window and the streams carry four samples a transfer
  if (LANES != 4) begin : g_lanes_check
    $error("lr_filter is built for LANES = 4 only");
  end

  // WINDOW DECODE
  // Mode 3 never arrives, and counts as off if it does
  logic                win_active;
  logic                win_classified;
  logic                win_luma_plane;
  logic [10*LANES-1:0] win_centre;

  assign win_active = win_valid & (win_mode[0] ^ win_mode[1]);
  assign win_classified = win_valid & (win_mode == 2'd1);
  assign win_luma_plane = win_plane == 2'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_centre
    localparam int LUMA_INDEX = 3 * 10 + 3 + lane;
    localparam int CHROMA_INDEX = 3 * 10 + 4 + lane;

    assign win_centre[10*lane +: 10] = win_luma_plane ? win_pix[LUMA_INDEX*10 +: 10]
                                                      : win_pix[CHROMA_INDEX*10 +: 10];
  end

  // DELAY LINE
  logic [6:1]          stage_active;
  logic [3:1]          stage_classified;
  logic                s6_valid;
  logic [1:0]          s3_plane;
  logic                s3_sbpar;
  logic [10*LANES-1:0] s6_centre;

  lr_delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .win_valid        (win_valid),
    .win_active       (win_active),
    .win_classified   (win_classified),
    .win_plane        (win_plane),
    .win_sbpar        (win_sbpar),
    .win_mask         (win_mask),
    .win_eol          (win_eol),
    .win_last         (win_last),
    .win_centre       (win_centre),
    .stage_active     (stage_active),
    .stage_classified (stage_classified),
    .s6_valid         (s6_valid),
    .s3_plane         (s3_plane),
    .s3_sbpar         (s3_sbpar),
    .s6_centre        (s6_centre),
    .out_valid        (out_valid),
    .out_plane        (out_plane),
    .out_mask         (out_mask),
    .out_eol          (out_eol),
    .out_last         (out_last)
  );

  // CLASSIFIERS
  logic [7:0] read_address [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_classify
    lr_classify #(
      .LANE (lane)
    ) u_classify (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .stage_enable ({stage_classified[1], win_classified}),
      .win_plane    (win_plane),
      .win_pix      (win_pix),
      .cfg_qset     (cfg_qset),
      .bank_address (read_address[lane])
    );
  end

  // COEFFICIENTS
  logic [107:0] coeff [LANES];

  lr_coeff_select #(
    .LANES (LANES)
  ) u_coeff_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_enable  (stage_classified[2]),
    .read_address (read_address),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .unit_load    (unit_load),
    .unit_sbpar   (unit_sbpar),
    .par_y        (par_y),
    .par_cb       (par_cb),
    .par_cr       (par_cr),
    .coeff_enable (stage_active[3]),
    .from_bank    (stage_classified[3]),
    .set_plane    (s3_plane),
    .set_number   (s3_sbpar),
    .coeff        (coeff)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lr_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .stage_enable ({s6_valid, stage_active[5:1], win_active}),
      .win_plane    (win_plane),
      .win_pix      (win_pix),
      .win_luma     (win_luma),
      .coeff        (coeff[lane]),
      .s6_filtered  (stage_active[6]),
      .s6_centre    (s6_centre[10*lane +: 10]),
      .s7_sample    (out_data[10*lane +: 10])
    );
  end

endmodule
