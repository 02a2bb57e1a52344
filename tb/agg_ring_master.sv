// ============================================================================
// agg_ring_master.sv : register ring master and pass-through checker
// ============================================================================

module agg_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] in_data,
  output logic       in_valid,
  input  logic [7:0] out_data,
  input  logic       out_valid
);

  import lingcod_agg_pkg::*;
  import agg_model::*;

  ring_txn      queue[$];
  longint       rcycle;
  int           frames_lost;
  longint       reset_end;
  bit           was_in_reset = 1'b1;

  // Bytes in the node, by the ring cycle they entered
  ring_txn      entered_txn   [16];
  int           entered_pos   [16];
  bit           entered_alive [16];

  // What the wires carry for the next edge
  ring_txn      sending;
  int           send_pos;
  int           idle_run = 8;

  // Copy of the ring reset synchronizer
  logic         sync1;
  logic         sync2;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end

  initial begin
    in_data  = '0;
    in_valid = 1'b0;
  end

  function automatic bit idle();
    return queue.size() == 0 && sending == null;
  endfunction

  task automatic transact(ring_txn t);
    queue.push_back(t);
    while (!t.done && !t.lost)
      @(posedge ring_clk);
  endtask

  always @(posedge ring_clk) begin
    bit           in_reset;
    bit           next_ok;
    int           slot_out;
    int           slot_in;
    ring_txn      t;
    int           pos;
    byte unsigned want;
    bit           free;

    in_reset = !sync2;
    next_ok  = sync1 && ring_rst_n;
    slot_out = int'((rcycle + 16 - 10) % 16);
    slot_in  = int'(rcycle % 16);

    if (was_in_reset && !in_reset)
      reset_end = rcycle;
    was_in_reset = in_reset;

    // Output, ten cycles after entry
    if (in_reset) begin
      if (out_valid === 1'b1)
        fail("ring_out_valid high during ring reset");
      for (int i = 0; i < 16; i++)
        if (entered_alive[i]) begin
          entered_alive[i] = 0;
          if (!entered_txn[i].lost) begin
            entered_txn[i].lost = 1;
            frames_lost++;
          end
        end
    end else if (out_valid !== 1'b1 && out_data !== 8'h00) begin
      fail($sformatf("ring_out_data 0x%02h while ring_out_valid is low", out_data));
    end else if (out_valid !== (entered_alive[slot_out] ? 1'b1 : 1'b0)) begin
      fail($sformatf("ring_out_valid %b, expected %b ten cycles after ring_in", out_valid,
                     entered_alive[slot_out]));
      entered_alive[slot_out] = 0;
    end else if (entered_alive[slot_out]) begin
      t    = entered_txn[slot_out];
      pos  = entered_pos[slot_out];
      want = t.sent[pos];
      free = 0;
      // A frame cut short passes as it came, hop included
      if (pos == 0 && t.sent.size() >= RING_FRAME_BYTES)
        want = t.sent[0] - 8'd1;
      if (t.selected() && (pos == 8 || (pos >= 4 && pos <= 7 && t.is_read())))
        free = 1;
      if (!free && out_data !== want)
        fail($sformatf("ring byte %0d out 0x%02h, expected 0x%02h", pos, out_data, want));
      t.got.push_back(out_data);

      // Data bytes leave as they came on an error or busy status
      if (pos == 8 && t.selected() && out_data !== RING_STATUS_OK)
        for (int i = 4; i < 8; i++)
          if (t.got[i] !== t.sent[i])
            fail($sformatf("ring byte %0d out 0x%02h with status 0x%02h, sent as 0x%02h", i, t.got[i],
                           out_data, t.sent[i]));
      if (pos == t.sent.size() - 1)
        t.done = 1;
      entered_alive[slot_out] = 0;
    end

    // Input sampled at this edge
    entered_alive[slot_in] = 0;
    if (in_valid && !in_reset && sending != null) begin
      entered_txn[slot_in]   = sending;
      entered_pos[slot_in]   = send_pos;
      entered_alive[slot_in] = 1;
      send_pos++;
      if (send_pos == sending.sent.size())
        sending = null;
    end else if (sending != null && send_pos > 0) begin
      // Frame cut by a ring reset
      if (!sending.lost) begin
        sending.lost = 1;
        frames_lost++;
      end
      sending = null;
    end
    idle_run = in_valid ? 0 : idle_run + 1;

    // Drive the next byte
    if (!next_ok) begin
      in_valid <= 1'b0;
      if (sending != null && send_pos > 0) begin
        if (!sending.lost) begin
          sending.lost = 1;
          frames_lost++;
        end
        sending = null;
      end
    end else begin
      if (sending == null && queue.size() > 0 && !in_valid)
        if (idle_run >= queue[0].gap_before) begin
          sending = queue.pop_front();
          sending.start = rcycle + 1;
          send_pos = 0;
        end
      if (sending != null) begin
        in_valid <= 1'b1;
        in_data  <= sending.sent[send_pos];
      end else begin
        in_valid <= 1'b0;
        in_data  <= 8'h00;
      end
    end

    rcycle++;
  end

endmodule
