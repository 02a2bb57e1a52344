// ============================================================================
// tx_ingress.sv : Ethernet frame intake into frame buffer pages
// ============================================================================

module tx_ingress
  import lingcod_agg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     link_rst_n,
  input  logic                     scan_en,

  // Ethernet in
  input  logic [31:0]              s_axis_tdata,
  input  logic [3:0]               s_axis_tkeep,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  // Frame buffer writes
  output logic                     wr_valid,
  output logic [TX_WORD_BITS-1:0]  wr_word,
  output logic [63:0]              wr_data,

  // Page pool
  input  logic                     alloc_valid,
  input  logic [TX_PAGE_BITS-1:0]  alloc_page,
  output logic                     alloc_take,
  output logic                     alloc_cont,
  output logic                     decide_valid,
  output logic                     decide_drop,
  output logic                     decide_first_valid,
  output logic [TX_PAGE_BITS-1:0]  decide_first_page,

  // Descriptor port A
  output logic                     tx_desc_a_cs,
  output logic                     tx_desc_a_we,
  output logic [7:0]               tx_desc_a_addr,
  output logic [31:0]              tx_desc_a_wdata,
  output logic [31:0]              tx_desc_a_wmask,

  // Classifier
  output logic                     end_valid,
  output logic [LEN_BITS-1:0]      end_length,
  output logic                     end_too_long,
  output logic                     end_tagged,
  output logic                     end_prio,
  output logic [47:0]              dest_addr,
  input  logic                     cls_valid,
  input  logic                     cls_bad_length,
  input  logic                     cls_no_match,
  input  logic                     cls_no_loading,
  input  logic [NODE_BITS-1:0]     cls_node,
  input  logic                     cls_prio,

  // Packer
  output logic                     offer_valid,
  output logic                     offer_prio,
  output logic [NODE_BITS-1:0]     offer_node,
  output logic [TX_PAGE_BITS-1:0]  offer_first,
  output logic [TX_PAGE_BITS-1:0]  offer_last,
  output logic [AGG_WORD_BITS-1:0] offer_words,
  input  logic                     dec_valid,
  input  logic                     dec_accept,
  input  logic                     dec_link,
  input  logic [TX_PAGE_BITS-1:0]  dec_link_page,

  // Counter events 0 to 4
  output logic [4:0]               tx_event
);

  // Beat index at which a frame is longer than any accepted length. Beats
  // from there on are neither stored nor given pages.
  localparam int LONG_BEAT = (FRAME_MAX_TAGGED + 3) / 4 + 1;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_taken;
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_keep;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      in_taken      <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      in_taken      <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
  end

  // --------------------------------------------------------------------------
  // Port framing across a core reset
  // --------------------------------------------------------------------------

  // The flag stays out of the core reset. The discard flag loads it in the
  // first cycle after a core reset, while ready is still low, and then drops
  // the rest of a frame that the reset cut.
  logic port_in_frame;
  logic discard;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      port_in_frame <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      port_in_frame <= !s_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (!s_axis_tready) begin
      discard <= port_in_frame;
    end else if (in_taken && in_last) begin
      discard <= 1'b0;
    end
  end

  assign in_valid = in_taken && !discard;

  // --------------------------------------------------------------------------
  // Beat position and frame state
  // --------------------------------------------------------------------------

  logic [8:0]              beat;
  logic                    first_beat;
  logic [7:0]              word;
  logic                    too_long;
  logic                    runt_end;
  logic [2:0]              keep_count;
  logic [LEN_BITS-1:0]     length;
  logic [31:0]             data_kept;

  logic                    frame_no_page;
  logic                    frame_first_valid;
  logic                    frame_multi;
  logic [TX_PAGE_BITS-1:0] frame_first;
  logic [TX_PAGE_BITS-1:0] current_page;

  assign first_beat = beat == 9'd0;
  assign word       = beat[8:1];
  assign too_long   = beat == 9'(LONG_BEAT - 1);
  assign keep_count = 3'(in_keep[0]) + 3'(in_keep[1]) + 3'(in_keep[2]) + 3'(in_keep[3]);
  assign length     = {beat, 2'b00} + LEN_BITS'(keep_count);
  assign runt_end   = in_last && ((beat < 9'(FRAME_MIN / 4 - 1)) || ((beat == 9'(FRAME_MIN / 4 - 1)) && !(&in_keep)));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_kept[8*b +: 8] = in_keep[b] ? in_data[8*b +: 8] : 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        beat <= '0;
      end else if (!too_long) begin
        beat <= beat + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words and pages
  // --------------------------------------------------------------------------

  logic                    no_page_before;
  logic                    word_done;
  logic                    need_page;
  logic                    got_page;
  logic                    write;
  logic [TX_PAGE_BITS-1:0] page_now;
  logic                    cont_link;

  // A runt is known at its last beat and its last word is not written, so
  // short runts cannot write every cycle. Writes come in consecutive cycles
  // only where a frame's last word follows its previous one.
  assign no_page_before = !first_beat && frame_no_page;
  assign word_done      = in_valid && (beat[0] || in_last) && !too_long && !runt_end && !no_page_before;
  assign need_page      = word_done && (word[2:0] == 3'd0);
  assign got_page       = need_page && alloc_valid;
  assign write          = word_done && !(need_page && !alloc_valid);
  assign page_now       = got_page ? alloc_page : current_page;
  assign cont_link      = got_page && (word != 8'd0);

  assign alloc_take = need_page;
  assign alloc_cont = word != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_no_page     <= 1'b0;
      frame_first_valid <= 1'b0;
      frame_multi       <= 1'b0;
    end else if (in_valid) begin
      frame_no_page     <= no_page_before || (need_page && !alloc_valid);
      frame_first_valid <= (!first_beat && frame_first_valid) || (got_page && (word == 8'd0));
      frame_multi       <= (!first_beat && frame_multi) || cont_link;
    end
  end

  logic current_page_gclk;
  logic frame_first_gclk;

  clock_gate u_current_page_gate (
    .clk     (clk),
    .enable  (got_page),
    .test_en (scan_en),
    .gclk    (current_page_gclk)
  );

  clock_gate u_frame_first_gate (
    .clk     (clk),
    .enable  (got_page && (word == 8'd0)),
    .test_en (scan_en),
    .gclk    (frame_first_gclk)
  );

  always_ff @(posedge current_page_gclk) begin
    current_page <= alloc_page;
  end

  always_ff @(posedge frame_first_gclk) begin
    frame_first <= alloc_page;
  end

  logic [31:0] low_half;
  logic        low_clk;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (in_valid && !beat[0]),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= data_kept;
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_word <= {page_now, word[2:0]};
    wr_data <= beat[0] ? {data_kept, low_half} : {32'h0, data_kept};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write;
    end
  end

  // --------------------------------------------------------------------------
  // Destination address and tag
  // --------------------------------------------------------------------------

  logic dest_low_clk;
  logic dest_high_clk;
  logic frame_tagged;
  logic prio;

  clock_gate u_dest_low_gate (
    .clk     (clk),
    .enable  (in_valid && (beat == 9'd0)),
    .test_en (scan_en),
    .gclk    (dest_low_clk)
  );

  clock_gate u_dest_high_gate (
    .clk     (clk),
    .enable  (in_valid && (beat == 9'd1)),
    .test_en (scan_en),
    .gclk    (dest_high_clk)
  );

  logic [31:0] dest_low;
  logic [15:0] dest_high;

  always_ff @(posedge dest_low_clk) begin
    dest_low <= in_data;
  end

  always_ff @(posedge dest_high_clk) begin
    dest_high <= in_data[15:0];
  end

  assign dest_addr = {dest_high, dest_low};

  // Bytes 12 to 15 arrive in beat 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tagged <= 1'b0;
      prio   <= 1'b0;
    end else if (in_valid && (beat == 9'd3)) begin
      frame_tagged <= (in_data[7:0] == 8'h81) && (in_data[15:8] == 8'h00);
      prio   <= in_data[23];
    end
  end

  // --------------------------------------------------------------------------
  // Frame end pipeline, stages 1 to 6
  // --------------------------------------------------------------------------

  // Stage 1 goes to the classifier, stage 3 meets its verdict and offers the
  // frame to the packer, and stage 6 meets the packer's decision.
  localparam int STAGES = 6;

  logic                     stage_valid      [1:STAGES];
  logic                     stage_first_valid[1:STAGES];
  logic [TX_PAGE_BITS-1:0]  stage_first      [1:STAGES];
  logic                     stage_no_page    [1:STAGES];
  logic [TX_PAGE_BITS-1:0]  stage_last       [1:3];
  logic [AGG_WORD_BITS-1:0] stage_words      [1:3];
  logic [LEN_BITS-1:0]      stage_length     [1:2];
  logic                     stage_multi      [1:2];
  logic                     stage_store      [1:2];
  logic                     stage_bad_length [4:STAGES];
  logic                     stage_no_match   [4:STAGES];
  logic                     stage_no_loading [4:STAGES];

  logic frame_end;
  logic stage_write;
  logic stage_gclk;

  assign frame_end = in_valid && in_last;

  // Valid flags, open while a frame end is in the pipeline
  always_comb begin
    stage_write = frame_end;
    for (int s = 1; s <= STAGES; s++) begin
      stage_write = stage_write | stage_valid[s];
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_write || !rst_n),
    .test_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= frame_end;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  logic pipe_busy;
  logic pipe_clk;

  always_comb begin
    pipe_busy = frame_end;
    for (int s = 1; s < STAGES; s++) begin
      pipe_busy = pipe_busy | stage_valid[s];
    end
  end

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_busy),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // The frame's pages are stored and described only when it has the length
  // of a frame that can be accepted and every page it needed.
  always_ff @(posedge pipe_clk) begin
    stage_first_valid[1] <= (!first_beat && frame_first_valid) || (got_page && (word == 8'd0));
    stage_first[1]       <= (got_page && (word == 8'd0)) ? alloc_page : frame_first;
    stage_no_page[1]     <= no_page_before || (need_page && !alloc_valid);
    stage_last[1]        <= page_now;
    stage_words[1]       <= AGG_WORD_BITS'(beat) + AGG_WORD_BITS'(2);
    stage_length[1]      <= length;
    stage_multi[1]       <= (!first_beat && frame_multi) || cont_link;
    stage_store[1]       <= !runt_end && !too_long && !no_page_before && !(need_page && !alloc_valid);
    end_length           <= length;
    end_too_long         <= too_long;
    end_tagged           <= frame_tagged;
    end_prio             <= prio;

    for (int s = 2; s <= STAGES; s++) begin
      stage_first_valid[s] <= stage_first_valid[s-1];
      stage_first[s]       <= stage_first[s-1];
      stage_no_page[s]     <= stage_no_page[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      stage_last[s]  <= stage_last[s-1];
      stage_words[s] <= stage_words[s-1];
    end
    stage_length[2] <= stage_length[1];
    stage_multi[2]  <= stage_multi[1];
    stage_store[2]  <= stage_store[1];

    stage_bad_length[4] <= cls_bad_length;
    stage_no_match[4]   <= cls_no_match;
    stage_no_loading[4] <= cls_no_loading;
    for (int s = 5; s <= STAGES; s++) begin
      stage_bad_length[s] <= stage_bad_length[s-1];
      stage_no_match[s]   <= stage_no_match[s-1];
      stage_no_loading[s] <= stage_no_loading[s-1];
    end
  end

  assign end_valid = stage_valid[1];

  // --------------------------------------------------------------------------
  // Offer to the packer
  // --------------------------------------------------------------------------

  assign offer_valid = stage_valid[3] && cls_valid && !cls_bad_length && !cls_no_match
                    && !cls_no_loading && !stage_no_page[3];
  assign offer_prio  = cls_prio;
  assign offer_node  = cls_node;
  assign offer_first = stage_first[3];
  assign offer_last  = stage_last[3];
  assign offer_words = stage_words[3];

  // --------------------------------------------------------------------------
  // Decision: counters and page release
  // --------------------------------------------------------------------------

  logic accept;
  logic link;

  assign accept = stage_valid[STAGES] && dec_valid && dec_accept;
  assign link   = accept && dec_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_event           <= '0;
      decide_valid       <= 1'b0;
      decide_drop        <= 1'b0;
      decide_first_valid <= 1'b0;
    end else begin
      tx_event[COUNT_TX_FRAMES]     <= accept;
      tx_event[COUNT_TX_NO_MATCH]   <= stage_valid[STAGES] && stage_no_match[STAGES];
      tx_event[COUNT_TX_NO_LOADING] <= stage_valid[STAGES] && stage_no_loading[STAGES];
      tx_event[COUNT_TX_NO_BUFFER]  <= stage_valid[STAGES] && !accept && !stage_bad_length[STAGES]
                                    && !stage_no_match[STAGES] && !stage_no_loading[STAGES];
      tx_event[COUNT_TX_BAD_LENGTH] <= stage_valid[STAGES] && stage_bad_length[STAGES];
      decide_valid                  <= stage_valid[STAGES];
      decide_drop                   <= !accept;
      decide_first_valid            <= stage_first_valid[STAGES];
    end
  end

  // The page pool reads the first page only with a decision, so the page
  // loads only with one. Between decisions it keeps the last frame's page.
  logic decide_gclk;

  clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (stage_valid[STAGES] || !rst_n),
    .test_en (scan_en),
    .gclk    (decide_gclk)
  );

  always_ff @(posedge decide_gclk or negedge rst_n) begin
    if (!rst_n) begin
      decide_first_page <= '0;
    end else begin
      decide_first_page <= stage_first[STAGES];
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor writes
  // --------------------------------------------------------------------------

  // Links between pages of a frame are written as pages start, the length
  // once the frame ends, and the link from the queue's last page once the
  // frame joins its aggregate. Their fixed distances keep them apart.
  logic        desc_write;
  logic [7:0]  desc_addr;
  logic [31:0] desc_data;
  logic [31:0] desc_mask;
  logic        end_store;
  logic        length_store;

  assign end_store    = stage_valid[1] && stage_store[1];
  assign length_store = stage_valid[2] && stage_store[2] && stage_multi[2];

  always_comb begin
    desc_write = 1'b1;
    desc_addr  = current_page;
    desc_data  = 32'(alloc_page);
    desc_mask  = 32'hFFFF_FFFF;
    if (link) begin
      desc_addr = dec_link_page;
      desc_data = 32'(stage_first[STAGES]);
      desc_mask = 32'h0000_00FF;
    end else if (length_store) begin
      desc_addr = stage_first[2];
      desc_data = 32'(stage_length[2]) << TD_LEN_LSB;
      desc_mask = 32'h0007_FF00;
    end else if (end_store) begin
      desc_addr = stage_last[1];
      desc_data = stage_multi[1] ? 32'h0 : 32'(stage_length[1]) << TD_LEN_LSB;
      desc_mask = 32'hFFFF_FF00;
    end else if (!cont_link) begin
      desc_write = 1'b0;
    end
  end

  logic desc_clk;

  clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (desc_write),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    tx_desc_a_addr  <= desc_addr;
    tx_desc_a_wdata <= desc_data;
    tx_desc_a_wmask <= desc_mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_desc_a_cs <= 1'b0;
      tx_desc_a_we <= 1'b0;
    end else begin
      tx_desc_a_cs <= desc_write;
      tx_desc_a_we <= desc_write;
    end
  end

endmodule
