// ============================================================================
// rx_tracker.sv : receive windows, release order and reorder timeout
// ============================================================================

module rx_tracker
  import lingcod_agg_pkg::*;
#(
  parameter int NODES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [15:0]                cfg_reorder_time,

  input  logic [1:0]                 chk_valid,
  input  logic [1:0][NODE_BITS-1:0]  chk_src,
  input  logic [1:0][SEQ_BITS-1:0]   chk_seq,
  input  logic [1:0]                 chk_restart,
  input  logic [1:0]                 chk_single,
  output logic [1:0]                 chk_wait,
  output logic [1:0]                 chk_accept,
  output logic [1:0]                 lane_at_base,

  input  logic [1:0]                 done_valid,
  input  logic [1:0][NODE_BITS-1:0]  done_src,
  input  logic [1:0][2:0]            done_slot,

  output logic                       rel_valid,
  input  logic                       rel_ready,
  output logic [NODE_BITS-1:0]       rel_src,
  output logic [2:0]                 rel_slot,
  output logic [1:0]                 rel_present,
  output logic                       rel_discard,

  output logic [1:0]                 rx_count_fragments,
  output logic [1:0]                 rx_count_rejected,
  output logic                       rx_count_timeout,
  output logic                       rx_count_released
);

  localparam int HI_BITS = SEQ_BITS - 3;

  // --------------------------------------------------------------------------
  // Window tables
  // --------------------------------------------------------------------------

  logic [SEQ_BITS-1:0] base      [NODES];
  logic [NODES-1:0]    synced;
  logic [NODES-1:0]    flush;
  logic [7:0]          present0  [NODES];
  logic [7:0]          present1  [NODES];
  logic [7:0]          done0     [NODES];
  logic [7:0]          done1     [NODES];
  logic [7:0]          single    [NODES];
  logic [NODES-1:0]    expired;

  logic [NODES-1:0]    holding;
  logic [NODES-1:0]    complete;
  logic [NODES-1:0]    running;
  logic [NODES-1:0]    pick;

  always_comb begin
    for (int s = 0; s < NODES; s++) begin
      holding[s] = |(present0[s] | present1[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Source range
  // --------------------------------------------------------------------------

  localparam int SOURCES = 1 << NODE_BITS;

  logic src_ok0;
  logic src_ok1;

  if (NODES < SOURCES) begin : g_partial
    assign src_ok0 = chk_src[0] < NODE_BITS'(NODES);
    assign src_ok1 = chk_src[1] < NODE_BITS'(NODES);
  end else begin : g_full
    assign src_ok0 = 1'b1;
    assign src_ok1 = 1'b1;
  end

  // The checks read the tables through copies padded to every source
  // number. A source at or above NODES reads an empty, unsynchronized window.
  logic [SEQ_BITS-1:0] base_table     [SOURCES];
  logic [7:0]          present0_table [SOURCES];
  logic [7:0]          present1_table [SOURCES];
  logic [SOURCES-1:0]  synced_table;
  logic [SOURCES-1:0]  flush_table;
  logic [SOURCES-1:0]  holding_table;
  logic [SOURCES-1:0]  complete_table;
  logic [SOURCES-1:0]  pick_table;

  assign synced_table   = SOURCES'(synced);
  assign flush_table    = SOURCES'(flush);
  assign holding_table  = SOURCES'(holding);
  assign complete_table = SOURCES'(complete);
  assign pick_table     = SOURCES'(pick);

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      base_table[s]     = '0;
      present0_table[s] = '0;
      present1_table[s] = '0;
    end
    for (int s = 0; s < NODES; s++) begin
      base_table[s]     = base[s];
      present0_table[s] = present0[s];
      present1_table[s] = present1[s];
    end
  end

  // --------------------------------------------------------------------------
  // Parked lanes
  // --------------------------------------------------------------------------

  // A fragment 8 to 15 ahead of a complete base waits for releases, and its
  // lane is parked until that source's base is released or a flush starts.
  // A parked header is not checked and does not stall the release engine,
  // because otherwise it would hold back the very release it waits for.
  logic [1:0] parked;
  logic [1:0] park;
  logic [1:0] active;

  assign active[0] = chk_valid[0] & !parked[0];
  assign active[1] = chk_valid[1] & !parked[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (!chk_valid[c]) begin
          parked[c] <= 1'b0;
        end else if (parked[c]) begin
          parked[c] <= !pick_table[chk_src[c]] & !flush_table[chk_src[c]];
        end else begin
          parked[c] <= park[c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window check, channel 0
  // --------------------------------------------------------------------------

  // The window tests compare the upper nine bits for equality against the
  // base's, so no subtractor sits between the base mux and the decision.
  logic [SEQ_BITS-1:0]  base0;
  logic [HI_BITS-1:0]   seq_hi0;
  logic [HI_BITS-1:0]   seq_hi0_up;
  logic [HI_BITS-1:0]   seq_hi0_down;
  logic [HI_BITS-1:0]   seq_hi0_down2;
  logic [2:0]           slot0;
  logic                 lo_at_or_above0;
  logic                 in_window0;
  logic                 late0;
  logic                 beyond0;
  logic                 synced0;
  logic                 flush0;
  logic                 holding0;
  logic                 duplicate0;
  logic                 rel_block0;
  logic                 set_base0;
  logic                 start_flush0;

  assign base0        = base_table[chk_src[0]];
  assign synced0      = synced_table[chk_src[0]];
  assign flush0       = flush_table[chk_src[0]];
  assign holding0     = holding_table[chk_src[0]];
  assign slot0        = chk_seq[0][2:0];
  assign duplicate0   = present0_table[chk_src[0]][slot0];
  assign seq_hi0      = chk_seq[0][SEQ_BITS-1:3];
  assign seq_hi0_up   = seq_hi0 + HI_BITS'(1);
  assign seq_hi0_down = seq_hi0 - HI_BITS'(1);
  assign seq_hi0_down2 = seq_hi0 - HI_BITS'(2);

  assign lo_at_or_above0 = slot0 >= base0[2:0];
  assign in_window0      = (seq_hi0 == base0[SEQ_BITS-1:3] & lo_at_or_above0)
                         | (seq_hi0_down == base0[SEQ_BITS-1:3] & !lo_at_or_above0);
  assign late0           = (seq_hi0_up == base0[SEQ_BITS-1:3] & lo_at_or_above0)
                         | (seq_hi0 == base0[SEQ_BITS-1:3] & !lo_at_or_above0);
  assign beyond0         = (seq_hi0_down == base0[SEQ_BITS-1:3] & lo_at_or_above0)
                         | (seq_hi0_down2 == base0[SEQ_BITS-1:3] & !lo_at_or_above0);

  assign rel_block0 = rel_valid & rel_src == chk_src[0] & rel_slot == slot0;

  always_comb begin
    chk_wait[0]   = chk_valid[0] & parked[0];
    chk_accept[0] = 1'b0;
    set_base0     = 1'b0;
    start_flush0  = 1'b0;
    park[0]       = 1'b0;
    if (active[0] & src_ok0) begin
      if (flush0) begin
        chk_wait[0] = 1'b1;
      end else if (!synced0) begin
        chk_accept[0] = 1'b1;
        set_base0     = 1'b1;
      end else if (in_window0) begin
        chk_wait[0]   = rel_block0;
        chk_accept[0] = !rel_block0 & !duplicate0;
      end else if (late0) begin
        chk_accept[0] = 1'b0;
      end else if (chk_restart[0] | !holding0) begin
        start_flush0  = holding0;
        chk_wait[0]   = holding0 | rel_block0;
        chk_accept[0] = !holding0 & !rel_block0;
        set_base0     = !holding0 & !rel_block0;
      end else if (beyond0 & complete_table[chk_src[0]]) begin
        chk_wait[0] = 1'b1;
        park[0]     = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window check, channel 1
  // --------------------------------------------------------------------------

  // Channel 1 sees channel 0's result for the same source. Its window tests
  // are made against both the stored base and channel 0's sequence number,
  // and channel 0's decision picks one.
  logic                 same_source;
  logic                 after0;
  logic [SEQ_BITS-1:0]  base1;
  logic [HI_BITS-1:0]   seq_hi1;
  logic [HI_BITS-1:0]   seq_hi1_up;
  logic [HI_BITS-1:0]   seq_hi1_down;
  logic [HI_BITS-1:0]   seq_hi1_down2;
  logic [2:0]           slot1;
  logic                 lo_at_or_above1;
  logic                 lo_at_or_above1_rebased;
  logic                 in_window1_stored;
  logic                 late1_stored;
  logic                 in_window1_rebased;
  logic                 late1_rebased;
  logic                 in_window1;
  logic                 late1;
  logic                 beyond1;
  logic                 synced1;
  logic                 flush1;
  logic                 holding1;
  logic                 duplicate1;
  logic                 rel_block1;
  logic                 set_base1;
  logic                 start_flush1;

  assign same_source  = active[0] & src_ok0 & chk_src[0] == chk_src[1];
  assign after0       = same_source & set_base0;
  assign base1        = base_table[chk_src[1]];
  assign synced1      = synced_table[chk_src[1]] | after0;
  assign flush1       = flush_table[chk_src[1]] | (same_source & start_flush0);
  assign holding1     = holding_table[chk_src[1]] | (same_source & chk_accept[0]);
  assign slot1        = chk_seq[1][2:0];
  assign duplicate1   = present1_table[chk_src[1]][slot1];
  assign seq_hi1      = chk_seq[1][SEQ_BITS-1:3];
  assign seq_hi1_up   = seq_hi1 + HI_BITS'(1);
  assign seq_hi1_down = seq_hi1 - HI_BITS'(1);
  assign seq_hi1_down2 = seq_hi1 - HI_BITS'(2);

  assign lo_at_or_above1    = slot1 >= base1[2:0];
  assign in_window1_stored  = (seq_hi1 == base1[SEQ_BITS-1:3] & lo_at_or_above1)
                            | (seq_hi1_down == base1[SEQ_BITS-1:3] & !lo_at_or_above1);
  assign late1_stored       = (seq_hi1_up == base1[SEQ_BITS-1:3] & lo_at_or_above1)
                            | (seq_hi1 == base1[SEQ_BITS-1:3] & !lo_at_or_above1);
  assign beyond1            = (seq_hi1_down == base1[SEQ_BITS-1:3] & lo_at_or_above1)
                            | (seq_hi1_down2 == base1[SEQ_BITS-1:3] & !lo_at_or_above1);

  assign lo_at_or_above1_rebased = slot1 >= slot0;
  assign in_window1_rebased = (seq_hi1 == seq_hi0 & lo_at_or_above1_rebased)
                            | (seq_hi1_down == seq_hi0 & !lo_at_or_above1_rebased);
  assign late1_rebased      = (seq_hi1_up == seq_hi0 & lo_at_or_above1_rebased)
                            | (seq_hi1 == seq_hi0 & !lo_at_or_above1_rebased);

  assign in_window1 = after0 ? in_window1_rebased : in_window1_stored;
  assign late1      = after0 ? late1_rebased : late1_stored;

  assign rel_block1 = rel_valid & rel_src == chk_src[1] & rel_slot == slot1;

  always_comb begin
    chk_wait[1]   = chk_valid[1] & parked[1];
    chk_accept[1] = 1'b0;
    set_base1     = 1'b0;
    start_flush1  = 1'b0;
    park[1]       = 1'b0;
    if (active[1] & src_ok1) begin
      if (flush1) begin
        chk_wait[1] = 1'b1;
      end else if (!synced1) begin
        chk_accept[1] = 1'b1;
        set_base1     = 1'b1;
      end else if (in_window1) begin
        chk_wait[1]   = rel_block1;
        chk_accept[1] = !rel_block1 & !duplicate1;
      end else if (late1) begin
        chk_accept[1] = 1'b0;
      end else if (chk_restart[1] | !holding1) begin
        start_flush1  = holding1;
        chk_wait[1]   = holding1 | rel_block1;
        chk_accept[1] = !holding1 & !rel_block1;
        set_base1     = !holding1 & !rel_block1;
      end else if (beyond1 & complete_table[chk_src[1]]) begin
        // A re-base by channel 0 in this cycle leaves no complete base, so the
        // stored base is the right one here.
        chk_wait[1] = 1'b1;
        park[1]     = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Base flags of the lanes
  // --------------------------------------------------------------------------

  // A lane stores into its page reserve only a fragment at its window's base,
  // or one of a window being flushed, which is discarded once stored. The
  // flag stays low in the header cycle, because a re-base made in that cycle
  // is not yet in the stored base. It is off the window update loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_at_base <= '0;
    end else begin
      lane_at_base[0] <= !chk_valid[0] & (flush0 | base0 == chk_seq[0]);
      lane_at_base[1] <= !chk_valid[1] & (flush1 | base1 == chk_seq[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Release engine
  // --------------------------------------------------------------------------

  // A source checked in this cycle waits one cycle, unless it is flushing,
  // because then its checks wait and a stall would never end. A parked lane
  // does not count as a check.
  logic [NODES-1:0] checked;
  logic [NODES-1:0] discardable;
  logic [NODES-1:0] timed_out;
  logic [NODES-1:0] eligible;
  logic [2:0]       flush_slot [NODES];

  always_comb begin
    for (int s = 0; s < NODES; s++) begin
      logic [2:0] b;
      logic [7:0] slot_done;
      logic       base_done;
      logic       base_pair;
      logic       base_single;

      b           = base[s][2:0];
      slot_done   = (~present0[s] | done0[s]) & (~present1[s] | done1[s]);
      base_done   = slot_done[b];
      base_pair   = present0[s][b] & present1[s][b];
      base_single = single[s][b] & (present0[s][b] | present1[s][b]);

      complete[s]  = synced[s] & base_done & (base_pair | base_single);
      running[s]   = synced[s] & holding[s] & !complete[s];
      timed_out[s] = running[s] & expired[s] & base_done;

      discardable[s] = |(slot_done & (present0[s] | present1[s]));
      flush_slot[s]  = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (slot_done[k] & (present0[s][k] | present1[s][k])) begin
          flush_slot[s] = 3'(k);
        end
      end

      checked[s] = (active[0] & chk_src[0] == NODE_BITS'(s))
                 | (active[1] & chk_src[1] == NODE_BITS'(s));

      eligible[s] = !rel_valid
                  & (flush[s] ? discardable[s] : (complete[s] | timed_out[s]))
                  & (flush[s] | !checked[s]);
    end
  end

  // Round robin. The lowest eligible source above the last one picked wins,
  // else the lowest eligible source.
  logic [NODES-1:0]   above_last;
  logic [2*NODES-1:0] request;
  logic [2*NODES-1:0] grant;

  assign request = {eligible, eligible & above_last};
  assign grant   = request & (~request + (2*NODES)'(1));
  assign pick    = grant[NODES-1:0] | grant[2*NODES-1:NODES];

  // Some source is picked exactly when one is eligible, and the eligible
  // flags skip the round-robin carry chain.
  logic pointer_gclk;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  ((|eligible) | !rst_n),
    .test_en (scan_en),
    .gclk    (pointer_gclk)
  );

  always_ff @(posedge pointer_gclk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else begin
      above_last <= ~(pick | (pick - NODES'(1)));
    end
  end

  logic                 load;
  logic [NODE_BITS-1:0] load_src;
  logic [2:0]           load_slot;
  logic [1:0]           load_present;
  logic                 load_discard;
  logic                 load_timeout;

  // Each source's candidate slot and its present bits are formed before the
  // pick, which then only gates them onto the register inputs.
  logic [2:0] candidate_slot    [NODES];
  logic [1:0] candidate_present [NODES];

  always_comb begin
    for (int s = 0; s < NODES; s++) begin
      candidate_slot[s]       = flush[s] ? flush_slot[s] : base[s][2:0];
      candidate_present[s][0] = present0[s][candidate_slot[s]];
      candidate_present[s][1] = present1[s][candidate_slot[s]];
    end
  end

  always_comb begin
    load_src     = '0;
    load_slot    = '0;
    load_present = '0;
    load_discard = 1'b0;
    load_timeout = 1'b0;
    for (int s = 0; s < NODES; s++) begin
      if (pick[s]) begin
        load_src     = load_src | NODE_BITS'(s);
        load_slot    = load_slot | candidate_slot[s];
        load_present = load_present | candidate_present[s];
        load_discard = load_discard | flush[s] | !complete[s];
        load_timeout = load_timeout | (!flush[s] & !complete[s]);
      end
    end
  end

  // A timeout with an empty base slot advances the base and sends nothing.
  assign load = |pick & |load_present;

  logic rel_gclk;

  clock_gate u_rel_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (rel_gclk)
  );

  always_ff @(posedge rel_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rel_src     <= '0;
      rel_slot    <= '0;
      rel_present <= '0;
      rel_discard <= 1'b0;
    end else begin
      rel_src     <= load_src;
      rel_slot    <= load_slot;
      rel_present <= load_present;
      rel_discard <= load_discard;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else if (load) begin
      rel_valid <= 1'b1;
    end else if (rel_ready) begin
      rel_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Timer prescaler
  // --------------------------------------------------------------------------

  logic [3:0] prescale;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  assign tick = prescale == 4'hF;

  // --------------------------------------------------------------------------
  // Per-source state
  // --------------------------------------------------------------------------

  logic [NODES-1:0] hit0;
  logic [NODES-1:0] hit1;
  logic [NODES-1:0] stored0;
  logic [NODES-1:0] stored1;

  always_comb begin
    for (int s = 0; s < NODES; s++) begin
      hit0[s]    = chk_src[0] == NODE_BITS'(s);
      hit1[s]    = chk_src[1] == NODE_BITS'(s);
      stored0[s] = done_valid[0] & done_src[0] == NODE_BITS'(s);
      stored1[s] = done_valid[1] & done_src[1] == NODE_BITS'(s);
    end
  end

  for (genvar s = 0; s < NODES; s++) begin : g_source
    logic                base_write;
    logic [SEQ_BITS-1:0] base_next;
    logic                advance;
    logic                timer_write;
    logic [7:0]          clear;
    logic [7:0]          set0;
    logic [7:0]          set1;
    logic                slot_write;
    logic                base_gclk;
    logic                slot_gclk;
    logic                timer_gclk;
    logic [SEQ_BITS-1:0] base_q;
    logic [15:0]         timer_q;
    logic                expired_q;

    assign base[s]    = base_q;
    assign expired[s] = expired_q;

    assign advance    = pick[s] & !flush[s];
    assign base_write = (set_base0 & hit0[s]) | (set_base1 & hit1[s]) | advance;

    always_comb begin
      if (set_base0 & hit0[s]) begin
        base_next = chk_seq[0];
      end else if (set_base1 & hit1[s]) begin
        base_next = chk_seq[1];
      end else begin
        base_next = base[s] + SEQ_BITS'(1);
      end
    end

    clock_gate u_base_gate (
      .clk     (clk),
      .enable  (base_write),
      .test_en (scan_en),
      .gclk    (base_gclk)
    );

    always_ff @(posedge base_gclk or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= base_next;
      end
    end

    // slot bits
    assign clear = pick[s] ? (8'd1 << load_slot) : 8'd0;
    assign set0  = (chk_accept[0] & hit0[s]) ? (8'd1 << slot0) : 8'd0;
    assign set1  = (chk_accept[1] & hit1[s]) ? (8'd1 << slot1) : 8'd0;

    // The slot gate opens for any header of this source rather than for an
    // accepted one, because the accept ends the window check. A pick needs
    // eligibility, and a flush ends only while it is flagged.
    assign slot_write = eligible[s] | flush[s]
                      | (chk_valid[0] & hit0[s]) | (chk_valid[1] & hit1[s])
                      | stored0[s] | stored1[s];

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_write | !rst_n),
      .test_en (scan_en),
      .gclk    (slot_gclk)
    );

    logic       synced_q;
    logic       flush_q;
    logic [7:0] present0_q;
    logic [7:0] present1_q;
    logic [7:0] done0_q;
    logic [7:0] done1_q;
    logic [7:0] single_q;

    always_ff @(posedge slot_gclk or negedge rst_n) begin
      if (!rst_n) begin
        synced_q   <= 1'b0;
        flush_q    <= 1'b0;
        present0_q <= '0;
        present1_q <= '0;
        done0_q    <= '0;
        done1_q    <= '0;
        single_q   <= '0;
      end else begin
        if ((set_base0 & hit0[s]) | (set_base1 & hit1[s])) begin
          synced_q <= 1'b1;
        end

        if ((start_flush0 & hit0[s]) | (start_flush1 & hit1[s])) begin
          flush_q <= 1'b1;
        end else if (!holding[s]) begin
          flush_q <= 1'b0;
        end

        present0_q <= (present0_q & ~clear) | set0;
        present1_q <= (present1_q & ~clear) | set1;
        done0_q    <= (done0_q & ~clear) | (stored0[s] ? (8'd1 << done_slot[0]) : 8'd0);
        done1_q    <= (done1_q & ~clear) | (stored1[s] ? (8'd1 << done_slot[1]) : 8'd0);
        single_q   <= (single_q & ~clear)
                    | (chk_single[0] ? set0 : 8'd0)
                    | (chk_single[1] ? set1 : 8'd0);
      end
    end

    assign synced[s]   = synced_q;
    assign flush[s]    = flush_q;
    assign present0[s] = present0_q;
    assign present1[s] = present1_q;
    assign done0[s]    = done0_q;
    assign done1[s]    = done1_q;
    assign single[s]   = single_q;

    // Reorder timer. It is loaded while idle and whenever the base moves, and
    // counts down on each prescaler tick, so expiry comes between
    // REORDER_TIME x 16 and (REORDER_TIME + 1) x 16 cycles after it starts.
    // While idle the gate opens only until the timer holds the limit, since
    // later loads would not change it. The gate takes any header of the
    // source in place of a base write, which ends the window check, so the
    // tick stays in the data path.
    assign timer_write = eligible[s]
                       | (chk_valid[0] & hit0[s]) | (chk_valid[1] & hit1[s])
                       | (running[s] ? tick : ((timer_q != cfg_reorder_time) | expired_q));

    clock_gate u_timer_gate (
      .clk     (clk),
      .enable  (timer_write | !rst_n),
      .test_en (scan_en),
      .gclk    (timer_gclk)
    );

    // Closed gates must hide no slot change and no base write
    slot_gate_covers : assert property (@(posedge clk)
      !slot_write |-> ((clear | set0 | set1) == 8'd0));

    timer_gate_covers : assert property (@(posedge clk)
      !timer_write |-> !base_write);

    always_ff @(posedge timer_gclk or negedge rst_n) begin
      if (!rst_n) begin
        timer_q   <= '0;
        expired_q <= 1'b0;
      end else if (!running[s] | base_write) begin
        timer_q   <= cfg_reorder_time;
        expired_q <= 1'b0;
      end else if (tick) begin
        if (timer_q == 16'd0) begin
          expired_q <= 1'b1;
        end else begin
          timer_q <= timer_q - 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  logic [1:0] rejected;

  assign rejected[0] = chk_valid[0] & !chk_wait[0] & !chk_accept[0];
  assign rejected[1] = chk_valid[1] & !chk_wait[1] & !chk_accept[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count_fragments <= '0;
      rx_count_rejected  <= '0;
      rx_count_timeout   <= 1'b0;
      rx_count_released  <= 1'b0;
    end else begin
      rx_count_fragments <= 2'(chk_accept[0]) + 2'(chk_accept[1]);
      rx_count_rejected  <= 2'(rejected[0]) + 2'(rejected[1]);
      rx_count_timeout   <= |pick & load_timeout;
      rx_count_released  <= load & !load_discard;
    end
  end

endmodule
