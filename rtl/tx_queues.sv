// ============================================================================
// tx_queues.sv : open aggregates of the transmit queues
// ============================================================================

module tx_queues
  import lingcod_agg_pkg::*;
#(
  parameter int NODES  = 16,
  localparam int QUEUES = 2 * NODES,
  localparam int Q_BITS = $clog2(QUEUES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [15:0]                  cfg_hold_time,

  // Read port, queue of the frame being decided
  input  logic [Q_BITS-1:0]            rd_queue,
  output logic                         rd_open,
  output logic [TX_PAGE_BITS-1:0]      rd_last,
  output logic [AGG_WORD_BITS-1:0]     rd_words,
  output logic [4:0]                   rd_frames,

  // Frame placed into a queue: join the open aggregate or open a new one
  input  logic                         put_valid,
  input  logic [Q_BITS-1:0]            put_queue,
  input  logic                         put_join,
  input  logic                         put_seal,
  input  logic [TX_PAGE_BITS-1:0]      put_first,
  input  logic [TX_PAGE_BITS-1:0]      put_last,
  input  logic [AGG_WORD_BITS-1:0]     put_words,
  input  logic [4:0]                   put_frames,

  // Close of an open aggregate by the packer
  input  logic                         seal_valid,
  input  logic [Q_BITS-1:0]            seal_queue,

  // Closed aggregates moved to the ready list
  input  logic [QUEUES-1:0]            take,

  // Queue state
  output logic [QUEUES-1:0]            agg_open,
  output logic [QUEUES-1:0]            agg_sealed,
  output logic [QUEUES-1:0]            agg_expired,
  output logic [QUEUES*TX_PAGE_BITS-1:0]  agg_first,
  output logic [QUEUES*AGG_WORD_BITS-1:0] agg_words,
  output logic [QUEUES*5-1:0]          agg_frames,
  output logic                         oldest_valid,
  output logic [Q_BITS-1:0]            oldest_queue
);

  // --------------------------------------------------------------------------
  // Hold time base, one tick every 16 cycles
  // --------------------------------------------------------------------------

  logic [3:0]  prescale;
  logic [15:0] tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  logic tick_gclk;

  clock_gate u_tick_gate (
    .clk     (clk),
    .enable  ((prescale == 4'd15) || !rst_n),
    .test_en (scan_en),
    .gclk    (tick_gclk)
  );

  always_ff @(posedge tick_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
    end else begin
      tick <= tick + 16'd1;
    end
  end

  logic [15:0] new_deadline;

  assign new_deadline = tick + cfg_hold_time;

  // --------------------------------------------------------------------------
  // Per-queue open aggregate
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0] put_hit;
  logic [QUEUES-1:0] seal_hit;
  logic [QUEUES-1:0] rd_hit;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      put_hit[q]  = put_valid && (put_queue == Q_BITS'(q));
      rd_hit[q]   = rd_queue == Q_BITS'(q);
      seal_hit[q] = seal_valid && (seal_queue == Q_BITS'(q));
    end
  end

  logic [TX_PAGE_BITS-1:0]  last_page [QUEUES];
  logic [15:0]              deadline  [QUEUES];
  logic [QUEUES-1:0]        expire_set;
  logic [QUEUES-1:0]        state_write;

  // State flags, gated per group of four queues
  localparam int FLAG_GROUPS = (QUEUES + 3) / 4;

  logic [FLAG_GROUPS-1:0] flag_gclk;

  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flag
    logic flag_write;

    always_comb begin
      flag_write = 1'b0;
      for (int q = 4 * g; q < 4 * g + 4 && q < QUEUES; q++) begin
        flag_write = flag_write | state_write[q];
      end
    end

    clock_gate u_flag_gate (
      .clk     (clk),
      .enable  (flag_write || !rst_n),
      .test_en (scan_en),
      .gclk    (flag_gclk[g])
    );
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic queue_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (put_hit[q]),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    logic [TX_PAGE_BITS-1:0]  first_q;
    logic [TX_PAGE_BITS-1:0]  last_q;
    logic [AGG_WORD_BITS-1:0] words_q;
    logic [4:0]               frames_q;
    logic [15:0]              deadline_q;

    always_ff @(posedge queue_clk) begin
      last_q   <= put_last;
      words_q  <= put_words;
      frames_q <= put_frames;
      if (!put_join) begin
        first_q    <= put_first;
        deadline_q <= new_deadline;
      end
    end

    assign agg_first[q*TX_PAGE_BITS +: TX_PAGE_BITS]    = first_q;
    assign agg_words[q*AGG_WORD_BITS +: AGG_WORD_BITS] = words_q;
    assign agg_frames[q*5 +: 5]                         = frames_q;
    assign last_page[q]                                 = last_q;
    assign deadline[q]                                  = deadline_q;

    logic expire_clear;

    assign expire_clear   = (put_hit[q] && (!put_join || put_seal)) || seal_hit[q] || take[q];
    assign expire_set[q]  = agg_open[q] && (deadline[q] == tick) && !agg_expired[q];
    assign state_write[q] = put_hit[q] || take[q] || seal_hit[q] || expire_set[q];

    logic open_q;
    logic sealed_q;
    logic expired_q;

    always_ff @(posedge flag_gclk[q / 4] or negedge rst_n) begin
      if (!rst_n) begin
        open_q    <= 1'b0;
        sealed_q  <= 1'b0;
        expired_q <= 1'b0;
      end else begin
        if (put_hit[q]) begin
          open_q   <= !put_seal;
          sealed_q <= put_seal;
        end else if (take[q]) begin
          open_q   <= 1'b0;
          sealed_q <= 1'b0;
        end else if (seal_hit[q]) begin
          open_q   <= 1'b0;
          sealed_q <= 1'b1;
        end
        if (expire_clear) begin
          expired_q <= 1'b0;
        end else if (open_q && (deadline[q] == tick)) begin
          expired_q <= 1'b1;
        end
      end
    end

    assign agg_open[q]    = open_q;
    assign agg_sealed[q]  = sealed_q;
    assign agg_expired[q] = expired_q;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  always_comb begin
    rd_open   = 1'b0;
    rd_last   = '0;
    rd_words  = '0;
    rd_frames = '0;
    for (int q = 0; q < QUEUES; q++) begin
      rd_open   = rd_open   | (rd_hit[q] & agg_open[q]);
      rd_last   = rd_last   | ({TX_PAGE_BITS{rd_hit[q]}} & last_page[q]);
      rd_words  = rd_words  | ({AGG_WORD_BITS{rd_hit[q]}} & agg_words[q*AGG_WORD_BITS +: AGG_WORD_BITS]);
      rd_frames = rd_frames | ({5{rd_hit[q]}} & agg_frames[q*5 +: 5]);
    end
  end

  // --------------------------------------------------------------------------
  // Open order, oldest first
  // --------------------------------------------------------------------------

  // Queue indices of the open aggregates in the order they opened. A close
  // removes its entry and closes the gap, an open appends.
  logic [Q_BITS-1:0] order [QUEUES];
  logic [Q_BITS:0]   order_count;

  logic              put_open;
  logic              remove;
  logic [Q_BITS-1:0] remove_queue;
  logic              append;
  logic [Q_BITS:0]   kept_count;

  // The packer never seals and puts in the same cycle, and it presents the
  // put queue on seal_queue while a put is pending.
  assign put_open     = |(put_hit & agg_open);
  assign remove       = seal_valid || (put_open && (!put_join || put_seal));
  assign remove_queue = seal_queue;
  assign append       = put_valid && !put_join && !put_seal;

  logic [QUEUES-1:0] order_hit;
  logic [QUEUES-1:0] order_after;
  logic [QUEUES-1:0] order_shift;

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      order_hit[i] = ((Q_BITS+1)'(i) < order_count) && (order[i] == remove_queue);
    end
  end

  // Entries at and above the removed one move down by one.
  assign order_after[0] = order_hit[0];

  for (genvar i = 1; i < QUEUES; i++) begin : g_after
    assign order_after[i] = order_after[i-1] | order_hit[i];
  end

  assign order_shift = remove ? order_after : '0;

  // Every open aggregate has an entry, so a remove always finds one.
  assign kept_count = order_count - (Q_BITS+1)'(remove);

  logic order_clk;

  clock_gate u_order_gate (
    .clk     (clk),
    .enable  (remove || append || !rst_n),
    .test_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < QUEUES; i++) begin
      if (append && ((Q_BITS+1)'(i) == kept_count)) begin
        order[i] <= put_queue;
      end else if (order_shift[i] && (i < QUEUES - 1)) begin
        order[i] <= order[(i + 1) % QUEUES];
      end
    end
  end

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= kept_count + (Q_BITS+1)'(append);
    end
  end

  assign oldest_valid = order_count != '0;
  assign oldest_queue = order[0];

endmodule
