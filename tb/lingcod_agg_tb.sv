// ============================================================================
// lingcod_agg_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module lingcod_agg_tb;

  import lingcod_agg_pkg::*;
  import agg_model::*;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  string  test_name       = "workload";
  int     seed            = 1;
  real    period_ns       = 8.333;
  longint watchdog_cycles = 200000;
  longint test_start;
  string  current_test;
  bit     started;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic   clk        = 1'b0;
  logic   ring_clk   = 1'b0;
  logic   rst_n      = 1'b1;
  logic   ring_rst_n = 1'b1;
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Copy of the core reset synchronizer, for the bench's view of the reset
  logic core_sync1;
  logic core_sync2;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end

  // Outputs are judged only once the bench has asserted the reset, since a
  // netlist starts from a random state
  bit core_reset_seen = 1'b0;

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  wire core_in_reset = !core_sync2 || !core_reset_seen;
  wire core_next_ok  = core_sync1 && rst_n;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [31:0] s_axis_tdata;
  logic [3:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [31:0] bb0_tx_data;
  logic        bb0_tx_last;
  logic        bb0_tx_valid;
  logic        bb0_tx_ready;
  logic [31:0] bb0_rx_data;
  logic        bb0_rx_last;
  logic        bb0_rx_valid;
  logic        bb0_rx_ready;
  logic [31:0] bb1_tx_data;
  logic        bb1_tx_last;
  logic        bb1_tx_valid;
  logic        bb1_tx_ready;
  logic [31:0] bb1_rx_data;
  logic        bb1_rx_last;
  logic        bb1_rx_valid;
  logic        bb1_rx_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  lingcod_agg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .bb0_tx_data    (bb0_tx_data),
    .bb0_tx_last    (bb0_tx_last),
    .bb0_tx_valid   (bb0_tx_valid),
    .bb0_tx_ready   (bb0_tx_ready),
    .bb0_rx_data    (bb0_rx_data),
    .bb0_rx_last    (bb0_rx_last),
    .bb0_rx_valid   (bb0_rx_valid),
    .bb0_rx_ready   (bb0_rx_ready),
    .bb1_tx_data    (bb1_tx_data),
    .bb1_tx_last    (bb1_tx_last),
    .bb1_tx_valid   (bb1_tx_valid),
    .bb1_tx_ready   (bb1_tx_ready),
    .bb1_rx_data    (bb1_rx_data),
    .bb1_rx_last    (bb1_rx_last),
    .bb1_rx_valid   (bb1_rx_valid),
    .bb1_rx_ready   (bb1_rx_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and capture
  // --------------------------------------------------------------------------

  bit          loopback;
  logic [31:0] peer0_data;
  logic [3:0]  peer0_keep;
  logic        peer0_last;
  logic        peer0_valid;
  logic [31:0] peer1_data;
  logic [3:0]  peer1_keep;
  logic        peer1_last;
  logic        peer1_valid;
  logic        sink0_ready;
  logic        sink1_ready;

  // Loopback feeds each transmit channel into its own receive channel
  assign bb0_rx_data  = loopback ? bb0_tx_data  : peer0_data;
  assign bb0_rx_last  = loopback ? bb0_tx_last  : peer0_last;
  assign bb0_rx_valid = loopback ? bb0_tx_valid : peer0_valid;
  assign bb0_tx_ready = loopback ? bb0_rx_ready : sink0_ready;
  assign bb1_rx_data  = loopback ? bb1_tx_data  : peer1_data;
  assign bb1_rx_last  = loopback ? bb1_tx_last  : peer1_last;
  assign bb1_rx_valid = loopback ? bb1_tx_valid : peer1_valid;
  assign bb1_tx_ready = loopback ? bb1_rx_ready : sink1_ready;

  agg_stream_source #(.RESUME_CUT (1'b1)) eth_in (
    .clk (clk), .in_reset (core_in_reset), .next_ok (core_next_ok),
    .data (s_axis_tdata), .keep (s_axis_tkeep), .last (s_axis_tlast), .valid (s_axis_tvalid),
    .ready (s_axis_tready)
  );

  agg_stream_sink eth_out (.clk (clk), .valid (m_axis_tvalid), .last (m_axis_tlast), .ready (m_axis_tready));
  agg_stream_sink tx0_sink (.clk (clk), .valid (bb0_tx_valid), .last (bb0_tx_last), .ready (sink0_ready));
  agg_stream_sink tx1_sink (.clk (clk), .valid (bb1_tx_valid), .last (bb1_tx_last), .ready (sink1_ready));

  agg_stream_source #(.RESUME_CUT (1'b1)) peer0 (
    .clk (clk), .in_reset (core_in_reset), .next_ok (core_next_ok),
    .data (peer0_data), .keep (peer0_keep), .last (peer0_last), .valid (peer0_valid),
    .ready (bb0_rx_ready)
  );

  agg_stream_source #(.RESUME_CUT (1'b1)) peer1 (
    .clk (clk), .in_reset (core_in_reset), .next_ok (core_next_ok),
    .data (peer1_data), .keep (peer1_keep), .last (peer1_last), .valid (peer1_valid),
    .ready (bb1_rx_ready)
  );

  agg_stream_monitor #(.NAME ("s_axis"), .DUT_VALID (1'b0), .DUT_READY (1'b1), .READY_ALWAYS (1'b1),
                       .KEEP (1'b1), .CUT_RESUMES (1'b1)) s_axis_mon (
    .clk (clk), .in_reset (core_in_reset), .cycle (cycle),
    .data (s_axis_tdata), .keep (s_axis_tkeep), .last (s_axis_tlast), .valid (s_axis_tvalid),
    .ready (s_axis_tready)
  );

  agg_stream_monitor #(.NAME ("m_axis"), .KEEP (1'b1), .NO_BUBBLE (1'b1), .CUT_END (CUT_END_FCS)) m_axis_mon (
    .clk (clk), .in_reset (core_in_reset), .cycle (cycle),
    .data (m_axis_tdata), .keep (m_axis_tkeep), .last (m_axis_tlast), .valid (m_axis_tvalid),
    .ready (m_axis_tready)
  );

  agg_stream_monitor #(.NAME ("bb0_tx"), .CHANNEL (0), .CUT_END (CUT_END_ONES)) bb0_tx_mon (
    .clk (clk), .in_reset (core_in_reset), .cycle (cycle),
    .data (bb0_tx_data), .keep (4'hF), .last (bb0_tx_last), .valid (bb0_tx_valid), .ready (bb0_tx_ready)
  );

  agg_stream_monitor #(.NAME ("bb1_tx"), .CHANNEL (1), .CUT_END (CUT_END_ONES)) bb1_tx_mon (
    .clk (clk), .in_reset (core_in_reset), .cycle (cycle),
    .data (bb1_tx_data), .keep (4'hF), .last (bb1_tx_last), .valid (bb1_tx_valid), .ready (bb1_tx_ready)
  );

  agg_stream_monitor #(.NAME ("bb0_rx"), .CHANNEL (0), .DUT_VALID (1'b0), .DUT_READY (1'b1),
                       .EVENTS (1'b1), .CUT_RESUMES (1'b1)) bb0_rx_mon (
    .clk (clk), .in_reset (core_in_reset), .cycle (cycle),
    .data (bb0_rx_data), .keep (4'hF), .last (bb0_rx_last), .valid (bb0_rx_valid), .ready (bb0_rx_ready)
  );

  agg_stream_monitor #(.NAME ("bb1_rx"), .CHANNEL (1), .DUT_VALID (1'b0), .DUT_READY (1'b1),
                       .EVENTS (1'b1), .CUT_RESUMES (1'b1)) bb1_rx_mon (
    .clk (clk), .in_reset (core_in_reset), .cycle (cycle),
    .data (bb1_rx_data), .keep (4'hF), .last (bb1_rx_last), .valid (bb1_rx_valid), .ready (bb1_rx_ready)
  );

  agg_ring_master ring (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .in_data (ring_in_data), .in_valid (ring_in_valid),
    .out_data (ring_out_data), .out_valid (ring_out_valid)
  );

  // --------------------------------------------------------------------------
  // Models and scoreboards
  // --------------------------------------------------------------------------

  agg_random rnd;
  reg_model  regs;
  tx_model   tx;
  rx_model   rx;
  int        next_id = 1;
  longint    count_base [COUNTERS];
  bit        allow_tx_drops;
  bit        models_in_reset = 1'b1;
  int        frames_out;
  fragment   rx_plan [2][$];
  int        peer_first [SOURCES];
  int        settle_cycles = 700;

  function automatic void models_reset();
    regs.reset();
    tx.core_reset();
    rx.core_reset();
    foreach (count_base[k])
      count_base[k] = 0;
    foreach (peer_first[s])
      peer_first[s] = -1;
  endfunction

  // Frames of an aggregate that the specification leaves undefined may leave
  // m_axis only whole and with a good FCS
  eth_frame loose_frames[$];
  int       mixed_out;

  function automatic bit tolerated(eth_frame f);
    if (!f.fcs_good())
      return 0;
    foreach (loose_frames[i])
      if (loose_frames[i].same(f))
        return 1;
    return 0;
  endfunction

  function automatic longint model_count(int k);
    case (k)
      COUNT_TX_FRAMES:     return tx.candidates - tx.skipped;
      COUNT_TX_NO_MATCH:   return tx.no_match;
      COUNT_TX_NO_LOADING: return tx.no_loading;
      COUNT_TX_NO_BUFFER:  return tx.skipped;
      COUNT_TX_BAD_LENGTH: return tx.bad_length;
      COUNT_TX_AGGREGATES: return tx.aggregates;
      COUNT_RX_FRAGMENTS:  return rx.fragments;
      COUNT_RX_REJECTED:   return rx.rejected;
      COUNT_RX_TIMEOUTS:   return rx.timeouts;
      COUNT_RX_FRAMES:     return rx.frames;
      COUNT_RX_BAD_FCS:    return rx.bad_fcs;
      default:             return rx.aggregates;
    endcase
  endfunction

  // Monitor output into the models, once a cycle after every edge has settled
  function automatic void pump();
    longint busy [2];

    while (s_axis_mon.packets.size() > 0) begin
      stream_packet p = s_axis_mon.packets.pop_front();
      eth_frame f = new;
      p.to_bytes(f.data);
      tx.frame_in(f, p.done);
    end

    while (bb0_tx_mon.packets.size() > 0)
      tx.fragment_out(bb0_tx_mon.packets.pop_front());
    while (bb1_tx_mon.packets.size() > 0)
      tx.fragment_out(bb1_tx_mon.packets.pop_front());
    busy[0] = bb0_tx_mon.busy_since;
    busy[1] = bb1_tx_mon.busy_since;
    tx.pair(busy);

    // Channel 0 goes first within a cycle
    forever begin
      stream_event e;
      if (bb0_rx_mon.events.size() == 0 && bb1_rx_mon.events.size() == 0)
        break;
      if (bb0_rx_mon.events.size() == 0)
        e = bb1_rx_mon.events.pop_front();
      else if (bb1_rx_mon.events.size() == 0)
        e = bb0_rx_mon.events.pop_front();
      else if (bb0_rx_mon.events[0].cycle <= bb1_rx_mon.events[0].cycle)
        e = bb0_rx_mon.events.pop_front();
      else
        e = bb1_rx_mon.events.pop_front();
      if (e.kind == EVENT_HEADER)
        void'(rx.header(e.channel, e.cycle, e.packet.words[0], e.packet.words[1]));
      else
        rx.fragment_end(e.channel, e.cycle, e.packet);
    end
    rx.advance(cycle);

    while (m_axis_mon.packets.size() > 0) begin
      stream_packet p = m_axis_mon.packets.pop_front();
      eth_frame f = new;
      int src;
      p.to_bytes(f.data);
      if (rx.frame_out(f, src)) begin
        frames_out++;
        if (tx.verbose)
          $display("m_axis: %s from source %0d at %0d", f.describe(), src, cycle);
      end
      else if (tolerated(f))
        mixed_out++;
      else
        fail($sformatf("m_axis: unexpected %s", f.describe()));
    end

    // Everything in flight is dropped by a core reset
    if (core_in_reset && !models_in_reset) begin
      models_reset();
      models_in_reset = 1;
    end else if (!core_in_reset)
      models_in_reset = 0;
  endfunction

  // Hands the peer's fragments to the channel sources, paced by the window
  function automatic bit gate_open(int src, int seq);
    if (!rx.win[src].synced) begin
      if (peer_first[src] < 0)
        peer_first[src] = seq;
      return rx.distance(seq, peer_first[src]) < WINDOW - 2;
    end
    return rx.in_reach(src, seq, 2, cycle, settle_cycles);
  endfunction

  function automatic void feed_peer();
    for (int c = 0; c < 2; c++) begin
      bit blocked [SOURCES];
      int pending = (c == 0) ? peer0.queue.size() : peer1.queue.size();
      if (pending > 0 || loopback)
        continue;
      foreach (blocked[s])
        blocked[s] = 0;
      for (int i = 0; i < rx_plan[c].size(); i++) begin
        fragment f = rx_plan[c][i];
        if (blocked[f.src])
          continue;
        if (f.not_before <= cycle && (f.force_send || gate_open(f.src, f.seq))) begin
          stream_packet p = new;
          p.words     = f.words;
          p.last_keep = 4'b1111;
          if (c == 0)
            peer0.queue.push_back(p);
          else
            peer1.queue.push_back(p);
          rx_plan[c].delete(i);
          break;
        end
        blocked[f.src] = 1;
      end
    end
  endfunction

  always @(negedge clk) begin
    now = cycle;
    if (started) begin
      pump();
      feed_peer();
      if (errors >= 100)
        finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (started);
    while (cycle - test_start < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", current_test, watchdog_cycles));
    finish_run();
  end

  task automatic wait_cycles(int n);
    repeat (n)
      @(posedge clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n)
      @(posedge ring_clk);
  endtask

  // Core reset held for the given cycles, asserted just after an edge
  task automatic core_reset(int cycles);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    wait_cycles(cycles);
    #2;
    rst_n = 1'b1;
  endtask

  // Returns at the first edge after the core reset has ended
  task automatic wait_core_out_of_reset();
    do
      @(posedge clk);
    while (core_in_reset);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  function automatic void model_write(int address, bit [31:0] data);
    regs.write(address, data);
    if (address >= REG_NODE_BASE && address < REG_NODE_BASE + 4 * nodes)
      tx.entry_written((address - REG_NODE_BASE) / 4);
    if (address >= REG_COUNT_BASE && address < REG_COUNT_BASE + COUNTERS)
      count_base[address - REG_COUNT_BASE] = model_count(address - REG_COUNT_BASE);
  endfunction

  function automatic bit [7:0] expected_status(int address, bit write);
    return regs.status(address, write);
  endfunction

  task automatic reg_write(int address, bit [31:0] data);
    ring_txn t = ring_frame(0, 1, address, data);
    ring.transact(t);
    if (t.lost) begin
      fail($sformatf("ring write 0x%04h lost", address));
      return;
    end
    expect_equal(t.status(), expected_status(address, 1), $sformatf("status of write 0x%04h", address));
    if (t.status() == RING_STATUS_OK)
      model_write(address, data);
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    ring_txn t = ring_frame(0, 0, address, 32'h5A5A_A5A5);
    ring.transact(t);
    value = 0;
    if (t.lost) begin
      fail($sformatf("ring read 0x%04h lost", address));
      return;
    end
    expect_equal(t.status(), expected_status(address, 0), $sformatf("status of read 0x%04h", address));
    value = t.read_data();
  endtask

  task automatic reg_expect(int address, bit [31:0] want);
    bit [31:0] got;
    reg_read(address, got);
    expect_equal(got, want, $sformatf("register 0x%04h", address));
  endtask

  task automatic configure(int node_id, int byte_limit, int frame_limit, int hold, int reorder);
    reg_write(REG_NODE_ID, node_id);
    reg_write(REG_AGG_LIMITS, (frame_limit << 16) | byte_limit);
    reg_write(REG_HOLD_TIME, hold);
    reg_write(REG_REORDER_TIME, reorder);
  endtask

  task automatic program_node(int i, bit [47:0] mac, int b0, int b1, bit valid = 1'b1);
    reg_write(REG_NODE_BASE + 4 * i, mac[31:0]);
    reg_write(REG_NODE_BASE + 4 * i + 1, {valid, 15'd0, mac[47:32]});
    reg_write(REG_NODE_BASE + 4 * i + 2, {6'd0, b1[9:0], 6'd0, b0[9:0]});
  endtask

  task automatic set_loading(int i, int b0, int b1);
    reg_write(REG_NODE_BASE + 4 * i + 2, {6'd0, b1[9:0], 6'd0, b0[9:0]});
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------

  function automatic eth_frame frame_to(bit [47:0] mac, int length, int priority_code);
    eth_frame f = make_frame(mac, length, priority_code, next_id, rnd);
    next_id++;
    return f;
  endfunction

  function automatic int random_priority();
    int p = rnd.range(-2, 7);
    return (p < 0) ? -1 : p;
  endfunction

  function automatic int random_length(int with_tag);
    case (rnd.range(0, 5))
      0:       return rnd.range(64, 67);
      1:       return rnd.range(1515, with_tag ? 1522 : 1518);
      default: return rnd.range(64, with_tag ? 1522 : 1518);
    endcase
  endfunction

  function automatic eth_frame random_frame(bit [47:0] mac);
    int p = random_priority();
    return frame_to(mac, random_length(p >= 0), p);
  endfunction

  task automatic send_frame(eth_frame f);
    eth_in.queue.push_back(frame_packet(f));
  endtask

  // Depth 0 waits for the last beat and the frame's counter event after it
  task automatic wait_ingress(int depth = 0);
    while (eth_in.queue.size() > depth)
      @(posedge clk);
    if (depth == 0) begin
      while (!eth_in.idle())
        @(posedge clk);
      wait_cycles(12);
    end
  endtask

  function automatic stream_packet frame_packet_of(fragment f);
    stream_packet p = new;
    p.words     = f.words;
    p.last_keep = 4'b1111;
    return p;
  endfunction

  // Queues an aggregate of the peer on both channels
  function automatic void peer_send(peer_node peer, aggregate agg, bit prio, int skew = 0,
                                    bit drop0 = 0, bit drop1 = 0);
    fragment f0;
    fragment f1;
    peer.send(agg, regs.node_id[3:0], prio, f0, f1);
    if (f0 != null && !drop0) begin
      f0.not_before = cycle;
      rx_plan[0].push_back(f0);
    end
    if (f1 != null && !drop1) begin
      f1.not_before = cycle + skew;
      rx_plan[1].push_back(f1);
    end
  endfunction

  function automatic aggregate peer_aggregate(int mode, int src);
    aggregate agg = new;
    int limit = 2048;
    forever begin
      int p = random_priority();
      int n;
      eth_frame f;
      case (mode)
        0:       n = 64;
        1:       n = 1518;
        default: n = random_length(p >= 0);
      endcase
      if (agg.bytes() + aggregate_growth(n) > limit || agg.frames.size() == 31)
        break;
      f = frame_to(node_mac(src), n, mode == 2 ? p : -1);
      f.source = src;
      agg.add(f);
      if (mode == 1)
        break;
    end
    return agg;
  endfunction

  task automatic wait_plan(int depth);
    while (rx_plan[0].size() > depth || rx_plan[1].size() > depth)
      @(posedge clk);
  endtask

  function automatic bit design_quiet();
    return eth_in.idle() && peer0.idle() && peer1.idle() && rx_plan[0].size() == 0 &&
           rx_plan[1].size() == 0 && m_axis_tvalid !== 1'b1 && bb0_tx_valid !== 1'b1 &&
           bb1_tx_valid !== 1'b1 && rx.idle() && rx.outstanding() == 0;
  endfunction

  task automatic wait_quiet(int quiet = 200, longint limit = 100000);
    longint since = cycle;
    int run = 0;
    while (run < quiet) begin
      @(posedge clk);
      run = design_quiet() ? run + 1 : 0;
      if (cycle - since > limit) begin
        fail($sformatf("no quiet after %0d cycles: %0d frames due on m_axis, %0d fragments planned, receive model %s",
                       limit, rx.outstanding(), rx_plan[0].size() + rx_plan[1].size(),
                       rx.idle() ? "idle" : "holding fragments"));
        for (int src = 0; src < SOURCES; src++)
          if (rx.expected[src].size() > 0)
            $display("  source %0d: %0d frames due, next %s", src, rx.expected[src].size(),
                     rx.expected[src][0].describe());
        return;
      end
    end
  endtask

  // Counters, buffer status and leftovers once traffic has drained
  task automatic final_checks();
    bit [31:0] value;
    int leftover;
    wait_quiet();
    leftover = tx.outstanding();
    if (leftover > 0) begin
      if (!allow_tx_drops)
        fail($sformatf("%0d accepted frames never left on bbN_tx", leftover));
      tx.skipped += leftover;
      for (int q = 0; q < QUEUES; q++)
        tx.pending[q].delete();
    end
    if (!allow_tx_drops && tx.skipped > 0)
      fail($sformatf("%0d frames dropped for lack of buffer", tx.skipped));
    if (tx.waiting[0].size() + tx.waiting[1].size() > 0)
      fail($sformatf("%0d transmit fragments without a partner", tx.waiting[0].size() + tx.waiting[1].size()));
    if (m_axis_mon.cut != null)
      fail("m_axis: frame cut by the core reset was never ended");
    if (bb0_tx_mon.cut != null)
      fail("bb0_tx: fragment cut by the core reset was never ended");
    if (bb1_tx_mon.cut != null)
      fail("bb1_tx: fragment cut by the core reset was never ended");
    for (int k = 0; k < COUNTERS; k++) begin
      reg_read(REG_COUNT_BASE + k, value);
      expect_equal(value, 32'(model_count(k) - count_base[k]), $sformatf("COUNT_%0d", k));
    end
    reg_expect(REG_STATUS, STATUS_IDLE);
    $display("summary: %0d frames in, %0d aggregates out, %0d dropped for buffer; %0d fragments in, %0d rejected, %0d timeouts, %0d frames out, %0d bad FCS",
             tx.candidates, tx.aggregates, tx.skipped, rx.fragments, rx.rejected, rx.timeouts,
             frames_out, rx.bad_fcs);
  endtask

  // Both resets fall after time 0, so that every asynchronous reset sees an edge
  task automatic start_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    started = 1;
    #3;
    rst_n = 1'b1;
    wait_ring(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_ring(3);
    find_nodes();
  endtask

  // The last entry that answers without an error gives the table size
  task automatic find_nodes();
    for (int n = NODES; n > 0; n--) begin
      ring_txn t = ring_frame(0, 0, REG_NODE_BASE + 4 * (n - 1), 0);
      ring.transact(t);
      if (!t.lost && t.status() == RING_STATUS_OK) begin
        nodes = n;
        break;
      end
    end
    if (nodes < 12)
      fail($sformatf("node table of %0d entries", nodes));
    $display("node table of %0d entries", nodes);
  endtask

  // --------------------------------------------------------------------------
  // Workload: both directions at full rate
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int       phase_cycles = 6000;
    longint   tx_start;
    longint   tx_end;
    longint   rx_end;
    longint   tx_beats0;
    longint   tx_beats1;
    longint   rx_beats0;
    longint   rx_beats1;
    longint   rx_start;
    longint   tx_cycles0;
    longint   tx_cycles1;
    longint   rx_cycles0;
    longint   rx_cycles1;
    peer_node peers [3];
    int       sizes [5] = '{200, 512, 96, 1000, 333};

    watchdog_cycles = 90000;
    configure(1, 2048, 31, 4, 16'h0400);
    for (int i = 0; i < 5; i++)
      program_node(2 + i, node_mac(2 + i), sizes[i], sizes[i]);
    peers[0] = new(6, 100, 300, 300);
    peers[1] = new(9, 4000, 250, 250);
    peers[2] = new(11, 0, 150, 150);

    fork
      // Ethernet in, one beat every cycle
      begin
        tx_start = cycle;
        for (int phase = 0; phase < 3; phase++) begin
          while (cycle < tx_start + (phase + 1) * phase_cycles) begin
            if (eth_in.queue.size() < 3) begin
              int p = random_priority();
              int n = (phase == 0) ? 64 : (phase == 1) ? 1518 : random_length(p >= 0);
              send_frame(frame_to(node_mac(2 + rnd.range(0, 4)), n, phase == 1 ? -1 : p));
            end else
              @(posedge clk);
          end
        end
        tx_end = cycle;
        tx_beats1 = s_axis_mon.beats;
        tx_cycles1 = cycle;
      end

      // Both receive channels at full rate
      begin
        int k = 0;
        longint start = cycle;
        for (int phase = 0; phase < 3; phase++) begin
          while (cycle < start + (phase + 1) * phase_cycles) begin
            if (rx_plan[0].size() < 2 && rx_plan[1].size() < 2) begin
              peer_send(peers[k % 3], peer_aggregate(phase, peers[k % 3].src), rnd.range(0, 1));
              k++;
            end else
              @(posedge clk);
          end
        end
        while (rx_plan[0].size() > 0 || rx_plan[1].size() > 0 || !peer0.idle() || !peer1.idle())
          @(posedge clk);
        rx_end = cycle;
        rx_beats1 = m_axis_mon.beats;
        rx_cycles1 = cycle;
      end

      // Measurement windows
      begin
        wait_cycles(300);
        tx_beats0 = s_axis_mon.beats;
        tx_cycles0 = cycle;
        while (m_axis_mon.beats == 0)
          @(posedge clk);
        wait_cycles(1500);
        rx_start  = cycle;
        rx_beats0 = m_axis_mon.beats;
        rx_cycles0 = cycle;
      end
    join

    wait_quiet(200, 60000);
    reg_write(REG_HOLD_TIME, 0);
    final_checks();
    if (rx_end <= rx_start)
      fail("workload: receive window is empty");
    $display("workload: transmit window %0d to %0d, receive window %0d to %0d", tx_start + 300, tx_end,
             rx_start, rx_end);
    $display("workload: longest idle run inside a fragment, channel 0 %0d, channel 1 %0d cycles",
             bb0_tx_mon.longest_gap, bb1_tx_mon.longest_gap);
    $display("FIGURE tx_beats_per_cycle %0.4f", real'(tx_beats1 - tx_beats0) / real'(tx_cycles1 - tx_cycles0));
    $display("FIGURE rx_beats_per_cycle %0.4f",
             rx_cycles1 > rx_cycles0 ? real'(rx_beats1 - rx_beats0) / real'(rx_cycles1 - rx_cycles0) : 0.0);
    $display("FIGURE workload_start_ns %0d", longint'(real'(tx_start) * period_ns));
    $display("FIGURE workload_end_ns %0d", longint'(real'(tx_end) * period_ns));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // --------------------------------------------------------------------------
  // Classification, priority and scheduling
  // --------------------------------------------------------------------------

  task automatic test_classify();
    bit [47:0] mac_a = node_mac(0);
    bit [47:0] mac_b = node_mac(1);
    bit [47:0] mac_c = node_mac(3);
    bit [47:0] mac_d = node_mac(4);
    bit [47:0] mac_e = node_mac(5);
    bit [47:0] mac_f = node_mac(6);
    bit [47:0] mac_g = node_mac(0) ^ 48'h0100_0000_0000;
    bit [47:0] mac_h = node_mac(11);
    bit [47:0] macs [8];
    eth_frame  batch[$];
    int        marker;
    int        highs;
    int        last_node;
    int        remaining [NODES];

    watchdog_cycles = 120000;
    configure(1, 2048, 31, 2, 16'h0100);
    program_node(0, mac_a, 100, 100);
    program_node(1, mac_b, 200, 300);
    program_node(2, mac_a, 50, 50);
    program_node(3, mac_c, 100, 100, 0);
    program_node(4, mac_d, 0, 0);
    program_node(5, mac_e, 0, 400);
    program_node(6, mac_f, 300, 0);
    program_node(7, mac_c, 120, 80);
    program_node(9, mac_g, 64, 64);
    macs = '{mac_a, mac_b, mac_c, mac_d, mac_e, mac_f, mac_g, mac_h};

    // Every class code on every address
    foreach (macs[m])
      for (int p = -1; p < 8; p++)
        batch.push_back(frame_to(macs[m], rnd.range(64, 300), p));

    // Length limits, tagged and untagged
    foreach (macs[m]) begin
      if (m == 2 || m == 7)
        continue;
      batch.push_back(frame_to(macs[m], 63, -1));
      batch.push_back(frame_to(macs[m], 64, -1));
      batch.push_back(frame_to(macs[m], 1518, -1));
      batch.push_back(frame_to(macs[m], 1519, -1));
      batch.push_back(frame_to(macs[m], 1522, 3));
      batch.push_back(frame_to(macs[m], 1522, 5));
      batch.push_back(frame_to(macs[m], 1519, 6));
      batch.push_back(frame_to(macs[m], 1523, 7));
      batch.push_back(frame_to(macs[m], 1523, 1));
      batch.push_back(frame_to(macs[m], 63, 4));
    end

    // A service tag is not 802.1Q and stays low
    begin
      eth_frame f = frame_to(mac_b, 200, -1);
      f.data[12] = 8'h88;
      f.data[13] = 8'hA8;
      f.data[14] = 8'hE0;
      f.seal();
      batch.push_back(f);
    end

    // Shuffled
    for (int i = batch.size() - 1; i > 0; i--) begin
      int j = rnd.range(0, i);
      eth_frame t = batch[i];
      batch[i] = batch[j];
      batch[j] = t;
    end
    foreach (batch[i]) begin
      send_frame(batch[i]);
      wait_ingress(3);
    end
    wait_ingress();
    wait_quiet();
    if (tx.no_match == 0 || tx.no_loading == 0 || tx.bad_length == 0)
      fail("classify: a drop case was not produced");

    // High class first, round robin over nodes, while both channels are held
    tx0_sink.ready_percent = 0;
    tx1_sink.ready_percent = 0;
    reg_write(REG_HOLD_TIME, 0);
    marker = tx.seen.size();
    for (int r = 0; r < 4; r++)
      foreach (macs[m])
        if (m == 0 || m == 1 || m == 6)
          send_frame(frame_to(macs[m], 64, (r == 0) ? -1 : (r == 3) ? 2 : 3 + r));
    wait_ingress();
    wait_cycles(400);
    tx0_sink.ready_percent = 100;
    tx1_sink.ready_percent = 100;
    wait_quiet();
    if (tx.seen.size() != marker + 12)
      fail($sformatf("classify: %0d aggregates after the hold, expected 12", tx.seen.size() - marker));
    else begin
      for (int i = marker; i < tx.seen.size(); i++)
        if (tx.verbose)
          $display("classify: aggregate %0d node %0d class %0d offered at %0d, frames accepted at %0d",
                   i - marker, tx.seen[i].dst, tx.seen[i].prio, tx.seen[i].start, tx.seen[i].first_accepted);

      // A high-class aggregate that was waiting when a low-class one closed goes first
      for (int i = marker; i < tx.seen.size(); i++)
        for (int j = marker; j < tx.seen.size(); j++)
          if (tx.seen[i].prio && !tx.seen[j].prio && tx.seen[i].first_accepted < tx.seen[j].first_accepted &&
              tx.seen[j].start < tx.seen[i].start)
            fail($sformatf("classify: low-class aggregate for node %0d closed after a high-class one for node %0d and went first",
                           tx.seen[j].dst, tx.seen[i].dst));

      // Round robin: no node twice in a row while another waits
      highs = 0;
      foreach (remaining[n])
        remaining[n] = 0;
      for (int i = marker; i < tx.seen.size(); i++)
        if (tx.seen[i].prio) begin
          highs++;
          remaining[tx.seen[i].dst]++;
        end
      last_node = -1;
      for (int i = marker; i < tx.seen.size(); i++) begin
        agg_record r = tx.seen[i];
        if (r.prio) begin
          int others = 0;
          foreach (remaining[n])
            if (n != r.dst)
              others += remaining[n];
          if (r.dst == last_node && others > 0)
            fail($sformatf("classify: node %0d served twice in a row while others wait", r.dst));
          last_node = r.dst;
          remaining[r.dst]--;
          highs--;
        end
      end
    end
    reg_write(REG_HOLD_TIME, 2);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Close rules
  // --------------------------------------------------------------------------

  // Frames of one queue, sent back to back, must close by bytes and frames alone.
  // The hold time of 640 cycles outlasts every aggregate but the last one.
  task automatic close_by_limits(int byte_limit, int frame_limit, int lengths[$], int node);
    int marker;
    int effective_bytes;
    int effective_frames;
    int expect_counts[$];
    int used = 0;
    int count = 0;
    int k = 0;

    reg_write(REG_HOLD_TIME, 40);
    reg_write(REG_AGG_LIMITS, (frame_limit << 16) | byte_limit);
    effective_bytes  = regs.byte_limit();
    effective_frames = regs.frame_limit();
    marker = tx.seen.size();
    foreach (lengths[i]) begin
      int g = aggregate_growth(lengths[i]);
      if (count > 0 && used + g > effective_bytes) begin
        expect_counts.push_back(count);
        used = 0;
        count = 0;
      end
      used += g;
      count++;
      if (count == effective_frames || used + 68 > effective_bytes) begin
        expect_counts.push_back(count);
        used = 0;
        count = 0;
      end
      send_frame(frame_to(node_mac(node), lengths[i], -1));
    end
    if (count > 0)
      expect_counts.push_back(count);
    wait_ingress();
    wait_quiet(800);
    for (int i = marker; i < tx.seen.size(); i++) begin
      if (tx.seen[i].dst != node)
        continue;
      if (k < expect_counts.size() && tx.seen[i].frame_tags.size() != expect_counts[k])
        fail($sformatf("close rules: limits %0d bytes, %0d frames: aggregate %0d holds %0d frames, expected %0d",
                       byte_limit, frame_limit, k, tx.seen[i].frame_tags.size(), expect_counts[k]));
      k++;
    end
    if (k != expect_counts.size())
      fail($sformatf("close rules: limits %0d bytes, %0d frames: %0d aggregates, expected %0d",
                     byte_limit, frame_limit, k, expect_counts.size()));
  endtask

  task automatic test_close_rules();
    int lengths[$];
    int marker;
    int before_flush;

    watchdog_cycles = 140000;
    configure(2, 2048, 31, 40, 16'h0100);
    for (int i = 0; i < nodes; i++)
      program_node(i, node_mac(i), 300, 300);

    // Byte limit, with its clamps
    lengths.delete();
    repeat (20) lengths.push_back(rnd.range(64, 600));
    close_by_limits(1000, 31, lengths, 3);
    lengths.delete();
    repeat (5) lengths.push_back(64);
    close_by_limits(40, 31, lengths, 3);
    lengths.delete();
    repeat (9) lengths.push_back(500);
    close_by_limits(3000, 31, lengths, 4);
    lengths.delete();
    repeat (6) lengths.push_back(500);
    close_by_limits(1016, 31, lengths, 4);

    // Frame limit, with 0 acting as 1
    lengths.delete();
    repeat (7) lengths.push_back(rnd.range(64, 70));
    close_by_limits(2048, 3, lengths, 5);
    lengths.delete();
    repeat (4) lengths.push_back(64);
    close_by_limits(2048, 0, lengths, 5);
    lengths.delete();
    repeat (35) lengths.push_back(64);
    close_by_limits(4095, 31, lengths, 6);

    // Hold timer: bursts well inside it, gaps well beyond it
    reg_write(REG_AGG_LIMITS, 32'h001F_0800);
    reg_write(REG_HOLD_TIME, 4);
    marker = tx.seen.size();
    for (int b = 0; b < 4; b++) begin
      repeat (3)
        send_frame(frame_to(node_mac(7), 64, -1));
      wait_ingress();
      wait_cycles(400);
    end
    wait_quiet();
    if (tx.seen.size() - marker != 4)
      fail($sformatf("close rules: hold time 4 gave %0d aggregates for 4 bursts", tx.seen.size() - marker));
    for (int i = marker; i < tx.seen.size(); i++) begin
      agg_record r = tx.seen[i];
      if (r.frame_tags.size() != 3)
        fail($sformatf("close rules: hold time 4, aggregate of %0d frames", r.frame_tags.size()));
      if (r.start < r.first_accepted + 64 - 15)
        fail($sformatf("close rules: aggregate sent %0d cycles after it opened, hold time is 49 to 64",
                       r.start - r.first_accepted));
      if (r.start > r.first_accepted + 64 + 200)
        fail($sformatf("close rules: aggregate sent %0d cycles after it opened, hold time is 64",
                       r.start - r.first_accepted));
    end

    // Hold time 0 closes every frame on its own
    reg_write(REG_HOLD_TIME, 0);
    marker = tx.seen.size();
    repeat (6)
      send_frame(frame_to(node_mac(8), 64, 5));
    wait_ingress();
    wait_quiet();
    if (tx.seen.size() - marker != 6)
      fail($sformatf("close rules: hold time 0 gave %0d aggregates for 6 frames", tx.seen.size() - marker));

    // Free pages below 24: 1,518-byte frames over every queue. The hold time of
    // 6,144 cycles outlasts the ten frames that fill the buffer.
    reg_write(REG_HOLD_TIME, 16'h0180);
    marker = tx.seen.size();
    for (int i = 0; i < 36; i++)
      send_frame(frame_to(node_mac(i % nodes), 1518, ((i / nodes) % 2) ? 6 : -1));
    wait_ingress();
    wait_cycles(600);
    before_flush = tx.seen.size() - marker;
    wait_quiet(6500, 20000);
    $display("close rules: %0d of 36 single-frame aggregates sent before the hold timers ran out", before_flush);
    if (before_flush < 36 - 12)
      fail($sformatf("close rules: only %0d aggregates left while the buffer ran low", before_flush));
    for (int i = marker; i < tx.seen.size(); i++)
      if (tx.seen[i].frame_tags.size() != 1)
        fail($sformatf("close rules: 1,518-byte aggregate holds %0d frames", tx.seen[i].frame_tags.size()));
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Split
  // --------------------------------------------------------------------------

  task automatic test_split();
    int marker;
    bit seen_1780;
    bit seen_1984;

    watchdog_cycles = 160000;
    allow_tx_drops = 1;
    configure(9, 2048, 2, 64, 16'h0100);
    program_node(1, node_mac(1), 480, 120);
    program_node(2, node_mac(2), 101, 99);

    // The two cases of the design review
    marker = tx.seen.size();
    send_frame(frame_to(node_mac(1), 1024, -1));
    send_frame(frame_to(node_mac(1), 748, -1));
    send_frame(frame_to(node_mac(2), 1500, -1));
    send_frame(frame_to(node_mac(2), 476, -1));
    wait_ingress();
    wait_quiet();
    for (int i = marker; i < tx.seen.size(); i++) begin
      agg_record r = tx.seen[i];
      if (r.dst == 1 && r.bytes == 1780) begin
        seen_1780 = 1;
        if (r.l0 != 1428 || r.fill0 != 0 || r.fill1 != 0)
          fail($sformatf("split: b0 480 b1 120 A 1780 gave L0 %0d, fill %0d and %0d", r.l0, r.fill0, r.fill1));
      end
      if (r.dst == 2 && r.bytes == 1984) begin
        seen_1984 = 1;
        if (r.l0 != 1000 || r.fill0 != 1 || r.fill1 != 0)
          fail($sformatf("split: b0 101 b1 99 A 1984 gave L0 %0d, fill %0d and %0d", r.l0, r.fill0, r.fill1));
      end
    end
    if (!seen_1780 || !seen_1984)
      fail("split: an aggregate of the design review cases was not seen");

    // Random loadings, every frame length modulo 4
    reg_write(REG_AGG_LIMITS, 32'h001F_0800);
    reg_write(REG_HOLD_TIME, 8);
    for (int round = 0; round < 3; round++) begin
      for (int i = 3; i < nodes; i++) begin
        int b0 = rnd.range(4, 600);
        int b1 = rnd.range(4, 600);
        if (rnd.chance(15))
          b0 = rnd.range(1, 1023);
        if (rnd.chance(15))
          b1 = rnd.range(1, 1023);
        if (round == 2 && i == 3) begin
          b0 = 1;
          b1 = 1023;
        end
        program_node(i, node_mac(i), b0, b1);
      end
      repeat (40) begin
        int p = random_priority();
        send_frame(frame_to(node_mac(rnd.range(3, nodes - 1)), rnd.chance(30) ? rnd.range(64, 71) :
                            random_length(p >= 0), p));
        wait_ingress(2);
      end
      wait_ingress();
      wait_quiet();
    end

    // One loading at 0, both at 0, and both set to 0 under queued frames
    program_node(5, node_mac(5), 0, 300);
    program_node(6, node_mac(6), 300, 0);
    program_node(7, node_mac(7), 0, 0);
    program_node(8, node_mac(8), 200, 200);
    marker = tx.seen.size();
    for (int i = 0; i < 6; i++)
      send_frame(frame_to(node_mac(5 + i % 3), rnd.range(64, 900), random_priority()));
    wait_ingress();
    wait_quiet();
    // Hold time of 1,024 cycles, so that the loading changes while the aggregate is open
    reg_write(REG_HOLD_TIME, 64);
    send_frame(frame_to(node_mac(8), 300, -1));
    send_frame(frame_to(node_mac(8), 301, -1));
    wait_ingress();
    set_loading(8, 0, 0);
    wait_quiet(1200);
    begin
      int singles [3] = '{0, 0, 0};
      for (int i = marker; i < tx.seen.size(); i++) begin
        agg_record r = tx.seen[i];
        if (r.dst == 5 && r.single_channel == 1) singles[0]++;
        if (r.dst == 6 && r.single_channel == 0) singles[1]++;
        if (r.dst == 8 && r.single_channel == 0) singles[2]++;
      end
      if (singles[0] == 0 || singles[1] == 0 || singles[2] == 0)
        fail($sformatf("split: single fragments seen %0d, %0d, %0d for b0 0, b1 0 and both 0",
                       singles[0], singles[1], singles[2]));
    end
    if (tx.no_loading == 0)
      fail("split: no frame was dropped for a zero loading");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Reorder, loss, duplicates and timeout
  // --------------------------------------------------------------------------

  task automatic test_reorder();
    peer_node a = new(2, 700, 200, 150);
    peer_node b = new(5, 4090, 100, 100);
    peer_node c = new(9, 33, 0, 300);
    peer_node peers [3];
    int timeouts_before;

    watchdog_cycles = 150000;
    configure(4, 2048, 31, 16'h0040, 16'h0400);
    peers = '{a, b, c};

    // Channel skew
    for (int i = 0; i < 15; i++) begin
      peer_node p = peers[i % 3];
      wait_plan(1);
      peer_send(p, peer_aggregate(2, p.src), rnd.range(0, 1), rnd.range(0, 200));
    end
    wait_quiet();

    // Swapped order on one channel
    for (int i = 0; i < 3; i++) begin
      fragment f0a;
      fragment f1a;
      fragment f0b;
      fragment f1b;
      aggregate x = peer_aggregate(0, a.src);
      aggregate y = peer_aggregate(2, a.src);
      a.send(x, regs.node_id[3:0], 0, f0a, f1a);
      a.send(y, regs.node_id[3:0], 1, f0b, f1b);
      if (i == 1) begin
        rx_plan[0].push_back(f0b);
        rx_plan[0].push_back(f0a);
        rx_plan[1].push_back(f1a);
        rx_plan[1].push_back(f1b);
      end else begin
        rx_plan[0].push_back(f0a);
        rx_plan[0].push_back(f0b);
        rx_plan[1].push_back(f1b);
        rx_plan[1].push_back(f1a);
      end
      wait_quiet();
    end

    // Duplicates, of a held fragment and of a released one
    for (int i = 0; i < 3; i++) begin
      fragment f0;
      fragment f1;
      fragment copy;
      b.send(peer_aggregate(2, b.src), regs.node_id[3:0], 0, f0, f1);
      copy = new;
      copy.words = f0.words;
      copy.src = f0.src;
      copy.seq = f0.seq;
      copy.force_send = 1;
      rx_plan[0].push_back(f0);
      rx_plan[0].push_back(copy);
      f1.not_before = cycle + 200;
      rx_plan[1].push_back(f1);
      wait_quiet();
      copy = new;
      copy.words = f1.words;
      copy.src = f1.src;
      copy.seq = f1.seq;
      copy.force_send = 1;
      rx_plan[1].push_back(copy);
      wait_quiet();
    end

    // Loss of one fragment, then of both, each skipped after a timeout of 768 cycles
    reg_write(REG_REORDER_TIME, 48);
    timeouts_before = rx.timeouts;
    begin
      fragment f0;
      fragment f1;
      a.send(peer_aggregate(2, a.src), regs.node_id[3:0], 1, f0, f1);
      rx_plan[0].push_back(f0);
      peer_send(a, peer_aggregate(2, a.src), 0);
      peer_send(a, peer_aggregate(2, a.src), 1);
      wait_quiet(200, 20000);
      if (rx.timeouts != timeouts_before + 1)
        fail("reorder: the model did not skip the incomplete aggregate");
      wait_cycles(settle_cycles);
      f1.force_send = 1;
      rx_plan[1].push_back(f1);
      wait_quiet();
    end
    begin
      fragment f0;
      fragment f1;
      b.send(peer_aggregate(2, b.src), regs.node_id[3:0], 0, f0, f1);
      peer_send(b, peer_aggregate(2, b.src), 0);
      wait_quiet(200, 20000);
      wait_cycles(settle_cycles);
      f0.force_send = 1;
      rx_plan[0].push_back(f0);
      wait_quiet();
    end
    if (rx.timeouts != timeouts_before + 2)
      fail($sformatf("reorder: %0d timeouts in the model, expected 2", rx.timeouts - timeouts_before));

    // Out of window without the restart flag: rejected while the window holds a
    // fragment, and a re-base while it holds nothing
    begin
      fragment f0;
      fragment f1;
      fragment far0;
      fragment far1;
      int saved = a.seq;
      a.send(peer_aggregate(0, a.src), regs.node_id[3:0], 0, f0, f1);
      a.seq = (a.seq + 100) % 4096;
      a.send(peer_aggregate(0, a.src), regs.node_id[3:0], 0, far0, far1);
      a.seq = (saved + 1) % 4096;
      rx_plan[0].push_back(f0);
      far0.force_send = 1;
      rx_plan[0].push_back(far0);
      f1.not_before = cycle + 300;
      rx_plan[1].push_back(f1);
      wait_quiet();
      saved = c.seq;
      c.seq = (c.seq + 100) % 4096;
      c.send(peer_aggregate(2, c.src), regs.node_id[3:0], 0, f0, f1);
      f1.force_send = 1;
      rx_plan[1].push_back(f1);
      wait_quiet();
      peer_send(c, peer_aggregate(2, c.src), 1);
    end

    // A fresh source takes its first sequence number as the base
    begin
      peer_node d = new(10, 2222, 300, 300);
      for (int i = 0; i < 3; i++)
        peer_send(d, peer_aggregate(2, d.src), 0, rnd.range(0, 100));
    end
    wait_quiet();
    if (rx.rejected < 8)
      fail($sformatf("reorder: only %0d fragments rejected by the model", rx.rejected));
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Peer restart, core reset in mid-traffic, table write
  // --------------------------------------------------------------------------

  bit tx_traffic_on;

  task automatic transmit_traffic(int nodes[$], int valid_percent);
    eth_in.valid_percent = valid_percent;
    while (tx_traffic_on) begin
      if (eth_in.queue.size() < 2)
        send_frame(random_frame(node_mac(nodes[rnd.range(0, nodes.size() - 1)])));
      @(posedge clk);
    end
  endtask

  bit rx_traffic_on;

  task automatic receive_traffic(peer_node peers[$]);
    int k = 0;
    while (rx_traffic_on) begin
      if (rx_plan[0].size() < 2 && rx_plan[1].size() < 2) begin
        peer_send(peers[k % peers.size()], peer_aggregate(2, peers[k % peers.size()].src),
                  rnd.range(0, 1), rnd.range(0, 30));
        k++;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_restart();
    peer_node p = new(7, 1500, 200, 200);
    peer_node q = new(11, 1800, 150, 250);
    peer_node peers[$];
    int nodes[$] = '{1, 2};
    int marker;
    bit taken [2];

    watchdog_cycles = 150000;
    peers.push_back(q);
    configure(6, 2048, 31, 4, 16'h0100);
    program_node(1, node_mac(1), 250, 250);
    program_node(2, node_mac(2), 100, 140);

    // Peer restart: an incomplete aggregate in the window, then sequence 0 with the flag
    for (int i = 0; i < 4; i++)
      peer_send(p, peer_aggregate(2, p.src), 0);
    wait_quiet();
    begin
      fragment f0;
      fragment f1;
      p.send(peer_aggregate(2, p.src), regs.node_id[3:0], 0, f0, f1);
      rx_plan[0].push_back(f0);
      wait_plan(0);
      wait_cycles(100);
      p.restart();
      for (int i = 0; i < 10; i++) begin
        peer_send(p, peer_aggregate(2, p.src), rnd.range(0, 1));
        if (i == 0) begin
          rx_plan[0][rx_plan[0].size() - 1].force_send = 1;
          rx_plan[1][rx_plan[1].size() - 1].force_send = 1;
        end
      end
      wait_quiet();
      if (rx.timeouts != 0)
        fail("restart: the model timed out an aggregate that the restart discarded");

      // The old half now finds the window empty and re-bases it, then times out
      f1.force_send = 1;
      rx_plan[1].push_back(f1);
      wait_quiet(200, 20000);

      // A second copy of a released restart fragment is late, flag or not
      begin
        fragment copy;
        fragment g0;
        fragment g1;
        p.restart();
        p.send(peer_aggregate(0, p.src), regs.node_id[3:0], 0, g0, g1);
        g0.force_send = 1;
        g1.force_send = 1;
        rx_plan[0].push_back(g0);
        rx_plan[1].push_back(g1);
        wait_quiet();
        copy = new;
        copy.words = g0.words;
        copy.src = g0.src;
        copy.seq = g0.seq;
        copy.force_send = 1;
        rx_plan[0].push_back(copy);
        wait_quiet();
      end
    end

    // Core reset in mid-traffic, both directions
    tx_traffic_on = 1;
    rx_traffic_on = 1;
    fork
      transmit_traffic(nodes, 100);
      receive_traffic(peers);
      begin
        wait_cycles(3000 + rnd.range(0, 500));
        tx_traffic_on = 0;
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        wait_cycles(20);
        eth_in.flush();
        send_frame(frame_to(node_mac(1), 64, -1));
        if (peer0.idle()) begin
          fragment g0;
          fragment g1;
          q.send(peer_aggregate(2, q.src), 0, 0, g0, g1);
          peer0.queue.push_back(frame_packet_of(g0));
          if (g1 != null)
            peer1.queue.push_back(frame_packet_of(g1));
        end
        #2;
        rst_n = 1'b1;

        // Offered in the first cycle after the reset, taken by the second
        wait_core_out_of_reset();
        if (s_axis_tvalid !== 1'b1 || bb0_rx_valid !== 1'b1)
          fail("restart: the bench offered nothing in the first cycle after the core reset");
        taken[0] = s_axis_tready === 1'b1;
        taken[1] = bb0_rx_ready === 1'b1;
        @(posedge clk);
        if (!taken[0] && s_axis_tready !== 1'b1)
          fail("restart: s_axis did not take the beat offered in the first cycle after the core reset");
        if (!taken[1] && bb0_rx_ready !== 1'b1)
          fail("restart: bb0_rx did not take the word offered in the first cycle after the core reset");
        wait_ingress();
        configure(6, 2048, 31, 4, 16'h0100);
        program_node(1, node_mac(1), 250, 250);
        program_node(2, node_mac(2), 100, 140);
        marker = tx.seen.size();
        tx_traffic_on = 1;
        fork
          transmit_traffic(nodes, 100);
        join_none
        wait_cycles(12000);
        tx_traffic_on = 0;
        rx_traffic_on = 0;
      end
    join
    wait_quiet();
    reg_write(REG_HOLD_TIME, 0);
    wait_quiet();
    begin
      int to_node1 = 0;
      for (int i = marker; i < tx.seen.size(); i++)
        if (tx.seen[i].dst == 1)
          to_node1++;
      if (to_node1 < 9)
        fail($sformatf("restart: only %0d aggregates to node 1 after the core reset", to_node1));
    end

    // A table write restarts that node's sequence
    reg_write(REG_HOLD_TIME, 4);
    reg_write(REG_NODE_BASE + 4 * 2, node_mac(2) & 48'hFFFF_FFFF);
    marker = tx.seen.size();
    send_frame(frame_to(node_mac(2), 100, -1));
    wait_ingress();
    wait_quiet();
    if (tx.seen.size() == marker || tx.seen[marker].seq != 0 || !tx.seen[marker].restart)
      fail("restart: the first aggregate after a table write is not sequence 0 with the restart flag");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Frame check sequence
  // --------------------------------------------------------------------------

  // Aggregate of a short frame, the frame under test and another short frame
  function automatic aggregate framed(eth_frame target, int src);
    aggregate agg = new;
    eth_frame head = frame_to(node_mac(src), rnd.range(64, 90), -1);
    eth_frame tail = frame_to(node_mac(src), rnd.range(64, 90), -1);
    agg.add(head);
    agg.add(target);
    agg.add(tail);
    return agg;
  endfunction

  function automatic void queue_cut(peer_node p, aggregate agg, int o);
    fragment f0;
    fragment f1;
    p.send_cut(agg, regs.node_id[3:0], 0, o, rnd.range(0, 2), rnd.range(0, 2), f0, f1);
    rx_plan[0].push_back(f0);
    rx_plan[1].push_back(f1);
  endfunction

  task automatic test_fcs();
    peer_node p = new(8, 2000, 200, 200);
    int short_lengths [8] = '{64, 65, 66, 67, 101, 102, 103, 104};
    int long_lengths  [8] = '{1515, 1516, 1517, 1518, 1519, 1520, 1521, 1522};
    int bad_expected;

    watchdog_cycles = 200000;
    configure(3, 2048, 31, 4, 16'hFFFF);

    // Good frames cut at every word
    foreach (short_lengths[i]) begin
      int n = short_lengths[i];
      for (int o = 0; o <= words_of(n); o++) begin
        aggregate agg = framed(frame_to(node_mac(1), n, (i % 2) ? 5 : -1), p.src);
        queue_cut(p, agg, agg.sub_position[1] + o);
        wait_plan(2);
      end
    end
    foreach (long_lengths[i]) begin
      int n = long_lengths[i];
      int cuts[$] = '{0, 1, 2, words_of(n) - 1, words_of(n), rnd.range(3, words_of(n) - 2)};
      foreach (cuts[k]) begin
        aggregate agg = framed(frame_to(node_mac(1), n, n > 1518 ? 6 : -1), p.src);
        queue_cut(p, agg, agg.sub_position[1] + cuts[k]);
        wait_plan(2);
      end
    end
    wait_quiet(200, 100000);
    if (rx.bad_fcs != 0)
      fail("fcs: the model dropped a good frame");

    // Corrupted bytes in a whole frame, in the head and in the tail of a cut frame
    bad_expected = 0;
    for (int i = 0; i < 12; i++) begin
      int n = rnd.range(64, 400);
      eth_frame target = frame_to(node_mac(1), n, -1);
      aggregate agg;
      int o;
      int at;
      case (i % 3)
        0: at = rnd.range(0, n - 1);
        1: at = rnd.range(0, 4 * (words_of(n) / 2) - 1);
        default: at = rnd.range(4 * (words_of(n) / 2), n - 1);
      endcase
      target.data[at] ^= 8'h01 << rnd.range(0, 7);
      agg = framed(target, p.src);
      o = (i % 3 == 0) ? agg.sub_position[2] : agg.sub_position[1] + 1 + words_of(n) / 2;
      queue_cut(p, agg, o);
      bad_expected++;
      wait_plan(2);
    end
    wait_quiet();
    expect_equal(rx.bad_fcs, bad_expected, "fcs: frames the model dropped");

    // Malformed sub-headers end the aggregate
    for (int i = 0; i < 3; i++) begin
      aggregate agg = new;
      int junk;
      agg.add(frame_to(node_mac(1), 80, -1));
      agg.sub_position.push_back(agg.words.size());
      case (i)
        0: begin agg.words.push_back(40); junk = 12; end
        1: begin agg.words.push_back(1600); junk = 20; end
        default: begin agg.words.push_back(400); junk = 30; end
      endcase
      repeat (junk)
        agg.words.push_back(rnd.next());
      queue_cut(p, agg, agg.sub_position[1] - 3);
      wait_plan(2);
    end
    wait_quiet();
    expect_equal(rx.bad_fcs, bad_expected + 3, "fcs: bad frames and malformed ends in the model");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  // Sends frames back to back and checks each answer against the model in order
  task automatic ring_burst(ring_txn frames[$]);
    foreach (frames[i])
      ring.queue.push_back(frames[i]);
    foreach (frames[i]) begin
      ring_txn t = frames[i];
      int address = {t.sent[3], t.sent[2]};
      bit [31:0] data = {t.sent[7], t.sent[6], t.sent[5], t.sent[4]};
      while (!t.done && !t.lost)
        @(posedge ring_clk);
      if (t.lost) begin
        fail($sformatf("ring frame to 0x%04h lost", address));
        continue;
      end
      // Bytes of frames for other nodes are checked by the ring master
      if (!t.selected())
        continue;
      expect_equal(t.status(), expected_status(address, !t.is_read()),
                   $sformatf("ring: status of %s 0x%04h", t.is_read() ? "read" : "write", address));
      if (t.status() != RING_STATUS_OK)
        continue;
      if (t.is_read()) begin
        case (regs.kind(address))
          REG_COUNTER:     expect_equal(t.read_data(), 32'(model_count(address - REG_COUNT_BASE) - count_base[address - REG_COUNT_BASE]),
                                        $sformatf("ring: counter 0x%04h", address));
          REG_STATUS_WORD: expect_equal(t.read_data(), STATUS_IDLE, "ring: STATUS");
          default:         expect_equal(t.read_data(), regs.value(address), $sformatf("ring: register 0x%04h", address));
        endcase
      end else
        model_write(address, data);
    end
  endtask

  // Frames sent while the core is in reset, each answered with the error
  // status
  task automatic ring_burst_in_reset(ring_txn frames[$], string what);
    foreach (frames[i])
      ring.queue.push_back(frames[i]);
    foreach (frames[i]) begin
      while (!frames[i].done && !frames[i].lost)
        @(posedge ring_clk);
      if (frames[i].lost)
        fail($sformatf("%s: frame lost during the core reset", what));
      else
        expect_equal(frames[i].status(), RING_STATUS_ERROR, $sformatf("%s: status during the core reset", what));
    end
  endtask

  task automatic test_ring();
    ring_txn frames[$];
    int addresses[$];
    int unmapped[$] = '{16'h0006, 16'h003F, 16'h0080, 16'h00C3, 16'h00FF, 16'h010C, 16'h0200, 16'h8041, 16'hFFFF};
    bit [31:0] value;

    watchdog_cycles = 150000;

    // Reset values
    addresses = '{REG_ID, REG_NODE_ID, REG_AGG_LIMITS, REG_HOLD_TIME, REG_REORDER_TIME, REG_STATUS};
    for (int a = 0; a < 4 * nodes; a++)
      addresses.push_back(REG_NODE_BASE + a);
    for (int k = 0; k < COUNTERS; k++)
      addresses.push_back(REG_COUNT_BASE + k);
    foreach (addresses[i])
      frames.push_back(ring_frame(0, 0, addresses[i], rnd.next()));
    ring_burst(frames);

    // Every writable register with all ones, then a random value, read back
    frames.delete();
    foreach (addresses[i]) begin
      if (regs.kind(addresses[i]) == REG_COUNTER)
        continue;
      frames.push_back(ring_frame(0, 1, addresses[i], 32'hFFFF_FFFF));
      frames.push_back(ring_frame(0, 0, addresses[i], 0));
      frames.push_back(ring_frame(0, 1, addresses[i], rnd.next()));
      frames.push_back(ring_frame(0, 0, addresses[i], 0));
    end
    ring_burst(frames);

    // Unmapped addresses, reads and writes, then entry 0 is unchanged
    frames.delete();
    foreach (unmapped[i]) begin
      frames.push_back(ring_frame(0, 0, unmapped[i], 0));
      frames.push_back(ring_frame(0, 1, unmapped[i], rnd.next()));
    end
    for (int a = 0; a < 4; a++)
      frames.push_back(ring_frame(0, 0, REG_NODE_BASE + a, 0));
    frames.push_back(ring_frame(0, 0, REG_ID, 0));
    ring_burst(frames);

    // Frames for other nodes pass with hop - 1 and are not executed
    frames.delete();
    foreach (addresses[i]) begin
      if (i % 7 != 0)
        continue;
      frames.push_back(ring_frame(1 + rnd.range(0, 254), 1, REG_NODE_ID, 32'h0000_0003));
      frames.push_back(ring_frame(1 + rnd.range(0, 254), 0, addresses[i], rnd.next()));
    end
    frames.push_back(ring_frame(0, 0, REG_NODE_ID, 0));
    ring_burst(frames);

    // Frames that end early pass as they came and are not executed
    for (int n = 1; n < RING_FRAME_BYTES; n++) begin
      ring_txn t = ring_frame(0, 1, REG_HOLD_TIME, 32'h0000_0123);
      while (t.sent.size() > n)
        void'(t.sent.pop_back());
      t.gap_before = 2;
      ring.transact(t);
      if (t.lost)
        fail("ring: short frame lost");
    end
    reg_expect(REG_HOLD_TIME, regs.hold_time);

    // Bytes beyond the ninth pass unchanged, and the first nine are executed
    begin
      ring_txn t = ring_frame(0, 1, REG_NODE_ID, 32'h0000_0009);
      t.sent.push_back(8'hA5);
      t.sent.push_back(8'h5A);
      t.sent.push_back(8'h3C);
      frames.delete();
      frames.push_back(t);
      frames.push_back(ring_frame(0, 0, REG_NODE_ID, 0));
      ring_burst(frames);
    end

    // Counters count, read without clearing, and clear on a write
    program_node(0, node_mac(0), 0, 0);
    send_frame(frame_to(node_mac(3), 64, -1));
    send_frame(frame_to(node_mac(3), 65, -1));
    send_frame(frame_to(node_mac(0), 66, -1));
    send_frame(frame_to(node_mac(3), 40, -1));
    wait_ingress();
    wait_cycles(50);
    for (int k = 0; k < COUNTERS; k++)
      reg_expect(REG_COUNT_BASE + k, 32'(model_count(k) - count_base[k]));
    for (int k = 0; k < COUNTERS; k++)
      reg_expect(REG_COUNT_BASE + k, 32'(model_count(k) - count_base[k]));
    reg_write(REG_COUNT_BASE + COUNT_TX_NO_MATCH, 32'hFFFF_FFFF);
    reg_expect(REG_COUNT_BASE + COUNT_TX_NO_MATCH, 0);

    // Accesses while the core is in reset end with the error status
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    wait_ring(2);
    frames.delete();
    frames.push_back(ring_frame(0, 0, REG_ID, 0));
    frames.push_back(ring_frame(0, 1, REG_NODE_ID, 32'h0000_0005));
    frames.push_back(ring_frame(0, 0, REG_COUNT_BASE, 0));
    frames.push_back(ring_frame(0, 1, REG_NODE_BASE + 1, 32'h8000_1234));
    ring_burst_in_reset(frames, "ring");
    #2;
    rst_n = 1'b1;
    wait_core_out_of_reset();
    reg_expect(REG_NODE_ID, 0);
    reg_expect(REG_NODE_BASE + 1, 0);
    reg_expect(REG_ID, BLOCK_ID);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone, in mid-traffic and in mid-access
  // --------------------------------------------------------------------------

  task automatic test_resets();
    peer_node p = new(3, 3000, 180, 220);
    peer_node peers[$];
    int nodes[$] = '{1, 2};
    ring_txn t;

    watchdog_cycles = 200000;
    peers.push_back(p);
    configure(2, 2048, 31, 4, 16'h0100);
    program_node(1, node_mac(1), 250, 250);
    program_node(2, node_mac(2), 90, 300);

    // A cleared counter is not cleared again by a replay after a ring reset
    reg_write(REG_COUNT_BASE + COUNT_TX_FRAMES, 0);
    repeat (10)
      send_frame(frame_to(node_mac(1), 64, -1));
    wait_ingress();
    wait_quiet();
    ring_reset(3);
    t = ring_frame(0, 0, REG_COUNT_BASE + COUNT_TX_FRAMES, 0);
    ring.queue.push_back(t);
    while (!t.done && !t.lost)
      @(posedge ring_clk);
    if (t.start != ring.reset_end)
      fail($sformatf("resets: access started in ring cycle %0d, the ring reset ended before cycle %0d",
                     t.start, ring.reset_end));
    if (t.lost)
      fail("resets: the access in the first ring cycle after the ring reset was lost");
    else begin
      expect_equal(t.status(), RING_STATUS_OK, "resets: status of the first access after a ring reset");
      expect_equal(t.read_data(), 10, "resets: TX_FRAMES after a ring reset alone");
    end

    tx_traffic_on = 1;
    rx_traffic_on = 1;
    fork
      transmit_traffic(nodes, 70);
      receive_traffic(peers);
      begin
        // Ring reset before the ninth byte: the write is not executed
        wait_cycles(1500);
        t = ring_frame(0, 1, REG_HOLD_TIME, 32'h0000_0007);
        ring.queue.push_back(t);
        while (!(ring.sending == t && ring.send_pos >= 5))
          @(posedge ring_clk);
        ring_reset(3);
        t = ring_frame(0, 0, REG_HOLD_TIME, 0);
        ring.queue.push_back(t);
        while (!t.done && !t.lost)
          @(posedge ring_clk);
        if (t.lost)
          fail("resets: first access after the ring reset lost");
        else
          expect_equal(t.read_data(), regs.hold_time, "resets: HOLD_TIME after a write cut by a ring reset");

        // Ring reset after the ninth byte: the write completes in the core
        t = ring_frame(0, 1, REG_HOLD_TIME, 32'h0000_0005);
        ring.queue.push_back(t);
        while (!(ring.sending == null && ring.queue.size() == 0 && t.start > 0))
          @(posedge ring_clk);
        wait_ring(4);
        ring_reset(2);
        regs.write(REG_HOLD_TIME, 5);
        reg_expect(REG_HOLD_TIME, 5);
        reg_expect(REG_AGG_LIMITS, regs.agg_limits);

        // Ring reset alone in mid-traffic, no access
        wait_cycles(800);
        ring_reset(5);
        reg_expect(REG_NODE_ID, 2);

        // Core reset alone in mid-access and mid-traffic
        wait_cycles(1000);
        tx_traffic_on = 0;
        wait_ingress();
        t = ring_frame(0, 0, REG_AGG_LIMITS, 0);
        ring.queue.push_back(t);
        while (!(ring.sending == t && ring.send_pos >= 3))
          @(posedge ring_clk);
        core_reset(100);
        while (!t.done && !t.lost)
          @(posedge ring_clk);
        if (t.lost)
          fail("resets: ring frame lost during a core reset");
        else
          expect_equal(t.status(), RING_STATUS_ERROR, "resets: status of an access during the core reset");
        wait_core_out_of_reset();
        @(negedge ring_clk);
        begin
          ring_txn reads[$];
          reads.push_back(ring_frame(0, 0, REG_ID, 0));
          reads.push_back(ring_frame(0, 0, REG_AGG_LIMITS, 0));
          reads.push_back(ring_frame(0, 0, REG_HOLD_TIME, 0));
          reads.push_back(ring_frame(0, 0, REG_REORDER_TIME, 0));
          reads.push_back(ring_frame(0, 0, REG_NODE_ID, 0));
          reads.push_back(ring_frame(0, 0, REG_ID, 0));
          ring_burst(reads);
        end
        configure(2, 2048, 31, 4, 16'h0100);
        program_node(1, node_mac(1), 250, 250);
        program_node(2, node_mac(2), 90, 300);
        tx_traffic_on = 1;
        fork
          transmit_traffic(nodes, 70);
        join_none
        wait_cycles(3000);
        tx_traffic_on = 0;
        rx_traffic_on = 0;
      end
    join
    wait_quiet();
    reg_write(REG_HOLD_TIME, 0);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Backpressure on every port
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    peer_node peers[$];
    int nodes[$] = '{1, 2, 3, 4};

    watchdog_cycles = 160000;
    allow_tx_drops = 1;
    tx.check_start_together = 0;
    configure(5, 2048, 31, 3, 16'hFFFF);
    for (int i = 1; i <= 4; i++)
      program_node(i, node_mac(i), rnd.range(40, 700), rnd.range(40, 700));
    for (int i = 0; i < 3; i++) begin
      int ids [3] = '{2, 6, 10};
      int b0s [3] = '{200, 120, 0};
      int b1s [3] = '{200, 380, 200};
      peer_node n = new(ids[i], rnd.range(0, 4095), b0s[i], b1s[i]);
      peers.push_back(n);
    end
    eth_in.rnd = rnd;
    peer0.rnd = rnd;
    peer1.rnd = rnd;
    eth_out.rnd = rnd;
    tx0_sink.rnd = rnd;
    tx1_sink.rnd = rnd;

    tx_traffic_on = 1;
    rx_traffic_on = 1;
    fork
      transmit_traffic(nodes, 70);
      receive_traffic(peers);
      for (int phase = 0; phase < 6; phase++) begin
        eth_in.valid_percent    = rnd.range(30, 95);
        peer0.valid_percent     = rnd.range(30, 95);
        peer1.valid_percent     = rnd.range(30, 95);
        eth_out.ready_percent   = rnd.range(20, 95);
        tx0_sink.ready_percent  = rnd.range(20, 95);
        tx1_sink.ready_percent  = rnd.range(20, 95);
        wait_cycles(3000);
        if (phase == 5) begin
          tx_traffic_on = 0;
          rx_traffic_on = 0;
        end
      end
    join
    wait_quiet(200, 60000);
    reg_write(REG_HOLD_TIME, 0);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Loopback, end to end
  // --------------------------------------------------------------------------

  task automatic test_loopback();
    bit [47:0] own = node_mac(5);
    int accepted;

    watchdog_cycles = 150000;
    loopback = 1;
    allow_tx_drops = 1;
    tx.check_start_together = 0;
    eth_out.rnd = rnd;
    configure(5, 2048, 31, 2, 16'h0100);
    program_node(5, own, 230, 170);
    for (int i = 0; i < 120; i++) begin
      int p = random_priority();
      int n = (i < 32) ? 64 + i : random_length(p >= 0);
      eth_out.ready_percent = (i < 60) ? 100 : 70;
      send_frame(frame_to(rnd.chance(5) ? node_mac(9) : own, n, p));
      wait_ingress(2);
    end
    wait_ingress();
    wait_quiet();
    reg_write(REG_HOLD_TIME, 0);
    wait_quiet();
    final_checks();
    accepted = tx.candidates - tx.skipped;
    if (frames_out != accepted)
      fail($sformatf("loopback: %0d frames accepted on s_axis, %0d returned on m_axis", accepted, frames_out));
  endtask

  // --------------------------------------------------------------------------
  // Cases from the bonded-link ordering models
  // --------------------------------------------------------------------------

  function automatic fragment forced(fragment f, int delay = 0);
    f.force_send = 1;
    f.not_before = cycle + delay;
    return f;
  endfunction

  function automatic fragment copy_of(fragment f);
    fragment c = new;
    c.words = f.words;
    c.src = f.src;
    c.seq = f.seq;
    c.channel = f.channel;
    c.force_send = 1;
    return c;
  endfunction

  function automatic aggregate small_aggregate(int src, int length = 0);
    aggregate agg = new;
    eth_frame f = frame_to(node_mac(src), length > 0 ? length : rnd.range(64, 100), -1);
    agg.add(f);
    return agg;
  endfunction

  task automatic test_protocol();
    fragment f0;
    fragment f1;
    int count_before;
    int bad_before;
    bit [31:0] value;

    // Reorder timeout of 4 units where a case needs one, 256 elsewhere so that no
    // timeout races a fragment still arriving
    watchdog_cycles = 150000;
    configure(13 % nodes, 2048, 31, 4, 4);

    // T1: copies of a released restart fragment are late
    begin
      peer_node s = new(1, 0, 200, 0);
      s.restart();
      count_before = rx.rejected;
      s.send(small_aggregate(1), regs.node_id[3:0], 0, f0, f1);
      rx_plan[0].push_back(forced(f0));
      rx_plan[0].push_back(copy_of(f0));
      f1 = copy_of(f0);
      f1.not_before = cycle + 50;
      rx_plan[1].push_back(f1);
      wait_quiet();
      expect_equal(rx.rejected - count_before, 2, "T1: copies rejected in the model");
    end

    // T2: the late half of a skipped aggregate does not re-base, restart or not
    begin
      peer_node s = new(2, 0, 150, 150);
      fragment late;
      s.restart();
      count_before = rx.timeouts;
      s.send(small_aggregate(2), regs.node_id[3:0], 0, f0, late);
      rx_plan[0].push_back(forced(f0));
      for (int i = 1; i < 4; i++) begin
        s.send(small_aggregate(2), regs.node_id[3:0], 0, f0, f1);
        rx_plan[0].push_back(forced(f0));
        rx_plan[1].push_back(forced(f1));
      end
      wait_quiet();
      wait_cycles(settle_cycles);
      rx_plan[1].push_back(forced(late));
      wait_quiet();
      expect_equal(rx.timeouts - count_before, 1, "T2: timeouts in the model");
    end

    // T3: an empty window follows the sender after a timeout
    begin
      peer_node s = new(3, 5, 150, 150);
      count_before = rx.rejected;
      s.send(small_aggregate(3), regs.node_id[3:0], 0, f0, f1);
      rx_plan[0].push_back(forced(f0));
      wait_quiet();
      wait_cycles(settle_cycles);
      s.seq = 20;
      for (int i = 0; i < 2; i++) begin
        s.send(small_aggregate(3), regs.node_id[3:0], 0, f0, f1);
        rx_plan[0].push_back(forced(f0));
        rx_plan[1].push_back(forced(f1));
      end
      wait_quiet();
      expect_equal(rx.rejected - count_before, 0, "T3: rejections in the model");
    end

    // T5: a restart fragment waits until a half-received fragment is discarded
    reg_write(REG_REORDER_TIME, 256);
    begin
      peer_node s = new(4, 10, 200, 200);
      peer_node r = new(4, 0, 200, 200);
      fragment long0;
      fragment restart1;
      fragment restart0;
      longint long_done = -1;
      longint restart_check = -1;
      s.send(small_aggregate(4), regs.node_id[3:0], 0, f0, f1);
      rx_plan[0].push_back(forced(f0));
      s.seq = 12;
      s.send(small_aggregate(4, 1518), regs.node_id[3:0], 0, long0, f1);
      rx_plan[0].push_back(forced(long0));
      r.seq = 2000;
      r.restart_on = 1;
      r.send(small_aggregate(4), regs.node_id[3:0], 0, restart0, restart1);
      restart1.words[0][21] = 1'b1;
      restart0.words[0][21] = 1'b1;
      rx_plan[1].push_back(forced(restart1, 60));
      rx_plan[0].push_back(forced(restart0));
      wait_quiet();
      foreach (bb0_rx_mon.packets[i])
        if (bb0_rx_mon.packets[i].words[0][15:0] == {4'd4, 12'd12})
          long_done = bb0_rx_mon.packets[i].done;
      foreach (bb1_rx_mon.packets[i])
        if (bb1_rx_mon.packets[i].words[0][15:0] == {4'd4, 12'd2000})
          restart_check = bb1_rx_mon.packets[i].done;
      // The lane may buffer two words, but the fragment cannot finish before the check
      if (long_done < 0 || restart_check < 0)
        fail("T5: fragments not seen");
      else if (restart_check < long_done)
        fail($sformatf("T5: restart fragment ended at cycle %0d, before the held fragment ended at %0d",
                       restart_check, long_done));
    end

    // T6: nine single fragments while m_axis is held
    begin
      peer_node s = new(5, 50, 200, 0);
      count_before = rx.rejected;
      eth_out.ready_percent = 0;
      for (int i = 0; i < 9; i++) begin
        s.send(small_aggregate(5), regs.node_id[3:0], 0, f0, f1);
        rx_plan[0].push_back(forced(f0));
      end
      wait_cycles(3000);
      eth_out.ready_percent = 100;
      wait_quiet();
      expect_equal(rx.rejected - count_before, 0, "T6: rejections in the model");
    end

    // T7: two sources whose headers meet on both channels in one cycle
    begin
      peer_node s6 = new(6, 100, 200, 200);
      peer_node s7 = new(7, 3000, 200, 200);
      for (int i = 0; i < 100; i++) begin
        fragment a0;
        fragment a1;
        fragment b0;
        fragment b1;
        s6.send(small_aggregate(6, 64), regs.node_id[3:0], 0, a0, a1);
        s7.send(small_aggregate(7, 64), regs.node_id[3:0], 1, b0, b1);
        rx_plan[0].push_back(forced(a0));
        rx_plan[1].push_back(forced(b1));
        rx_plan[0].push_back(forced(b0));
        rx_plan[1].push_back(forced(a1));
        wait_plan(4);
      end
      wait_quiet();
    end
    final_checks();

    // T8: an old single and a new half mixed after a restart; undefined by the
    // rules, so only whole frames with a good FCS may leave
    begin
      peer_node s = new(8, 0, 200, 0);
      peer_node n = new(8, 0, 200, 200);
      fragment old_single;
      aggregate first = small_aggregate(8, 300);
      aggregate second = small_aggregate(8, 300);
      s.restart();
      n.restart();
      s.send(first, regs.node_id[3:0], 0, old_single, f1);
      n.send(second, regs.node_id[3:0], 0, f0, f1);
      foreach (first.frames[i])
        loose_frames.push_back(first.frames[i]);
      foreach (second.frames[i])
        loose_frames.push_back(second.frames[i]);
      bad_before = rx.bad_fcs;
      rx_plan[1].push_back(forced(f1));
      rx_plan[0].push_back(forced(old_single, 100));
      wait_cycles(3000);
      rx.expected[8].delete();
      wait_quiet();
      reg_read(REG_COUNT_BASE + COUNT_RX_BAD_FCS, value);
      $display("T8: %0d frames of the mixed aggregate left m_axis, RX_BAD_FCS %0d", mixed_out, value);
      for (int k = COUNT_RX_FRAGMENTS; k < COUNTERS; k++) begin
        reg_read(REG_COUNT_BASE + k, value);
        count_base[k] = model_count(k) - value;
      end
      reg_expect(REG_STATUS, STATUS_IDLE);
    end
  endtask

  // --------------------------------------------------------------------------
  // Common steps of the directed review cases
  // --------------------------------------------------------------------------

  // A counter worked out by hand, against the design and against the model
  task automatic expect_count(int k, longint want, string what);
    bit [31:0] value;
    reg_read(REG_COUNT_BASE + k, value);
    expect_equal(value, want, $sformatf("%s: COUNT_%0d in the design", what, k));
    expect_equal(model_count(k) - count_base[k], want, $sformatf("%s: COUNT_%0d in the model", what, k));
  endtask

  function automatic void expect_list(int got[$], int want[$], string what);
    string text_got = "";
    string text_want = "";
    bit differ = got.size() != want.size();
    foreach (got[i])
      text_got = {text_got, $sformatf(" %0d", got[i])};
    foreach (want[i]) begin
      text_want = {text_want, $sformatf(" %0d", want[i])};
      if (i < got.size())
        if (got[i] != want[i])
          differ = 1;
    end
    if (differ)
      fail($sformatf("%s:%s, expected%s", what, text_got, text_want));
  endfunction

  function automatic void push_pair(fragment f0, fragment f1, int delay1 = 0);
    if (f0 != null)
      rx_plan[0].push_back(forced(f0));
    if (f1 != null)
      rx_plan[1].push_back(forced(f1, delay1));
  endfunction

  task automatic wait_peers_idle();
    wait_plan(0);
    while (!peer0.idle() || !peer1.idle())
      @(posedge clk);
  endtask

  // Accepted frames must leave on bbN_tx within the limit
  task automatic wait_sent(int limit, string what);
    longint since = cycle;
    while (tx.outstanding() > 0 && cycle - since < limit)
      @(posedge clk);
    if (tx.outstanding() > 0)
      fail($sformatf("%s: %0d accepted frames not sent after %0d cycles", what, tx.outstanding(), limit));
  endtask

  // --------------------------------------------------------------------------
  // Window resume after a timeout and after lost aggregates
  // --------------------------------------------------------------------------

  task automatic test_window_resume();
    peer_node s = new(4, 100, 200, 200);
    fragment  f0;
    fragment  f1;
    int       want[$];
    longint   opened;

    watchdog_cycles = 60000;
    configure(2, 2048, 31, 4, 64);

    // Base 100 loses its channel 1 half, 101 to 107 whole, 108 to 119 beyond the window
    s.send(small_aggregate(4), regs.node_id[3:0], 0, f0, f1);
    push_pair(f0, null);
    for (int i = 101; i <= 119; i++) begin
      s.send(small_aggregate(4), regs.node_id[3:0], 0, f0, f1);
      push_pair(f0, f1);
    end
    while (bb0_rx_mon.packets.size() == 0)
      @(posedge clk);
    opened = bb0_rx_mon.packets[0].second;
    wait_peers_idle();
    wait_cycles(20);
    expect_count(COUNT_RX_REJECTED, 24, "window_resume: 108 to 119 before the timeout");
    expect_count(COUNT_RX_TIMEOUTS, 0, "window_resume: before the timeout");
    expect_count(COUNT_RX_AGGREGATES, 0, "window_resume: before the timeout");
    if (cycle >= opened + 16 * 64)
      fail("window_resume: the checks before the timeout ran after it");

    // Timeout skips 100 and releases 101 to 107
    wait_quiet(200, 5000);
    for (int i = 101; i <= 107; i++)
      want.push_back(i);
    expect_list(rx.released[4], want, "window_resume: released after the timeout");
    expect_list(rx.skipped[4], '{100}, "window_resume: skipped");
    expect_count(COUNT_RX_TIMEOUTS, 1, "window_resume: after the timeout");
    expect_count(COUNT_RX_AGGREGATES, 7, "window_resume: after the timeout");

    // The sender goes on with 120, no restart flag
    for (int i = 120; i <= 127; i++) begin
      s.send(small_aggregate(4), regs.node_id[3:0], 0, f0, f1);
      push_pair(f0, f1);
      want.push_back(i);
    end
    wait_quiet(200, 10000);
    expect_list(rx.released[4], want, "window_resume: released after 120");

    // Eight whole aggregates lost, then 136 on
    repeat (8)
      s.send(small_aggregate(4), regs.node_id[3:0], 0, f0, f1);
    for (int i = 136; i <= 143; i++) begin
      s.send(small_aggregate(4), regs.node_id[3:0], 0, f0, f1);
      push_pair(f0, f1);
      want.push_back(i);
    end
    wait_quiet(200, 10000);
    expect_list(rx.released[4], want, "window_resume: released after eight lost aggregates");
    expect_list(rx.skipped[4], '{100}, "window_resume: skipped at the end");
    expect_count(COUNT_RX_REJECTED, 24, "window_resume: at the end");
    expect_count(COUNT_RX_TIMEOUTS, 1, "window_resume: at the end");
    expect_count(COUNT_RX_FRAGMENTS, 1 + 2 * 7 + 2 * 16, "window_resume: at the end");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Two sources with one destination field
  // --------------------------------------------------------------------------

  task automatic test_two_sources();
    peer_node p = new(3, 500, 300, 100);
    peer_node q = new(7, 20, 120, 380);
    int       ids [2] = '{13, 6};
    int       tag_node [int];
    int       marker;

    watchdog_cycles = 90000;
    configure(ids[0], 2048, 31, 2, 16'h0100);
    program_node(3, node_mac(3), 200, 250);
    program_node(11, node_mac(11), 90, 400);

    // Both sources on both channels, in crossed order, slots 4 apart modulo 8
    for (int i = 0; i < 16; i++) begin
      fragment p0;
      fragment p1;
      fragment q0;
      fragment q1;
      p.send(peer_aggregate(2, p.src), 3, rnd.range(0, 1), p0, p1);
      q.send(peer_aggregate(2, q.src), 3, rnd.range(0, 1), q0, q1);
      if (i % 2 == 0) begin
        rx_plan[0].push_back(p0);
        rx_plan[0].push_back(q0);
        rx_plan[1].push_back(q1);
        rx_plan[1].push_back(p1);
      end else begin
        rx_plan[0].push_back(q0);
        rx_plan[0].push_back(p0);
        rx_plan[1].push_back(p1);
        rx_plan[1].push_back(q1);
      end
      wait_plan(4);
    end
    wait_quiet(200, 40000);
    expect_equal(rx.released[3].size(), 16, "two_sources: aggregates released for source 3");
    expect_equal(rx.released[7].size(), 16, "two_sources: aggregates released for source 7");
    if (rx.released[3].size() > 0)
      expect_equal(rx.released[3][0], 500, "two_sources: first sequence number of source 3");
    if (rx.released[7].size() > 0)
      expect_equal(rx.released[7][0], 20, "two_sources: first sequence number of source 7");
    expect_count(COUNT_RX_REJECTED, 0, "two_sources");
    expect_count(COUNT_RX_TIMEOUTS, 0, "two_sources");

    // Transmit: src carries NODE_ID, dst the index of the matching entry
    foreach (ids[n]) begin
      if (n > 0)
        reg_write(REG_NODE_ID, ids[n]);
      marker = tx.seen.size();
      for (int i = 0; i < 10; i++) begin
        int node = rnd.chance(50) ? 3 : 11;
        eth_frame f = random_frame(node_mac(node));
        tag_node[f.tag()] = node;
        send_frame(f);
        wait_ingress(2);
      end
      wait_ingress();
      wait_sent(4000, "two_sources");
      wait_quiet();
      if (tx.seen.size() == marker)
        fail("two_sources: no aggregate sent");
      for (int i = marker; i < tx.seen.size(); i++) begin
        agg_record r = tx.seen[i];
        expect_equal(r.src, ids[n], $sformatf("two_sources: src of aggregate seq %0d", r.seq));
        foreach (r.frame_tags[k])
          if (tag_node.exists(r.frame_tags[k]))
            expect_equal(r.dst, tag_node[r.frame_tags[k]], $sformatf("two_sources: dst of aggregate seq %0d", r.seq));
      end
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Split fill: both fragments end on one symbol
  // --------------------------------------------------------------------------

  function automatic int symbols(int bytes, int loading);
    return (bytes + loading - 1) / loading;
  endfunction

  function automatic void check_end_symbol(agg_record r, string what);
    int l1 = r.bytes - r.l0;
    int e0 = symbols(8 + r.l0 + 4 * r.fill0, r.b0);
    int e1 = symbols(8 + l1 + 4 * r.fill1, r.b1);
    string where = $sformatf("%s: A %0d b0 %0d b1 %0d L0 %0d fill %0d and %0d", what, r.bytes, r.b0, r.b1,
                             r.l0, r.fill0, r.fill1);
    if (e0 != e1)
      fail($sformatf("%s: end symbols %0d and %0d", where, e0, e1));
    if (r.fill0 > 0 && r.fill1 > 0)
      fail($sformatf("%s: fill on both channels", where));
    if (r.fill0 > 0 && symbols(8 + r.l0 + 4 * (r.fill0 - 1), r.b0) >= e0)
      fail($sformatf("%s: channel 0 has more fill than it needs", where));
    if (r.fill1 > 0 && symbols(8 + l1 + 4 * (r.fill1 - 1), r.b1) >= e1)
      fail($sformatf("%s: channel 1 has more fill than it needs", where));
  endfunction

  task automatic test_split_fill();
    int marker;
    int pairs = 0;
    int grouped = 0;

    watchdog_cycles = 90000;
    configure(7, 2048, 31, 2, 16'h0100);

    // b0 600, b1 100, A 688: L0 588 ends in symbol 1 without fill, so 2 fill words
    program_node(4, node_mac(4), 600, 100);
    marker = tx.seen.size();
    send_frame(frame_to(node_mac(4), 684, -1));
    wait_ingress();
    wait_quiet();
    if (tx.seen.size() != marker + 1)
      fail($sformatf("split_fill: %0d aggregates for one frame", tx.seen.size() - marker));
    else begin
      agg_record r = tx.seen[marker];
      expect_equal(r.bytes, 688, "split_fill: A");
      expect_equal(r.single_channel, -1, "split_fill: single channel");
      expect_equal(r.l0, 588, "split_fill: L0");
      expect_equal(r.fill0, 2, "split_fill: channel 0 fill words");
      expect_equal(r.fill1, 0, "split_fill: channel 1 fill words");
      expect_equal(symbols(8 + r.l0 + 4 * r.fill0, 600), 2, "split_fill: channel 0 end symbol");
      expect_equal(symbols(8 + 688 - r.l0 + 4 * r.fill1, 100), 2, "split_fill: channel 1 end symbol");
    end

    // Random loadings, limits and frames
    reg_write(REG_HOLD_TIME, 48);
    marker = tx.seen.size();
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 3; i++) begin
        int b0 = rnd.chance(40) ? rnd.range(8, 120) : rnd.range(121, 1023);
        int b1 = rnd.chance(40) ? rnd.range(8, 120) : rnd.range(121, 1023);
        if (round == 0)
          program_node(i, node_mac(i), b0, b1);
        else
          set_loading(i, b0, b1);
      end
      reg_write(REG_AGG_LIMITS, (rnd.range(2, 6) << 16) | rnd.range(400, 2048));
      repeat (10) begin
        int p = random_priority();
        send_frame(frame_to(node_mac(rnd.range(0, 2)), rnd.chance(60) ? rnd.range(64, 200) :
                            random_length(p >= 0), p));
        wait_ingress(1);
      end
      wait_ingress();
      wait_sent(20000, "split_fill");
      wait_quiet();
    end
    for (int i = marker; i < tx.seen.size(); i++)
      if (tx.seen[i].single_channel < 0) begin
        check_end_symbol(tx.seen[i], "split_fill sweep");
        pairs++;
        if (tx.seen[i].frame_tags.size() > 1)
          grouped++;
      end
    $display("split_fill: %0d fragment pairs checked, %0d of several frames", pairs, grouped);
    if (pairs < 30 || grouped < 10)
      fail($sformatf("split_fill: only %0d fragment pairs, %0d of several frames, in the sweep", pairs, grouped));
    reg_write(REG_HOLD_TIME, 0);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-packet on every stream
  // --------------------------------------------------------------------------

  function automatic int words_moved(stream_packet p);
    return (p == null) ? 0 : p.words.size();
  endfunction

  task automatic reset_cut_setup();
    configure(4, 2048, 31, 1, 16'h0100);
    program_node(1, node_mac(1), 250, 250);
  endtask

  // Offered in the first cycle after the reset, taken by the second
  task automatic first_cycle_offers(string what);
    bit taken [3];
    wait_core_out_of_reset();
    if (s_axis_tvalid !== 1'b1 || bb0_rx_valid !== 1'b1 || bb1_rx_valid !== 1'b1)
      fail($sformatf("%s: the bench offered nothing in the first cycle after the core reset", what));
    taken[0] = s_axis_tready === 1'b1;
    taken[1] = bb0_rx_ready === 1'b1;
    taken[2] = bb1_rx_ready === 1'b1;
    @(posedge clk);
    if (!taken[0] && s_axis_tready !== 1'b1)
      fail($sformatf("%s: s_axis did not take the beat offered in the first cycle after the core reset", what));
    if (!taken[1] && bb0_rx_ready !== 1'b1)
      fail($sformatf("%s: bb0_rx did not take the word offered in the first cycle after the core reset", what));
    if (!taken[2] && bb1_rx_ready !== 1'b1)
      fail($sformatf("%s: bb1_rx did not take the word offered in the first cycle after the core reset", what));
  endtask

  task automatic test_reset_cut();
    peer_node  p = new(8, 300, 250, 250);
    fragment   f0;
    fragment   f1;
    split_plan plan;
    int        length1;
    longint    since;

    watchdog_cycles = 80000;
    eth_in.hold_in_reset = 1;
    peer0.hold_in_reset = 1;
    peer1.hold_in_reset = 1;
    reset_cut_setup();

    // m_axis held after 37 beats of a frame, bbN_tx after 50 and 60 words
    eth_out.pause_at = 37;
    tx0_sink.pause_at = 50;
    tx1_sink.pause_at = 60;
    p.send(peer_aggregate(1, p.src), regs.node_id[3:0], 0, f0, f1);
    push_pair(f0, f1);
    send_frame(frame_to(node_mac(1), 1518, -1));
    since = cycle;
    while (!(words_moved(m_axis_mon.current) == 37 && words_moved(bb0_tx_mon.current) == 50 &&
             words_moved(bb1_tx_mon.current) == 60) && cycle - since < 3000)
      @(posedge clk);

    // s_axis and bbN_rx in mid-packet, each with a packet queued behind
    send_frame(frame_to(node_mac(1), 1518, -1));
    send_frame(frame_to(node_mac(1), 64, -1));
    p.send(peer_aggregate(1, p.src), regs.node_id[3:0], 0, f0, f1);
    peer0.queue.push_back(frame_packet_of(f0));
    peer1.queue.push_back(frame_packet_of(f1));
    p.send(small_aggregate(p.src), regs.node_id[3:0], 0, f0, f1);
    peer0.queue.push_back(frame_packet_of(f0));
    peer1.queue.push_back(frame_packet_of(f1));
    wait_cycles(60);
    if (words_moved(m_axis_mon.current) != 37 || m_axis_tvalid !== 1'b1)
      fail("reset_cut: m_axis is not held in mid-frame at the reset");
    if (words_moved(bb0_tx_mon.current) != 50 || words_moved(bb1_tx_mon.current) != 60)
      fail("reset_cut: bbN_tx is not held in mid-fragment at the reset");
    if (words_moved(s_axis_mon.current) < 20)
      fail("reset_cut: s_axis is not in mid-frame at the reset");
    if (words_moved(bb0_rx_mon.current) < 20 || words_moved(bb1_rx_mon.current) < 20)
      fail("reset_cut: bbN_rx is not in mid-fragment at the reset");

    // First reset: every stream cut, the neighbours keep offering
    fork
      core_reset(12);
      begin
        wait_cycles(4);
        eth_out.pause_at = -1;
        tx0_sink.pause_at = -1;
        tx1_sink.pause_at = -1;
      end
    join
    first_cycle_offers("reset_cut");
    wait_ingress();
    wait_quiet(200, 10000);
    expect_equal(m_axis_mon.cut_packets.size(), 1, "reset_cut: m_axis frames ended after the reset");
    expect_equal(bb0_tx_mon.cut_packets.size(), 1, "reset_cut: bb0_tx fragments ended after the reset");
    expect_equal(bb1_tx_mon.cut_packets.size(), 1, "reset_cut: bb1_tx fragments ended after the reset");
    expect_count(COUNT_TX_FRAMES, 0, "reset_cut: after the cut frame and one frame on an empty table");
    expect_count(COUNT_TX_NO_MATCH, 1, "reset_cut: after the cut frame and one frame on an empty table");
    expect_count(COUNT_TX_BAD_LENGTH, 0, "reset_cut: after the cut frame and one frame on an empty table");
    expect_count(COUNT_RX_FRAGMENTS, 2, "reset_cut: after the cut fragments and one aggregate");
    expect_count(COUNT_RX_REJECTED, 0, "reset_cut: after the cut fragments and one aggregate");
    expect_count(COUNT_RX_FRAMES, 1, "reset_cut: after the cut fragments and one aggregate");

    // Normal traffic both ways
    reset_cut_setup();
    for (int i = 0; i < 6; i++) begin
      send_frame(random_frame(node_mac(1)));
      p.send(small_aggregate(p.src), regs.node_id[3:0], 0, f0, f1);
      push_pair(f0, f1);
    end
    wait_ingress();
    wait_sent(4000, "reset_cut after the first reset");
    wait_quiet();

    // bb0_tx held after header word 0, bb1_tx before its last payload word, m_axis after one beat
    plan = plan_split(aggregate_growth(300), 250, 250);
    length1 = (aggregate_growth(300) - plan.l0) / 4;
    eth_out.taken = 0;
    tx0_sink.taken = 0;
    tx1_sink.taken = 0;
    eth_out.pause_at = 1;
    tx0_sink.pause_at = 1;
    tx1_sink.pause_at = 1 + length1;
    p.send(small_aggregate(p.src, 300), regs.node_id[3:0], 0, f0, f1);
    push_pair(f0, f1);
    send_frame(frame_to(node_mac(1), 300, -1));
    since = cycle;
    while (!(words_moved(m_axis_mon.current) == 1 && words_moved(bb0_tx_mon.current) == 1 &&
             words_moved(bb1_tx_mon.current) == 1 + length1) && cycle - since < 3000)
      @(posedge clk);
    wait_cycles(10);
    if (words_moved(m_axis_mon.current) != 1 || words_moved(bb0_tx_mon.current) != 1 ||
        words_moved(bb1_tx_mon.current) != 1 + length1)
      fail("reset_cut: streams not held at the planned words before the second reset");

    // Second reset: bbN_tx and m_axis cut, s_axis and bbN_rx offered a new packet through it
    fork
      core_reset(12);
      begin
        wait_cycles(4);
        send_frame(frame_to(node_mac(1), 64, -1));
        p.send(small_aggregate(p.src), regs.node_id[3:0], 0, f0, f1);
        peer0.queue.push_back(frame_packet_of(f0));
        peer1.queue.push_back(frame_packet_of(f1));
        eth_out.pause_at = -1;
        tx0_sink.pause_at = -1;
        tx1_sink.pause_at = -1;
      end
    join
    first_cycle_offers("reset_cut, second reset");
    wait_ingress();
    wait_quiet(200, 10000);
    expect_equal(m_axis_mon.cut_packets.size(), 2, "reset_cut: m_axis frames ended after the second reset");
    expect_equal(bb0_tx_mon.cut_packets.size(), 2, "reset_cut: bb0_tx fragments ended after the second reset");
    expect_equal(bb1_tx_mon.cut_packets.size(), 2, "reset_cut: bb1_tx fragments ended after the second reset");
    expect_count(COUNT_TX_NO_MATCH, 1, "reset_cut: a frame in the first cycle after the second reset");
    expect_count(COUNT_RX_FRAGMENTS, 2, "reset_cut: an aggregate in the first cycle after the second reset");
    expect_count(COUNT_RX_AGGREGATES, 1, "reset_cut: an aggregate in the first cycle after the second reset");

    // The two cut fragments, received back, complete one aggregate that is discarded whole
    reset_cut_setup();
    if (bb0_tx_mon.cut_packets.size() == 2 && bb1_tx_mon.cut_packets.size() == 2) begin
      stream_packet c0 = bb0_tx_mon.cut_packets[1];
      stream_packet c1 = bb1_tx_mon.cut_packets[1];
      fragment back0 = new;
      fragment back1 = new;
      expect_equal(c0.words.size(), 2, "reset_cut: words of the bb0_tx fragment cut after header word 0");
      expect_equal(c1.words.size(), 2 + length1, "reset_cut: words of the bb1_tx fragment cut before its last word");
      back0.words = c0.words;
      back0.src = c0.words[0][15:12];
      back0.seq = c0.words[0][11:0];
      back1.words = c1.words;
      back1.src = back0.src;
      back1.seq = back0.seq;
      push_pair(back0, back1);
      wait_quiet();
      expect_count(COUNT_RX_AGGREGATES, 2, "reset_cut: cut fragments received back");
      expect_count(COUNT_RX_BAD_FCS, 1, "reset_cut: cut fragments received back");
    end

    for (int i = 0; i < 6; i++) begin
      send_frame(random_frame(node_mac(1)));
      p.send(small_aggregate(p.src), regs.node_id[3:0], 0, f0, f1);
      push_pair(f0, f1);
    end
    wait_ingress();
    wait_sent(4000, "reset_cut after the second reset");
    wait_quiet();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Receive page reserve with both channels full
  // --------------------------------------------------------------------------

  task automatic test_bank_full();
    peer_node s = new(6, 8, 500, 500);
    fragment  f0;
    fragment  f1;
    fragment  big0 [4];
    fragment  big1 [4];
    longint   since;

    watchdog_cycles = 60000;
    configure(1, 2048, 31, 4, 64);

    // Base 10 after 8 and 9
    for (int i = 0; i < 2; i++) begin
      s.send(small_aggregate(6), regs.node_id[3:0], 0, f0, f1);
      push_pair(f0, f1);
    end
    wait_quiet();
    reg_expect(REG_STATUS, STATUS_IDLE);

    // 2,048-byte aggregates 10 to 13, 256 payload words a channel
    for (int i = 0; i < 4; i++) begin
      aggregate agg = new;
      agg.add(frame_to(node_mac(6), 1000, -1));
      agg.add(frame_to(node_mac(6), 1040, -1));
      s.send(agg, regs.node_id[3:0], 0, big0[i], big1[i]);
      if (agg.bytes() != 2048 || big0[i].words.size() != 258 || big1[i].words.size() != 258)
        fail("bank_full: aggregates not split into two fragments of 256 payload words");
    end
    rx_plan[0].push_back(forced(big0[1]));
    rx_plan[0].push_back(forced(big0[2]));
    rx_plan[0].push_back(forced(big0[3]));
    rx_plan[0].push_back(forced(big0[0]));
    for (int i = 0; i < 4; i++)
      rx_plan[1].push_back(forced(big1[i]));

    // Both channels stop at the reserve of 33 pages: 11 and 10 hold 17, 12 and 11 take 14
    since = cycle;
    wait_cycles(700);
    if (bb0_rx_ready !== 1'b0 || bb0_rx_valid !== 1'b1 || bb1_rx_ready !== 1'b0 || bb1_rx_valid !== 1'b1)
      fail("bank_full: the channels are not waiting at the page reserve");
    reg_expect(REG_STATUS, (32'd33 << 16) | (32'd33 << 9) | 32'd256);
    expect_count(COUNT_RX_TIMEOUTS, 0, "bank_full: at the page reserve");
    if (cycle >= since + 16 * 64)
      fail("bank_full: the checks at the reserve ran after the timeout");

    // 10 is skipped, 11 to 13 released, the late channel 0 half of 10 rejected
    wait_quiet(200, 20000);
    expect_list(rx.released[6], '{8, 9, 11, 12, 13}, "bank_full: released");
    expect_list(rx.skipped[6], '{10}, "bank_full: skipped");
    expect_count(COUNT_RX_TIMEOUTS, 1, "bank_full");
    expect_count(COUNT_RX_REJECTED, 1, "bank_full");
    expect_count(COUNT_RX_FRAGMENTS, 4 + 7, "bank_full");
    expect_count(COUNT_RX_AGGREGATES, 5, "bank_full");
    reg_expect(REG_STATUS, STATUS_IDLE);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Loadings written to zero under an open aggregate
  // --------------------------------------------------------------------------

  // The aggregates for a node since the marker, as channel codes
  function automatic void sent_to(int node, int marker, ref agg_record found[$]);
    found.delete();
    for (int i = marker; i < tx.seen.size(); i++)
      if (tx.seen[i].dst == node)
        found.push_back(tx.seen[i]);
  endfunction

  task automatic other_traffic(string what);
    for (int i = 0; i < 8; i++) begin
      send_frame(random_frame(node_mac(rnd.chance(50) ? 2 : 3)));
      wait_ingress(2);
    end
    wait_ingress();
    wait_sent(6000, what);
  endtask

  task automatic test_zero_loading();
    agg_record found[$];
    longint    written;
    int        marker;

    watchdog_cycles = 90000;
    configure(1, 2048, 31, 100, 16'h0100);
    program_node(5, node_mac(5), 200, 200);
    program_node(2, node_mac(2), 150, 250);
    program_node(3, node_mac(3), 400, 100);

    // One 64-byte frame open for 1,600 cycles while both loadings go to 0
    marker = tx.seen.size();
    send_frame(frame_to(node_mac(5), 64, -1));
    wait_ingress();
    set_loading(5, 0, 0);
    written = cycle;
    wait_sent(3000, "zero_loading");
    wait_quiet();
    sent_to(5, marker, found);
    if (found.size() != 1)
      fail($sformatf("zero_loading: %0d aggregates to node 5, expected 1", found.size()));
    else begin
      expect_equal(found[0].single_channel, 0, "zero_loading: channel of the single fragment");
      expect_equal(found[0].bytes, 68, "zero_loading: A");
      expect_equal(found[0].seq, 0, "zero_loading: sequence number after the table write");
      expect_equal(found[0].restart, 1, "zero_loading: restart flag after the table write");
      if (found[0].start < written)
        fail("zero_loading: the aggregate left before the loadings were written");
    end
    send_frame(frame_to(node_mac(5), 64, -1));
    wait_ingress();
    expect_count(COUNT_TX_NO_LOADING, 1, "zero_loading: a frame for node 5 at loadings 0, 0");
    other_traffic("zero_loading after both loadings went to 0");

    // Channel 0 to channel 1 through 0, 0 under an open aggregate
    set_loading(5, 300, 0);
    marker = tx.seen.size();
    send_frame(frame_to(node_mac(5), 100, -1));
    wait_ingress();
    set_loading(5, 0, 0);
    set_loading(5, 0, 300);
    wait_sent(3000, "zero_loading");
    sent_to(5, marker, found);
    if (found.size() != 1)
      fail($sformatf("zero_loading: %0d aggregates to node 5 after moving to channel 1", found.size()));
    else
      expect_equal(found[0].single_channel, 1, "zero_loading: channel after moving to channel 1");
    other_traffic("zero_loading after moving to channel 1");

    // Back to channel 0, the aggregate closing while both are 0
    marker = tx.seen.size();
    send_frame(frame_to(node_mac(5), 100, -1));
    wait_ingress();
    set_loading(5, 0, 0);
    wait_sent(3000, "zero_loading");
    wait_quiet();
    set_loading(5, 300, 0);
    send_frame(frame_to(node_mac(5), 100, -1));
    wait_ingress();
    wait_sent(3000, "zero_loading");
    wait_quiet();
    sent_to(5, marker, found);
    if (found.size() != 2)
      fail($sformatf("zero_loading: %0d aggregates to node 5 after moving back, expected 2", found.size()));
    else begin
      expect_equal(found[0].single_channel, 0, "zero_loading: channel while both loadings are 0");
      expect_equal(found[1].single_channel, 0, "zero_loading: channel after moving back to channel 0");
    end
    other_traffic("zero_loading after moving back to channel 0");
    reg_write(REG_HOLD_TIME, 0);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Fragments whose last word comes early
  // --------------------------------------------------------------------------

  // Keeps the first n words, the last of them with last
  function automatic fragment shortened(fragment f, int n);
    fragment c = copy_of(f);
    while (c.words.size() > n)
      void'(c.words.pop_back());
    return c;
  endfunction

  function automatic int payload_words(fragment f);
    return f.words[1][19:10];
  endfunction

  // Receive counters of one case, as differences from its start
  longint case_design [COUNTERS];
  longint case_model [COUNTERS];

  task automatic case_start();
    bit [31:0] value;
    for (int k = COUNT_RX_FRAGMENTS; k < COUNTERS; k++) begin
      reg_read(REG_COUNT_BASE + k, value);
      case_design[k] = value;
      case_model[k] = model_count(k);
    end
  endtask

  task automatic case_expect(string what, int aggregates, int bad, int frames, int fragments);
    int        counters [4] = '{COUNT_RX_AGGREGATES, COUNT_RX_BAD_FCS, COUNT_RX_FRAMES, COUNT_RX_FRAGMENTS};
    int        want [4];
    bit [31:0] value;
    want = '{aggregates, bad, frames, fragments};
    foreach (counters[i]) begin
      int k = counters[i];
      reg_read(REG_COUNT_BASE + k, value);
      expect_equal(value - case_design[k], want[i], $sformatf("%s: COUNT_%0d step in the design", what, k));
      expect_equal(model_count(k) - case_model[k], want[i], $sformatf("%s: COUNT_%0d step in the model", what, k));
    end
    expect_equal(rx.rejected - case_model[COUNT_RX_REJECTED], 0, $sformatf("%s: rejections in the model", what));
    reg_expect(REG_STATUS, STATUS_IDLE);
  endtask

  task automatic test_cut_fragment();
    peer_node pair = new(9, 40, 200, 200);
    peer_node left = new(10, 700, 200, 0);
    peer_node right = new(11, 3000, 0, 200);
    fragment  f0;
    fragment  f1;
    fragment  c;
    aggregate agg;

    watchdog_cycles = 60000;
    configure(3, 2048, 31, 4, 16'h0100);

    // Last on header word 1 of a channel 0 half with payload
    agg = framed(frame_to(node_mac(9), 150, -1), 9);
    pair.send(agg, regs.node_id[3:0], 0, f0, f1);
    if (payload_words(f0) == 0)
      fail("cut_fragment: channel 0 half without payload");
    case_start();
    push_pair(shortened(f0, 2), f1);
    wait_quiet();
    case_expect("cut_fragment: last on header word 1", 1, 1, 0, 2);

    // Header word 1 of all ones with last, as a cut transmit fragment has it
    pair.send(framed(frame_to(node_mac(9), 90, -1), 9), regs.node_id[3:0], 0, f0, f1);
    c = shortened(f1, 2);
    c.words[1] = CUT_FRAGMENT_END;
    case_start();
    push_pair(f0, c);
    wait_quiet();
    case_expect("cut_fragment: header word 1 of all ones", 1, 1, 0, 2);
    left.send(small_aggregate(10), regs.node_id[3:0], 0, f0, f1);
    c = shortened(f0, 2);
    c.words[1] = CUT_FRAGMENT_END;
    case_start();
    push_pair(c, null);
    wait_quiet();
    case_expect("cut_fragment: single with header word 1 of all ones", 1, 1, 0, 1);

    // Last in mid-payload, arriving after its partner, and in a single
    pair.send(framed(frame_to(node_mac(9), 400, -1), 9), regs.node_id[3:0], 0, f0, f1);
    case_start();
    push_pair(f0, shortened(f1, 2 + payload_words(f1) / 2), 150);
    wait_quiet();
    case_expect("cut_fragment: last in mid-payload", 1, 1, 0, 2);
    right.send(framed(frame_to(node_mac(11), 200, -1), 11), regs.node_id[3:0], 0, f0, f1);
    case_start();
    push_pair(null, shortened(f1, 2 + payload_words(f1) / 3));
    wait_quiet();
    case_expect("cut_fragment: single with last in mid-payload", 1, 1, 0, 1);

    // All ones in place of the last payload word: the frame ending there fails its FCS
    pair.send(small_aggregate(9, 100), regs.node_id[3:0], 0, f0, f1);
    c = shortened(f1, 2 + payload_words(f1));
    c.words[c.words.size() - 1] = CUT_FRAGMENT_END;
    case_start();
    push_pair(f0, c);
    wait_quiet();
    case_expect("cut_fragment: last payload word of all ones", 1, 1, 0, 2);

    // The same with a whole frame before it on channel 0, which still leaves
    agg = new;
    agg.add(frame_to(node_mac(9), 64, -1));
    agg.add(frame_to(node_mac(9), 200, -1));
    pair.send(agg, regs.node_id[3:0], 0, f0, f1);
    if (payload_words(f0) < 1 + words_of(agg.frames[0].length()))
      fail("cut_fragment: the first frame does not lie on channel 0");
    c = shortened(f1, 2 + payload_words(f1));
    c.words[c.words.size() - 1] = CUT_FRAGMENT_END;
    case_start();
    push_pair(f0, c);
    wait_quiet();
    case_expect("cut_fragment: last payload word of all ones behind a whole frame", 1, 1, 1, 2);

    // All ones in place of a fill word is fill
    agg = framed(frame_to(node_mac(9), 120, -1), 9);
    pair.send_cut(agg, regs.node_id[3:0], 0, agg.words.size() / 2, 2, 0, f0, f1);
    f0.words[f0.words.size() - 1] = CUT_FRAGMENT_END;
    case_start();
    push_pair(f0, f1);
    wait_quiet();
    case_expect("cut_fragment: fill word of all ones", 1, 0, 3, 2);

    // Normal traffic afterwards
    for (int i = 0; i < 4; i++) begin
      peer_send(pair, peer_aggregate(2, pair.src), rnd.range(0, 1));
      peer_send(left, small_aggregate(10), 0);
      peer_send(right, small_aggregate(11), 1);
    end
    wait_quiet();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Every queue: frame limit and hold timer
  // --------------------------------------------------------------------------

  // True when both frames left in one aggregate
  function automatic bit same_aggregate(eth_frame a, eth_frame b);
    foreach (tx.seen[i]) begin
      bit has_a = 0;
      bit has_b = 0;
      foreach (tx.seen[i].frame_tags[k]) begin
        if (tx.seen[i].frame_tags[k] == a.tag())
          has_a = 1;
        if (tx.seen[i].frame_tags[k] == b.tag())
          has_b = 1;
      end
      if (has_a)
        return has_b;
    end
    return 0;
  endfunction

  task automatic test_queue_alike();
    int marker;
    int closed [QUEUES];
    int joins = 0;
    int splits = 0;
    int last_join = 0;

    watchdog_cycles = 60000;
    configure(3, 2048, 17, 400, 16'h0100);
    for (int i = 0; i < nodes; i++)
      program_node(i, node_mac(i), (i % 2) ? 0 : 300, (i % 2) ? 300 : 0);

    // Frame limit 17 on both queues of every node, each aggregate whole on
    // one channel
    marker = tx.seen.size();
    for (int n = 0; n < nodes; n++)
      for (int high = 0; high < 2; high++)
        repeat (17)
          send_frame(frame_to(node_mac(n), 64, high ? 5 : -1));
    wait_ingress();
    wait_sent(4000, "queue_alike");
    foreach (closed[q])
      closed[q] = 0;
    for (int i = marker; i < tx.seen.size(); i++) begin
      agg_record r = tx.seen[i];
      if (r.frame_tags.size() != 17)
        fail($sformatf("queue_alike: aggregate for node %0d class %0d holds %0d frames, frame limit 17",
                       r.dst, r.prio, r.frame_tags.size()));
      closed[2 * r.dst + r.prio]++;
    end
    for (int q = 0; q < 2 * nodes; q++)
      if (closed[q] != 1)
        fail($sformatf("queue_alike: %0d aggregates for node %0d class %0d, expected 1", closed[q], q / 2, q % 2));

    // The hold time counts 16-cycle units on one time base, so two aggregates
    // opened 16 cycles apart close alike. Nodes 0 and 1 each get an opening
    // frame and a second one d cycles later, for d across the end of the hold.
    reg_write(REG_AGG_LIMITS, 32'h001F_0800);
    reg_write(REG_HOLD_TIME, 3);
    for (int d = 34; d <= 60; d++) begin
      eth_frame first [2];
      eth_frame second [2];
      bit       joined [2];
      foreach (first[n]) begin
        first[n]  = frame_to(node_mac(n), 64, -1);
        second[n] = frame_to(node_mac(n), 64, -1);
      end
      do
        @(negedge clk);
      while (cycle % 16 != 0);
      send_frame(first[0]);
      send_frame(first[1]);
      repeat (d)
        @(negedge clk);
      send_frame(second[0]);
      send_frame(second[1]);
      wait_ingress();
      wait_sent(2000, "queue_alike");
      foreach (joined[n])
        joined[n] = same_aggregate(first[n], second[n]);
      if (joined[0] != joined[1])
        fail($sformatf("queue_alike: second frame %0d cycles after the first %s node 0's aggregate but %s node 1's",
                       d, joined[0] ? "joined" : "missed", joined[1] ? "joined" : "missed"));
      if (joined[1]) begin
        joins++;
        last_join = d;
      end else
        splits++;
    end
    $display("queue_alike: hold time 3, second frame joined at %0d of 27 delays, the last at %0d cycles",
             joins, last_join);
    if (joins == 0 || splits == 0)
      fail($sformatf("queue_alike: hold sweep gave %0d joins and %0d separate aggregates", joins, splits));
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Hold timer of every queue
  // --------------------------------------------------------------------------

  // Each queue opens an aggregate in a 32-cycle slot of its own, always at
  // the same phase of the 16-cycle hold units, and gets a second frame 20
  // slots later, at about 40% of the hold time. Both frames must leave
  // together, and no aggregate may leave before its hold time has run. Every
  // frame is in before the first close, so that frame buffer writes cannot
  // delay a header.
  task automatic test_hold_every_queue();
    int        hold   = 100;
    int        lag    = 20;
    int        queues = 2 * nodes;
    eth_frame  first [QUEUES];
    eth_frame  second [QUEUES];
    agg_record found [QUEUES];
    int        sent [QUEUES];
    bit        timed [QUEUES];
    longint    delay [QUEUES];
    longint    usual = 0;
    int        most = 0;
    int        marker;

    watchdog_cycles = 20000;
    configure(1, 2048, 31, hold, 16'h0100);
    for (int i = 0; i < nodes; i++)
      program_node(i, node_mac(i), 300, 300);
    for (int q = 0; q < queues; q++) begin
      first[q]  = frame_to(node_mac(q / 2), 64, (q % 2) ? 5 : -1);
      second[q] = frame_to(node_mac(q / 2), 64, (q % 2) ? 5 : -1);
    end

    // Opening frames one a slot, second frames lag slots behind
    marker = tx.seen.size();
    do
      @(negedge clk);
    while (cycle % 16 != 0);
    for (int s = 0; s < queues + lag; s++) begin
      if (s < queues)
        send_frame(first[s]);
      if (s >= lag)
        send_frame(second[s - lag]);
      repeat (32)
        @(negedge clk);
    end
    wait_ingress();
    wait_sent(3000, "hold_every_queue");
    wait_quiet();

    // One aggregate of both frames per queue, not sent before the hold time
    foreach (sent[q]) begin
      sent[q]  = 0;
      timed[q] = 0;
    end
    for (int i = marker; i < tx.seen.size(); i++) begin
      int q = 2 * tx.seen[i].dst + tx.seen[i].prio;
      sent[q]++;
      found[q] = tx.seen[i];
    end
    for (int q = 0; q < queues; q++) begin
      if (sent[q] != 1 || found[q].frame_tags.size() != 2 || !same_aggregate(first[q], second[q])) begin
        fail($sformatf("hold_every_queue: node %0d class %0d sent %0d aggregates, the second frame %0d cycles after the first %s",
                       q / 2, q % 2, sent[q], 32 * lag + 16,
                       same_aggregate(first[q], second[q]) ? "joined" : "did not join"));
        continue;
      end
      timed[q] = 1;
      delay[q] = found[q].start - found[q].first_accepted;
      if (delay[q] < 16 * hold - 11)
        fail($sformatf("hold_every_queue: node %0d class %0d sent its aggregate %0d cycles after the opening frame, hold time %0d cycles",
                       q / 2, q % 2, delay[q], 16 * hold));
    end

    // The openings share one phase of the hold units, so every queue must
    // send as many cycles after its opening frame as most queues do. A
    // spread of 2 cycles is allowed, well below the 16 by which a deadline
    // one unit off moves a header.
    for (int q = 0; q < queues; q++) begin
      int alike = 0;
      for (int k = 0; k < queues; k++)
        if (timed[k] && timed[q] && delay[k] == delay[q])
          alike++;
      if (alike > most) begin
        most  = alike;
        usual = delay[q];
      end
    end
    for (int q = 0; q < queues; q++)
      if (timed[q] && (delay[q] > usual + 2 || delay[q] + 2 < usual))
        fail($sformatf("hold_every_queue: node %0d class %0d sent its aggregate %0d cycles after the opening frame, %0d other queues after %0d cycles",
                       q / 2, q % 2, delay[q], most, usual));
    $display("hold_every_queue: %0d of %0d queues sent their aggregates %0d cycles after the opening frame",
             most, queues, usual);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Frame buffer pages after dropped frames
  // --------------------------------------------------------------------------

  // Six queues of nodes 1, 2 and 4, each given at most two frames, so that
  // none is full
  function automatic eth_frame held_frame(int queue, int length);
    return frame_to(node_mac(queue < 4 ? 1 + queue / 2 : 4), length, (queue % 2) ? 7 : -1);
  endfunction

  function automatic eth_frame dropped_frame(int kind);
    case (kind % 3)
      0:       return frame_to(node_mac(9), 1518, -1);
      1:       return frame_to(node_mac(1), 1519, -1);
      default: return frame_to(node_mac(3), 1518, 6);
    endcase
  endfunction

  // Frames held while both channels stall raise the fill level 24 pages at a
  // time, and a frame dropped at each level first takes the 24 pages above
  // it. A last drop takes the pages left at the top. The second pass starts
  // 11 pages higher, so that a page that begins a dropped frame in one pass
  // lies inside one in the other. At the end the buffer must take frames of
  // all 256 pages.
  task automatic test_drop_pages();
    int accepted = 0;

    watchdog_cycles = 90000;
    configure(2, 2048, 31, 40, 16'h0100);
    program_node(1, node_mac(1), 300, 300);
    program_node(2, node_mac(2), 300, 300);
    program_node(3, node_mac(3), 0, 0);
    program_node(4, node_mac(4), 300, 300);

    for (int pass = 0; pass < 2; pass++) begin
      tx0_sink.ready_percent = 0;
      tx1_sink.ready_percent = 0;
      if (pass == 1) begin
        send_frame(held_frame(5, 700));
        accepted++;
      end
      for (int k = 0; k < 10; k++) begin
        send_frame(dropped_frame(k));
        send_frame(held_frame(k / 2, 1518));
        accepted++;
      end
      send_frame(frame_to(node_mac(9), pass == 0 ? 1000 : 300, -1));
      wait_ingress();
      expect_count(COUNT_TX_NO_BUFFER, 0, $sformatf("drop_pages: pass %0d", pass));
      tx0_sink.ready_percent = 100;
      tx1_sink.ready_percent = 100;
      wait_sent(8000, "drop_pages");
    end
    expect_count(COUNT_TX_NO_MATCH, 10, "drop_pages");
    expect_count(COUNT_TX_BAD_LENGTH, 6, "drop_pages");
    expect_count(COUNT_TX_NO_LOADING, 6, "drop_pages");

    // Ten frames of 24 pages and one of 16
    tx0_sink.ready_percent = 0;
    tx1_sink.ready_percent = 0;
    for (int k = 0; k < 10; k++)
      send_frame(held_frame(k / 2, 1518));
    send_frame(held_frame(5, 1000));
    accepted += 11;
    wait_ingress();
    expect_count(COUNT_TX_FRAMES, accepted, "drop_pages: all pages held");
    expect_count(COUNT_TX_NO_BUFFER, 0, "drop_pages: all pages held");
    tx0_sink.ready_percent = 100;
    tx1_sink.ready_percent = 100;
    wait_sent(8000, "drop_pages");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Every page of each receive channel
  // --------------------------------------------------------------------------

  task automatic wait_channel(int c, int limit, string what);
    longint since = cycle;
    while ((rx_plan[c].size() > 0 || !(c == 0 ? peer0.idle() : peer1.idle())) && cycle - since < limit)
      @(posedge clk);
    if (rx_plan[c].size() > 0 || !(c == 0 ? peer0.idle() : peer1.idle()))
      fail($sformatf("%s: channel %0d has not taken its fragments after %0d cycles", what, c, limit));
  endtask

  // Two sources at their window bases fill one channel's 64 pages: 510 payload
  // words take 33 pages and 480 take 31, with the 16-byte trailers. Their other
  // halves follow once the channel is full. Two rounds, so that every page is
  // used again after its first release.
  task automatic test_lane_full();
    peer_node big = new(4, 1000, 200, 200);
    peer_node rest = new(5, 2000, 200, 200);
    int       share_big [2] = '{510, 2};
    int       share_rest [2] = '{480, 16};

    watchdog_cycles = 60000;
    configure(1, 2048, 31, 4, 16'h0400);
    for (int c = 0; c < 2; c++)
      for (int round = 0; round < 2; round++) begin
        aggregate a = new;
        aggregate b = new;
        fragment  a0;
        fragment  a1;
        fragment  b0;
        fragment  b1;
        string    what = $sformatf("lane_full: channel %0d round %0d", c, round);
        a.add(frame_to(node_mac(4), 1518, -1));
        a.add(frame_to(node_mac(4), 520, -1));
        b.add(frame_to(node_mac(5), 1518, -1));
        b.add(frame_to(node_mac(5), 456, -1));
        big.send_cut(a, regs.node_id[3:0], 0, share_big[c], 0, 0, a0, a1);
        rest.send_cut(b, regs.node_id[3:0], 0, share_rest[c], 0, 0, b0, b1);
        if (c == 0) begin
          push_pair(a0, null);
          push_pair(b0, null);
        end else begin
          push_pair(null, a1);
          push_pair(null, b1);
        end
        wait_channel(c, 3000, what);
        wait_cycles(20);
        reg_expect(REG_STATUS, c == 0 ? (32'd64 << 16) | 32'd256 : (32'd64 << 9) | 32'd256);
        if (c == 0) begin
          push_pair(null, a1);
          push_pair(null, b1);
        end else begin
          push_pair(a0, null);
          push_pair(b0, null);
        end
        wait_quiet(200, 10000);
        reg_expect(REG_STATUS, STATUS_IDLE);
      end
    expect_list(rx.released[4], '{1000, 1001, 1002, 1003}, "lane_full: released for source 4");
    expect_list(rx.released[5], '{2000, 2001, 2002, 2003}, "lane_full: released for source 5");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Window re-bases on channel 1 for every source
  // --------------------------------------------------------------------------

  // Steps for every source at once: 0 channel 1 first on a window not yet
  // synchronized, 1 and 2 in order, 3 a restart with channel 1 first, 4 and 5
  // in order, 6 a jump of 100 numbers with channel 1 first on an empty window,
  // 7 in order.
  task automatic test_every_source();
    peer_node peers[$];
    int       want [SOURCES][$];

    watchdog_cycles = 60000;
    configure(2, 2048, 31, 4, 16'h0100);
    for (int s = 0; s < nodes; s++) begin
      peer_node p = new(s, rnd.range(100, 3900), 200, 200);
      peers.push_back(p);
    end
    for (int step = 0; step < 8; step++) begin
      fragment f0 [$];
      fragment f1 [$];
      bit      channel1_first = step == 0 || step == 3 || step == 6;
      if (channel1_first)
        wait_quiet(50, 20000);
      foreach (peers[s]) begin
        fragment a;
        fragment b;
        if (step == 3)
          peers[s].restart();
        if (step == 6)
          peers[s].seq = (peers[s].seq + 100) % 4096;
        want[s].push_back(peers[s].seq);
        peers[s].send(small_aggregate(s), regs.node_id[3:0], rnd.range(0, 1), a, b);
        f0.push_back(a);
        f1.push_back(b);
      end
      foreach (f1[s])
        rx_plan[1].push_back(forced(f1[s]));
      if (channel1_first)
        wait_channel(1, 4000, "every_source");
      foreach (f0[s])
        rx_plan[0].push_back(forced(f0[s]));
      wait_plan(0);
    end
    wait_quiet(200, 20000);
    for (int s = 0; s < nodes; s++)
      expect_list(rx.released[s], want[s], $sformatf("every_source: released for source %0d", s));
    expect_count(COUNT_RX_REJECTED, 0, "every_source");
    expect_count(COUNT_RX_TIMEOUTS, 0, "every_source");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Writes to ID and STATUS
  // --------------------------------------------------------------------------

  // Ring cycle of a write frame, counted from the one that takes its first
  // byte, whose edge sends the write to the core
  localparam int WRITE_LAUNCH_CYCLE = 9;

  // One write sent while the core is in reset. The reset is released just
  // after the given core edge, counted from the ring edge that sends the
  // write, so that each trial sees the same order of events. Trials also
  // start on every fifth ring cycle (24 core cycles), which keeps the phase
  // of the two clocks nearly the same should that edge move.
  task automatic write_over_reset(int address, bit [31:0] data, int delay, output bit [7:0] status);
    ring_txn t = ring_frame(0, 1, address, data);

    while (!ring.idle())
      @(negedge ring_clk);
    do
      @(negedge ring_clk);
    while (ring.rcycle % 5 != 0);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    ring.queue.push_back(t);
    while (ring.sending != t)
      @(negedge ring_clk);
    while (ring.rcycle < t.start + WRITE_LAUNCH_CYCLE)
      @(negedge ring_clk);
    @(posedge ring_clk);

    repeat (delay)
      @(posedge clk);
    #2;
    rst_n = 1'b1;
    while (!t.done && !t.lost)
      @(posedge ring_clk);
    wait_core_out_of_reset();
    status = t.lost ? RING_STATUS_NONE : t.status();
    if (t.lost)
      fail($sformatf("read_only: write 0x%04h over a core reset lost", address));
    if (status == RING_STATUS_OK)
      model_write(address, data);
  endtask

  // A write to REORDER_TIME over a core reset, read back
  task automatic probe_over_reset(int delay, output bit done);
    bit [7:0]  status;
    bit [31:0] value = 32'h0000_0200 + delay;

    write_over_reset(REG_REORDER_TIME, value, delay, status);
    done = status == RING_STATUS_OK;
    if (status != RING_STATUS_OK && status != RING_STATUS_ERROR)
      fail($sformatf("read_only: write of REORDER_TIME over a core reset ended with status 0x%02h", status));
    reg_expect(REG_REORDER_TIME, done ? value : 32'h0000_0100);
  endtask

  // Writes to ID and STATUS over a core reset, each read back
  task automatic read_only_over_reset(int delay, bit [7:0] want, string when);
    bit [7:0] status;

    write_over_reset(REG_ID, rnd.next(), delay, status);
    expect_equal(status, want, $sformatf("read_only: status of a write to ID %s", when));
    reg_expect(REG_ID, BLOCK_ID);
    write_over_reset(REG_STATUS, rnd.next(), delay, status);
    expect_equal(status, want, $sformatf("read_only: status of a write to STATUS %s", when));
    reg_expect(REG_STATUS, STATUS_IDLE);
  endtask

  task automatic test_read_only();
    peer_node  p = new(5, 2500, 160, 240);
    peer_node  peers[$];
    int        nodes[$] = '{1, 2};
    ring_txn   frames[$];
    bit        done;
    bit        done_before;
    int        boundary;

    watchdog_cycles = 60000;
    peers.push_back(p);
    configure(3, 2048, 31, 4, 16'h0100);
    program_node(1, node_mac(1), 200, 200);
    program_node(2, node_mac(2), 120, 300);

    // In traffic, both ways
    tx_traffic_on = 1;
    rx_traffic_on = 1;
    fork
      transmit_traffic(nodes, 80);
      receive_traffic(peers);
      begin
        for (int i = 0; i < 2; i++) begin
          wait_cycles(200);
          reg_write(REG_ID, rnd.next());
          reg_write(REG_STATUS, rnd.next());
          reg_expect(REG_ID, BLOCK_ID);
        end
        tx_traffic_on = 0;
        rx_traffic_on = 0;
      end
    join
    wait_quiet();
    final_checks();
    foreach (nodes[i])
      for (int w = 0; w < 4; w++)
        frames.push_back(ring_frame(0, 0, REG_NODE_BASE + 4 * nodes[i] + w, 0));
    for (int a = REG_ID; a <= REG_STATUS; a++)
      frames.push_back(ring_frame(0, 0, a, 0));
    ring_burst(frames);

    // In the middle of a core reset
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    wait_ring(2);
    frames.delete();
    frames.push_back(ring_frame(0, 1, REG_ID, rnd.next()));
    frames.push_back(ring_frame(0, 1, REG_STATUS, rnd.next()));
    ring_burst_in_reset(frames, "read_only");
    #2;
    rst_n = 1'b1;
    wait_core_out_of_reset();
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_STATUS, STATUS_IDLE);

    // In the first cycle after a core reset. The latest release that still
    // lets a write to REORDER_TIME complete puts the write in that cycle, and
    // one cycle later puts it in the last cycle of the reset.
    boundary = -1;
    done_before = 0;
    for (int delay = 1; delay < 16 && boundary < 0; delay++) begin
      probe_over_reset(delay, done);
      if (delay == 1 && !done)
        break;
      if (done_before && !done)
        boundary = delay - 1;
      done_before = done;
    end
    if (boundary < 0)
      fail("read_only: no core reset release put a write in the first cycle after the reset");
    else begin
      read_only_over_reset(boundary, ID_WRITE_STATUS, "in the first cycle after a core reset");
      probe_over_reset(boundary, done);
      if (!done)
        fail("read_only: the write to REORDER_TIME no longer lands after the core reset");
      read_only_over_reset(boundary + 1, RING_STATUS_ERROR, "in the last cycle of a core reset");
      probe_over_reset(boundary + 1, done);
      if (done)
        fail("read_only: the write to REORDER_TIME no longer lands in the core reset");
      $display("read_only: a release after core edge %0d from the launch puts a write in the first cycle after the reset",
               boundary);
    end
  endtask

  // --------------------------------------------------------------------------
  // A frame buffer page alone in its group
  // --------------------------------------------------------------------------

  // The free map is gated in groups of 16 pages, and pages are taken lowest
  // first. Held frames fill pages 0 to 31, so the next frame of two pages
  // takes 32 and 33, and 33 is its only page after the first in that group.
  // A dropped frame of two pages and a frame of four follow while the first
  // still waits for its hold time, and the four pages must not include 33.
  task automatic test_lone_page();
    watchdog_cycles = 20000;
    configure(1, 2048, 31, 64, 16'h0100);
    program_node(1, node_mac(1), 300, 300);
    program_node(2, node_mac(2), 300, 300);

    // Pages 0 to 31, held
    send_frame(frame_to(node_mac(1), 1518, -1));
    repeat (4)
      send_frame(frame_to(node_mac(1), 128, 5));
    wait_ingress();

    // Pages 32 and 33, held
    send_frame(frame_to(node_mac(2), 128, -1));
    wait_ingress();

    // Pages 34 and 35, dropped for no match
    send_frame(frame_to(node_mac(9), 128, -1));
    wait_ingress();

    // Four pages, two of them freed by the drop
    send_frame(frame_to(node_mac(2), 256, 5));
    wait_ingress();
    expect_count(COUNT_TX_FRAMES, 7, "lone_page");
    expect_count(COUNT_TX_NO_MATCH, 1, "lone_page");
    wait_sent(3000, "lone_page");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Sub-header lengths that disagree with the split
  // --------------------------------------------------------------------------

  // Frames of the given lengths, with the sub-header of one frame set to a
  // wrong length after the fragment headers are worked out. The word at which
  // that length puts the next sub-header is given a length field of 0, so the
  // rest of the aggregate ends as malformed whatever the frame bytes are.
  function automatic aggregate wrong_length(int src, int lengths[$], int frame, int length);
    eth_frame frames[$];
    aggregate plain = new;
    aggregate agg = new;
    int       next;

    foreach (lengths[i]) begin
      frames.push_back(frame_to(node_mac(src), lengths[i], -1));
      frames[i].source = src;
      plain.add(frames[i]);
    end
    next = plain.sub_position[frame] + 1 + words_of(length);
    foreach (frames[j]) begin
      int at = 4 * (next - plain.sub_position[j] - 1);
      if (at >= 0 && at + 2 <= frames[j].length() - 4) begin
        frames[j].data[at] = 8'h00;
        frames[j].data[at + 1] = 8'h00;
        frames[j].seal();
      end
    end
    foreach (frames[j])
      agg.add(frames[j]);
    if (next < agg.words.size() && agg.words[next][10:0] >= FRAME_MIN)
      fail($sformatf("cut_length: the bench left a sub-header of %0d bytes at word %0d", agg.words[next][10:0], next));
    agg.words[agg.sub_position[frame]] = length;
    return agg;
  endfunction

  // No frame of the aggregate may leave, which the receive model checks on
  // m_axis. The wrong length's own frame is counted in RX_BAD_FCS, and the
  // malformed end once more unless the design counts both as one malformed end.
  task automatic length_case(peer_node p, int lengths[$], int frame, int length, int o, string what);
    aggregate  agg = wrong_length(p.src, lengths, frame, length);
    fragment   f0;
    fragment   f1;
    bit [31:0] value;
    longint    step [COUNTERS];

    p.send_cut(agg, regs.node_id[3:0], 0, o, 0, 0, f0, f1);
    case_start();
    push_pair(f0, f1);
    wait_quiet();
    for (int k = COUNT_RX_FRAGMENTS; k < COUNTERS; k++) begin
      reg_read(REG_COUNT_BASE + k, value);
      step[k] = value - case_design[k];
    end
    if (step[COUNT_RX_FRAMES] != 0)
      fail($sformatf("cut_length: %s: RX_FRAMES step %0d, expected 0", what, step[COUNT_RX_FRAMES]));
    if (step[COUNT_RX_BAD_FCS] < 1 || step[COUNT_RX_BAD_FCS] > 2)
      fail($sformatf("cut_length: %s: RX_BAD_FCS step %0d, expected 1 or 2", what, step[COUNT_RX_BAD_FCS]));
    if (step[COUNT_RX_AGGREGATES] != 1)
      fail($sformatf("cut_length: %s: RX_AGGREGATES step %0d, expected 1", what, step[COUNT_RX_AGGREGATES]));
    if (step[COUNT_RX_FRAGMENTS] != 2)
      fail($sformatf("cut_length: %s: RX_FRAGMENTS step %0d, expected 2", what, step[COUNT_RX_FRAGMENTS]));
    expect_equal(model_count(COUNT_RX_BAD_FCS) - case_model[COUNT_RX_BAD_FCS], 2,
                 $sformatf("cut_length: %s: RX_BAD_FCS step in the model", what));
    expect_equal(model_count(COUNT_RX_FRAMES) - case_model[COUNT_RX_FRAMES], 0,
                 $sformatf("cut_length: %s: RX_FRAMES step in the model", what));
  endtask

  task automatic test_cut_length();
    peer_node  p = new(1, 200, 200, 200);
    int        three[$] = '{100, 100, 100};
    bit [31:0] value;

    watchdog_cycles = 60000;
    configure(3, 2048, 31, 4, 16'h0100);

    // Source 1 synchronized
    peer_send(p, peer_aggregate(2, p.src), 0);
    wait_quiet();

    // Three 100-byte frames at words 0, 26 and 52. Cut at word 9, the first
    // frame's length ends before, after and well after channel 1's first.
    length_case(p, three, 0, 92, 9, "length 92 for the 100-byte frame cut at word 9");
    length_case(p, three, 0, 114, 9, "length 114 for the 100-byte frame cut at word 9");
    length_case(p, three, 0, 186, 9, "length 186 for the 100-byte frame cut at word 9");

    // The cut frame ending inside channel 0
    length_case(p, three, 0, 64, 20, "length 64 for the 100-byte frame cut at word 20");

    // A whole frame carried across a split between frames, and past a cut frame
    length_case(p, three, 0, 114, 26, "length 114 for the 100-byte frame before a split at word 26");
    length_case(p, three, 0, 186, 40, "length 186 for the 100-byte frame before the frame cut at word 40");

    // Normal traffic afterwards
    for (int i = 0; i < 4; i++)
      peer_send(p, peer_aggregate(2, p.src), rnd.range(0, 1));
    wait_quiet();

    // The cases above judged RX_BAD_FCS with their own tolerance
    reg_read(REG_COUNT_BASE + COUNT_RX_BAD_FCS, value);
    count_base[COUNT_RX_BAD_FCS] = model_count(COUNT_RX_BAD_FCS) - value;
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Offset 0 on channel 1
  // --------------------------------------------------------------------------

  // Two 150-byte frames at words 0 and 39 of a 78-word aggregate, split at
  // word k. The offset-0 fragment goes to bb1_rx and the rest to bb0_rx.
  task automatic test_offset_order();
    peer_node p = new(3, 900, 200, 200);
    int       splits[$] = '{39, 20, 60, 1, 77};
    longint   since;

    watchdog_cycles = 60000;
    configure(5, 2048, 31, 4, 16'h0100);

    // Source 3 synchronized
    peer_send(p, peer_aggregate(2, p.src), 0);
    wait_quiet();

    foreach (splits[i]) begin
      aggregate agg = new;
      fragment  head;
      fragment  rest;
      int       out_before;
      string    what = $sformatf("offset_order: split at word %0d, offset 0 on bb1_rx", splits[i]);

      repeat (2) begin
        eth_frame f = frame_to(node_mac(3), 150, -1);
        f.source = p.src;
        agg.add(f);
      end
      p.send_cut(agg, regs.node_id[3:0], i % 2, splits[i], 0, 0, head, rest);
      head.channel = 1;
      rest.channel = 0;
      case_start();
      out_before = frames_out;
      push_pair(rest, head);
      wait_peers_idle();
      since = cycle;
      while (frames_out < out_before + 2 && cycle - since < 3000)
        @(posedge clk);
      if (frames_out != out_before + 2) begin
        fail($sformatf("%s: %0d of its 2 frames left m_axis", what, frames_out - out_before));
        rx.expected[p.src].delete();
      end
      wait_quiet();
      case_expect(what, 1, 0, 2, 2);

      // An aggregate in the usual order follows
      peer_send(p, peer_aggregate(2, p.src), 0);
      wait_quiet();
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Damaged lengths that land on a later frame
  // --------------------------------------------------------------------------

  // Frames of the given lengths, with the sub-header of one frame damaged on
  // the link. Its length ends short_bytes before the sub-header of the target
  // frame, so the parser reads that true sub-header next and every frame in
  // between is lost with the damaged one.
  function automatic aggregate landing(int src, int lengths[$], int frame, int target, int short_bytes,
                                       output int length);
    aggregate agg = new;

    foreach (lengths[i]) begin
      eth_frame f = frame_to(node_mac(src), lengths[i], -1);
      f.source = src;
      agg.add(f);
    end
    length = 4 * (agg.sub_position[target] - agg.sub_position[frame] - 1) - short_bytes;
    if (length < FRAME_MIN || length > FRAME_MAX_TAGGED)
      fail($sformatf("cut_landing: the bench made a length of %0d bytes, which ends the aggregate", length));
    agg.words[agg.sub_position[frame]] = length;
    return agg;
  endfunction

  // The aggregate as one fragment with single set, on channel 0
  function automatic fragment single_fragment(peer_node p, aggregate agg);
    fragment f0;
    fragment f1;
    build_fragments(agg, p.seq, p.src, regs.node_id[3:0], 0, p.restart_flag(), 0, 0, 0, 0, f0, f1);
    p.next_seq();
    return f0;
  endfunction

  // The frames before the damaged one and those from the target on must
  // leave m_axis, and the damaged frame is counted once in RX_BAD_FCS. A
  // split below 0 sends the aggregate as one fragment.
  task automatic landing_case(peer_node p, int lengths[$], int frame, int target, int short_bytes,
                              int split, bit head_on_bb1);
    aggregate agg;
    fragment  head;
    fragment  rest;
    int       length;
    int       good = frame + lengths.size() - target;
    int       out_before;
    longint   since;
    string    where;
    string    what;

    agg = landing(p.src, lengths, frame, target, short_bytes, length);
    if (split < 0) begin
      head = single_fragment(p, agg);
      rest = null;
      where = "one fragment";
    end else begin
      p.send_cut(agg, regs.node_id[3:0], 0, split, 0, 0, head, rest);
      where = $sformatf("split at word %0d, offset 0 on %s", split, head_on_bb1 ? "bb1_rx" : "bb0_rx");
    end
    what = $sformatf("cut_landing: length %0d for frame %0d of %0d, landing at word %0d, %s", length,
                     frame + 1, lengths.size(), agg.sub_position[target], where);

    case_start();
    out_before = frames_out;
    if (head_on_bb1) begin
      head.channel = 1;
      rest.channel = 0;
      push_pair(rest, head);
    end else
      push_pair(head, rest);
    wait_peers_idle();

    // A frame that never leaves would hold wait_quiet to its limit
    since = cycle;
    while (frames_out < out_before + good && cycle - since < 3000)
      @(posedge clk);
    if (frames_out < out_before + good) begin
      eth_frame due[$] = rx.expected[p.src];
      foreach (due[i])
        foreach (agg.frames[j])
          if (agg.frames[j].same(due[i]))
            fail($sformatf("%s: frame %0d (%0d bytes, sub-header at word %0d) never left m_axis", what, j + 1,
                           agg.frames[j].length(), agg.sub_position[j]));
      rx.expected[p.src].delete();
    end
    wait_quiet();
    case_expect(what, 1, 1, good, split < 0 ? 1 : 2);
  endtask

  task automatic test_cut_landing();
    peer_node p = new(3, 1200, 200, 200);
    int       three[$] = '{100, 100, 100};
    int       five[$] = '{100, 100, 100, 100, 100};
    int       mixed[$] = '{66, 90, 130, 77, 101};
    int       splits[$] = '{5, 13, 17, 22, 26};

    watchdog_cycles = 200000;
    configure(5, 2048, 31, 4, 16'h0100);

    // Source 3 synchronized
    push_pair(single_fragment(p, small_aggregate(p.src)), null);
    wait_quiet();

    // Three 100-byte frames at words 0, 26 and 52, the first length of 201
    // landing on the third frame past the tail's first sub-header
    landing_case(p, three, 0, 2, 3, 9, 0);

    // Offset 0 on bb1_rx
    landing_case(p, three, 0, 2, 3, 9, 1);
    landing_case(p, three, 0, 2, 0, 20, 1);

    // A whole frame of the head carried over the split. The mixed frames lie
    // at words 0, 18, 42, 76 and 97.
    landing_case(p, five, 1, 4, 3, 60, 0);
    landing_case(p, mixed, 1, 4, 2, 50, 0);
    landing_case(p, mixed, 1, 4, 0, 42, 0);
    landing_case(p, five, 1, 4, 3, 60, 1);
    landing_case(p, mixed, 1, 4, 0, 42, 1);

    // The cut frame skipping one or two whole frames of the tail
    landing_case(p, five, 1, 3, 3, 35, 0);
    landing_case(p, five, 1, 4, 1, 35, 0);
    landing_case(p, mixed, 2, 4, 1, 60, 0);
    landing_case(p, five, 1, 3, 0, 35, 1);

    // First lengths of 201 to 204 over the splits
    for (int short_bytes = 3; short_bytes >= 0; short_bytes--)
      foreach (splits[i])
        landing_case(p, three, 0, 2, short_bytes, splits[i], 0);

    // Landing on the tail's first sub-header, and no split
    landing_case(p, three, 0, 2, 3, 27, 0);
    landing_case(p, three, 0, 2, 0, 40, 0);
    landing_case(p, three, 0, 2, 3, -1, 0);

    // Normal traffic afterwards
    for (int i = 0; i < 4; i++)
      peer_send(p, peer_aggregate(2, p.src), rnd.range(0, 1));
    wait_quiet();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Start of a fragment pair
  // --------------------------------------------------------------------------

  bit ready_pattern_on;

  // Node 0 gets a channel 0 fragment of its two header words and a channel 1
  // fragment of 1,791 words, node 1 an even pair right behind it
  task automatic pair_behind_fill(string what);
    int        marker = tx.seen.size();
    agg_record found[$];

    send_frame(frame_to(node_mac(0), 64, -1));
    send_frame(frame_to(node_mac(1), 600, -1));
    wait_ingress();
    wait_sent(12000, what);
    wait_quiet();
    for (int i = marker; i < tx.seen.size(); i++)
      found.push_back(tx.seen[i]);
    if (found.size() != 2)
      fail($sformatf("%s: %0d aggregates for two frames, expected 2", what, found.size()));
    else begin
      if (found[0].dst != 0 || found[0].single_channel != -1 || found[0].l0 != 0 || found[0].fill1 != 1772)
        fail($sformatf("%s: first aggregate to node %0d with L0 %0d and %0d fill words on channel 1, expected node 0, 0 and 1772",
                       what, found[0].dst, found[0].l0, found[0].fill1));
      if (found[1].dst != 1 || found[1].single_channel != -1)
        fail($sformatf("%s: second aggregate to node %0d, %s, expected a pair to node 1", what, found[1].dst,
                       found[1].single_channel < 0 ? "a pair" : "single"));
      $display("%s: second pair offered at cycles %0d and %0d, first aggregate's last words moved at %0d and %0d",
               what, found[1].offered[0], found[1].offered[1], found[0].done[0], found[0].done[1]);
    end
  endtask

  // The model checks each pair against the rule as it is sent
  task automatic test_pair_start();
    watchdog_cycles = 60000;
    tx.check_same_cycle = 1;
    configure(4, 2048, 1, 0, 16'h0100);
    program_node(0, node_mac(0), 1, 1023);
    program_node(1, node_mac(1), 300, 300);

    // Both channels always ready
    pair_behind_fill("pair_start: both channels ready");

    // bb1_tx_ready low 300 of every 400 cycles
    ready_pattern_on = 1;
    fork
      while (ready_pattern_on) begin
        tx1_sink.ready_percent = (cycle % 400 < 100) ? 100 : 0;
        @(posedge clk);
      end
    join_none
    pair_behind_fill("pair_start: bb1_tx ready 100 of every 400 cycles");
    ready_pattern_on = 0;
    wait_cycles(2);
    tx1_sink.ready_percent = 100;

    // bb1_tx_ready low for 300 cycles before the last two words of channel 1
    tx1_sink.taken = 0;
    tx1_sink.pause_at = 1789;
    fork
      begin
        while (tx1_sink.taken < 1789)
          @(posedge clk);
        wait_cycles(300);
        tx1_sink.pause_at = -1;
      end
    join_none
    pair_behind_fill("pair_start: bb1_tx held before the last two words");
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Hold time read when the aggregate opens
  // --------------------------------------------------------------------------

  task automatic test_hold_at_open();
    eth_frame  frames [3];
    agg_record found[$];
    int        marker;
    longint    send_delay = 0;
    longint    opened;
    longint    closed;

    watchdog_cycles = 40000;
    configure(2, 2048, 3, 100, 16'h0100);
    program_node(0, node_mac(0), 300, 300);

    // Delay from the last beat of a frame that closes its aggregate at once
    // (frame limit 3) to that aggregate's header word 0
    marker = tx.seen.size();
    repeat (3)
      send_frame(frame_to(node_mac(0), 200, -1));
    wait_ingress();
    wait_sent(2000, "hold_at_open");
    wait_quiet();
    sent_to(0, marker, found);
    if (found.size() != 1 || found[0].frame_tags.size() != 3)
      fail($sformatf("hold_at_open: frame limit 3 gave %0d aggregates for three frames", found.size()));
    else
      send_delay = found[0].start - found[0].last_accepted;

    // Opened with HOLD_TIME 100, written 0 before the second and third frames join
    reg_write(REG_AGG_LIMITS, 32'h001F_0800);
    marker = tx.seen.size();
    foreach (frames[i])
      frames[i] = frame_to(node_mac(0), 200, -1);
    send_frame(frames[0]);
    wait_ingress();
    opened = tx.pending[0][tx.pending[0].size() - 1].accepted;
    while (cycle < opened + 200)
      @(posedge clk);
    reg_write(REG_HOLD_TIME, 0);
    send_frame(frames[1]);
    wait_ingress();
    wait_cycles(100);
    send_frame(frames[2]);
    wait_ingress();
    wait_sent(3000, "hold_at_open");
    wait_quiet();

    // The close is taken as the header's cycle less the delay measured above.
    // It is accepted from 16 H - 20 to 16 H + 8 cycles after the opening
    // frame's last beat, wider than the hold range of 16 H - 15 to 16 H,
    // because the delays from a last beat to the opening and from a close to
    // the header are not fixed.
    sent_to(0, marker, found);
    if (found.size() != 1)
      fail($sformatf("hold_at_open: %0d aggregates to node 0 after HOLD_TIME went from 100 to 0 under an open aggregate, expected 1",
                     found.size()));
    if (found.size() > 0) begin
      bit all_three;
      closed = found[0].start - send_delay - found[0].first_accepted;
      all_three = found[0].frame_tags.size() == 3;
      foreach (frames[i])
        if (all_three && found[0].frame_tags[i] != frames[i].tag())
          all_three = 0;
      if (!all_three)
        fail($sformatf("hold_at_open: the aggregate opened with HOLD_TIME 100 holds %0d frames, expected 3",
                       found[0].frame_tags.size()));
      if (closed < 16 * 100 - 20 || closed > 16 * 100 + 8)
        fail($sformatf("hold_at_open: the aggregate opened with HOLD_TIME 100 closed %0d cycles after its first frame's last beat, expected 1580 to 1608",
                       closed));
      $display("hold_at_open: closed %0d cycles after the opening frame's last beat, header %0d cycles after a close",
               closed, send_delay);
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rnd  = new(seed);
    regs = new;
    tx   = new(regs);
    rx   = new(regs);
    foreach (peer_first[s])
      peer_first[s] = -1;
    tx.check_start_together = 1;
    if ($test$plusargs("verbose")) begin
      rx.verbose = 1;
      tx.verbose = 1;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.1 + 1.37 * (seed % 17));
        forever #20.0 ring_clk = ~ring_clk;
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    start_up();
    test_names = split_names(test_name);
    foreach (test_names[i]) begin
      if (i > 0)
        between_tests();
      current_test = test_names[i];
      test_start   = cycle;
      run_test(current_test);
    end
    finish_run();
  end

  // A run may name several tests, separated by commas. They run in order,
  // with a core reset between them, so each starts from reset values.
  typedef string string_queue [$];

  string_queue test_names;

  function automatic string_queue split_names(string list);
    string_queue names;
    int          from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    return names;
  endfunction

  // The bench's own settings go back to their defaults as well, and the
  // monitors forget the packets that the previous test left behind.
  task automatic between_tests();
    tx_traffic_on = 0;
    rx_traffic_on = 0;
    core_reset(8);
    wait_core_out_of_reset();
    wait_ring(3);
    allow_tx_drops             = 0;
    tx.check_start_together    = 1;
    ready_pattern_on           = 0;
    settle_cycles              = 700;
    loose_frames.delete();
    eth_in.rnd                 = null;
    peer0.rnd                  = null;
    peer1.rnd                  = null;
    eth_out.rnd                = null;
    tx0_sink.rnd               = null;
    tx1_sink.rnd               = null;
    eth_in.valid_percent       = 100;
    peer0.valid_percent        = 100;
    peer1.valid_percent        = 100;
    eth_out.ready_percent      = 100;
    tx0_sink.ready_percent     = 100;
    tx1_sink.ready_percent     = 100;
    eth_out.pause_at           = -1;
    tx0_sink.pause_at          = -1;
    tx1_sink.pause_at          = -1;
    eth_in.hold_in_reset       = 0;
    peer0.hold_in_reset        = 0;
    peer1.hold_in_reset        = 0;
    m_axis_mon.cut_packets.delete();
    bb0_tx_mon.cut_packets.delete();
    bb1_tx_mon.cut_packets.delete();
    bb0_rx_mon.packets.delete();
    bb1_rx_mon.packets.delete();
  endtask

  task automatic run_test(string name);
    tx.check_same_cycle = 1;
    case (name)
      "workload":      test_workload();
      "classify":      test_classify();
      "close_rules":   test_close_rules();
      "split":         test_split();
      "reorder":       test_reorder();
      "restart":       test_restart();
      "fcs":           test_fcs();
      "ring":          test_ring();
      "resets":        test_resets();
      "backpressure":  test_backpressure();
      "loopback":      test_loopback();
      "protocol":      test_protocol();
      default:
        if (review_case(name)) begin
          review_go = 1;
          wait (review_done);
          review_go = 0;
          wait (!review_done);
        end else if (sweep_case(name)) begin
          sweep_go = 1;
          wait (sweep_done);
          sweep_go = 0;
          wait (!sweep_done);
        end else if (corner_case(name)) begin
          corner_go = 1;
          wait (corner_done);
          corner_go = 0;
          wait (!corner_done);
        end else if (rule_case(name)) begin
          rule_go = 1;
          wait (rule_done);
          rule_go = 0;
          wait (!rule_done);
        end else
          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The review cases run in a process of their own. A compiled simulator
  // builds one function for each process, with every task inlined, and its
  // compile time grows much faster than the function's length.
  bit review_go;
  bit review_done;

  function automatic bit review_case(string name);
    case (name)
      "window_resume", "two_sources", "split_fill", "reset_cut", "bank_full", "zero_loading",
      "cut_fragment": return 1;
      default:        return 0;
    endcase
  endfunction

  initial forever begin
    wait (review_go);
    case (current_test)
      "window_resume": test_window_resume();
      "two_sources":   test_two_sources();
      "split_fill":    test_split_fill();
      "reset_cut":     test_reset_cut();
      "bank_full":     test_bank_full();
      "zero_loading":  test_zero_loading();
      "cut_fragment":  test_cut_fragment();
      default: ;
    endcase
    review_done = 1;
    wait (!review_go);
    review_done = 0;
  end

  // Sweeps over every queue, source and page, in a third process
  bit sweep_go;
  bit sweep_done;

  function automatic bit sweep_case(string name);
    case (name)
      "queue_alike", "drop_pages", "lane_full", "every_source",
      "hold_every_queue": return 1;
      default:           return 0;
    endcase
  endfunction

  initial forever begin
    wait (sweep_go);
    case (current_test)
      "queue_alike":      test_queue_alike();
      "hold_every_queue": test_hold_every_queue();
      "drop_pages":       test_drop_pages();
      "lane_full":        test_lane_full();
      "every_source":     test_every_source();
      default: ;
    endcase
    sweep_done = 1;
    wait (!sweep_go);
    sweep_done = 0;
  end

  // Register and page corners, in a fourth process
  bit corner_go;
  bit corner_done;

  function automatic bit corner_case(string name);
    case (name)
      "read_only", "lone_page": return 1;
      default:                  return 0;
    endcase
  endfunction

  initial forever begin
    wait (corner_go);
    case (current_test)
      "read_only": test_read_only();
      "lone_page": test_lone_page();
      default: ;
    endcase
    corner_done = 1;
    wait (!corner_go);
    corner_done = 0;
  end

  // Receive framing, offset order, pair start and hold time, in a fifth process
  bit rule_go;
  bit rule_done;

  function automatic bit rule_case(string name);
    case (name)
      "cut_length", "offset_order", "pair_start", "hold_at_open",
      "cut_landing": return 1;
      default:       return 0;
    endcase
  endfunction

  initial forever begin
    wait (rule_go);
    case (current_test)
      "cut_length":   test_cut_length();
      "offset_order": test_offset_order();
      "pair_start":   test_pair_start();
      "hold_at_open": test_hold_at_open();
      "cut_landing":  test_cut_landing();
      default: ;
    endcase
    rule_done = 1;
    wait (!rule_go);
    rule_done = 0;
  end

endmodule
