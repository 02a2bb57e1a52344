// ============================================================================
// agg_model.sv : reference model and scoreboards of the aggregation engine
// ============================================================================

package agg_model;

  import lingcod_agg_pkg::*;

  // Largest node table; the design's own size is read off the ring at start-up
  localparam int NODES   = 16;
  localparam int QUEUES  = 2 * NODES;
  localparam int SOURCES = 16;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int          nodes = NODES;
  int unsigned errors;
  int unsigned error_limit = 25;
  longint      now;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  function automatic void expect_equal(longint got, longint want, string what);
    if (got != want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same stimulus
  class agg_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // CRC-32 of IEEE 802.3
  // --------------------------------------------------------------------------

  bit [31:0] crc_table [256];
  bit        crc_table_ready;

  function automatic void crc_build();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] c = i;
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      crc_table[i] = c;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc32(const ref byte unsigned data[$], input int first, input int count);
    bit [31:0] c = 32'hFFFF_FFFF;
    if (!crc_table_ready)
      crc_build();
    for (int i = first; i < first + count; i++)
      c = (c >> 8) ^ crc_table[(c[7:0] ^ data[i])];
    return ~c;
  endfunction

  // --------------------------------------------------------------------------
  // Ethernet frames
  // --------------------------------------------------------------------------

  class eth_frame;
    byte unsigned data[$];
    int           id;
    int           source;

    function int length();
      return data.size();
    endfunction

    function bit is_tagged();
      return data.size() >= 14 && data[12] == 8'h81 && data[13] == 8'h00;
    endfunction

    function bit high();
      return is_tagged() && data.size() >= 15 && data[14][7:5] >= 3'd4;
    endfunction

    function bit [47:0] destination();
      return {data[5], data[4], data[3], data[2], data[1], data[0]};
    endfunction

    function bit fcs_good();
      bit [31:0] c;
      int n = data.size();
      if (n < 8)
        return 0;
      c = crc32(data, 0, n - 4);
      return c == {data[n-1], data[n-2], data[n-3], data[n-4]};
    endfunction

    function void seal();
      bit [31:0] c;
      int n = data.size();
      c = crc32(data, 0, n - 4);
      data[n-4] = c[7:0];
      data[n-3] = c[15:8];
      data[n-2] = c[23:16];
      data[n-1] = c[31:24];
    endfunction

    function bit same(eth_frame other);
      if (other.data.size() != data.size())
        return 0;
      foreach (data[i])
        if (data[i] != other.data[i])
          return 0;
      return 1;
    endfunction

    function int tag();
      if (data.size() < 24)
        return -1;
      return {data[23], data[22], data[21], data[20]};
    endfunction

    function string describe();
      string kind = "untagged";
      string class_name = "low";
      if (is_tagged())
        kind = "tagged";
      if (high())
        class_name = "high";
      return $sformatf("frame %0d (%0d bytes, %s, %s)", tag(), data.size(), kind, class_name);
    endfunction
  endclass

  // Frame with the given destination, length (FCS included) and priority.
  // A priority below 0 leaves the frame untagged. The tag sits in bytes 20 to 23.
  function automatic eth_frame make_frame(bit [47:0] destination, int length, int priority_code,
                                          int id, agg_random rnd);
    eth_frame f = new;
    int header;
    f.id = id;
    for (int i = 0; i < 6; i++)
      f.data.push_back(destination[8*i +: 8]);
    f.data.push_back(8'h02);
    f.data.push_back(8'h4C);
    f.data.push_back(8'h47);
    f.data.push_back(8'h00);
    f.data.push_back(id[15:8]);
    f.data.push_back(id[7:0]);
    if (priority_code >= 0) begin
      f.data.push_back(8'h81);
      f.data.push_back(8'h00);
      f.data.push_back({priority_code[2:0], 5'd0});
      f.data.push_back(8'h07);
    end else begin
      f.data.push_back(8'h08);
      f.data.push_back(8'h00);
      f.data.push_back(8'h45);
      f.data.push_back(8'h00);
    end
    f.data.push_back(8'h88);
    f.data.push_back(8'hB5);
    f.data.push_back(8'h00);
    f.data.push_back(8'h00);
    f.data.push_back(id[7:0]);
    f.data.push_back(id[15:8]);
    f.data.push_back(id[23:16]);
    f.data.push_back(id[31:24]);
    while (f.data.size() < length - 4)
      f.data.push_back(rnd.next() & 8'hFF);
    while (f.data.size() > length - 4)
      void'(f.data.pop_back());
    repeat (4)
      f.data.push_back(8'h00);
    f.seal();
    return f;
  endfunction

  function automatic bit [47:0] node_mac(int node);
    return {8'h00, 8'h20 + node[7:0], 8'h5A, 8'hC0, 8'h1D, 8'h02};
  endfunction

  // --------------------------------------------------------------------------
  // Stream packets and events seen at the ports
  // --------------------------------------------------------------------------

  class stream_packet;
    bit [31:0] words[$];
    bit [3:0]  last_keep;
    int        channel;
    longint    offered;       // first cycle with the first word valid
    longint    first;         // transfer of word 0
    longint    second;        // transfer of word 1
    longint    done;          // transfer of the last word
    int        longest_gap;   // longest run of idle cycles inside the packet

    function void to_bytes(ref byte unsigned data[$]);
      data.delete();
      foreach (words[i]) begin
        int n = 4;
        if (i == words.size() - 1)
          n = last_keep[3] ? 4 : last_keep[2] ? 3 : last_keep[1] ? 2 : 1;
        for (int b = 0; b < n; b++)
          data.push_back(words[i][8*b +: 8]);
      end
    endfunction
  endclass

  function automatic stream_packet frame_packet(eth_frame f);
    stream_packet p = new;
    int n = f.data.size();
    for (int i = 0; i < n; i += 4) begin
      bit [31:0] w = 0;
      for (int b = 0; b < 4 && i + b < n; b++)
        w[8*b +: 8] = f.data[i+b];
      p.words.push_back(w);
    end
    case (n % 4)
      1:       p.last_keep = 4'b0001;
      2:       p.last_keep = 4'b0011;
      3:       p.last_keep = 4'b0111;
      default: p.last_keep = 4'b1111;
    endcase
    return p;
  endfunction

  // Word that ends a packet cut by a core reset, on the ports the design drives
  localparam int        CUT_END_NONE     = 0;
  localparam int        CUT_END_FCS      = 1;
  localparam int        CUT_END_ONES     = 2;
  localparam bit [31:0] CUT_FRAGMENT_END = 32'hFFFF_FFFF;

  // The complement of the FCS that the frame's bytes so far would need
  function automatic bit [31:0] cut_end_word(int kind, stream_packet p);
    byte unsigned data[$];
    if (kind == CUT_END_ONES)
      return CUT_FRAGMENT_END;
    foreach (p.words[i])
      for (int b = 0; b < 4; b++)
        data.push_back(p.words[i][8*b +: 8]);
    return ~crc32(data, 0, data.size());
  endfunction

  typedef enum int { EVENT_HEADER, EVENT_END } event_kind_t;

  class stream_event;
    event_kind_t  kind;
    longint       cycle;
    int           channel;
    stream_packet packet;
  endclass

  // --------------------------------------------------------------------------
  // Aggregate format
  // --------------------------------------------------------------------------

  function automatic int words_of(int length);
    return (length + 3) / 4;
  endfunction

  class aggregate;
    eth_frame  frames[$];
    bit [31:0] words[$];
    int        sub_position[$];

    function void add(eth_frame f);
      int n = f.data.size();
      frames.push_back(f);
      sub_position.push_back(words.size());
      words.push_back(n);
      for (int i = 0; i < n; i += 4) begin
        bit [31:0] w = 0;
        for (int b = 0; b < 4 && i + b < n; b++)
          w[8*b +: 8] = f.data[i+b];
        words.push_back(w);
      end
    endfunction

    function int bytes();
      return 4 * words.size();
    endfunction

    // Padding of the frame cut by a split at word o, 0 between frames
    function int cut_padding(int o);
      foreach (frames[j]) begin
        int p = sub_position[j];
        int n = frames[j].data.size();
        if (p < o && o < p + 1 + words_of(n))
          return 4 * words_of(n) - n;
      end
      return 0;
    endfunction

    // First sub-header at or after word o and before o + length, relative to o
    function int first_header(int o, int length);
      foreach (sub_position[j])
        if (sub_position[j] >= o && sub_position[j] < o + length)
          return sub_position[j] - o;
      return length;
    endfunction
  endclass

  function automatic int aggregate_growth(int length);
    return 4 + 4 * words_of(length);
  endfunction

  // --------------------------------------------------------------------------
  // Split
  // --------------------------------------------------------------------------

  function automatic longint floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q--;
    return q;
  endfunction

  class split_plan;
    int single_channel;   // -1 for two fragments
    int l0;
    int fill0;
    int fill1;
  endclass

  function automatic int end_symbol(int w, int b);
    return (w + b - 1) / b;
  endfunction

  // Fill words that make a fragment of w bytes on loading b end in symbol s
  function automatic int fill_words(int w, int b, int s);
    if (end_symbol(w, b) >= s)
      return 0;
    return int'(floor_div((s - 1) * b - w, 4)) + 1;
  endfunction

  function automatic split_plan plan_split(int a, int b0, int b1);
    split_plan plan = new;
    plan.fill0 = 0;
    plan.fill1 = 0;
    if (b0 == 0 && b1 == 0) begin
      plan.single_channel = 0;
      plan.l0 = a;
    end else if (b0 == 0) begin
      plan.single_channel = 1;
      plan.l0 = 0;
    end else if (b1 == 0) begin
      plan.single_channel = 0;
      plan.l0 = a;
    end else begin
      longint s     = floor_div(a + 16 + b0 + b1 - 1, b0 + b1);
      longint low   = a + 8 - s * b1;
      longint high  = s * b0 - 8;
      longint first = 4 * floor_div(low + 3, 4);
      longint last  = 4 * floor_div(high, 4);
      longint l0;
      int     e0;
      int     e1;
      int     latest;
      plan.single_channel = -1;
      if (first <= last) begin
        longint below = 4 * floor_div(floor_div(longint'(a) * b0, b0 + b1), 4);
        longint above = below + 4;
        longint d_below = longint'(a) * b0 - below * (b0 + b1);
        longint d_above = above * (b0 + b1) - longint'(a) * b0;
        l0 = (d_above < d_below) ? above : below;
        if (l0 < first)
          l0 = first;
        if (l0 > last)
          l0 = last;
      end else begin
        l0 = first - 4;
      end
      if (l0 < 0)
        l0 = 0;
      if (l0 > a)
        l0 = a;
      plan.l0 = int'(l0);
      e0 = end_symbol(8 + plan.l0, b0);
      e1 = end_symbol(8 + a - plan.l0, b1);
      latest = (e0 > e1) ? e0 : e1;
      plan.fill0 = fill_words(8 + plan.l0, b0, latest);
      plan.fill1 = fill_words(8 + a - plan.l0, b1, latest);
    end
    return plan;
  endfunction

  // --------------------------------------------------------------------------
  // Fragment headers
  // --------------------------------------------------------------------------

  class frag_header;
    int seq;
    int src;
    int dst;
    bit prio;
    bit restart;
    bit single;
    int agg_words;     // A / 4
    int offset;
    int length;
    int first;
    int pad;

    function void decode(bit [31:0] h0, bit [31:0] h1);
      seq       = h0[11:0];
      src       = h0[15:12];
      dst       = h0[19:16];
      prio      = h0[20];
      restart   = h0[21];
      single    = h0[22];
      agg_words = int'(h0[31:23]) + 1;
      offset    = h1[9:0];
      length    = h1[19:10];
      first     = h1[29:20];
      pad       = h1[31:30];
    endfunction

    function bit [31:0] word0();
      bit [31:0] w = 0;
      w[11:0]  = seq;
      w[15:12] = src;
      w[19:16] = dst;
      w[20]    = prio;
      w[21]    = restart;
      w[22]    = single;
      w[31:23] = agg_words - 1;
      return w;
    endfunction

    function bit [31:0] word1();
      bit [31:0] w = 0;
      w[9:0]   = offset;
      w[19:10] = length;
      w[29:20] = first;
      w[31:30] = pad;
      return w;
    endfunction

    function string describe();
      return $sformatf("seq %0d src %0d dst %0d prio %0d restart %0d single %0d A %0d words, offset %0d length %0d first %0d pad %0d",
                       seq, src, dst, prio, restart, single, agg_words, offset, length, first, pad);
    endfunction
  endclass

  class fragment;
    int        channel;
    int        src;
    int        seq;
    bit [31:0] words[$];
    longint    not_before;
    bit        force_send;
  endclass

  // Fragments of an aggregate for a given split; null where a channel gets none
  function automatic void build_fragments(aggregate agg, int seq, int src, int dst, bit prio,
                                          bit restart, int single_channel, int l0, int fill0,
                                          int fill1, output fragment f0, output fragment f1);
    frag_header h;
    int total = agg.words.size();
    int o = l0 / 4;
    f0 = null;
    f1 = null;
    for (int c = 0; c < 2; c++) begin
      fragment f;
      int first_word;
      int count;
      int fill;
      if (single_channel >= 0 && single_channel != c)
        continue;
      h = new;
      h.seq       = seq;
      h.src       = src;
      h.dst       = dst;
      h.prio      = prio;
      h.restart   = restart;
      h.single    = single_channel >= 0;
      h.agg_words = total;
      if (single_channel >= 0) begin
        first_word = 0;
        count      = total;
        h.pad      = 0;
        fill       = 0;
      end else begin
        first_word = (c == 0) ? 0 : o;
        count      = (c == 0) ? o : total - o;
        h.pad      = agg.cut_padding(o);
        fill       = (c == 0) ? fill0 : fill1;
      end
      h.offset = first_word;
      h.length = count;
      h.first  = agg.first_header(first_word, count);
      f = new;
      f.channel = c;
      f.src     = src;
      f.seq     = seq;
      f.words.push_back(h.word0());
      f.words.push_back(h.word1());
      for (int i = 0; i < count; i++)
        f.words.push_back(agg.words[first_word + i]);
      repeat (fill)
        f.words.push_back(32'd0);
      if (c == 0)
        f0 = f;
      else
        f1 = f;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  typedef enum int { REG_NONE, REG_RW, REG_RO, REG_COUNTER, REG_STATUS_WORD } reg_kind_t;

  localparam bit [31:0] STATUS_IDLE = (32'd64 << 16) | (32'd64 << 9) | 32'd256;

  // Metal revision A: ID ends in the revision, and a write to ID or STATUS
  // completes as done
  localparam bit [7:0]  METAL_REVISION  = 8'h00;
  localparam bit [7:0]  ID_WRITE_STATUS = RING_STATUS_OK;
  localparam bit [31:0] BLOCK_ID        = {24'h4C_4701, METAL_REVISION};

  class reg_model;
    bit [31:0] node_id;
    bit [31:0] agg_limits;
    bit [31:0] hold_time;
    bit [31:0] reorder_time;
    bit [31:0] mac_lo  [NODES];
    bit [31:0] mac_hi  [NODES];
    bit [31:0] loading [NODES];

    function new();
      reset();
    endfunction

    function void reset();
      node_id      = 0;
      agg_limits   = 32'h001F_0800;
      hold_time    = 32'h0000_0040;
      reorder_time = 32'h0000_0100;
      for (int i = 0; i < NODES; i++) begin
        mac_lo[i]  = 0;
        mac_hi[i]  = 0;
        loading[i] = 0;
      end
    endfunction

    function reg_kind_t kind(int address);
      if (address == REG_ID)
        return REG_RO;
      if (address == REG_STATUS)
        return REG_STATUS_WORD;
      if (address >= REG_NODE_ID && address <= REG_REORDER_TIME)
        return REG_RW;
      if (address >= REG_NODE_BASE && address < REG_NODE_BASE + 4 * nodes)
        return ((address & 3) == 3) ? REG_RO : REG_RW;
      if (address >= REG_COUNT_BASE && address < REG_COUNT_BASE + COUNTERS)
        return REG_COUNTER;
      return REG_NONE;
    endfunction

    // Ring status of an access
    function bit [7:0] status(int address, bit write);
      if (kind(address) == REG_NONE)
        return RING_STATUS_ERROR;
      if (write && (address == REG_ID || address == REG_STATUS))
        return ID_WRITE_STATUS;
      return RING_STATUS_OK;
    endfunction

    function bit [31:0] writable(int address);
      case (address)
        REG_NODE_ID:      return 32'h0000_000F;
        REG_AGG_LIMITS:   return 32'h001F_0FFF;
        REG_HOLD_TIME:    return 32'h0000_FFFF;
        REG_REORDER_TIME: return 32'h0000_FFFF;
        default: ;
      endcase
      if (kind(address) == REG_RW)
        case (address & 3)
          0:       return 32'hFFFF_FFFF;
          1:       return 32'h8000_FFFF;
          default: return 32'h03FF_03FF;
        endcase
      return 0;
    endfunction

    // Value of an RW or RO word; counters and STATUS are not held here
    function bit [31:0] value(int address);
      int entry = (address - REG_NODE_BASE) / 4;
      case (address)
        REG_ID:           return BLOCK_ID;
        REG_NODE_ID:      return node_id;
        REG_AGG_LIMITS:   return agg_limits;
        REG_HOLD_TIME:    return hold_time;
        REG_REORDER_TIME: return reorder_time;
        default: ;
      endcase
      if (kind(address) == REG_RW || kind(address) == REG_RO)
        case (address & 3)
          0:       return mac_lo[entry];
          1:       return mac_hi[entry];
          2:       return loading[entry];
          default: return 0;
        endcase
      return 0;
    endfunction

    function void write(int address, bit [31:0] data);
      int entry = (address - REG_NODE_BASE) / 4;
      bit [31:0] d = data & writable(address);
      case (address)
        REG_NODE_ID:      node_id = d;
        REG_AGG_LIMITS:   agg_limits = d;
        REG_HOLD_TIME:    hold_time = d;
        REG_REORDER_TIME: reorder_time = d;
        default:
          if (kind(address) == REG_RW)
            case (address & 3)
              0:       mac_lo[entry] = d;
              1:       mac_hi[entry] = d;
              default: loading[entry] = d;
            endcase
      endcase
    endfunction

    function int byte_limit();
      int raw = agg_limits[11:0];
      if (raw < 68)
        return 68;
      if (raw > 2048)
        return 2048;
      return raw;
    endfunction

    function int frame_limit();
      int raw = agg_limits[20:16];
      return (raw == 0) ? 1 : raw;
    endfunction

    function bit entry_valid(int i);
      return mac_hi[i][31];
    endfunction

    function bit [47:0] entry_mac(int i);
      return {mac_hi[i][15:0], mac_lo[i]};
    endfunction

    function int b0(int i);
      return loading[i][9:0];
    endfunction

    function int b1(int i);
      return loading[i][25:16];
    endfunction

    function int lookup(bit [47:0] mac);
      for (int i = 0; i < nodes; i++)
        if (entry_valid(i) && entry_mac(i) == mac)
          return i;
      return -1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Transmit model and scoreboard
  // --------------------------------------------------------------------------

  typedef enum int { TX_ACCEPT, TX_DROP_LENGTH, TX_DROP_NO_MATCH, TX_DROP_NO_LOADING } tx_verdict_t;

  class tx_entry;
    eth_frame frame;
    longint   accepted;
  endclass

  class agg_record;
    int        src;
    int        dst;
    int        prio;
    int        seq;
    bit        restart;
    int        single_channel;
    int        b0;
    int        b1;
    int        bytes;
    int        l0;
    int        fill0;
    int        fill1;
    int        frame_tags[$];
    int        frame_lengths[$];
    longint    first_accepted;
    longint    last_accepted;
    longint    start;
    longint    finish;
    longint    offered [2];
    longint    done [2];
  endclass

  class tx_model;
    reg_model  regs;
    tx_entry   pending [QUEUES][$];
    int        seq_next [NODES];
    bit        restart_on [NODES];
    agg_record seen[$];
    stream_packet waiting [2][$];

    int        candidates;
    int        no_match;
    int        no_loading;
    int        bad_length;
    int        skipped;
    int        aggregates;
    bit        check_start_together;
    bit        check_same_cycle;
    longint    last_finish;

    function new(reg_model r);
      regs = r;
      core_reset();
    endfunction

    function void core_reset();
      for (int q = 0; q < QUEUES; q++)
        pending[q].delete();
      for (int n = 0; n < NODES; n++) begin
        seq_next[n]   = 0;
        restart_on[n] = 1;
      end
      waiting[0].delete();
      waiting[1].delete();
      last_finish = -1;
      candidates = 0;
      no_match   = 0;
      no_loading = 0;
      bad_length = 0;
      skipped    = 0;
      aggregates = 0;
    endfunction

    function void clear_counts();
      candidates = 0;
      no_match   = 0;
      no_loading = 0;
      bad_length = 0;
      skipped    = 0;
      aggregates = 0;
    endfunction

    function void entry_written(int node);
      seq_next[node]   = 0;
      restart_on[node] = 1;
    endfunction

    function tx_verdict_t classify(eth_frame f, output int node);
      int n = f.length();
      node = -1;
      if (n < FRAME_MIN || n > (f.is_tagged() ? FRAME_MAX_TAGGED : FRAME_MAX))
        return TX_DROP_LENGTH;
      node = regs.lookup(f.destination());
      if (node < 0)
        return TX_DROP_NO_MATCH;
      if (regs.b0(node) + regs.b1(node) == 0)
        return TX_DROP_NO_LOADING;
      return TX_ACCEPT;
    endfunction

    // A frame completed on s_axis at the given cycle
    bit verbose;

    function void frame_in(eth_frame f, longint cycle);
      int node;
      tx_entry e;
      if (verbose)
        $display("model: s_axis %s at %0d", f.describe(), cycle);
      case (classify(f, node))
        TX_DROP_LENGTH:     bad_length++;
        TX_DROP_NO_MATCH:   no_match++;
        TX_DROP_NO_LOADING: no_loading++;
        default: begin
          e = new;
          e.frame = f;
          e.accepted = cycle;
          pending[2 * node + (f.high() ? 1 : 0)].push_back(e);
          candidates++;
        end
      endcase
    endfunction

    function int outstanding();
      int total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += pending[q].size();
      return total;
    endfunction

    // A fragment completed on bbN_tx
    function void fragment_out(stream_packet p);
      waiting[p.channel].push_back(p);
    endfunction

    // Pairs fragments in the order the aggregates were sent. busy_since[c] is the
    // first cycle of a fragment still in progress on channel c, or -1.
    function void pair(longint busy_since[2]);
      forever begin
        stream_packet a;
        stream_packet b;
        frag_header ha = new;
        int c;
        if (waiting[0].size() == 0 && waiting[1].size() == 0)
          return;
        if (waiting[0].size() > 0 && waiting[1].size() > 0)
          c = (waiting[1][0].offered < waiting[0][0].offered) ? 1 : 0;
        else
          c = (waiting[0].size() > 0) ? 0 : 1;
        a = waiting[c][0];
        if (a.words.size() < 2) begin
          fail($sformatf("channel %0d fragment of %0d words", c, a.words.size()));
          void'(waiting[c].pop_front());
          continue;
        end
        ha.decode(a.words[0], a.words[1]);
        if (ha.single) begin
          if (waiting[1-c].size() == 0 && busy_since[1-c] >= 0 && busy_since[1-c] < a.offered)
            return;
          void'(waiting[c].pop_front());
          if (c == 0)
            check(a, null);
          else
            check(null, a);
          continue;
        end
        if (waiting[1-c].size() == 0)
          return;
        b = waiting[1-c][0];
        void'(waiting[0].pop_front());
        void'(waiting[1].pop_front());
        if (c == 0)
          check(a, b);
        else
          check(b, a);
      end
    endfunction

    function void check(stream_packet p0, stream_packet p1);
      frag_header h0 = new;
      frag_header h1 = new;
      frag_header h;
      stream_packet ps[2];
      bit [31:0] payload[$];
      agg_record r = new;
      split_plan plan;
      int node;
      int queue;
      int b0;
      int b1;
      int total;
      int single_channel;
      int i;
      string where;

      ps[0] = p0;
      ps[1] = p1;
      if (p0 != null)
        h0.decode(p0.words[0], p0.words[1]);
      if (p1 != null)
        h1.decode(p1.words[0], p1.words[1]);
      h = (p0 != null) ? h0 : h1;
      where = $sformatf("aggregate seq %0d dst %0d", h.seq, h.dst);

      // Pair agreement
      if (p0 != null && p1 != null) begin
        if (p0.words[0] != p1.words[0])
          fail($sformatf("%s: header word 0 differs between channels (0x%08h, 0x%08h)",
                         where, p0.words[0], p1.words[0]));
        if (h0.single || h1.single)
          fail($sformatf("%s: single flag on a fragment pair", where));
        if (check_start_together && (p0.offered > p1.offered + 7 || p1.offered > p0.offered + 7))
          fail($sformatf("%s: fragments start at cycles %0d and %0d", where, p0.offered, p1.offered));
      end

      // A pair starts in one cycle, after every word of the aggregates before it
      if (p0 != null && p1 != null && check_same_cycle) begin
        if (p0.offered != p1.offered)
          fail($sformatf("%s: header word 0 first offered at cycle %0d on bb0_tx and %0d on bb1_tx",
                         where, p0.offered, p1.offered));
        if (p0.offered <= last_finish || p1.offered <= last_finish)
          fail($sformatf("%s: header word 0 offered at cycles %0d and %0d, the previous aggregate's last word moved at %0d",
                         where, p0.offered, p1.offered, last_finish));
      end
      for (int c = 0; c < 2; c++) begin
        r.offered[c] = (ps[c] != null) ? ps[c].offered : -1;
        r.done[c]    = (ps[c] != null) ? ps[c].done : -1;
        if (r.done[c] > last_finish)
          last_finish = r.done[c];
      end

      node  = h.dst;
      queue = 2 * node + h.prio;
      total = h.agg_words;
      b0    = regs.b0(node);
      b1    = regs.b1(node);
      plan  = plan_split(4 * total, b0, b1);

      // Channels and single flag
      single_channel = (p0 != null && p1 != null) ? -1 : (p0 != null ? 0 : 1);
      if (single_channel != plan.single_channel)
        fail($sformatf("%s: sent %s, loadings b0 %0d b1 %0d call for %s", where,
                       single_channel < 0 ? "as a pair" : $sformatf("single on channel %0d", single_channel),
                       b0, b1,
                       plan.single_channel < 0 ? "a pair" : $sformatf("single on channel %0d", plan.single_channel)));

      // Header fields
      expect_equal(h.src, regs.node_id[3:0], {where, ": src"});
      if (node >= nodes)
        fail($sformatf("%s: destination beyond the node table", where));
      else begin
        expect_equal(h.seq, seq_next[node], {where, ": sequence number"});
        expect_equal(h.restart, restart_on[node] && seq_next[node] <= 7, {where, ": restart flag"});
        seq_next[node] = (seq_next[node] + 1) % 4096;
        if (seq_next[node] > 7 || seq_next[node] == 0)
          restart_on[node] = 0;
      end

      // Fragment structure and payload
      for (int c = 0; c < 2; c++) begin
        frag_header hc;
        int fill;
        if (ps[c] == null)
          continue;
        hc = (c == 0) ? h0 : h1;
        fill = ps[c].words.size() - 2 - hc.length;
        if (fill < 0) begin
          fail($sformatf("%s: channel %0d fragment has %0d words for length %0d", where, c,
                         ps[c].words.size(), hc.length));
          return;
        end
        for (int k = 0; k < fill; k++)
          if (ps[c].words[2 + hc.length + k] != 0)
            fail($sformatf("%s: channel %0d fill word %0d is 0x%08h", where, c, k,
                           ps[c].words[2 + hc.length + k]));
        if (single_channel < 0) begin
          int want_fill = (c == 0) ? plan.fill0 : plan.fill1;
          expect_equal(fill, want_fill, $sformatf("%s: channel %0d fill words", where, c));
        end else
          expect_equal(fill, 0, $sformatf("%s: fill words of a single fragment", where));
        if (c == 0) r.fill0 = fill;
        else        r.fill1 = fill;
      end

      if (single_channel < 0) begin
        expect_equal(h0.offset, 0, {where, ": channel 0 offset"});
        expect_equal(h1.offset, h0.length, {where, ": channel 1 offset"});
        expect_equal(h0.length + h1.length, total, {where, ": fragment lengths"});
        expect_equal(4 * h0.length, plan.l0, $sformatf("%s: L0 for A %0d b0 %0d b1 %0d", where, 4 * total, b0, b1));
        for (int k = 0; k < h0.length && 2 + k < p0.words.size(); k++)
          payload.push_back(p0.words[2 + k]);
        for (int k = 0; k < h1.length && 2 + k < p1.words.size(); k++)
          payload.push_back(p1.words[2 + k]);
        if (b0 > 0 && b1 > 0)
          expect_equal(end_symbol(8 + 4 * h0.length + 4 * r.fill0, b0),
                       end_symbol(8 + 4 * h1.length + 4 * r.fill1, b1), {where, ": end symbols"});
      end else begin
        expect_equal(h.offset, 0, {where, ": single offset"});
        expect_equal(h.length, total, {where, ": single length"});
        for (int k = 0; k < h.length && 2 + k < ps[single_channel].words.size(); k++)
          payload.push_back(ps[single_channel].words[2 + k]);
      end
      if (payload.size() != total) begin
        fail($sformatf("%s: payload of %0d words, aggregate length %0d", where, payload.size(), total));
        return;
      end

      // Sub-headers, frames and padding
      r.src            = h.src;
      r.dst            = node;
      r.b0             = b0;
      r.b1             = b1;
      r.prio           = h.prio;
      r.seq            = h.seq;
      r.restart        = h.restart;
      r.single_channel = single_channel;
      r.bytes          = 4 * total;
      r.l0             = (single_channel < 0) ? 4 * h0.length : -1;
      r.start          = (p0 != null) ? p0.offered : p1.offered;
      r.finish         = (p0 != null) ? p0.done : p1.done;
      if (p1 != null)
        if (p1.done > r.finish)
          r.finish = p1.done;
      begin
        aggregate rebuilt = new;
        i = 0;
        while (i < total) begin
          int n = payload[i][10:0];
          eth_frame f = new;
          if (payload[i][31:11] != 0)
            fail($sformatf("%s: sub-header 0x%08h has bits above 10 set", where, payload[i]));
          if (n < FRAME_MIN || n > FRAME_MAX_TAGGED || i + 1 + words_of(n) > total) begin
            fail($sformatf("%s: sub-header 0x%08h at word %0d is malformed", where, payload[i], i));
            return;
          end
          for (int b = 0; b < 4 * words_of(n); b++) begin
            byte unsigned v = payload[i + 1 + b / 4][8 * (b % 4) +: 8];
            if (b < n)
              f.data.push_back(v);
            else if (v != 0)
              fail($sformatf("%s: padding byte %0d of a %0d-byte frame is 0x%02h", where, b, n, v));
          end
          rebuilt.add(f);
          i += 1 + words_of(n);
          if (queue >= QUEUES)
            continue;
          begin
            int k = -1;
            for (int j = 0; j < pending[queue].size(); j++)
              if (pending[queue][j].frame.same(f)) begin
                k = j;
                break;
              end
            if (k < 0)
              fail($sformatf("%s: %s not queued for node %0d class %0d", where, f.describe(), node, h.prio));
            else begin
              tx_entry e;
              repeat (k) begin
                skipped++;
                void'(pending[queue].pop_front());
              end
              e = pending[queue].pop_front();
              if (r.frame_tags.size() == 0)
                r.first_accepted = e.accepted;
              r.last_accepted = e.accepted;
              r.frame_tags.push_back(f.tag());
              r.frame_lengths.push_back(f.length());
              if (f.high() != h.prio)
                fail($sformatf("%s: %s sent in class %0d", where, f.describe(), h.prio));
            end
          end
        end
        if (rebuilt.frames.size() > regs.frame_limit())
          fail($sformatf("%s: %0d frames, frame limit %0d", where, rebuilt.frames.size(), regs.frame_limit()));
        // A lone frame above the byte limit opens an aggregate of its own
        if (4 * total > regs.byte_limit() && rebuilt.frames.size() > 1)
          fail($sformatf("%s: %0d bytes, byte limit %0d", where, 4 * total, regs.byte_limit()));
        if (single_channel < 0) begin
          expect_equal(h0.first, h0.length == 0 ? 0 : rebuilt.first_header(0, h0.length), {where, ": channel 0 first"});
          expect_equal(h1.first, rebuilt.first_header(h0.length, h1.length), {where, ": channel 1 first"});
          expect_equal(h0.pad, rebuilt.cut_padding(h0.length), {where, ": channel 0 pad"});
          expect_equal(h1.pad, rebuilt.cut_padding(h0.length), {where, ": channel 1 pad"});
        end else begin
          expect_equal(h.first, 0, {where, ": single first"});
          expect_equal(h.pad, 0, {where, ": single pad"});
        end
      end
      aggregates++;
      seen.push_back(r);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Receive model
  // --------------------------------------------------------------------------

  class rx_held;
    int        src;
    int        seq;
    int        channel;
    bit        single;
    int        offset;
    int        length;
    bit        done;
    bit        cut;
    bit [31:0] payload[$];
  endclass

  class rx_window;
    bit     synced;
    int     base;
    rx_held slot[16];         // index 2 * (seq mod 8) + channel
    bit     timer_on;
    longint timer_start;
    longint last_skip;

    function new();
      clear();
      last_skip = -100000;
    endfunction

    function void clear();
      synced   = 0;
      base     = 0;
      timer_on = 0;
      foreach (slot[i])
        slot[i] = null;
    endfunction

    function bit holds_any();
      foreach (slot[i])
        if (slot[i] != null)
          return 1;
      return 0;
    endfunction
  endclass

  class rx_model;
    reg_model regs;
    rx_window win [SOURCES];
    rx_held   current [2];
    eth_frame expected [SOURCES][$];
    bit       deferred [2];
    bit [31:0] deferred_word0 [2];
    bit [31:0] deferred_word1 [2];

    int fragments;
    int rejected;
    int timeouts;
    int frames;
    int bad_fcs;
    int aggregates;
    bit verbose;

    // Sequence numbers released and skipped, for the directed tests
    int released [SOURCES][$];
    int skipped  [SOURCES][$];

    function new(reg_model r);
      regs = r;
      for (int s = 0; s < SOURCES; s++)
        win[s] = new;
      core_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < SOURCES; s++) begin
        win[s].clear();
        expected[s].delete();
        released[s].delete();
        skipped[s].delete();
      end
      current[0] = null;
      current[1] = null;
      deferred[0] = 0;
      deferred[1] = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      fragments  = 0;
      rejected   = 0;
      timeouts   = 0;
      frames     = 0;
      bad_fcs    = 0;
      aggregates = 0;
    endfunction

    function int timeout_cycles();
      return 16 * int'(regs.reorder_time[15:0]);
    endfunction

    function int distance(int seq, int base);
      return (seq - base + 4096) % 4096;
    endfunction

    // Lowest sequence number still to be released, for pacing a peer
    function bit in_reach(int src, int seq, int margin, longint cycle, int settle);
      rx_window w = win[src];
      if (!w.synced)
        return 0;
      if (cycle < w.last_skip + settle)
        return 0;
      return distance(seq, w.base) < WINDOW - margin;
    endfunction

    // The base counts as complete for the timer once both fragments, or a single
    // one, are held, even while their payload is still arriving
    function bit base_held(int src);
      rx_window w = win[src];
      int k = 2 * (w.base % 8);
      if (w.slot[k] != null)
        if (w.slot[k].single)
          return 1;
      if (w.slot[k + 1] != null)
        if (w.slot[k + 1].single)
          return 1;
      return w.slot[k] != null && w.slot[k + 1] != null;
    endfunction

    function void update_timer(int src, longint cycle);
      rx_window w = win[src];
      if (w.holds_any() && !base_held(src)) begin
        if (!w.timer_on) begin
          w.timer_on = 1;
          w.timer_start = cycle;
        end
      end else
        w.timer_on = 0;
    endfunction

    function void discard(int src, int index);
      rx_window w = win[src];
      w.slot[index] = null;
    endfunction

    function void advance_base(int src, longint cycle);
      rx_window w = win[src];
      w.base = (w.base + 1) % 4096;
      w.timer_on = 0;
      update_timer(src, cycle);
    endfunction

    function void try_release(int src, longint cycle);
      rx_window w = win[src];
      forever begin
        int k = 2 * (w.base % 8);
        rx_held a = w.slot[k];
        rx_held b = w.slot[k + 1];
        bit a_done = 0;
        bit b_done = 0;
        bit a_single = 0;
        bit b_single = 0;
        bit a_cut = 0;
        bit b_cut = 0;
        bit cut;
        bit [31:0] words[$];
        // Handles are tested on their own lines because one simulator evaluates
        // every operand of && even after a null
        if (a != null) begin
          a_done = a.done;
          a_single = a.single;
          a_cut = a.cut;
        end
        if (b != null) begin
          b_done = b.done;
          b_single = b.single;
          b_cut = b.cut;
        end
        if (a_done && a_single) begin
          words = a.payload;
          cut = a_cut;
        end else if (b_done && b_single) begin
          words = b.payload;
          cut = b_cut;
        end else if (a_done && b_done) begin
          cut = a_cut || b_cut;
          if (b.offset < a.offset) begin
            words = b.payload;
            foreach (a.payload[i]) words.push_back(a.payload[i]);
          end else begin
            words = a.payload;
            foreach (b.payload[i]) words.push_back(b.payload[i]);
          end
        end else
          return;
        if (verbose)
          $display("model: release src %0d seq %0d at %0d", src, w.base, cycle);
        w.slot[k] = null;
        w.slot[k + 1] = null;
        released[src].push_back(w.base);
        if (cut) begin
          aggregates++;
          bad_fcs++;
        end else
          deaggregate(src, words);
        advance_base(src, cycle);
      end
    endfunction

    function void deaggregate(int src, bit [31:0] words[$]);
      int i = 0;
      int total = words.size();
      aggregates++;
      while (i < total) begin
        int n = words[i][10:0];
        eth_frame f;
        if (n < 64 || n > 1522 || i + 1 + words_of(n) > total) begin
          bad_fcs++;
          return;
        end
        f = new;
        f.source = src;
        for (int b = 0; b < n; b++)
          f.data.push_back(words[i + 1 + b / 4][8 * (b % 4) +: 8]);
        if (f.fcs_good()) begin
          frames++;
          expected[src].push_back(f);
        end else
          bad_fcs++;
        i += 1 + words_of(n);
      end
    endfunction

    // Reorder timers up to the given cycle
    function void advance(longint cycle);
      for (int s = 0; s < SOURCES; s++) begin
        rx_window w = win[s];
        while (w.timer_on && cycle >= w.timer_start + timeout_cycles()) begin
          longint fire = w.timer_start + timeout_cycles();
          int k = 2 * (w.base % 8);
          if (verbose)
            $display("model: timeout src %0d seq %0d at %0d", s, w.base, fire);
          w.slot[k] = null;
          w.slot[k + 1] = null;
          skipped[s].push_back(w.base);
          timeouts++;
          w.last_skip = fire;
          advance_base(s, fire);
          try_release(s, fire);
        end
      end
    endfunction

    function bit receiving(rx_window w);
      foreach (w.slot[i])
        if (w.slot[i] != null)
          if (!w.slot[i].done)
            return 1;
      return 0;
    endfunction

    function bit header(int channel, longint cycle, bit [31:0] word0, bit [31:0] word1,
                        bit may_wait = 1);
      frag_header h = new;
      rx_window w;
      int d;
      bit accept;
      advance(cycle);
      h.decode(word0, word1);
      w = win[h.src];
      current[channel] = null;
      d = distance(h.seq, w.base);
      if (h.src >= nodes) begin
        accept = 0;
      end else if (!w.synced) begin
        w.synced = 1;
        w.base = h.seq;
        accept = 1;
      end else if (d < WINDOW) begin
        accept = w.slot[2 * (h.seq % 8) + channel] == null;
      end else if (d >= 4096 - WINDOW) begin
        accept = 0;
      end else if (h.restart || !w.holds_any()) begin
        // A re-base waits until the fragments still arriving in the old window end
        if (may_wait && receiving(w)) begin
          if (verbose)
            $display("model: channel %0d waits to re-base with %s at %0d", channel, h.describe(), cycle);
          current[channel] = null;
          deferred[channel] = 1;
          deferred_word0[channel] = word0;
          deferred_word1[channel] = word1;
          return 1;
        end
        foreach (w.slot[i])
          w.slot[i] = null;
        w.base = h.seq;
        w.timer_on = 0;
        accept = 1;
      end else
        accept = 0;
      if (verbose)
        $display("model: channel %0d %s %s at %0d", channel, accept ? "accepts" : "rejects", h.describe(), cycle);
      if (!accept) begin
        rejected++;
        return 0;
      end
      fragments++;
      begin
        rx_held f = new;
        f.src     = h.src;
        f.seq     = h.seq;
        f.channel = channel;
        f.single  = h.single;
        f.offset  = h.offset;
        f.length  = (h.length > 512) ? 512 : h.length;
        f.done    = 0;
        f.cut     = 0;
        w.slot[2 * (h.seq % 8) + channel] = f;
        current[channel] = f;
      end
      update_timer(h.src, cycle);
      return 1;
    endfunction

    function void fragment_end(int channel, longint cycle, stream_packet p);
      rx_held f;
      rx_window w;
      advance(cycle);
      if (deferred[channel]) begin
        deferred[channel] = 0;
        void'(header(channel, cycle, deferred_word0[channel], deferred_word1[channel], 0));
      end
      f = current[channel];
      current[channel] = null;
      if (f != null) begin
        w = win[f.src];
        if (w.slot[2 * (f.seq % 8) + channel] == f) begin
          for (int i = 0; i < f.length && 2 + i < p.words.size(); i++)
            f.payload.push_back(p.words[2 + i]);
          // A fragment that ends before its announced payload still completes
          // its aggregate, which is then discarded whole
          f.cut = p.words.size() < 2 + f.length;
          f.done = 1;
          try_release(f.src, cycle);
        end
      end
      if (deferred[1 - channel]) begin
        frag_header h = new;
        h.decode(deferred_word0[1 - channel], deferred_word1[1 - channel]);
        if (!receiving(win[h.src])) begin
          deferred[1 - channel] = 0;
          void'(header(1 - channel, cycle, deferred_word0[1 - channel], deferred_word1[1 - channel], 0));
        end
      end
    endfunction

    // Matches a frame from m_axis against the head of each source's queue
    function bit frame_out(eth_frame f, output int src);
      for (int s = 0; s < SOURCES; s++)
        if (expected[s].size() > 0)
          if (expected[s][0].same(f)) begin
            void'(expected[s].pop_front());
            src = s;
            return 1;
          end
      src = -1;
      return 0;
    endfunction

    function int outstanding();
      int total = 0;
      for (int s = 0; s < SOURCES; s++)
        total += expected[s].size();
      return total;
    endfunction

    function bit idle();
      for (int s = 0; s < SOURCES; s++)
        if (win[s].holds_any())
          return 0;
      return current[0] == null && current[1] == null;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register ring frames
  // --------------------------------------------------------------------------

  class ring_txn;
    byte unsigned sent[$];
    byte unsigned got[$];
    bit           done;
    bit           lost;
    int           gap_before = 1;
    longint       start;

    function bit selected();
      return sent.size() >= RING_FRAME_BYTES && sent[0] == 0;
    endfunction

    function bit is_read();
      return sent.size() > 1 && sent[1][0] == 1'b0;
    endfunction

    function bit [7:0] status();
      return got[8];
    endfunction

    function bit [31:0] read_data();
      return {got[7], got[6], got[5], got[4]};
    endfunction
  endclass

  function automatic ring_txn ring_frame(int hop, bit write, int address, bit [31:0] data);
    ring_txn t = new;
    t.sent.push_back(hop[7:0]);
    t.sent.push_back({7'd0, write});
    t.sent.push_back(address[7:0]);
    t.sent.push_back(address[15:8]);
    t.sent.push_back(data[7:0]);
    t.sent.push_back(data[15:8]);
    t.sent.push_back(data[23:16]);
    t.sent.push_back(data[31:24]);
    t.sent.push_back(RING_STATUS_NONE);
    return t;
  endfunction

  // --------------------------------------------------------------------------
  // Peer transmitter, the far end of the bonded link
  // --------------------------------------------------------------------------

  class peer_node;
    int src;
    int seq;
    bit restart_on;
    int b0;
    int b1;

    function new(int id, int first_seq, int loading0, int loading1);
      src        = id;
      seq        = first_seq;
      restart_on = 0;
      b0         = loading0;
      b1         = loading1;
    endfunction

    function void restart();
      seq = 0;
      restart_on = 1;
    endfunction

    function bit restart_flag();
      return restart_on && seq <= 7;
    endfunction

    function void next_seq();
      seq = (seq + 1) % 4096;
      if (seq > 7 || seq == 0)
        restart_on = 0;
    endfunction

    // Fragments split as the specification's sender does
    function void send(aggregate agg, int dst, bit prio, output fragment f0, output fragment f1);
      split_plan plan = plan_split(agg.bytes(), b0, b1);
      build_fragments(agg, seq, src, dst, prio, restart_flag(), plan.single_channel, plan.l0,
                      plan.fill0, plan.fill1, f0, f1);
      next_seq();
    endfunction

    // Fragments cut at word o, for sweeping the cut position
    function void send_cut(aggregate agg, int dst, bit prio, int o, int fill0, int fill1,
                           output fragment f0, output fragment f1);
      build_fragments(agg, seq, src, dst, prio, restart_flag(), -1, 4 * o, fill0, fill1, f0, f1);
      next_seq();
    endfunction
  endclass

endpackage
