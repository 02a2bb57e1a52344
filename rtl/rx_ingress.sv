// ============================================================================
// rx_ingress.sv : receive lane, header check, page fill, CRC
// ============================================================================

module rx_ingress
  import lingcod_agg_pkg::*;
#(
  parameter logic CHANNEL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // Channel stream
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic        rx_valid,
  output logic        rx_ready,

  // Header check
  output logic        chk_valid,
  output logic [3:0]  chk_src,
  output logic [11:0] chk_seq,
  output logic        chk_restart,
  output logic        chk_single,
  input  logic        chk_wait,
  input  logic        chk_accept,
  input  logic        at_base,

  // Fragment stored
  output logic        done_valid,
  output logic [3:0]  done_src,
  output logic [2:0]  done_slot,

  // Deaggregator side
  input  logic        bank_read,
  input  logic [8:0]  bank_read_addr,
  input  logic        record_read,
  input  logic [6:0]  record_key,
  input  logic        free_valid,
  input  logic [5:0]  free_page,
  input  logic [5:0]  link_page,
  output logic [5:0]  link_next,
  output logic [6:0]  free_pages,

  // Bank and record ports
  output logic        bank_cs,
  output logic        bank_we,
  output logic [8:0]  bank_addr,
  output logic [63:0] bank_wdata,
  output logic        desc_cs,
  output logic        desc_we,
  output logic [7:0]  desc_addr,
  output logic [31:0] desc_wdata
);

  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // A 512-word fragment and its trailer take 33 pages, which are kept for
  // fragments at their window's base.
  localparam int RESERVE = 33;

  // --------------------------------------------------------------------------
  // Input capture and skid buffer
  // --------------------------------------------------------------------------

  logic [31:0] capture_data;
  logic        capture_last;
  logic        capture_valid;
  logic        ready_last;
  logic        capture_gclk;
  logic        capture_live;

  logic [32:0] hold [2];
  logic [1:0]  hold_count;
  logic [1:0]  hold_after;

  logic        in_avail;
  logic [31:0] in_data;
  logic        in_last;
  logic        consume;
  logic        consume_open;
  logic        payload_take;
  logic        hold_shift;
  logic [1:0]  hold_open;
  logic [1:0]  hold_load;
  logic [32:0] hold_next [2];

  clock_gate capture_gate (
    .clk     (clk),
    .enable  (rx_ready),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_data <= rx_data;
    capture_last <= rx_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_last    <= 1'b0;
    end else begin
      capture_valid <= rx_valid;
      ready_last    <= rx_ready;
    end
  end

  assign capture_live = capture_valid & ready_last;
  assign in_avail     = (hold_count != 2'd0) | capture_live;
  assign in_data      = (hold_count != 2'd0) ? hold[0][31:0] : capture_data;
  assign in_last      = (hold_count != 2'd0) ? hold[0][32] : capture_last;

  assign hold_after = hold_count + {1'b0, capture_live} - {1'b0, consume};

  // Skid entry gates
  assign hold_shift   = hold_count[1] & consume_open;
  assign hold_open[0] = capture_live | hold_shift;
  assign hold_open[1] = capture_live & (hold_count != 2'd0);

  assign hold_load[0] = consume | (hold_count == 2'd0);
  assign hold_load[1] = consume | (hold_count != 2'd2);
  assign hold_next[0] = (consume && hold_count == 2'd2) ? hold[1] : {capture_last, capture_data};
  assign hold_next[1] = {capture_last, capture_data};

  for (genvar e = 0; e < 2; e++) begin : g_hold
    logic        gclk;
    logic [32:0] entry;

    clock_gate hold_gate (
      .clk     (clk),
      .enable  (hold_open[e]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (hold_load[e]) begin
        entry <= hold_next[e];
      end
    end

    assign hold[e] = entry;
  end

  // Ready is registered, so it allows for the word already on its way and
  // for one more taken in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      rx_ready   <= 1'b0;
    end else begin
      hold_count <= hold_after;
      rx_ready   <= rx_ready ? (hold_after == 2'd0) : (hold_after <= 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Port framing across a core reset
  // --------------------------------------------------------------------------

  // The port's framing state lives outside the core reset, so that the rest
  // of a fragment cut by a core reset is discarded after it. Ready is low for
  // the first cycle after the reset, which is when the lane reads the flag.
  logic port_in_fragment;
  logic resync_pending;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      port_in_fragment <= 1'b0;
    end else if (rx_valid && rx_ready) begin
      port_in_fragment <= !rx_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_pending <= 1'b1;
    end else begin
      resync_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Page pool
  // --------------------------------------------------------------------------

  logic [63:0] free_map;
  logic [5:0]  spare;
  logic        spare_valid;
  logic        take_page;
  logic        refill;
  logic [5:0]  first_free;
  logic [5:0]  link [RX_PAGES];
  logic        link_write;
  logic [5:0]  current_page;
  logic        take_open;
  logic        link_open;
  logic        refill_open;
  logic        pool_gclk;

  always_comb begin
    first_free = 6'd0;
    for (int i = RX_PAGES - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        first_free = 6'(i);
      end
    end
  end

  assign refill = (!spare_valid | take_page) & (free_map != 64'd0);

  // A fragment above its window's base stalls on the reserve, so that it
  // cannot take the pages that the base fragment needs to finish.
  logic page_ready;

  assign page_ready = spare_valid & (at_base | free_pages > 7'(RESERVE));

  // The pool gates open in every state that can take a page, which is known
  // from registers alone. take_page itself stays in the data path.
  assign refill_open = (!spare_valid | take_open) & (free_map != 64'd0);

  // The pool gates also open during reset. A simulator that sees no falling
  // edge on rst_n at power-up would otherwise never load the reset values.
  clock_gate pool_gate (
    .clk     (clk),
    .enable  (refill_open | take_open | free_valid | !rst_n),
    .test_en (scan_en),
    .gclk    (pool_gclk)
  );

  always_ff @(posedge pool_gclk or negedge rst_n) begin
    if (!rst_n) begin
      spare       <= 6'd0;
      spare_valid <= 1'b0;
      free_pages  <= 7'(RX_PAGES);
    end else begin
      if (refill) begin
        spare       <= first_free;
        spare_valid <= 1'b1;
      end else if (take_page) begin
        spare_valid <= 1'b0;
      end
      free_pages <= free_pages + {6'd0, free_valid} - {6'd0, take_page};
    end
  end

  // Free map and page links, eight pages a gate
  for (genvar g = 0; g < RX_PAGES / 8; g++) begin : g_pool
    logic       map_gclk;
    logic       link_gclk;
    logic [7:0] map_bits;
    logic [5:0] links [8];

    clock_gate map_gate (
      .clk     (clk),
      .enable  ((refill_open & (first_free[5:3] == 3'(g))) | (free_valid & (free_page[5:3] == 3'(g))) | !rst_n),
      .test_en (scan_en),
      .gclk    (map_gclk)
    );

    always_ff @(posedge map_gclk or negedge rst_n) begin
      if (!rst_n) begin
        map_bits <= '1;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (refill && first_free == 6'(8 * g + k)) begin
            map_bits[k] <= 1'b0;
          end else if (free_valid && free_page == 6'(8 * g + k)) begin
            map_bits[k] <= 1'b1;
          end
        end
      end
    end

    clock_gate link_gate (
      .clk     (clk),
      .enable  (link_open & (current_page[5:3] == 3'(g))),
      .test_en (scan_en),
      .gclk    (link_gclk)
    );

    always_ff @(posedge link_gclk) begin
      for (int k = 0; k < 8; k++) begin
        if (link_write && current_page == 6'(8 * g + k)) begin
          links[k] <= spare;
        end
      end
    end

    assign free_map[8 * g +: 8] = map_bits;

    for (genvar k = 0; k < 8; k++) begin : g_link
      assign link[8 * g + k] = links[k];
    end
  end

  assign link_next = link[link_page];

  // --------------------------------------------------------------------------
  // Fragment parse
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    HEADER0,
    HEADER1,
    PAYLOAD,
    TRAILER0,
    TRAILER1,
    FILL
  } lane_state_t;

  typedef enum logic [1:0] {
    TAIL,
    SUBHEADER,
    FRAME
  } region_t;

  lane_state_t state;
  region_t     region;

  logic [3:0]  header_src;
  logic [11:0] header_seq;
  logic        header_restart;
  logic        header_single;
  logic        header_lead;
  logic [9:0]  header_first;
  logic [1:0]  header_pad;
  logic [9:0]  length;
  logic [9:0]  length_field;
  logic [9:0]  word_index;
  logic        ends_after;

  logic [5:0]  first_page;
  logic        first_valid;
  logic        page_valid;
  logic [2:0]  page_word;
  logic [31:0] low_half;

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [1:0]  crc_bytes;
  logic [9:0]  frame_left;
  logic [1:0]  frame_tail_bytes;
  logic [31:0] bitmap;
  logic [5:0]  frame_count;
  logic [31:0] remainder;
  logic        remainder_taken;
  logic        verdict;
  logic [10:0] sub_length;
  logic [9:0]  sub_words;

  logic        payload_end;
  logic        need_page;
  logic        push;
  logic        push_mark;
  logic [8:0]  push_addr;
  logic [63:0] push_data;
  logic        buffer_room;

  logic        record_valid;
  logic [7:0]  record_addr;
  logic [31:0] record_data;
  logic        record_load;

  assign length_field = in_data[H1_LENGTH_LSB +: 10];
  assign sub_length   = in_data[10:0];
  assign sub_words    = 10'(({1'b0, sub_length} + 12'd3) >> 2);

  assign chk_valid   = (state == HEADER1) & in_avail;
  assign chk_src     = header_src;
  assign chk_seq     = header_seq;
  assign chk_restart = header_restart;
  assign chk_single  = header_single;

  assign payload_end = in_last | (word_index == length - 10'd1);
  assign need_page   = !word_index[0] & !page_valid;

  // Early gate enables, without chk_wait
  assign take_open    = (((state == PAYLOAD) & need_page) | ((state == TRAILER0) & !first_valid)) & page_ready;
  assign link_open    = (state == PAYLOAD) & need_page & first_valid & page_ready;
  assign consume_open = payload_take | (in_avail & ((state == HEADER0) | (state == HEADER1) | (state == FILL)));

  // An early enable that misses a load would lose a page or a link
  take_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    take_page |-> take_open);

  refill_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    refill |-> refill_open);

  link_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    link_write |-> link_open);

  hold_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    (consume && hold_count == 2'd2) |-> hold_shift);

  assign crc_bytes = (region == TAIL || region == FRAME) && frame_left == 10'd1
                   ? frame_tail_bytes : 2'd3;

  rx_crc32 crc_unit (
    .crc_in   (crc),
    .data     (in_data),
    .bytes_m1 (crc_bytes),
    .crc_out  (crc_next)
  );

  assign verdict = (crc_next == RESIDUE);

  // Consume and write decisions
  always_comb begin
    consume      = 1'b0;
    payload_take = 1'b0;
    take_page    = 1'b0;
    link_write   = 1'b0;
    push         = 1'b0;
    push_mark    = 1'b0;
    push_addr    = {current_page, page_word};
    push_data    = {in_data, low_half};
    record_load  = 1'b0;
    case (state)
      HEADER0, FILL: begin
        consume = in_avail;
      end
      HEADER1: begin
        consume = in_avail & !chk_wait;
      end
      PAYLOAD: begin
        if (in_avail && (!need_page || page_ready) && (buffer_room || !(word_index[0] || payload_end))) begin
          consume      = 1'b1;
          payload_take = 1'b1;
          take_page    = need_page;
          link_write   = need_page & first_valid;
          push         = word_index[0] | payload_end;
          if (need_page) begin
            push_addr = {spare, page_word};
          end
          if (!word_index[0]) begin
            push_data = {32'd0, in_data};
          end
        end
      end
      TRAILER0: begin
        if ((first_valid || page_ready) && buffer_room && !record_valid) begin
          take_page = !first_valid;
          push      = 1'b1;
          push_addr = {first_valid ? first_page : spare, 3'd0};
          push_data = {26'd0, frame_count, bitmap};
        end
      end
      TRAILER1: begin
        if (buffer_room) begin
          push        = 1'b1;
          push_mark   = 1'b1;
          push_addr   = {first_page, 3'd1};
          push_data   = {32'd0, remainder};
          record_load = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER0;
    end else begin
      case (state)
        HEADER0: begin
          if (resync_pending) begin
            state <= port_in_fragment ? FILL : HEADER0;
          end else if (consume && !in_last) begin
            state <= HEADER1;
          end
        end
        HEADER1: begin
          if (consume) begin
            if (chk_accept) begin
              state <= (in_last || length_field == 10'd0) ? TRAILER0 : PAYLOAD;
            end else begin
              state <= in_last ? HEADER0 : FILL;
            end
          end
        end
        PAYLOAD: begin
          if (consume && payload_end) begin
            state <= TRAILER0;
          end
        end
        TRAILER0: begin
          if (push) begin
            state <= TRAILER1;
          end
        end
        TRAILER1: begin
          if (push) begin
            state <= ends_after ? HEADER0 : FILL;
          end
        end
        FILL: begin
          if (consume && in_last) begin
            state <= HEADER0;
          end
        end
        default: begin
          state <= HEADER0;
        end
      endcase
    end
  end

  // Header fields. Fragments longer than an aggregate are cut at 512 words.
  logic header0_gclk;
  logic header1_gclk;

  clock_gate header0_gate (
    .clk     (clk),
    .enable  ((state == HEADER0) & in_avail),
    .test_en (scan_en),
    .gclk    (header0_gclk)
  );

  clock_gate header1_gate (
    .clk     (clk),
    .enable  (state == HEADER1),
    .test_en (scan_en),
    .gclk    (header1_gclk)
  );

  always_ff @(posedge header0_gclk) begin
    header_src     <= in_data[H0_SRC_LSB +: NODE_BITS];
    header_seq     <= in_data[H0_SEQ_LSB +: SEQ_BITS];
    header_restart <= in_data[H0_RESTART];
    header_single  <= in_data[H0_SINGLE];
  end

  always_ff @(posedge header1_gclk) begin
    if (consume) begin
      header_lead  <= (in_data[H1_OFFSET_LSB +: 10] == 10'd0);
      header_first <= in_data[H1_FIRST_LSB +: 10];
      header_pad   <= in_data[H1_PAD_LSB +: 2];
      length       <= (length_field > 10'd512) ? 10'd512 : length_field;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER1 && consume) begin
      ends_after <= in_last;
    end else if (state == PAYLOAD && consume && payload_end) begin
      ends_after <= in_last;
    end
  end

  // Page fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      page_valid  <= 1'b0;
    end else if (state == HEADER1) begin
      first_valid <= 1'b0;
      page_valid  <= 1'b0;
    end else if (take_page) begin
      first_valid <= 1'b1;
      page_valid  <= 1'b1;
    end else if (state == PAYLOAD && push && page_word == 3'd7) begin
      page_valid <= 1'b0;
    end
  end

  // Payload word gates. Every one also opens in HEADER1, where the
  // registers behind it are cleared or loaded from the header.
  logic step_gclk;
  logic low_gclk;
  logic remainder_gclk;
  logic verdict_gclk;

  clock_gate step_gate (
    .clk     (clk),
    .enable  ((state == HEADER1) | payload_take),
    .test_en (scan_en),
    .gclk    (step_gclk)
  );

  clock_gate low_gate (
    .clk     (clk),
    .enable  (payload_take & !word_index[0]),
    .test_en (scan_en),
    .gclk    (low_gclk)
  );

  clock_gate remainder_gate (
    .clk     (clk),
    .enable  ((state == HEADER1) | (payload_take & (payload_end | frame_left == 10'd1))),
    .test_en (scan_en),
    .gclk    (remainder_gclk)
  );

  clock_gate verdict_gate (
    .clk     (clk),
    .enable  ((state == HEADER1) | (payload_take & (region == SUBHEADER | frame_left == 10'd1))),
    .test_en (scan_en),
    .gclk    (verdict_gclk)
  );

  always_ff @(posedge step_gclk) begin
    if (state == HEADER1) begin
      word_index <= 10'd0;
      page_word  <= 3'd2;
    end else if (state == PAYLOAD && consume) begin
      word_index <= word_index + 10'd1;
      if (push) begin
        page_word <= page_word + 3'd1;
      end
    end
  end

  always_ff @(posedge pool_gclk) begin
    if (take_page) begin
      current_page <= spare;
      if (!first_valid) begin
        first_page <= spare;
      end
    end
  end

  always_ff @(posedge low_gclk) begin
    if (state == PAYLOAD && consume && !word_index[0]) begin
      low_half <= in_data;
    end
  end

  // Frame check over the payload. The fragment at offset 0 starts with a
  // sub-header, as the parser reads it, whatever its first field says.
  logic [9:0] start_first;

  assign start_first = (in_data[H1_OFFSET_LSB +: 10] == 10'd0) ? 10'd0 : in_data[H1_FIRST_LSB +: 10];

  always_ff @(posedge step_gclk) begin
    if (state == HEADER1) begin
      region           <= (start_first != 10'd0) ? TAIL : SUBHEADER;
      frame_left       <= start_first;
      frame_tail_bytes <= ~in_data[H1_PAD_LSB +: 2];
      crc              <= 32'd0;
    end else if (state == PAYLOAD && consume) begin
      case (region)
        TAIL: begin
          crc        <= crc_next;
          frame_left <= frame_left - 10'd1;
          if (frame_left == 10'd1) begin
            region <= SUBHEADER;
          end
        end
        SUBHEADER: begin
          crc              <= 32'hFFFF_FFFF;
          frame_left       <= sub_words;
          frame_tail_bytes <= sub_length[1:0] - 2'd1;
          if (sub_words != 10'd0) begin
            region <= FRAME;
          end
        end
        default: begin
          crc        <= crc_next;
          frame_left <= frame_left - 10'd1;
          if (frame_left == 10'd1) begin
            region <= SUBHEADER;
          end
        end
      endcase
    end
  end

  // Cut frame remainder
  always_ff @(posedge remainder_gclk) begin
    if (state == HEADER1) begin
      remainder       <= 32'd0;
      remainder_taken <= 1'b0;
    end else if (state == PAYLOAD && consume) begin
      case (region)
        TAIL: begin
          if (frame_left == 10'd1 || payload_end) begin
            remainder       <= crc_next;
            remainder_taken <= 1'b1;
          end
        end
        SUBHEADER: begin
          if (sub_words != 10'd0 && payload_end && !remainder_taken) begin
            remainder <= 32'hFFFF_FFFF;
          end
        end
        default: begin
          if (frame_left != 10'd1 && payload_end && !remainder_taken) begin
            remainder <= crc_next;
          end
        end
      endcase
    end
  end

  // Frame verdicts
  always_ff @(posedge verdict_gclk) begin
    if (state == HEADER1) begin
      bitmap      <= 32'd0;
      frame_count <= 6'd0;
    end else if (state == PAYLOAD && consume) begin
      if (region == SUBHEADER) begin
        if (sub_words == 10'd0) begin
          frame_count <= frame_count + {5'd0, !frame_count[5]};
        end
      end else if (region != TAIL && frame_left == 10'd1) begin
        if (!frame_count[5]) begin
          bitmap[frame_count[4:0]] <= verdict;
        end
        frame_count <= frame_count + {5'd0, !frame_count[5]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write buffer and bank port
  // --------------------------------------------------------------------------

  logic [73:0] buffer [2];
  logic [1:0]  buffer_count;
  logic        buffer_pop;
  logic        mark_pending;
  logic        write_gclk;
  logic [1:0]  buffer_open;
  logic [1:0]  buffer_load;
  logic [73:0] buffer_next [2];
  logic        address_gclk;

  assign buffer_room  = (buffer_count != 2'd2);
  assign buffer_pop   = (buffer_count != 2'd0) & !bank_read;
  assign mark_pending = (buffer_count != 2'd0 && buffer[0][73])
                      | (buffer_count == 2'd2 && buffer[1][73]);

  // An entry's gate opens only for a word that stays in the buffer, so an
  // empty buffer no longer follows the lane's push address. The bank address
  // therefore holds while the bank is idle.
  assign buffer_open[0] = buffer_pop | ((buffer_count == 2'd0) & push);
  assign buffer_open[1] = push & (buffer_count != 2'd0);
  assign buffer_load[0] = buffer_pop | (buffer_count == 2'd0);
  assign buffer_load[1] = buffer_pop | (buffer_count != 2'd2);
  assign buffer_next[0] = (buffer_pop && buffer_count == 2'd2) ? buffer[1] : {push_mark, push_addr, push_data};
  assign buffer_next[1] = {push_mark, push_addr, push_data};

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic        gclk;
    logic [73:0] entry;

    clock_gate buffer_gate (
      .clk     (clk),
      .enable  (buffer_open[e]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (buffer_load[e]) begin
        entry <= buffer_next[e];
      end
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      bank_cs      <= 1'b0;
      bank_we      <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, buffer_pop};
      bank_cs      <= bank_read | buffer_pop;
      bank_we      <= buffer_pop;
    end
  end

  clock_gate address_gate (
    .clk     (clk),
    .enable  (bank_read | buffer_pop),
    .test_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    bank_addr <= bank_read ? bank_read_addr : buffer[0][72:64];
  end

  clock_gate write_gate (
    .clk     (clk),
    .enable  (buffer_pop),
    .test_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    bank_wdata <= buffer[0][63:0];
  end

  // --------------------------------------------------------------------------
  // Fragment record
  // --------------------------------------------------------------------------

  logic record_write;

  // The deaggregator's record reads take the port first. The record is
  // written only after its trailer has left the write buffer.
  assign record_write = record_valid & !mark_pending & !record_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      desc_cs      <= 1'b0;
      desc_we      <= 1'b0;
      done_valid   <= 1'b0;
    end else begin
      record_valid <= record_load | (record_valid & !record_write);
      desc_cs      <= record_read | record_write;
      desc_we      <= record_write;
      done_valid   <= record_write;
    end
  end

  // A fragment that ended before its announced payload is marked as cut
  logic fragment_cut;

  assign fragment_cut = word_index != length;

  // The fragment at offset 0 records where its last frame ends, as the
  // words and padding bytes that it still owes to the other fragment, in
  // place of its first and pad fields.
  logic [9:0] record_first;
  logic [1:0] record_pad;

  assign record_first = header_lead ? frame_left : header_first;
  assign record_pad   = header_lead ? ~frame_tail_bytes : header_pad;

  // The record port address holds while the port is idle
  logic record_gclk;

  clock_gate record_gate (
    .clk     (clk),
    .enable  (record_load | record_valid | record_read),
    .test_en (scan_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    if (record_load) begin
      record_addr <= {header_src, header_seq[2:0], CHANNEL};
      record_data <= {2'd0, header_lead, fragment_cut, record_pad, record_first, word_index, first_page};
    end
    desc_addr <= record_read ? {record_key, CHANNEL} : record_addr;
    if (record_write) begin
      done_src  <= record_addr[7:4];
      done_slot <= record_addr[3:1];
    end
  end

  assign desc_wdata = record_data;

endmodule
