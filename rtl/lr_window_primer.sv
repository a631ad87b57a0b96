// Pushes one stored row into a row buffer, one sample group a cycle.
module lr_window_primer #(
  parameter int SB   = 3,     // slot index bits
  parameter int LEFT = 6,     // left margin, samples
  // job bits that this primer's kind of job never sets
  parameter logic [1:0] SOURCE_UNSET       = '0,
  parameter logic       ODD_UNSET          = 1'b0,
  parameter logic [7:0] BASE_UNSET         = '0,
  parameter logic [1:0] PART_UNSET         = '0,
  parameter logic [4:0] GROUPS_UNSET       = '0,
  parameter logic       KEPT_ODD_UNSET     = 1'b0,
  parameter logic [7:0] KEPT_ADDRESS_UNSET = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 blocked,         // another pusher writes the row buffer this cycle
  // JOB
  input  logic                 job_valid,
  input  logic [SB-1:0]        job_slot,
  input  logic [1:0]           job_source,      // 0 stripe, 1 line luma, 2 line chroma, 3 luma store
  input  logic                 job_odd,         // upper stripe macros, macro D, odd luma row
  input  logic [7:0]           job_base,
  input  logic [1:0]           job_part,        // row within a line luma word
  input  logic [4:0]           job_groups,
  input  logic                 job_replicate,   // first column
  input  logic                 job_kept_odd,    // kept word in macro D
  input  logic [7:0]           job_kept_address,
  input  logic [1:0]           job_kept_part,
  output logic                 job_take,
  output logic                 job_done,
  // STORE REQUESTS
  output logic                 stripe_request,
  output logic [2:0]           stripe_macro,
  output logic [7:0]           stripe_address,
  input  logic                 stripe_grant,
  input  logic [119:0]         stripe_bus,
  output logic                 line_request,
  output logic [1:0]           line_macro,
  output logic [7:0]           line_address,
  input  logic                 line_grant,
  input  logic [119:0]         line_bus,
  output logic                 luma_request,
  output logic                 luma_macro,
  output logic [7:0]           luma_address,
  input  logic                 luma_grant,
  input  logic [79:0]          luma_bus,
  // ROW BUFFER WRITE
  output logic                 write,
  output logic [SB-1:0]        write_slot,
  output logic [3:0]           write_group,
  output logic [39:0]          write_data,
  output logic                 write_left,
  output logic [10*LEFT-1:0]   write_left_data
);

  localparam logic [1:0] STRIPE      = 2'd0;
  localparam logic [1:0] LINE_LUMA   = 2'd1;
  localparam logic [1:0] LINE_CHROMA = 2'd2;


  // JOB, held while it runs
  logic [SB-1:0] held_slot;
  logic [1:0] hold_source;
  logic hold_odd;
  logic [7:0] hold_base;
  logic [1:0] hold_part;
  logic [4:0] hold_groups;
  logic held_replicate;
  logic hold_kept_odd;
  logic [7:0] hold_kept_address;
  logic [1:0] held_kept_part;

  always_ff @(posedge clk) begin
    if (job_take) begin
      held_slot <= job_slot;
      hold_source <= job_source;
      hold_odd <= job_odd;
      hold_base <= job_base;
      hold_part <= job_part;
      hold_groups <= job_groups;
      held_replicate <= job_replicate;
      hold_kept_odd <= job_kept_odd;
      hold_kept_address <= job_kept_address;
      held_kept_part <= job_kept_part;
    end
  end

  // Bits that the jobs never set are read as 0, so that no register is left
  // holding a constant that the RTL comparison could not pair.
  logic [1:0] held_source;
  logic held_odd;
  logic [7:0] held_base;
  logic [1:0] held_part;
  logic [4:0] held_groups;
  logic held_kept_odd;
  logic [7:0] held_kept_address;

  assign held_source       = hold_source & ~SOURCE_UNSET;
  assign held_odd          = hold_odd & ~ODD_UNSET;
  assign held_base         = hold_base & ~BASE_UNSET;
  assign held_part         = hold_part & ~PART_UNSET;
  assign held_groups       = hold_groups & ~GROUPS_UNSET;
  assign held_kept_odd     = hold_kept_odd & ~KEPT_ODD_UNSET;
  assign held_kept_address = hold_kept_address & ~KEPT_ADDRESS_UNSET;

  // The kept word is read beside the groups and the left margin goes in with
  // the last group, when the job is done.
  logic             active;
  logic [4:0]       group;          // next group to read
  logic [2:0]       word;           // group / 3
  logic [1:0]       third;          // group % 3
  logic             inflight;
  logic [3:0]       inflight_group;
  logic [1:0]       inflight_third;
  logic [2:0]       inflight_word;
  logic             kept_wanted;    // kept word still to read
  logic             kept_inflight;
  logic [10*LEFT-1:0] margin;
  logic             granted;
  logic             reading;
  logic             kept_reading;
  logic             last_group;
  logic             last_write;
  logic [9:0]       first_sample;   // of group 0, for the first column

  assign last_group   = group == held_groups - 5'd1;
  assign kept_reading = active && kept_wanted;
  // The last group waits for the kept word, so that its write can take the margin.
  // A blocked write is dropped and its group read again.
  assign reading = active && group != held_groups && !blocked
                   && !(last_group && kept_wanted)
                   && !(kept_reading && held_source != STRIPE && held_source != 2'd3);

  // REQUESTS
  always_comb begin
    stripe_request = 1'b0;
    line_request   = 1'b0;
    luma_request   = 1'b0;
    stripe_macro   = (held_odd ? 3'd3 : 3'd0) + word;
    stripe_address = held_base;
    line_macro     = {1'b0, group[0]};
    line_address   = {held_base[7:3], group[3:1]};
    luma_macro     = held_odd;
    luma_address   = {held_base[7:3], group[3:1]};
    if (kept_reading) begin
      line_request = 1'b1;
      line_macro   = {1'b1, held_kept_odd};
      line_address = held_kept_address;
    end
    if (reading) begin
      case (held_source)
        STRIPE:      stripe_request = 1'b1;
        LINE_LUMA:   line_request   = 1'b1;
        LINE_CHROMA: begin
          line_request = 1'b1;
          line_macro   = {1'b1, held_odd};
          line_address = held_base + 8'(word);
        end
        default:     luma_request   = 1'b1;
      endcase
    end
  end

  always_comb begin
    case (held_source)
      STRIPE:      granted = stripe_grant;
      LINE_LUMA,
      LINE_CHROMA: granted = line_grant;
      default:     granted = luma_grant;
    endcase
  end

  // SEQUENCE
  assign job_take   = !active && job_valid;
  assign last_write = inflight && !blocked && inflight_group == 4'(held_groups - 5'd1);
  assign job_done   = last_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      group         <= '0;
      word          <= '0;
      third         <= '0;
      inflight      <= 1'b0;
      kept_wanted   <= 1'b0;
      kept_inflight <= 1'b0;
    end else begin
      inflight      <= 1'b0;
      kept_inflight <= 1'b0;
      if (!active) begin
        group <= '0;
        word  <= '0;
        third <= '0;
        if (job_valid) begin
          active      <= 1'b1;
          kept_wanted <= !job_replicate;
        end
      end else begin
        if (kept_reading && line_grant) begin
          kept_wanted   <= 1'b0;
          kept_inflight <= 1'b1;
        end
        if (inflight && blocked) begin
          group <= {1'b0, inflight_group};
          third <= inflight_third;
          word  <= inflight_word;
        end else if (reading && granted) begin
          inflight       <= 1'b1;
          inflight_group <= group[3:0];
          inflight_third <= third;
          inflight_word  <= word;
          group          <= group + 5'd1;
          if (third == 2'd2) begin
            third <= 2'd0;
            word  <= word + 3'd1;
          end else begin
            third <= third + 2'd1;
          end
        end
        if (last_write) begin
          active <= 1'b0;
        end
      end
    end
  end

  // LEFT MARGIN
  always_ff @(posedge clk) begin
    if (kept_inflight) begin
      margin <= LEFT == 6 ? (10*LEFT)'(held_kept_part[0] ? line_bus[119:60] : line_bus[59:0])
                          : (10*LEFT)'(third_of(line_bus, held_kept_part));
    end
    if (write && inflight_group == 4'd0) begin
      first_sample <= write_data[9:0];
    end
  end

  // ROW BUFFER WRITE
  function automatic logic [39:0] third_of(input logic [119:0] value, input logic [1:0] index);
    case (index)
      2'd0:    third_of = value[39:0];
      2'd1:    third_of = value[79:40];
      default: third_of = value[119:80];
    endcase
  endfunction

  always_comb begin
    case (held_source)
      STRIPE:      write_data = third_of(stripe_bus, inflight_third);
      LINE_LUMA:   write_data = third_of(line_bus, held_part);
      LINE_CHROMA: write_data = third_of(line_bus, inflight_third);
      default:     write_data = inflight_group[0] ? luma_bus[79:40] : luma_bus[39:0];
    endcase
  end

  assign write           = inflight && !blocked;
  assign write_slot      = held_slot;
  assign write_group     = inflight_group;
  assign write_left      = last_write;
  assign write_left_data = !held_replicate ? margin
                           : {LEFT{inflight_group == 4'd0 ? write_data[9:0] : first_sample}};

endmodule
