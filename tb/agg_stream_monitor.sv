// ============================================================================
// agg_stream_monitor.sv : stream protocol checks and packet capture
// ============================================================================

module agg_stream_monitor #(
  parameter string NAME         = "stream",
  parameter int    CHANNEL      = 0,
  parameter bit    DUT_VALID    = 1'b1,   // the design drives valid and data
  parameter bit    DUT_READY    = 1'b0,   // the design drives ready
  parameter bit    READY_ALWAYS = 1'b0,   // ready must stay high outside reset
  parameter bit    KEEP         = 1'b0,   // AXI4-Stream byte enables
  parameter bit    NO_BUBBLE    = 1'b0,   // no idle cycle inside a packet while ready is high
  parameter bit    EVENTS       = 1'b0,   // header and end events for the receive model
  parameter bit    CUT_RESUMES  = 1'b0,   // the source finishes a packet cut by a core reset
  parameter int    CUT_END      = 0       // word that the design sends to end a packet cut by a core reset
) (
  input  logic        clk,
  input  logic        in_reset,
  input  longint      cycle,
  input  logic [31:0] data,
  input  logic [3:0]  keep,
  input  logic        last,
  input  logic        valid,
  input  logic        ready
);

  import agg_model::*;

  stream_packet packets[$];
  stream_packet cut_packets[$];
  stream_event  events[$];
  longint       beats;
  longint       busy_since = -1;
  int           longest_gap;

  stream_packet current;
  bit           open;
  int           gap;
  bit           stalled;
  bit           moved_inside;
  logic         ready_before;
  logic [31:0]  data_before;
  logic [3:0]   keep_before;
  logic         last_before;
  bit           after_reset;
  int           since_reset;
  bit           discarding;
  stream_packet cut;

  function automatic void add_event(event_kind_t kind, stream_packet p);
    stream_event e = new;
    e.kind    = kind;
    e.cycle   = cycle;
    e.channel = CHANNEL;
    e.packet  = p;
    events.push_back(e);
  endfunction

  always @(posedge clk) begin
    bit        hold;
    bit [31:0] want;

    if (in_reset) begin
      if (DUT_VALID && valid === 1'b1)
        fail($sformatf("%s: valid high during core reset", NAME));
      if (DUT_READY && ready === 1'b1)
        fail($sformatf("%s: ready high during core reset", NAME));
      if (open && CUT_RESUMES)
        if (current.words.size() > 0)
          discarding = 1;
      if (open && CUT_END != CUT_END_NONE)
        if (current.words.size() > 0)
          cut = current;
      open         = 0;
      current      = null;
      busy_since   = -1;
      stalled      = 0;
      moved_inside = 0;
      after_reset  = 1;
      since_reset  = 0;
    end else begin

      // Source rules
      if (DUT_VALID && stalled) begin
        if (valid !== 1'b1)
          fail($sformatf("%s: valid withdrawn before the word was taken", NAME));
        else if (data !== data_before || last !== last_before || (KEEP && keep !== keep_before))
          fail($sformatf("%s: word changed while waiting", NAME));
      end
      if (DUT_VALID && valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("%s: valid unknown", NAME));
      if (DUT_READY && ready !== 1'b0 && ready !== 1'b1)
        fail($sformatf("%s: ready unknown", NAME));
      // Registered ready rises one cycle after the reset ends
      if (READY_ALWAYS && ready !== 1'b1 && !after_reset)
        fail($sformatf("%s: ready low outside reset", NAME));
      after_reset = 0;

      // The end word is offered when the ready outputs rise
      if (DUT_VALID && cut != null && since_reset == 1 && valid !== 1'b1)
        fail($sformatf("%s: end word of the packet cut by the core reset not offered one cycle after the reset", NAME));
      if (since_reset < 2)
        since_reset++;

      // End word of a packet cut by the reset, before any other transfer
      hold = 0;
      if (cut != null) begin
        hold = 1;
        if (valid === 1'b1 && ready === 1'b1) begin
          want = cut_end_word(CUT_END, cut);
          if (data === want && last === 1'b1 && (!KEEP || keep === 4'b1111)) begin
            beats++;
            cut.words.push_back(data);
            cut.done      = cycle;
            cut.last_keep = keep;
            cut_packets.push_back(cut);
          end else begin
            fail($sformatf("%s: packet cut by the core reset after %0d words continues with data 0x%08h last %0b%s, expected the end word 0x%08h with last",
                           NAME, cut.words.size(), data, last, KEEP ? $sformatf(" keep 0x%0h", keep) : "", want));
            hold = 0;
          end
          cut = null;
        end
      end

      // Rest of a packet cut by the reset, which the design discards
      if (discarding) begin
        if (valid === 1'b1 && ready === 1'b1 && last === 1'b1)
          discarding = 0;
      end else if (!hold) begin
        if (NO_BUBBLE && moved_inside && ready_before === 1'b1 && ready === 1'b1 && valid !== 1'b1)
          fail($sformatf("%s: idle cycle inside a frame while ready is high", NAME));

        // Capture
        if (valid === 1'b1 && !open) begin
          open = 1;
          current = new;
          current.channel = CHANNEL;
          current.offered = cycle;
          busy_since = cycle;
          gap = 0;
        end
        moved_inside = 0;
        if (valid === 1'b1 && ready === 1'b1) begin
          beats++;
          if (KEEP && last !== 1'b1 && keep !== 4'b1111)
            fail($sformatf("%s: tkeep 0x%0h before the last beat", NAME, keep));
          if (KEEP && last === 1'b1 && !(keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
            fail($sformatf("%s: tkeep 0x%0h on the last beat", NAME, keep));
          current.words.push_back(data);
          if (current.words.size() == 1)
            current.first = cycle;
          if (current.words.size() == 2) begin
            current.second = cycle;
            if (EVENTS)
              add_event(EVENT_HEADER, current);
          end
          if (last === 1'b1) begin
            current.done      = cycle;
            current.last_keep = keep;
            if (EVENTS)
              add_event(EVENT_END, current);
            packets.push_back(current);
            open       = 0;
            current    = null;
            busy_since = -1;
          end else
            moved_inside = 1;
        end else if (open) begin
          if (current.words.size() > 0) begin
            gap++;
            if (gap > current.longest_gap)
              current.longest_gap = gap;
            if (gap > longest_gap)
              longest_gap = gap;
          end
        end
        if (valid === 1'b1 && ready === 1'b1)
          gap = 0;
      end

      stalled      = valid === 1'b1 && ready !== 1'b1;
      ready_before = ready;
      data_before  = data;
      keep_before  = keep;
      last_before  = last;
    end
  end

endmodule
