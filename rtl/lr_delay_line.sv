// Sideband, centre and stage flags that travel beside the filter lanes.
module lr_delay_line #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  // WINDOW
  input  logic                 win_valid,
  input  logic                 win_active,       // classified or nonseparable
  input  logic                 win_classified,
  input  logic [1:0]           win_plane,
  input  logic                 win_sbpar,
  input  logic [LANES-1:0]     win_mask,
  input  logic                 win_eol,
  input  logic                 win_last,
  input  logic [10*LANES-1:0]  win_centre,
  // STAGE FLAGS
  output logic [6:1]           stage_active,
  output logic [3:1]           stage_classified,
  output logic                 s6_valid,
  // STAGE FIELDS
  output logic [1:0]           s3_plane,
  output logic                 s3_sbpar,
  output logic [10*LANES-1:0]  s6_centre,
  // STAGE 7
  output logic                 out_valid,
  output logic [1:0]           out_plane,
  output logic [LANES-1:0]     out_mask,
  output logic                 out_eol,
  output logic                 out_last
);

  // The line stands still while it holds no window. Its gate is open in reset
  // so that the flags clear.
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s7_valid;
  logic line_enable;
  logic line_clock;

  assign line_enable = win_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid;

  lr_clock_gate u_gate (
    .clk         (clk),
    .enable      (line_enable | !rst_n),
    .test_enable (test_en),
    .gated_clk   (line_clock)
  );

  // FLAGS
  logic s1_active;
  logic s2_active;
  logic s3_active;
  logic s4_active;
  logic s5_active;
  logic s6_active;
  logic s1_classified;
  logic s2_classified;
  logic s3_classified;

  always_ff @(posedge line_clock) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s1_active <= 1'b0;
      s2_active <= 1'b0;
      s3_active <= 1'b0;
      s4_active <= 1'b0;
      s5_active <= 1'b0;
      s6_active <= 1'b0;
      s1_classified <= 1'b0;
      s2_classified <= 1'b0;
      s3_classified <= 1'b0;
    end else begin
      s1_valid <= win_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s1_active <= win_active;
      s2_active <= s1_active;
      s3_active <= s2_active;
      s4_active <= s3_active;
      s5_active <= s4_active;
      s6_active <= s5_active;
      s1_classified <= win_classified;
      s2_classified <= s1_classified;
      s3_classified <= s2_classified;
    end
  end

  assign out_valid = s7_valid;
  assign stage_active = {s6_active, s5_active, s4_active, s3_active, s2_active, s1_active};
  assign stage_classified = {s3_classified, s2_classified, s1_classified};

  // FIELDS
  logic [1:0]          s1_plane;
  logic [1:0]          s2_plane;
  logic [1:0]          s4_plane;
  logic [1:0]          s5_plane;
  logic [1:0]          s6_plane;
  logic [1:0]          s7_plane;
  logic                s1_sbpar;
  logic                s2_sbpar;
  logic [LANES-1:0]    s1_mask;
  logic [LANES-1:0]    s2_mask;
  logic [LANES-1:0]    s3_mask;
  logic [LANES-1:0]    s4_mask;
  logic [LANES-1:0]    s5_mask;
  logic [LANES-1:0]    s6_mask;
  logic [LANES-1:0]    s7_mask;
  logic [1:0]          s1_end;   // eol, last
  logic [1:0]          s2_end;
  logic [1:0]          s3_end;
  logic [1:0]          s4_end;
  logic [1:0]          s5_end;
  logic [1:0]          s6_end;
  logic [1:0]          s7_end;
  logic [10*LANES-1:0] s1_centre;
  logic [10*LANES-1:0] s2_centre;
  logic [10*LANES-1:0] s3_centre;
  logic [10*LANES-1:0] s4_centre;
  logic [10*LANES-1:0] s5_centre;

  always_ff @(posedge line_clock) begin
    s1_plane <= win_plane;
    s2_plane <= s1_plane;
    s3_plane <= s2_plane;
    s4_plane <= s3_plane;
    s5_plane <= s4_plane;
    s6_plane <= s5_plane;
    s7_plane <= s6_plane;
    s1_sbpar <= win_sbpar;
    s2_sbpar <= s1_sbpar;
    s3_sbpar <= s2_sbpar;
    s1_mask <= win_mask;
    s2_mask <= s1_mask;
    s3_mask <= s2_mask;
    s4_mask <= s3_mask;
    s5_mask <= s4_mask;
    s6_mask <= s5_mask;
    s7_mask <= s6_mask;
    s1_end <= {win_eol, win_last};
    s2_end <= s1_end;
    s3_end <= s2_end;
    s4_end <= s3_end;
    s5_end <= s4_end;
    s6_end <= s5_end;
    s7_end <= s6_end;
    s1_centre <= win_centre;
    s2_centre <= s1_centre;
    s3_centre <= s2_centre;
    s4_centre <= s3_centre;
    s5_centre <= s4_centre;
    s6_centre <= s5_centre;
  end

  assign out_plane = s7_plane;
  assign out_mask = s7_mask;
  assign out_eol = s7_end[1];
  assign out_last = s7_end[0];

endmodule
