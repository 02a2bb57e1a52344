// ============================================================================
// tx_packer.sv : aggregate close rules, ready list and scheduler
// ============================================================================

module tx_packer
  import lingcod_agg_pkg::*;
#(
  parameter int NODES  = 16,
  localparam int QUEUES = 2 * NODES,
  localparam int Q_BITS = $clog2(QUEUES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Limits
  input  logic [11:0]                     cfg_byte_limit,
  input  logic [4:0]                      cfg_frame_limit,
  input  logic [15:0]                     cfg_hold_time,

  // Frame offered by the ingress
  input  logic                            offer_valid,
  input  logic                            offer_prio,
  input  logic [NODE_BITS-1:0]            offer_node,
  input  logic [TX_PAGE_BITS-1:0]         offer_first,
  input  logic [TX_PAGE_BITS-1:0]         offer_last,
  input  logic [AGG_WORD_BITS-1:0]        offer_words,

  // Decision, three cycles after the offer
  output logic                            dec_valid,
  output logic                            dec_accept,
  output logic                            dec_link,
  output logic [TX_PAGE_BITS-1:0]         dec_link_page,

  // Free pages below the low mark
  input  logic                            low_pages,

  // Queues
  output logic [Q_BITS-1:0]               rd_queue,
  input  logic                            rd_open,
  input  logic [TX_PAGE_BITS-1:0]         rd_last,
  input  logic [AGG_WORD_BITS-1:0]        rd_words,
  input  logic [4:0]                      rd_frames,
  output logic                            put_valid,
  output logic [Q_BITS-1:0]               put_queue,
  output logic                            put_join,
  output logic                            put_seal,
  output logic [TX_PAGE_BITS-1:0]         put_first,
  output logic [TX_PAGE_BITS-1:0]         put_last,
  output logic [AGG_WORD_BITS-1:0]        put_words,
  output logic [4:0]                      put_frames,
  output logic                            seal_valid,
  output logic [Q_BITS-1:0]               seal_queue,
  output logic [QUEUES-1:0]               take,
  input  logic [QUEUES-1:0]               agg_open,
  input  logic [QUEUES-1:0]               agg_sealed,
  input  logic [QUEUES-1:0]               agg_expired,
  input  logic [QUEUES*TX_PAGE_BITS-1:0]  agg_first,
  input  logic [QUEUES*AGG_WORD_BITS-1:0] agg_words,
  input  logic [QUEUES*5-1:0]             agg_frames,
  input  logic                            oldest_valid,
  input  logic [Q_BITS-1:0]               oldest_queue,

  // Closed aggregate to the distributor
  output logic                            agg_valid,
  input  logic                            agg_ready,
  output logic [NODE_BITS-1:0]            agg_node,
  output logic                            agg_prio,
  output logic [TX_PAGE_BITS-1:0]         agg_first_page,
  output logic [AGG_WORD_BITS-1:0]        agg_words_out,
  output logic [4:0]                      agg_frames_out
);

  localparam int MIN_FRAME_WORDS = 1 + FRAME_MIN / 4;

  // Aggregate lengths are whole words, so the byte limit's two low bits
  // do not matter.
  logic [AGG_WORD_BITS-1:0] limit_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]               limit_rest;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {limit_words, limit_rest} = cfg_byte_limit;

  // --------------------------------------------------------------------------
  // Offer, stage 1: read the queue
  // --------------------------------------------------------------------------

  assign rd_queue = offer_prio ? Q_BITS'(offer_node) + Q_BITS'(NODES) : Q_BITS'(offer_node);

  logic                     read_valid;
  logic [Q_BITS-1:0]        read_queue;
  logic [TX_PAGE_BITS-1:0]  read_first;
  logic [TX_PAGE_BITS-1:0]  read_last;
  logic [AGG_WORD_BITS-1:0] read_add;
  logic                     read_open;
  logic [TX_PAGE_BITS-1:0]  read_tail;
  logic [AGG_WORD_BITS-1:0] read_words;
  logic [4:0]               read_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= offer_valid;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (offer_valid),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_queue  <= rd_queue;
    read_first  <= offer_first;
    read_last   <= offer_last;
    read_add    <= offer_words;
    read_open   <= rd_open;
    read_tail   <= rd_last;
    read_words  <= rd_words;
    read_frames <= rd_frames;
  end

  // --------------------------------------------------------------------------
  // Offer, stage 2: byte and frame limits
  // --------------------------------------------------------------------------

  logic [AGG_WORD_BITS:0]   joined_words;
  logic                     fits;
  logic [AGG_WORD_BITS-1:0] words_after;
  logic [4:0]               frames_after;
  logic                     seal_now;

  assign joined_words = (AGG_WORD_BITS+1)'(read_words) + (AGG_WORD_BITS+1)'(read_add);
  assign fits         = read_open && (joined_words <= (AGG_WORD_BITS+1)'(limit_words));
  assign words_after  = fits ? joined_words[AGG_WORD_BITS-1:0] : read_add;
  assign frames_after = fits ? read_frames + 5'd1 : 5'd1;

  // An aggregate that no further frame can join is closed at once, as is
  // one that reaches the frame limit.
  assign seal_now = (frames_after >= cfg_frame_limit)
                 || ((AGG_WORD_BITS+1)'(words_after) + (AGG_WORD_BITS+1)'(MIN_FRAME_WORDS) > (AGG_WORD_BITS+1)'(limit_words));

  logic                     commit_valid;
  logic [Q_BITS-1:0]        commit_queue;
  logic                     commit_fits;
  logic                     commit_seal;
  logic [TX_PAGE_BITS-1:0]  commit_first;
  logic [TX_PAGE_BITS-1:0]  commit_last;
  logic [TX_PAGE_BITS-1:0]  commit_tail;
  logic [AGG_WORD_BITS-1:0] commit_words;
  logic [4:0]               commit_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= read_valid;
    end
  end

  logic commit_clk;

  clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (read_valid),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_queue  <= read_queue;
    commit_fits   <= fits;
    commit_seal   <= seal_now;
    commit_first  <= read_first;
    commit_last   <= read_last;
    commit_tail   <= read_tail;
    commit_words  <= words_after;
    commit_frames <= frames_after;
  end

  // --------------------------------------------------------------------------
  // Offer, stage 3: commit against the live queue state
  // --------------------------------------------------------------------------

  // Only this commit opens or joins an aggregate, and the close engine is
  // held off while an offer is in flight, so an aggregate open at the read
  // is still open here. A sealed one may have moved to the ready list.
  logic [QUEUES-1:0] ready_valid;
  logic [QUEUES-1:0] commit_hit;
  logic              live_open;
  logic              live_sealed;
  logic              live_ready;
  logic              joins;
  logic              need_slot;
  logic              accept;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      commit_hit[q] = commit_queue == Q_BITS'(q);
    end
  end

  assign live_open   = |(commit_hit & agg_open);
  assign live_sealed = |(commit_hit & agg_sealed);
  assign live_ready  = |(commit_hit & ready_valid);
  assign joins        = live_open && commit_fits;
  assign need_slot   = (live_open && !commit_fits) || live_sealed;
  assign accept      = !(need_slot && live_ready);

  // A hold time of 0 closes the aggregate that the frame opens. It is read in
  // the put, as the queues read the deadline, and not for a frame that joins.
  logic hold_zero;

  assign hold_zero = !joins && (cfg_hold_time == 16'd0);

  assign put_valid  = commit_valid && accept;
  assign put_queue  = commit_queue;
  assign put_join   = joins;
  assign put_seal   = commit_seal || hold_zero;
  assign put_first  = commit_first;
  assign put_last   = commit_last;
  assign put_words  = commit_words;
  assign put_frames = commit_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_accept <= 1'b0;
      dec_link   <= 1'b0;
    end else begin
      dec_valid  <= commit_valid;
      dec_accept <= commit_valid && accept;
      dec_link   <= commit_valid && joins;
    end
  end

  // The link page follows commit_tail, which moves only on a commit. It
  // keeps its reset value until the first commit, where it used to take the
  // unreset commit_tail. The ingress reads it only with dec_link.
  logic link_page_gclk;

  clock_gate u_link_page_gate (
    .clk     (clk),
    .enable  (commit_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (link_page_gclk)
  );

  always_ff @(posedge link_page_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_link_page <= '0;
    end else begin
      dec_link_page <= commit_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Close engine: hold timer and low free pages
  // --------------------------------------------------------------------------

  logic              engine_hold;
  logic              low_close;
  logic              hold_valid;
  logic [Q_BITS-1:0] hold_queue;
  logic [QUEUES-1:0] hold_hit;
  logic              hold_live;
  logic              hold_done;
  logic [QUEUES-1:0] hold_pick;
  logic              pick_valid;
  logic [Q_BITS-1:0] pick_queue;

  assign engine_hold = offer_valid || read_valid || commit_valid;
  assign low_close   = !engine_hold && low_pages && oldest_valid;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      hold_hit[q] = hold_valid && (hold_queue == Q_BITS'(q));
    end
  end

  // A held request whose aggregate has closed meanwhile is dropped unused.
  assign hold_live = |(hold_hit & agg_expired & agg_open);
  assign hold_done = hold_valid && !engine_hold && !low_close;

  // The queue is chosen from registers alone, and it is the committing
  // queue while a commit is pending, so the open order searches for the
  // entry to remove before the close or the commit is decided.
  assign seal_valid = low_close || (hold_done && hold_live);
  assign seal_queue = commit_valid ? commit_queue : ((low_pages && oldest_valid) ? oldest_queue : hold_queue);

  assign hold_pick = agg_expired & ~hold_hit;

  always_comb begin
    pick_valid = 1'b0;
    pick_queue = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (hold_pick[q]) begin
        pick_valid = 1'b1;
        pick_queue = Q_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_queue <= '0;
    end else if (hold_done || !hold_valid) begin
      hold_valid <= pick_valid;
      hold_queue <= pick_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Ready list, one closed aggregate per queue
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0]        dispatch;
  logic [TX_PAGE_BITS-1:0]  ready_first  [QUEUES];
  logic [AGG_WORD_BITS-1:0] ready_words  [QUEUES];
  logic [4:0]               ready_frames [QUEUES];

  // A sealed aggregate moves in as soon as the slot is empty, and an open
  // one when a frame that does not fit closes it.
  assign take = ~ready_valid & (agg_sealed | (commit_hit & {QUEUES{put_valid && !joins && live_open}}));

  // Ready flags, gated per group of four queues. A dispatch needs a ready
  // slot and a free output, so the gate skips the round robin.
  localparam int FLAG_GROUPS = (QUEUES + 3) / 4;

  logic                   out_free;
  logic [FLAG_GROUPS-1:0] flag_gclk;

  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flag
    logic flag_write;

    always_comb begin
      flag_write = 1'b0;
      for (int q = 4 * g; q < 4 * g + 4 && q < QUEUES; q++) begin
        flag_write = flag_write | take[q] | (out_free & ready_valid[q]);
      end
    end

    clock_gate u_flag_gate (
      .clk     (clk),
      .enable  (flag_write || !rst_n),
      .test_en (scan_en),
      .gclk    (flag_gclk[g])
    );
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_ready
    logic ready_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (take[q]),
      .test_en (scan_en),
      .gclk    (ready_clk)
    );

    logic [TX_PAGE_BITS-1:0]  first_q;
    logic [AGG_WORD_BITS-1:0] words_q;
    logic [4:0]               frames_q;

    always_ff @(posedge ready_clk) begin
      first_q  <= agg_first[q*TX_PAGE_BITS +: TX_PAGE_BITS];
      words_q  <= agg_words[q*AGG_WORD_BITS +: AGG_WORD_BITS];
      frames_q <= agg_frames[q*5 +: 5];
    end

    assign ready_first[q]  = first_q;
    assign ready_words[q]  = words_q;
    assign ready_frames[q] = frames_q;

    logic valid_q;

    always_ff @(posedge flag_gclk[q / 4] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (take[q]) begin
        valid_q <= 1'b1;
      end else if (dispatch[q]) begin
        valid_q <= 1'b0;
      end
    end

    assign ready_valid[q] = valid_q;
  end

  // --------------------------------------------------------------------------
  // Scheduler: high class first, round robin over nodes
  // --------------------------------------------------------------------------

  logic [NODES-1:0]     ready_high;
  logic [NODES-1:0]     ready_low;
  logic                 any_high;
  logic [NODES-1:0]     request;
  logic [NODE_BITS-1:0] pointer_high;
  logic [NODE_BITS-1:0] pointer_low;
  logic [NODE_BITS-1:0] pointer;
  logic [NODES-1:0]     request_after;
  logic [NODES-1:0]     grant;
  logic [NODE_BITS-1:0] grant_node;

  assign ready_low  = ready_valid[NODES-1:0];
  assign ready_high = ready_valid[QUEUES-1:NODES];
  assign any_high   = |ready_high;
  assign request    = any_high ? ready_high : ready_low;
  assign pointer    = any_high ? pointer_high : pointer_low;
  assign out_free   = !agg_valid || agg_ready;

  // The node after the last one served comes first.
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      request_after[n] = request[n] && (NODE_BITS'(n) > pointer);
    end
  end

  logic [NODES-1:0] lower_after;
  logic [NODES-1:0] lower_any;

  assign lower_after[0] = 1'b0;
  assign lower_any[0]   = 1'b0;

  for (genvar n = 1; n < NODES; n++) begin : g_lower
    assign lower_after[n] = lower_after[n-1] | request_after[n-1];
    assign lower_any[n]   = lower_any[n-1] | request[n-1];
  end

  assign grant = (|request_after) ? (request_after & ~lower_after) : (request & ~lower_any);

  always_comb begin
    grant_node = '0;
    for (int n = 0; n < NODES; n++) begin
      if (grant[n]) begin
        grant_node = grant_node | NODE_BITS'(n);
      end
    end
  end

  assign dispatch = out_free ? (any_high ? {grant, {NODES{1'b0}}} : {{NODES{1'b0}}, grant}) : '0;

  logic [TX_PAGE_BITS-1:0]  pick_first;
  logic [AGG_WORD_BITS-1:0] pick_words;
  logic [4:0]               pick_frames;

  always_comb begin
    pick_first  = '0;
    pick_words  = '0;
    pick_frames = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_first  = pick_first  | ({TX_PAGE_BITS{dispatch[q]}} & ready_first[q]);
      pick_words  = pick_words  | ({AGG_WORD_BITS{dispatch[q]}} & ready_words[q]);
      pick_frames = pick_frames | ({5{dispatch[q]}} & ready_frames[q]);
    end
  end

  // A free output dispatches exactly when some slot is ready, so load_out is
  // taken from the flags rather than from the grant.
  logic load_out;
  logic out_gclk;

  assign load_out = out_free && (|ready_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agg_valid <= 1'b0;
    end else if (out_free) begin
      agg_valid <= load_out;
    end
  end

  load_out_dispatches : assert property (@(posedge clk)
    load_out |-> (|dispatch));

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out || !rst_n),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_high <= NODE_BITS'(NODES - 1);
      pointer_low  <= NODE_BITS'(NODES - 1);
    end else if (any_high) begin
      pointer_high <= grant_node;
    end else begin
      pointer_low <= grant_node;
    end
  end

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      agg_node       <= '0;
      agg_prio       <= 1'b0;
      agg_first_page <= '0;
      agg_words_out  <= '0;
      agg_frames_out <= '0;
    end else begin
      agg_node       <= grant_node;
      agg_prio       <= any_high;
      agg_first_page <= pick_first;
      agg_words_out  <= pick_words;
      agg_frames_out <= pick_frames;
    end
  end

endmodule
