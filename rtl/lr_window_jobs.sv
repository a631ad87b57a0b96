// Lists the stored rows that one row buffer must be primed with, superblock by superblock.
module lr_window_jobs #(
  parameter int KIND = 0    // 0 luma priming, 1 luma apron, 2 tap references, 3 Cb, 4 Cr
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [4:0]  columns_last,
  input  logic [6:0]  rows_last,
  input  logic [6:0]  width_last,
  input  logic [6:0]  height_last,
  input  logic        single_column,
  // PROGRESS ELSEWHERE
  input  logic [22:0] mark,          // last finished step: block, pass, row
  input  logic [15:0] pass_mark,     // first unfinished pass: block, pass
  input  logic [12:0] bnd_block,     // every boundary row before this block is written
  input  logic [20:0] input_mark,    // next CDEF transfer: block, plane, row
  input  logic        line_idle,     // no chroma line row write pending
  input  logic [12:0] copy_next,     // block whose line copy is next
  // JOB
  output logic        job_valid,
  input  logic        job_take,
  input  logic        job_done,
  output logic [2:0]  job_slot,
  output logic [1:0]  job_source,
  output logic        job_odd,
  output logic [7:0]  job_base,
  output logic [1:0]  job_part,
  output logic [4:0]  job_groups,
  output logic        job_replicate,
  output logic        job_kept_odd,
  output logic [7:0]  job_kept_address,
  output logic [1:0]  job_kept_part,
  output logic        job_keep,          // write the chroma kept columns back
  output logic        job_flush,         // last row of the phase
  output logic [13:0] progress           // block and phase still to do
);

  localparam logic [1:0] STRIPE      = 2'd0;
  localparam logic [1:0] LINE_LUMA   = 2'd1;
  localparam logic [1:0] LINE_CHROMA = 2'd2;
  localparam logic [1:0] LUMA        = 2'd3;
  localparam int         PLANE       = KIND - 2;

  logic [12:0] block;
  logic [4:0]  column;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  row;
  // verilator lint_on UNUSEDSIGNAL
  logic        first_column;
  logic        last_column;
  logic        top;
  // verilator lint_off UNUSEDSIGNAL
  logic        bottom;
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  width;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]  height;
  logic        apron;
  logic        final_block;
  logic        advance;

  lr_window_place u_place (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .advance      (advance),
    .columns_last (columns_last),
    .rows_last    (rows_last),
    .width_last   (width_last),
    .height_last  (height_last),
    .index        (block),
    .column       (column),
    .row          (row),
    .first_column (first_column),
    .last_column  (last_column),
    .top          (top),
    .bottom       (bottom),
    .width        (width),
    .height       (height),
    .apron        (apron),
    .final_block  (final_block)
  );

  logic        phase;      // 0 main, 1 apron
  logic [2:0]  job;
  logic        issued;
  logic        finished;
  logic        exists;
  logic [2:0]  count;
  logic        ready;
  logic        skip;
  logic [12:0] previous;
  logic        last_phase;
  logic        full_height;

  assign previous    = block - 13'd1;
  assign full_height = height == 7'd64;

  // PHASES
  always_comb begin
    exists     = 1'b0;
    count      = 3'd0;
    last_phase = 1'b1;
    case (KIND)
      0: begin
        exists = !top;
        count  = 3'd5;
      end
      1: begin
        exists = apron;
        count  = 3'd5;
      end
      2: begin
        exists     = phase ? apron : !top;
        count      = 3'd2;
        last_phase = phase;
      end
      default: begin
        exists     = phase ? apron : !top;
        count      = (phase && !full_height) ? 3'd3 : 3'd4;
        last_phase = phase;
      end
    endcase
  end

  logic passed;   // a job that this height does not have

  assign passed  = KIND == 1 && !full_height && (job == 3'd0 || job == 3'd4) && !issued;
  assign skip    = !finished && (!exists || job == count);
  assign advance = skip && last_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      phase    <= KIND == 1 ? 1'b1 : 1'b0;
      job      <= '0;
      issued   <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (job_take) begin
        issued <= 1'b1;
      end
      if (job_done || (passed && !skip)) begin
        issued <= 1'b0;
        job    <= job + 3'd1;
      end
      if (skip) begin
        job <= '0;
        if (last_phase) begin
          phase <= KIND == 1 ? 1'b1 : 1'b0;
          if (final_block) begin
            finished <= 1'b1;
          end
        end else begin
          phase <= 1'b1;
        end
      end
    end
  end

  assign progress = {block, phase};

  // CONDITIONS
  logic mark_cr;       // previous block's Cr pass has written its first kept columns
  logic prev_done;     // every pass of the previous block finished
  logic prev_bnd;      // boundary rows of the previous block written
  logic own_bnd;       // boundary rows of this block written

  assign mark_cr   = mark >= {previous, 3'd2, 7'd1};
  assign prev_done = pass_mark > {previous, 3'd5};
  assign prev_bnd  = !single_column || bnd_block > previous;
  assign own_bnd   = bnd_block > block;

  always_comb begin
    ready = 1'b0;
    case (KIND)
      0: begin
        // slots 3 and 4 hold apron rows of the previous superblock until its apron pass ends
        case (job)
          3'd0:       ready = mark_cr && (!single_column || copy_next > previous);
          3'd1, 3'd2: ready = mark_cr && prev_bnd;
          default:    ready = mark_cr && (!single_column || copy_next > previous)
                              && (!apron || first_column || pass_mark > {previous, 3'd3});
        endcase
      end
      // rows 61 and 62 go into the slots that the luma pass leaves after its steps 61 and 62
      1: begin
        case (job)
          3'd0:    ready = mark >= {block, 3'd0, 7'd62} && input_mark >= {block, 2'd0, 6'd63};
          3'd1:    ready = mark >= {block, 3'd0, 7'd61} && input_mark >= {block, 2'd0, 6'd62};
          3'd4:    ready = pass_mark > {block, 3'd0} && input_mark >= {block, 2'd1, 6'd0};
          default: ready = pass_mark > {block, 3'd0} && own_bnd;
        endcase
      end
      2: begin
        // the Cr pass reads the references up to its second step
        ready = phase ? (mark >= {block, 3'd2, 7'd1} && own_bnd) : (prev_done && prev_bnd);
      end
      default: begin
        if (!phase) begin
          ready = prev_done && (job < 3'd2 ? prev_bnd : (input_mark >= {block, 2'd0, 6'd0} && line_idle));
        end else begin
          ready = pass_mark > {block, 3'(PLANE)}
                  && (job < 3'd2 ? own_bnd : (input_mark >= {block, 2'(PLANE + 1), 6'd0} && line_idle));
        end
      end
    endcase
  end

  assign job_valid = !finished && exists && job < count && !issued && !passed && ready;

  // JOB FIELDS
  logic signed [7:0] kept_row;   // kept column row of the job
  logic [7:0]        chroma_base;
  logic [7:0]        line_base;

  assign chroma_base = PLANE == 2 ? 8'd206 : 8'd192;
  assign line_base   = 8'({column, 2'b00}) + 8'({column, 1'b0});

  always_comb begin
    job_slot   = 3'd0;
    job_source = STRIPE;
    job_odd    = 1'b0;
    job_base   = {column, 3'b000};
    job_part   = 2'd0;
    kept_row   = 8'sd0;
    case (KIND)
      0: begin
        case (job)
          3'd0: begin
            job_source = LINE_LUMA;
            job_part   = 2'd0;
            job_slot   = 3'd2;
            kept_row   = -8'sd3;
          end
          3'd1: begin
            job_base = {column, 3'b000};
            job_slot = 3'd0;
            kept_row = -8'sd5;
          end
          3'd2: begin
            job_base = {column, 3'b001};
            job_slot = 3'd1;
            kept_row = -8'sd4;
          end
          3'd3: begin
            job_source = LINE_LUMA;
            job_part   = 2'd1;
            job_slot   = 3'd3;
            kept_row   = -8'sd2;
          end
          default: begin
            job_source = LINE_LUMA;
            job_part   = 2'd2;
            job_slot   = 3'd4;
            kept_row   = -8'sd1;
          end
        endcase
      end
      // row 62 while the luma pass ends, 61 and 63 in the first steps of Cb and Cr
      1: begin
        case (job)
          3'd0: begin
            job_source = LUMA;
            job_base   = {5'd31, 3'b000};
            job_slot   = 3'd5;
            kept_row   = 8'sd66;
          end
          3'd1: begin
            job_source = LUMA;
            job_odd    = 1'b1;
            job_base   = {5'd30, 3'b000};
            job_slot   = 3'd4;
            kept_row   = 8'sd65;
          end
          3'd2: begin
            job_base = {column, 3'b000};
            job_slot = 3'd6;
            kept_row = 8'sd63;
          end
          3'd3: begin
            job_base = {column, 3'b001};
            job_slot = 3'd7;
            kept_row = 8'sd64;
          end
          default: begin
            job_source = LUMA;
            job_odd    = 1'b1;
            job_base   = {5'd31, 3'b000};
            job_slot   = 3'd3;
            kept_row   = 8'sd67;
          end
        endcase
      end
      2: begin
        job_base = {column, 2'b00, job[0]};
        job_slot = {2'b00, job[0]};
        kept_row = phase ? (job[0] ? 8'sd64 : 8'sd63) : (job[0] ? -8'sd4 : -8'sd5);
      end
      default: begin
        job_slot = job;
        if (job < 3'd2) begin
          job_base = {column, 1'b1, PLANE == 2, 1'b0};
          job_odd  = job[0];
        end else begin
          job_source = LINE_CHROMA;
          job_odd    = PLANE == 2;
          job_base   = line_base + (job[0] ? 8'd3 : 8'd0);
        end
      end
    endcase
  end

  assign job_groups    = KIND >= 3 ? {1'b0, width[6:3]} : width[6:2];
  assign job_replicate = first_column;

  // KEPT COLUMN WORD
  always_comb begin
    if (KIND >= 3) begin
      job_kept_odd     = 1'b1;
      job_kept_address = chroma_base + (phase ? (job == 3'd3 ? 8'd13 : 8'd12) : (job == 3'd3 ? 8'd1 : 8'd0));
      job_kept_part    = job == 3'd3 ? 2'd0 : job[1:0];
    end else begin
      job_kept_odd     = 1'b0;
      job_kept_address = 8'd194 + 8'(kept_row + 8'sd1 >>> 1);
      job_kept_part    = {1'b0, !kept_row[0]};
    end
  end

  assign job_keep  = KIND >= 3 && !last_column;
  // The last main row shares its word with rows 0 and 1 of the left superblock,
  // which the pass still reads, so only the apron rows flush a part word.
  assign job_flush = phase && job == count - 3'd1;

endmodule
