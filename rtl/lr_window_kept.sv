// Kept columns of the superblock to the left: staging words and write-backs in the line buffers.
module lr_window_kept (
  input  logic                 clk,
  input  logic                 rst_n,
  // STAGING WORDS FOR THE ISSUE STAGE: luma rows, tap rows, chroma rows
  input  logic [2:0]           want,
  input  logic [2:0][7:0]      want_address,
  output logic [2:0]           staged_valid,    // the word below is settled
  output logic [2:0][7:0]      staged_tag,
  output logic [2:0][119:0]    staged,
  output logic [2:0]           line_request,    // to the background reads
  output logic [2:0][1:0]      line_macro,
  output logic [2:0][7:0]      line_address,
  input  logic [2:0]           line_grant,
  input  logic [119:0]         line_bus,
  // LUMA WRITE-BACKS: tap rows a and b, luma rows 61 and 62
  input  logic [2:0]           luma_write,
  input  logic [2:0][7:0]      luma_write_address,
  input  logic [2:0][119:0]    luma_write_data,
  output logic [2:0]           luma_request,    // macro C
  output logic [2:0][7:0]      luma_address,
  output logic [2:0][127:0]    luma_data,
  input  logic [2:0]           luma_grant,
  // CHROMA WRITE-BACKS: one third of a word a plane
  input  logic [1:0]           chroma_write,
  input  logic [1:0][7:0]      chroma_write_address,
  input  logic [1:0][1:0]      chroma_write_part,
  input  logic [1:0]           chroma_write_flush,
  input  logic [1:0][39:0]     chroma_write_data,
  output logic [1:0]           chroma_request,  // macro D
  output logic [1:0][7:0]      chroma_address,
  output logic [1:0][127:0]    chroma_data,
  input  logic [1:0]           chroma_grant,
  output logic                 luma_pending,    // a write to macro C is waiting
  output logic                 chroma_pending   // a write to macro D is waiting
);

  // STAGING
  logic [2:0]       valid;
  logic [2:0][7:0]  tag;
  logic [2:0]       inflight;
  logic [2:0][7:0]  inflight_address;

  for (genvar s = 0; s < 3; s++) begin : g_stage
    assign line_macro[s]   = s == 2 ? 2'd3 : 2'd2;
    assign line_address[s] = want_address[s];
    assign staged_valid[s] = valid[s] && !inflight[s];
    assign staged_tag[s]   = tag[s];
    // a read waits for the write-backs to its macro, which may hold the word
    assign line_request[s] = want[s] && !inflight[s] && !(valid[s] && tag[s] == want_address[s])
                             && !(s == 2 ? chroma_pending : luma_pending);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s]    <= 1'b0;
        inflight[s] <= 1'b0;
      end else begin
        inflight[s] <= line_request[s] && line_grant[s];
        if (inflight[s]) begin
          valid[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (line_request[s] && line_grant[s]) begin
        inflight_address[s] <= want_address[s];
      end
      if (inflight[s]) begin
        tag[s]    <= inflight_address[s];
        staged[s] <= line_bus;
      end
    end
  end

  // LUMA WRITE-BACKS
  logic [2:0]        luma_valid;
  logic [2:0][119:0] luma_word;
  logic [1:0][119:0] chroma_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid <= '0;
    end else begin
      luma_valid <= (luma_valid & ~luma_grant) | luma_write;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_luma
    // Row 62 always goes to the same word, so its address is not held.
    if (w == 2) begin : g_fixed
      assign luma_address[w] = luma_write_address[w];
    end else begin : g_held
      always_ff @(posedge clk) begin
        if (luma_write[w]) begin
          luma_address[w] <= luma_write_address[w];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (luma_write[w]) begin
        luma_word[w] <= luma_write_data[w];
      end
    end

    assign luma_data[w] = {8'd0, luma_word[w]};
  end

  assign luma_request = luma_valid;
  assign luma_pending = |luma_valid;

  // CHROMA WRITE-BACKS
  logic [1:0]            chroma_valid;
  logic [1:0][1:0][39:0] gather;

  for (genvar p = 0; p < 2; p++) begin : g_chroma
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chroma_valid[p] <= 1'b0;
      end else begin
        chroma_valid[p] <= (chroma_valid[p] && !chroma_grant[p])
                           || (chroma_write[p] && (chroma_write_part[p] == 2'd2 || chroma_write_flush[p]));
      end
    end

    always_ff @(posedge clk) begin
      if (chroma_write[p]) begin
        if (chroma_write_part[p] != 2'd2) begin
          gather[p][chroma_write_part[p][0]] <= chroma_write_data[p];
        end
        if (chroma_write_part[p] == 2'd2 || chroma_write_flush[p]) begin
          chroma_address[p] <= chroma_write_address[p];
          chroma_word[p]    <= {chroma_write_data[p],
                                chroma_write_part[p] == 2'd2 ? gather[p][1] : chroma_write_data[p],
                                chroma_write_part[p] != 2'd0 ? gather[p][0] : chroma_write_data[p]};
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_chroma_data
    assign chroma_data[p] = {8'd0, chroma_word[p]};
  end

  assign chroma_request = chroma_valid;
  assign chroma_pending = |chroma_valid;

endmodule
