// ============================================================================
// tx_fragment_reader.sv : reads one fragment onto its channel
// ============================================================================

module tx_fragment_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Job, taken while idle
  input  logic        start,
  output logic        idle,
  output logic        header_done,
  input  logic [31:0] header0,
  input  logic [31:0] header1,
  input  logic [9:0]  job_payload,
  input  logic [10:0] job_fill,
  input  logic [7:0]  job_page,
  input  logic [10:0] job_length,
  input  logic [7:0]  job_next_page,
  input  logic [4:0]  job_pages_left,
  input  logic [4:0]  job_frames_left,
  input  logic [3:0]  job_word_in_page,
  input  logic [8:0]  job_frame_words,
  input  logic [1:0]  job_frame_tail,
  input  logic        job_shared_first,
  input  logic        job_shared_last,
  input  logic [5:0]  job_fetch_limit,
  input  logic        job_final_known,
  input  logic [10:0] job_final_length,

  // Descriptor fetch
  output logic        fetch_valid,
  output logic [7:0]  fetch_page,
  input  logic        fetch_grant,
  input  logic        fetch_return,
  input  logic [7:0]  return_next,
  input  logic [10:0] return_length,

  // Frame buffer reads
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [10:0] rd_word,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,

  // Page release
  output logic        free_valid,
  output logic [7:0]  free_page,
  output logic        shared_done,

  // Channel
  output logic        ch_valid,
  input  logic        ch_ready,
  output logic [31:0] ch_data,
  output logic        ch_last,

  // Fragment start on both channels
  output logic        first_waiting,
  output logic        slots_empty,
  input  logic        first_release
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] HEAD0   = 3'd1;
  localparam logic [2:0] HEAD1   = 3'd2;
  localparam logic [2:0] PAYLOAD = 3'd3;
  localparam logic [2:0] FILL    = 3'd4;

  localparam int SLOTS = 8;

  logic [2:0]  phase;
  logic [9:0]  payload_left;
  logic [10:0] fill_left;
  logic [8:0]  frame_words;
  logic [3:0]  word_in_page;
  logic [1:0]  frame_tail;
  logic        word_fetched;
  logic        on_first_page;
  logic        shared_first;
  logic        shared_last;
  logic        final_known;
  logic [10:0] final_length;

  // --------------------------------------------------------------------------
  // Page lookahead, head entry is the current page
  // --------------------------------------------------------------------------

  logic [7:0]  look_page [3];
  logic [10:0] look_length [3];
  logic [1:0]  look_count;
  logic        look_push;
  logic        look_pop;
  logic [7:0]  head_page;
  logic [10:0] head_length;
  logic        head_valid;

  assign head_page   = look_page[0];
  assign head_length = look_length[0];
  assign head_valid  = (look_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_count <= 2'd0;
    end else if (start) begin
      look_count <= 2'd1;
    end else if (look_push && !look_pop) begin
      look_count <= look_count + 2'd1;
    end else if (look_pop && !look_push) begin
      look_count <= look_count - 2'd1;
    end
  end

  // A push goes behind the last valid entry, which a pop in the same cycle
  // moves down by one. The pop itself waits on the bank grant, so the gates
  // open on the registered part of it and the data path keeps look_pop.
  logic [1:0] push_index;
  logic       pop_early;
  logic [2:0] look_open;

  assign push_index = look_pop ? look_count - 2'd1 : look_count;
  assign look_open  = {look_push, look_push || pop_early, look_push || pop_early || start};

  for (genvar e = 0; e < 3; e++) begin : g_look
    logic look_clk;

    clock_gate u_look_gate (
      .clk     (clk),
      .enable  (look_open[e]),
      .test_en (scan_en),
      .gclk    (look_clk)
    );

    logic [7:0]  page_q;
    logic [10:0] length_q;

    always_ff @(posedge look_clk) begin
      if (start) begin
        if (e == 0) begin
          page_q   <= job_page;
          length_q <= job_length;
        end
      end else if (look_push && push_index == 2'(e)) begin
        page_q   <= fetch_page;
        length_q <= return_length;
      end else if (look_pop && e < 2) begin
        page_q   <= look_page[(e + 1) % 3];
        length_q <= look_length[(e + 1) % 3];
      end
    end

    assign look_page[e]   = page_q;
    assign look_length[e] = length_q;
  end

  // --------------------------------------------------------------------------
  // Descriptor fetch, one in flight
  // --------------------------------------------------------------------------

  logic       in_flight;
  logic       discard;
  logic [4:0] pages_left;
  logic [4:0] frames_left;
  logic [5:0] fetch_limit;
  logic       fetch_more;
  logic       fetch_pending;

  // The fetch stops at the fragment's last page. Pages past it may already
  // be freed by the other reader and written again.
  assign fetch_more    = (fetch_limit != 6'd0) && ((pages_left != 5'd0) || (frames_left != 5'd0));
  assign look_push     = fetch_return && !discard && !start;
  assign fetch_pending = in_flight || (fetch_valid && fetch_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      in_flight   <= 1'b0;
      discard     <= 1'b0;
    end else if (start) begin
      // A fetch of the previous job still in flight is dropped on return
      fetch_valid <= 1'b0;
      in_flight   <= fetch_pending && !fetch_return;
      discard     <= fetch_pending && !fetch_return;
    end else begin
      if (fetch_valid && fetch_grant) begin
        fetch_valid <= 1'b0;
        in_flight   <= 1'b1;
      end else if (!fetch_valid && !in_flight && fetch_more && look_count != 2'd3) begin
        fetch_valid <= 1'b1;
      end
      if (fetch_return) begin
        in_flight <= 1'b0;
        discard   <= 1'b0;
      end
    end
  end

  // Fetch position
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (start || look_push),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_left  <= 5'd0;
      frames_left <= 5'd0;
      fetch_limit <= 6'd0;
    end else if (start) begin
      pages_left  <= job_pages_left;
      frames_left <= job_frames_left;
      fetch_limit <= job_fetch_limit;
    end else begin
      fetch_limit <= fetch_limit - 6'd1;
      if (pages_left != 5'd0) begin
        pages_left <= pages_left - 5'd1;
      end else begin
        frames_left <= frames_left - 5'd1;
        pages_left  <= 5'((return_length - 11'd1) >> 6);
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (start) begin
      fetch_page <= job_next_page;
    end else begin
      fetch_page <= return_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------

  logic [3:0]  slot_count;
  logic        slot_space;
  logic        pair;
  logic        request_pending;
  logic        request_free;
  logic        is_subheader;
  logic        needs_read;
  logic        step;
  logic        step_read;
  logic        page_end;
  logic [31:0] literal;
  logic        literal_slot;
  logic        last_slot;
  logic        final_subheader;
  logic        first_held;
  logic [2:0]  issue_id;
  logic [2:0]  return_id;

  assign slot_space   = (slot_count != 4'(SLOTS));
  assign request_free = !request_pending || rd_ready;
  assign is_subheader = (frame_words == 9'd0);
  assign needs_read   = !is_subheader && (!word_in_page[0] || !word_fetched);

  // Channel 0's fragment can end on the sub-header of the frame cut after it.
  // Its length comes with the job, because that page belongs to channel 1.
  assign final_subheader = is_subheader && final_known && (payload_left == 10'd1);
  assign page_end     = (word_in_page == 4'd15) || (frame_words == 9'd1);

  // A read that serves two slots waits for room for both, so that the second
  // slot is placed in the next cycle, before the read returns.
  assign pair = !is_subheader && !word_in_page[0] && (frame_words >= 9'd2) && (payload_left >= 10'd2);

  always_comb begin
    step         = 1'b0;
    literal      = 32'd0;
    literal_slot = 1'b1;
    last_slot    = 1'b0;
    case (phase)
      HEAD0: begin
        step    = slot_space;
        literal = header0;
      end
      HEAD1: begin
        step      = slot_space;
        literal   = header1;
        last_slot = (payload_left == 10'd0) && (fill_left == 11'd0);
      end
      PAYLOAD: begin
        step         = (pair ? (slot_count <= 4'(SLOTS - 2)) : slot_space)
                    && (head_valid || final_subheader) && (!needs_read || request_free);
        literal      = {21'd0, final_subheader ? final_length : head_length};
        literal_slot = is_subheader;
        last_slot    = (payload_left == 10'd1) && (fill_left == 11'd0);
      end
      FILL: begin
        step      = slot_space;
        last_slot = (fill_left == 11'd1);
      end
      default: begin
      end
    endcase
  end

  assign step_read   = step && (phase == PAYLOAD) && needs_read;
  assign look_pop    = step && (phase == PAYLOAD) && !is_subheader && page_end;

  // Gate enables that cover step from registered state alone. They leave
  // out the pair room and the bank grant, which stay in the data path.
  logic payload_early;
  logic read_early;
  logic step_early;

  assign payload_early = (phase == PAYLOAD) && slot_space && (head_valid || final_subheader);
  assign read_early    = payload_early && needs_read;
  assign pop_early     = payload_early && !is_subheader && page_end;
  assign step_early    = payload_early
                      || (slot_space && ((phase == HEAD0) || (phase == HEAD1) || (phase == FILL)));

  assign idle        = (phase == IDLE);
  assign header_done = (phase != HEAD0) && (phase != HEAD1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= HEAD0;
    end else if (step) begin
      case (phase)
        HEAD0: phase <= HEAD1;
        HEAD1: begin
          if (payload_left != 10'd0) begin
            phase <= PAYLOAD;
          end else if (fill_left != 11'd0) begin
            phase <= FILL;
          end else begin
            phase <= IDLE;
          end
        end
        PAYLOAD: begin
          if (payload_left == 10'd1) begin
            phase <= (fill_left != 11'd0) ? FILL : IDLE;
          end
        end
        FILL: begin
          if (fill_left == 11'd1) begin
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // Fragment position. It loads in about half of all cycles, so it stays on
  // the free clock.
  always_ff @(posedge clk) begin
    if (start) begin
      payload_left  <= job_payload;
      frame_words   <= job_frame_words;
      word_in_page  <= job_word_in_page;
      frame_tail    <= job_frame_tail;
      word_fetched  <= 1'b0;
      on_first_page <= 1'b1;
    end else if (step && phase == PAYLOAD) begin
      payload_left <= payload_left - 10'd1;
      if (is_subheader) begin
        frame_words  <= 9'((head_length + 11'd3) >> 2);
        word_in_page <= 4'd0;
        frame_tail   <= head_length[1:0];
        word_fetched <= 1'b0;
      end else begin
        frame_words  <= frame_words - 9'd1;
        word_in_page <= word_in_page + 4'd1;
        word_fetched <= !word_in_page[0];
        if (page_end) begin
          on_first_page <= 1'b0;
        end
      end
    end
  end

  // Job constants and the fill count
  logic job_clk;

  clock_gate u_job_gate (
    .clk     (clk),
    .enable  (start || (phase == FILL)),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (start) begin
      fill_left    <= job_fill;
      shared_first <= job_shared_first;
      shared_last  <= job_shared_last;
      final_known  <= job_final_known;
      final_length <= job_final_length;
    end else if (step && phase == FILL) begin
      fill_left <= fill_left - 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read requests and page release tags
  // --------------------------------------------------------------------------

  // A page is released with the read of the last word that this reader takes
  // from it. A page that both fragments share is reported instead, and freed
  // once both readers have reported it.
  logic [1:0] words_here;
  logic       covers_fragment_end;
  logic       page_done;
  logic       shared_here;

  assign words_here          = word_in_page[0] ? 2'd1 : 2'd2;
  assign covers_fragment_end = (payload_left <= {8'd0, words_here});
  assign page_done           = (word_in_page[3:1] == 3'd7) || (frame_words <= {7'd0, words_here})
                            || covers_fragment_end;
  assign shared_here         = (on_first_page && shared_first) || (covers_fragment_end && shared_last);

  // A read goes to the bank no sooner after the previous read than its first
  // slot follows the previous read's first slot. A read that lost arbitration
  // then delays the next one instead of crowding its slots, and every word
  // reaches the channel register within 6 cycles of its bank read.
  logic [3:0] request_gap;
  logic [3:0] slots_since_read;
  logic [3:0] since_grant;
  logic       request_held;

  // A read placed behind a held header word 0 waits for the release. A read
  // left over from the previous fragment must not, because the words ahead
  // of header word 0 wait for its data.
  assign rd_valid = request_pending && !request_held && (since_grant >= request_gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending  <= 1'b0;
      request_held     <= 1'b0;
      issue_id         <= 3'd0;
      return_id        <= 3'd0;
      slots_since_read <= 4'd15;
      since_grant      <= 4'd15;
    end else begin
      if (step_read) begin
        request_pending <= 1'b1;
        issue_id        <= issue_id + 3'd1;
      end else if (rd_ready) begin
        request_pending <= 1'b0;
      end
      if (first_release) begin
        request_held <= 1'b0;
      end else if (step_read) begin
        request_held <= first_held;
      end
      if (step_read) begin
        slots_since_read <= 4'd1;
      end else if (step && slots_since_read != 4'd15) begin
        slots_since_read <= slots_since_read + 4'd1;
      end
      if (rd_valid && rd_ready) begin
        since_grant <= 4'd1;
      end else if (since_grant != 4'd15) begin
        since_grant <= since_grant + 4'd1;
      end
      if (rd_data_valid) begin
        return_id <= return_id + 3'd1;
      end
    end
  end

  // Request and tag tables
  logic request_clk;

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (read_early),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (step_read) begin
      rd_word     <= {head_page, word_in_page[3:1]};
      request_gap <= slots_since_read;
    end
  end

  logic [SLOTS-1:0] tag_free;
  logic [SLOTS-1:0] tag_shared;
  logic [7:0]       free_queue [4];
  logic [1:0]       free_head;
  logic [1:0]       free_tail;

  always_ff @(posedge request_clk) begin
    if (step_read) begin
      tag_free[issue_id]   <= page_done && !shared_here;
      tag_shared[issue_id] <= page_done && shared_here;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_free
    logic queue_clk;

    clock_gate u_queue_gate (
      .clk     (clk),
      .enable  (read_early && page_done && !shared_here && (free_tail == 2'(e))),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    logic [7:0] page_q;

    always_ff @(posedge queue_clk) begin
      if (step_read) begin
        page_q <= head_page;
      end
    end

    assign free_queue[e] = page_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head   <= 2'd0;
      free_tail   <= 2'd0;
      free_valid  <= 1'b0;
      shared_done <= 1'b0;
    end else begin
      if (step_read && page_done && !shared_here) begin
        free_tail <= free_tail + 2'd1;
      end
      free_valid  <= rd_data_valid && tag_free[return_id];
      shared_done <= rd_data_valid && tag_shared[return_id];
      if (rd_data_valid && tag_free[return_id]) begin
        free_head <= free_head + 2'd1;
      end
    end
  end

  logic free_clk;

  clock_gate u_free_gate (
    .clk     (clk),
    .enable  (rd_data_valid && tag_free[return_id]),
    .test_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_page <= free_queue[free_head];
  end

  // --------------------------------------------------------------------------
  // Output slots, cycle 3
  // --------------------------------------------------------------------------

  // Slots hold the fragment's words in order. Literal words are complete when
  // placed, frame words when their read returns.
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_half;
  logic [1:0]       slot_tail [SLOTS];
  logic [2:0]       slot_read [SLOTS];
  logic [31:0]      slot_data [SLOTS];
  logic [2:0]       slot_head;
  logic [2:0]       slot_end;
  logic             slot_pop;
  logic [SLOTS-1:0] slot_place;
  logic [SLOTS-1:0] slot_fill;

  function automatic logic [31:0] frame_word(input logic [31:0] word, input logic [1:0] tail);
    case (tail)
      2'd1:    frame_word = {24'd0, word[7:0]};
      2'd2:    frame_word = {16'd0, word[15:0]};
      2'd3:    frame_word = {8'd0, word[23:0]};
      default: frame_word = word;
    endcase
  endfunction

  assign ch_valid = slot_valid[slot_head] && slot_filled[slot_head] && (!first_waiting || first_release);
  assign ch_data  = slot_data[slot_head];
  assign ch_last  = slot_last[slot_head];
  assign slot_pop = ch_valid && ch_ready;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_place[i] = step && (slot_end == 3'(i));
      slot_fill[i]  = rd_data_valid && slot_valid[i] && !slot_filled[i] && (slot_read[i] == return_id);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_filled <= '0;
      slot_head   <= 3'd0;
      slot_end    <= 3'd0;
      slot_count  <= 4'd0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_place[i]) begin
          slot_valid[i]  <= 1'b1;
          slot_filled[i] <= literal_slot;
        end else begin
          if (slot_pop && slot_head == 3'(i)) begin
            slot_valid[i] <= 1'b0;
          end
          if (slot_fill[i]) begin
            slot_filled[i] <= 1'b1;
          end
        end
      end
      if (step) begin
        slot_end <= slot_end + 3'd1;
      end
      if (slot_pop) begin
        slot_head <= slot_head + 3'd1;
      end
      slot_count <= slot_count + {3'd0, step} - {3'd0, slot_pop};
    end
  end

  // Header word 0 waits at the slot head until the distributor releases both
  // channels at once. The fragment's first bank read waits with it, because
  // a word read ahead of the release could miss the 7-cycle read latency.
  logic [2:0] first_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (first_release) begin
      first_held <= 1'b0;
    end else if (step && phase == HEAD0) begin
      first_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step && phase == HEAD0) begin
      first_slot <= slot_end;
    end
  end

  assign first_waiting = first_held && (slot_head == first_slot);
  assign slots_empty   = (slot_count == 4'd0);

  // Slot attributes, one gate for each pair of slots
  for (genvar g = 0; g < SLOTS / 2; g++) begin : g_slot_pair
    logic pair_clk;

    clock_gate u_pair_gate (
      .clk     (clk),
      .enable  (step_early && (slot_end[2:1] == 2'(g))),
      .test_en (scan_en),
      .gclk    (pair_clk)
    );

    for (genvar i = 2 * g; i < 2 * g + 2; i++) begin : g_entry
      logic       last_q;
      logic       half_q;
      logic [1:0] tail_q;
      logic [2:0] read_q;

      always_ff @(posedge pair_clk) begin
        if (slot_place[i]) begin
          last_q <= last_slot;
          half_q <= word_in_page[0];
          tail_q <= (frame_words == 9'd1) ? frame_tail : 2'd0;
          read_q <= needs_read ? issue_id : issue_id - 3'd1;
        end
      end

      assign slot_last[i] = last_q;
      assign slot_half[i] = half_q;
      assign slot_tail[i] = tail_q;
      assign slot_read[i] = read_q;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        data_clk;
    logic [31:0] data_reg;

    clock_gate u_data_gate (
      .clk     (clk),
      .enable  (slot_place[i] || slot_fill[i]),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (slot_place[i]) begin
        data_reg <= literal;
      end else begin
        data_reg <= frame_word(slot_half[i] ? rd_data[63:32] : rd_data[31:0], slot_tail[i]);
      end
    end

    assign slot_data[i] = data_reg;
  end

  // --------------------------------------------------------------------------
  // Latency check
  // --------------------------------------------------------------------------

  // Age of each frame word since its bank read, kept for the assertion only.
  // A word that sees no stall must reach the channel register within 6
  // cycles of the read, so that the port shows it by cycle 7.
  logic [3:0]       slot_age [SLOTS];
  logic [SLOTS-1:0] slot_frame;
  logic [SLOTS-1:0] slot_stalled;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_place[i]) begin
        slot_frame[i]   <= !literal_slot;
        slot_stalled[i] <= !ch_ready || (!literal_slot && !needs_read && slot_stalled[slot_end - 3'd1]);
        slot_age[i]     <= 4'd0;
      end else begin
        if (slot_valid[i] && !ch_ready) begin
          slot_stalled[i] <= 1'b1;
        end
        if (slot_fill[i]) begin
          slot_age[i] <= 4'd4;
        end else if (slot_filled[i] && slot_age[i] != 4'd15) begin
          slot_age[i] <= slot_age[i] + 4'd1;
        end
      end
    end
  end

  read_to_port : assert property (@(posedge clk)
    (slot_pop && slot_frame[slot_head] && !slot_stalled[slot_head]) |-> (slot_age[slot_head] <= 4'd6));

  // --------------------------------------------------------------------------
  // Gate enable cover
  // --------------------------------------------------------------------------

  // A load whose gate is closed is lost without a trace at the ports until
  // the stale entry is used, so each early enable is checked against the load.
  step_in_gate : assert property (@(posedge clk) disable iff (!rst_n)
    step |-> step_early);

  read_in_gate : assert property (@(posedge clk) disable iff (!rst_n)
    step_read |-> read_early);

  pop_in_gate : assert property (@(posedge clk) disable iff (!rst_n)
    look_pop |-> pop_early);

endmodule
