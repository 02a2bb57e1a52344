// ============================================================================
// rx_deaggregator.sv : release, trailer check and frame output
// ============================================================================

module rx_deaggregator
  import lingcod_agg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_rst_n,
  input  logic            scan_en,

  // Release from the tracker
  input  logic            rel_valid,
  output logic            rel_ready,
  input  logic [3:0]      rel_src,
  input  logic [2:0]      rel_slot,
  input  logic [1:0]      rel_present,
  input  logic            rel_discard,

  // Fragment records
  output logic            record_read,
  output logic [6:0]      record_key,
  input  logic [31:0]     record0_rdata,
  input  logic [31:0]     record1_rdata,

  // Banks and pages, one entry per channel
  output logic [1:0]      bank_read,
  output logic [1:0][8:0] bank_read_addr,
  input  logic [63:0]     bank0_rdata,
  input  logic [63:0]     bank1_rdata,
  output logic [1:0]      free_valid,
  output logic [1:0][5:0] free_page,
  output logic [1:0][5:0] link_page,
  input  logic [1:0][5:0] link_next,

  // Ethernet out
  output logic [31:0]     m_axis_tdata,
  output logic [3:0]      m_axis_tkeep,
  output logic            m_axis_tlast,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,

  // Counter events
  output logic            frame_event,
  output logic            bad_event,
  output logic            aggregate_event
);

  localparam int FIFO_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  // Read tags follow each bank access to its capture register.
  typedef struct packed {
    logic valid;
    logic trailer;
    logic second;
  } read_tag_t;

  read_tag_t [1:0] tag_issue;
  read_tag_t [1:0] tag_access;
  read_tag_t [1:0] tag_capture;
  read_tag_t [1:0] tag_ready;

  logic [63:0] capture [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_access  <= '0;
      tag_capture <= '0;
      tag_ready   <= '0;
    end else begin
      tag_access  <= tag_issue;
      tag_capture <= tag_access;
      tag_ready   <= tag_capture;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_capture
    logic        gclk;
    logic [63:0] word;

    clock_gate capture_gate (
      .clk     (clk),
      .enable  (tag_capture[n].valid),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= (n == 0) ? bank0_rdata : bank1_rdata;
    end

    assign capture[n] = word;
  end

  // --------------------------------------------------------------------------
  // Release preparation, one aggregate ahead
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_RECORD,
    PREP_WAIT,
    PREP_CAPTURE,
    PREP_TRAILER,
    PREP_JOIN,
    PREP_READY
  } prep_state_t;

  prep_state_t prep_state;
  logic [1:0]  prep_present;
  logic        prep_discard;
  logic [29:0] record [2];
  logic        record_gclk;
  logic [1:0]  trailer_issued [2];
  logic [1:0]  trailer_arrived [2];
  logic [1:0]  trailer_read;
  logic        trailers_done;
  logic [31:0] trailer_bitmap [2];
  logic [5:0]  trailer_count [2];
  logic [31:0] trailer_remainder [2];
  logic        pair;
  logic        lead;
  logic        trail;
  logic [9:0]  tail_first;
  logic        split_ok;
  logic        cut_ok;
  logic        cut;
  logic        truncated;
  logic        truncated_event;
  logic        join_start;
  logic        join_busy;
  logic        join_match;
  logic [10:0] tail_bytes;
  logic        take;
  logic [1:0]  re_bank_busy;

  assign rel_ready   = (prep_state == PREP_IDLE);
  assign record_read = (prep_state == PREP_RECORD);

  // Record fields: page [5:0], length [15:6], first [25:16], pad [27:26],
  // fragment cut short [28], offset 0 [29]. A fragment at offset 0 holds
  // the words and padding that its last frame owes in place of first and
  // pad, and starts with a sub-header.
  assign truncated  = (prep_present[0] && record[0][28]) || (prep_present[1] && record[1][28]);

  // Head and tail by offset. Channel 0 leads a pair unless only channel 1
  // holds offset 0.
  assign pair  = (prep_present == 2'b11);
  assign lead  = pair ? (record[1][29] & !record[0][29]) : prep_present[1];
  assign trail = !lead;

  assign tail_first = record[trail][29] ? 10'd0 : record[trail][25:16];
  assign cut        = pair && (tail_first != 10'd0);
  assign tail_bytes = {tail_first[8:0], 2'b00} - {9'd0, record[trail][27:26]};

  // The cut frame's verdict holds only where the head's last frame ends at
  // the tail's first sub-header, with the same padding.
  assign split_ok = record[lead][29] && (record[lead][25:16] == tail_first);
  assign cut_ok   = split_ok && (record[lead][27:26] == record[trail][27:26]);

  always_comb begin
    trailers_done = 1'b1;
    for (int n = 0; n < 2; n++) begin
      trailer_read[n] = (prep_state == PREP_TRAILER) && prep_present[n]
                      && (trailer_issued[n] != 2'd2) && !re_bank_busy[n];
      if (prep_present[n] && trailer_arrived[n] != 2'd2) begin
        trailers_done = 1'b0;
      end
    end
  end

  // An aggregate with a fragment cut short is discarded whole once its
  // trailers are in, because its frames cannot be aligned.
  assign join_start      = (prep_state == PREP_TRAILER) && trailers_done && cut && !truncated;
  assign truncated_event = (prep_state == PREP_TRAILER) && trailers_done && truncated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_state      <= PREP_IDLE;
      aggregate_event <= 1'b0;
    end else begin
      aggregate_event <= rel_valid & rel_ready & !rel_discard;
      case (prep_state)
        PREP_IDLE: begin
          if (rel_valid && rel_present != 2'b00) begin
            prep_state <= PREP_RECORD;
          end
        end
        PREP_RECORD: begin
          prep_state <= PREP_WAIT;
        end
        PREP_WAIT: begin
          prep_state <= PREP_CAPTURE;
        end
        PREP_CAPTURE: begin
          prep_state <= prep_discard ? PREP_READY : PREP_TRAILER;
        end
        PREP_TRAILER: begin
          if (trailers_done) begin
            prep_state <= (cut && !truncated) ? PREP_JOIN : PREP_READY;
          end
        end
        PREP_JOIN: begin
          if (!join_busy) begin
            prep_state <= PREP_READY;
          end
        end
        PREP_READY: begin
          if (take) begin
            prep_state <= PREP_IDLE;
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  // The aggregate's fields are read only after PREP_IDLE, so they load on
  // the release handshake alone.
  logic prep_gclk;
  logic trailer_gclk;

  clock_gate prep_gate (
    .clk     (clk),
    .enable  ((rel_valid & rel_ready) | truncated_event),
    .test_en (scan_en),
    .gclk    (prep_gclk)
  );

  always_ff @(posedge prep_gclk) begin
    if (rel_ready) begin
      record_key   <= {rel_src, rel_slot};
      prep_present <= rel_present;
      prep_discard <= rel_discard;
    end else if (truncated_event) begin
      prep_discard <= 1'b1;
    end
  end

  clock_gate trailer_gate (
    .clk     (clk),
    .enable  ((prep_state == PREP_CAPTURE) | (prep_state == PREP_TRAILER)
              | (tag_ready[0].valid & tag_ready[0].trailer) | (tag_ready[1].valid & tag_ready[1].trailer)),
    .test_en (scan_en),
    .gclk    (trailer_gclk)
  );

  always_ff @(posedge trailer_gclk) begin
    for (int n = 0; n < 2; n++) begin
      if (prep_state == PREP_CAPTURE) begin
        trailer_issued[n]  <= 2'd0;
        trailer_arrived[n] <= 2'd0;
      end else begin
        trailer_issued[n]  <= trailer_issued[n] + {1'b0, trailer_read[n]};
        trailer_arrived[n] <= trailer_arrived[n] + {1'b0, tag_ready[n].valid & tag_ready[n].trailer};
      end
    end
  end

  clock_gate record_gate (
    .clk     (clk),
    .enable  (prep_state == PREP_CAPTURE),
    .test_en (scan_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    record[0] <= record0_rdata[29:0];
    record[1] <= record1_rdata[29:0];
  end

  // Trailer words: bitmap and count, then the cut frame's remainder
  for (genvar n = 0; n < 2; n++) begin : g_trailer
    logic        bitmap_gclk;
    logic        remainder_gclk;
    logic [37:0] summary;
    logic [31:0] remainder;

    clock_gate bitmap_gate (
      .clk     (clk),
      .enable  (tag_ready[n].valid & tag_ready[n].trailer & !tag_ready[n].second),
      .test_en (scan_en),
      .gclk    (bitmap_gclk)
    );

    clock_gate remainder_gate (
      .clk     (clk),
      .enable  (tag_ready[n].valid & tag_ready[n].trailer & tag_ready[n].second),
      .test_en (scan_en),
      .gclk    (remainder_gclk)
    );

    always_ff @(posedge bitmap_gclk) begin
      summary <= capture[n][37:0];
    end

    always_ff @(posedge remainder_gclk) begin
      remainder <= capture[n][31:0];
    end

    assign trailer_bitmap[n]    = summary[31:0];
    assign trailer_count[n]     = summary[37:32];
    assign trailer_remainder[n] = remainder;
  end

  rx_fcs_join join_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (join_start),
    .head_remainder (trailer_remainder[lead]),
    .tail_remainder (trailer_remainder[trail]),
    .tail_bytes     (tail_bytes),
    .busy           (join_busy),
    .match          (join_match)
  );

  // Verdicts of each fragment in its lane's frame order, the head's with the
  // cut frame after its whole frames. Each comes with the lane's first
  // sub-header, counted in words before the aggregate's end, which is the
  // parser's remaining count when it stands there. A negative start has no
  // frames.
  logic [31:0] head_verdicts;
  logic [9:0]  head_first;
  logic [11:0] head_start;
  logic [11:0] tail_start;
  logic [10:0] total;

  assign head_verdicts = trailer_bitmap[lead]
                       | ({31'd0, cut & cut_ok & join_match} << trailer_count[lead]);
  assign total         = (prep_present[0] ? {1'b0, record[0][15:6]} : 11'd0)
                       + (prep_present[1] ? {1'b0, record[1][15:6]} : 11'd0);
  assign head_first    = record[lead][29] ? 10'd0 : record[lead][25:16];
  assign head_start    = {1'b0, total} - {2'd0, head_first};
  assign tail_start    = pair ? ({2'd0, record[trail][15:6]} - {2'd0, tail_first}) : 12'hFFF;

  // --------------------------------------------------------------------------
  // Read engine
  // --------------------------------------------------------------------------

  logic        re_active;
  logic        re_discard;
  logic        re_channel;
  logic [5:0]  re_page;
  logic [2:0]  re_word;
  logic [9:0]  re_left;
  logic        re_second;
  logic [5:0]  second_page;
  logic [9:0]  second_left;
  logic [3:0]  reserved;
  logic        re_issue;
  logic        re_two;
  logic        re_free;
  logic        re_next_page;
  logic        re_end;
  logic [4:0]  page_room;
  logic        pending_valid;
  logic [10:0] pending_total;
  logic [1:0][31:0] pending_verdicts;
  logic [1:0][11:0] pending_start;
  logic [1:0]  pop;
  logic        parser_take;

  assign take = (prep_state == PREP_READY) && !re_active && (prep_discard || !pending_valid);

  // Payload words that still fit in the current page
  assign page_room = {4'd8 - {1'b0, re_word}, 1'b0};

  always_comb begin
    re_issue     = 1'b0;
    re_two       = (re_left >= 10'd2);
    re_free      = 1'b0;
    re_next_page = 1'b0;
    re_end       = 1'b0;
    if (re_active) begin
      if (re_discard) begin
        re_free = 1'b1;
        if (re_left <= {5'd0, page_room}) begin
          re_end = 1'b1;
        end else begin
          re_next_page = 1'b1;
        end
      end else if (re_left == 10'd0) begin
        re_free = 1'b1;
        re_end  = 1'b1;
      end else if (reserved <= 4'(FIFO_DEPTH - 2)) begin
        re_issue = 1'b1;
        if (!re_two) begin
          re_free = 1'b1;
          re_end  = 1'b1;
        end else if (re_left == 10'd2) begin
          re_free = 1'b1;
          re_end  = 1'b1;
        end else if (re_word == 3'd7) begin
          re_free      = 1'b1;
          re_next_page = 1'b1;
        end
      end
    end
  end

  assign re_bank_busy[0] = re_issue & !re_channel;
  assign re_bank_busy[1] = re_issue & re_channel;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      bank_read[n]      = re_bank_busy[n] | trailer_read[n];
      bank_read_addr[n] = re_bank_busy[n] ? {re_page, re_word}
                                          : {record[n][5:0], 2'b00, trailer_issued[n][0]};
      tag_issue[n].valid   = bank_read[n];
      tag_issue[n].trailer = !re_bank_busy[n];
      tag_issue[n].second  = re_bank_busy[n] ? re_two : trailer_issued[n][0];
      free_valid[n] = re_free && (re_channel == n[0]);
      free_page[n]  = re_page;
      link_page[n]  = re_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_active <= 1'b0;
      reserved  <= 4'd0;
    end else begin
      reserved <= reserved + (re_issue ? (re_two ? 4'd2 : 4'd1) : 4'd0) - {2'd0, pop};
      if (take) begin
        re_active <= 1'b1;
      end else if (re_end && !re_second) begin
        re_active <= 1'b0;
      end
    end
  end

  // Read engine and next aggregate
  logic engine_gclk;
  logic take_gclk;

  clock_gate engine_gate (
    .clk     (clk),
    .enable  (take | re_issue | re_end | (re_active & re_discard)),
    .test_en (scan_en),
    .gclk    (engine_gclk)
  );

  clock_gate take_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (take_gclk)
  );

  always_ff @(posedge take_gclk) begin
    second_page <= record[trail][5:0];
    second_left <= record[trail][15:6];
    if (!prep_discard) begin
      pending_total       <= total;
      pending_verdicts[0] <= head_verdicts;
      pending_verdicts[1] <= trailer_bitmap[trail];
      pending_start[0]    <= head_start;
      pending_start[1]    <= tail_start;
    end
  end

  always_ff @(posedge engine_gclk) begin
    if (take) begin
      re_discard <= prep_discard;
      re_channel <= lead;
      re_page    <= record[lead][5:0];
      re_left    <= record[lead][15:6];
      re_word    <= 3'd2;
      re_second  <= pair;
    end else if (re_end) begin
      re_channel <= !re_channel;
      re_page    <= second_page;
      re_left    <= second_left;
      re_word    <= 3'd2;
      re_second  <= 1'b0;
    end else if (re_discard && re_active) begin
      re_left <= re_left - {5'd0, page_room};
      re_page <= link_next[re_channel];
      re_word <= 3'd0;
    end else if (re_issue) begin
      re_left <= re_left - (re_two ? 10'd2 : 10'd1);
      re_word <= re_word + 3'd1;
      if (re_next_page) begin
        re_page <= link_next[re_channel];
      end
    end
  end

  // Verdicts and length of the aggregate the read engine has started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (take && !prep_discard) begin
      pending_valid <= 1'b1;
    end else if (parser_take) begin
      pending_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  logic [31:0] queue [FIFO_DEPTH];
  logic [3:0]  queue_count;
  logic [3:0]  queue_kept;
  logic        push;
  logic        push_bank0;
  logic        push_two;
  logic [63:0] push_data;
  logic [FIFO_DEPTH-1:0] queue_load;
  logic [31:0] head0;
  logic [31:0] head1;

  assign push_bank0 = tag_ready[0].valid & !tag_ready[0].trailer;
  assign push       = push_bank0 | (tag_ready[1].valid & !tag_ready[1].trailer);
  assign push_two   = push_bank0 ? tag_ready[0].second : tag_ready[1].second;
  assign push_data  = push_bank0 ? capture[0] : capture[1];

  // The queue shifts towards entry 0, so the parser reads its two head
  // words straight from registers.
  assign queue_kept = queue_count - {2'd0, pop};

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_queue
    logic        gclk;
    logic [31:0] entry;
    logic [31:0] next;

    assign queue_load[i] = ((pop != 2'd0) && (4'(i) < queue_count))
                         || (push && ((4'(i) == queue_kept) || (push_two && (4'(i) == queue_kept + 4'd1))));

    always_comb begin
      if (4'(i) == queue_kept) begin
        next = push_data[31:0];
      end else if (4'(i) == queue_kept + 4'd1) begin
        next = push_data[63:32];
      end else if (pop == 2'd2 && i + 2 < FIFO_DEPTH) begin
        next = queue[(i + 2) % FIFO_DEPTH];
      end else begin
        next = queue[(i + 1) % FIFO_DEPTH];
      end
    end

    clock_gate queue_gate (
      .clk     (clk),
      .enable  (queue_load[i]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= next;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_kept + (push ? (push_two ? 4'd2 : 4'd1) : 4'd0);
    end
  end

  assign head0 = queue[0];
  assign head1 = queue[1];

  // --------------------------------------------------------------------------
  // Frame parser
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SUBHEADER,
    DATA,
    DROP,
    SKIP
  } parse_mode_t;

  parse_mode_t mode;
  logic        parse_active;
  logic [10:0] remaining;
  logic [10:0] remaining_less1;
  logic [10:0] remaining_less2;
  logic [10:0] remaining_less3;
  logic        verdict;
  logic [8:0]  frame_left;
  logic [1:0]  frame_bytes;

  logic [10:0] sub_length;
  logic [8:0]  sub_words;
  logic        sub_good;
  logic        room;
  logic        emit;
  logic [31:0] emit_data;
  logic [3:0]  emit_keep;
  logic        emit_last;
  logic        finish;
  logic        start_frame;
  logic        frame_done;
  logic        bad_frame;

  logic [36:0] held;
  logic        held_valid;
  logic        truncated_pending;

  assign room       = !held_valid;
  assign sub_length = head0[10:0];
  assign sub_words  = sub_length[10:2] + {8'd0, sub_length[1:0] != 2'd0};

  // The frame and its sub-header must lie inside the aggregate. The count
  // one below is kept in a register to keep the adder off this path.
  assign sub_good = (sub_length >= 11'd64) && (sub_length <= 11'(FRAME_MAX_TAGGED))
                 && ((sub_length[1:0] != 2'd0) ? ({2'd0, sub_length[10:2]} < remaining_less1)
                                               : ({2'd0, sub_length[10:2]} < remaining));

  assign remaining_less2 = remaining_less1 - 11'd1;
  assign remaining_less3 = remaining_less1 - 11'd2;

  always_comb begin
    pop         = 2'd0;
    emit        = 1'b0;
    emit_data   = head0;
    emit_keep   = 4'hF;
    emit_last   = 1'b0;
    finish      = 1'b0;
    start_frame = 1'b0;
    frame_done  = 1'b0;
    bad_frame   = 1'b0;
    parser_take = !parse_active & pending_valid;
    if (parse_active) begin
      case (mode)
        SUBHEADER: begin
          if (remaining == 11'd0) begin
            finish = 1'b1;
          end else if (queue_count != 4'd0 && !sub_good) begin
            pop       = 2'd1;
            bad_frame = 1'b1;
            finish    = (remaining == 11'd1);
          end else if (queue_count >= 4'd2 && sub_good && (room || !verdict)) begin
            pop         = 2'd2;
            start_frame = 1'b1;
            emit        = verdict;
            emit_data   = head1;
            bad_frame   = !verdict;
          end
        end
        DATA: begin
          if (queue_count != 4'd0 && room) begin
            pop       = 2'd1;
            emit      = 1'b1;
            emit_last = (frame_left == 9'd1);
            if (frame_left == 9'd1) begin
              emit_keep  = (frame_bytes == 2'd1) ? 4'h1
                         : (frame_bytes == 2'd2) ? 4'h3
                         : (frame_bytes == 2'd3) ? 4'h7 : 4'hF;
              frame_done = 1'b1;
              finish     = (remaining == 11'd1);
            end
          end
        end
        DROP: begin
          if (queue_count != 4'd0) begin
            pop    = 2'd1;
            finish = (remaining == 11'd1);
          end
        end
        default: begin
          if (queue_count != 4'd0) begin
            pop    = 2'd1;
            finish = (remaining == 11'd1);
          end
        end
      endcase
      if (finish) begin
        parser_take = pending_valid;
      end
    end
  end

  // A discarded aggregate's count waits for a cycle without a bad frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_pending <= 1'b0;
    end else if (truncated_event) begin
      truncated_pending <= 1'b1;
    end else if (!bad_frame) begin
      truncated_pending <= 1'b0;
    end
  end

  // Discards are at least four cycles apart and bad frames at most two in a
  // row, so no count is lost.
  truncated_counted : assert property (@(posedge clk)
    truncated_event |-> !truncated_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_active <= 1'b0;
      mode         <= SUBHEADER;
      frame_event  <= 1'b0;
      bad_event    <= 1'b0;
    end else begin
      frame_event <= frame_done;
      bad_event   <= bad_frame | truncated_pending;
      if (parser_take) begin
        parse_active <= 1'b1;
        mode         <= SUBHEADER;
      end else if (finish) begin
        parse_active <= 1'b0;
      end else if (parse_active) begin
        case (mode)
          SUBHEADER: begin
            if (pop == 2'd1) begin
              mode <= SKIP;
            end else if (start_frame) begin
              mode <= verdict ? DATA : DROP;
            end
          end
          DATA, DROP: begin
            if (pop != 2'd0 && frame_left == 9'd1) begin
              mode <= SUBHEADER;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Lane frame tracking. Each lane's cursor follows the sub-headers that
  // the lane parsed, read as their words pass the parser in any mode, so a
  // frame keeps a lane's verdict wherever the parser meets that lane's
  // boundary again. A frame that starts on no lane's boundary has none.
  logic [1:0]  lane_here;
  logic [1:0]  lane_next;
  logic [1:0]  lane_step;
  logic [1:0]  lane_open;
  logic [1:0][31:0] lane_verdicts;
  logic [1:0][11:0] lane_cursor;

  assign verdict = (lane_here[0] & lane_verdicts[0][0]) | (lane_here[1] & lane_verdicts[1][0]);

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic [10:0] lane_length;
    logic [9:0]  lane_words;
    logic        lane_gclk;
    logic [31:0] verdicts;
    logic [11:0] cursor;

    assign lane_here[n] = ({1'b0, remaining} == lane_cursor[n]);
    assign lane_next[n] = ({1'b0, remaining_less1} == lane_cursor[n]);
    assign lane_step[n] = parse_active & (((pop != 2'd0) & lane_here[n]) | ((pop == 2'd2) & lane_next[n]));

    // A lane takes any length other than 0 as a frame and a 0 as an empty
    // one, and counts both.
    assign lane_length = lane_here[n] ? head0[10:0] : head1[10:0];
    assign lane_words  = 10'(({1'b0, lane_length} + 12'd3) >> 2);

    // The gate opens wherever the parser can take an aggregate or pass a
    // lane's sub-header, to keep sub_good off the enable.
    assign lane_open[n] = (pending_valid & (!parse_active | remaining[10:1] == 10'd0))
                        | (parse_active & (lane_here[n] | lane_next[n]));

    clock_gate lane_gate (
      .clk     (clk),
      .enable  (lane_open[n]),
      .test_en (scan_en),
      .gclk    (lane_gclk)
    );

    always_ff @(posedge lane_gclk) begin
      if (parser_take) begin
        verdicts <= pending_verdicts[n];
        cursor   <= pending_start[n];
      end else if (lane_step[n]) begin
        verdicts <= verdicts >> 1;
        cursor   <= cursor - 12'd1 - {2'd0, lane_words};
      end
    end

    assign lane_verdicts[n] = verdicts;
    assign lane_cursor[n]   = cursor;

    lane_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
      (parser_take || lane_step[n]) |-> lane_open[n]);
  end

  always_ff @(posedge clk) begin
    if (parser_take) begin
      remaining       <= pending_total;
      remaining_less1 <= pending_total - 11'd1;
    end else begin
      case (pop)
        2'd1: begin
          remaining       <= remaining_less1;
          remaining_less1 <= remaining_less2;
        end
        2'd2: begin
          remaining       <= remaining_less2;
          remaining_less1 <= remaining_less3;
        end
        default: begin
        end
      endcase
      if (start_frame) begin
        frame_left  <= sub_words - 9'd1;
        frame_bytes <= sub_length[1:0];
      end else if (pop != 2'd0) begin
        frame_left <= frame_left - 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  // Ready only steers the two output registers; the parser sees the
  // registered state of the skid entry.
  logic taken;
  logic output_load;
  logic held_load;
  logic output_gclk;
  logic held_gclk;

  logic        resync;
  logic        port_in_frame;
  logic [31:0] port_crc;

  assign taken       = m_axis_tvalid & m_axis_tready;
  assign output_load = held_valid ? taken : ((emit & (!m_axis_tvalid | taken)) | (resync & port_in_frame));
  assign held_load   = !held_valid & emit & m_axis_tvalid & !taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= 1'b1;
      end else if (taken) begin
        m_axis_tvalid <= 1'b0;
      end
      if (held_load) begin
        held_valid <= 1'b1;
      end else if (taken) begin
        held_valid <= 1'b0;
      end
    end
  end

  clock_gate output_gate (
    .clk     (clk),
    .enable  (output_load),
    .test_en (scan_en),
    .gclk    (output_gclk)
  );

  clock_gate held_gate (
    .clk     (clk),
    .enable  (held_load),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  // In the first cycle after a reset the parser is idle and the skid entry
  // empty, so resync alone selects the beat that ends a cut frame.
  always_ff @(posedge output_gclk) begin
    if (held_valid) begin
      {m_axis_tkeep, m_axis_tdata} <= held[35:0];
    end else if (resync) begin
      {m_axis_tkeep, m_axis_tdata} <= {4'hF, port_crc};
    end else begin
      {m_axis_tkeep, m_axis_tdata} <= {emit_keep, emit_data};
    end
  end

  // Last is a control output, so it is known from reset on
  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= held_valid ? held[36] : (emit_last | resync);
    end
  end

  always_ff @(posedge held_gclk) begin
    held <= {emit_last, emit_keep, emit_data};
  end

  // --------------------------------------------------------------------------
  // Port framing across a core reset
  // --------------------------------------------------------------------------

  // The flag and the CRC of the frame's bytes taken so far stay out of the
  // core reset. A frame that the reset cut is ended by one beat that holds
  // the complement of its FCS, which is the CRC register itself.
  logic [31:0] port_crc_in;
  logic [31:0] port_crc_next;
  logic        port_crc_gclk;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      port_in_frame <= 1'b0;
    end else if (taken) begin
      port_in_frame <= !m_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else begin
      resync <= 1'b0;
    end
  end

  // Every beat before a cut is a full one
  assign port_crc_in = port_in_frame ? port_crc : 32'hFFFF_FFFF;

  rx_crc32 port_crc_unit (
    .crc_in   (port_crc_in),
    .data     (m_axis_tdata),
    .bytes_m1 (2'd3),
    .crc_out  (port_crc_next)
  );

  clock_gate port_crc_gate (
    .clk     (clk),
    .enable  (taken),
    .test_en (scan_en),
    .gclk    (port_crc_gclk)
  );

  always_ff @(posedge port_crc_gclk) begin
    port_crc <= port_crc_next;
  end

endmodule
