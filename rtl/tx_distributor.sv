// ============================================================================
// tx_distributor.sv : splits aggregates into two channel fragments
// ============================================================================

module tx_distributor
  import lingcod_agg_pkg::*;
#(
  parameter int NODES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Closed aggregates
  input  logic                agg_valid,
  output logic                agg_ready,
  input  logic [3:0]          agg_node,
  input  logic                agg_prio,
  input  logic [7:0]          agg_first_page,
  input  logic [9:0]          agg_words,
  input  logic [4:0]          agg_frames,

  // Page frees
  output logic [1:0]          free_valid,
  output logic [15:0]         free_page,

  // Descriptor port B
  output logic                tx_desc_b_cs,
  output logic                tx_desc_b_we,
  output logic [7:0]          tx_desc_b_addr,
  output logic [31:0]         tx_desc_b_wdata,
  output logic [31:0]         tx_desc_b_wmask,
  input  logic [31:0]         tx_desc_b_rdata,

  // Frame buffer readers
  output logic [1:0]          rd_valid,
  input  logic [1:0]          rd_ready,
  output logic [1:0][10:0]    rd_word,
  input  logic [1:0]          rd_data_valid,
  input  logic [1:0][63:0]    rd_data,

  // Configuration
  input  logic [3:0]          cfg_node_id,
  input  logic [NODES*10-1:0] cfg_node_b0,
  input  logic [NODES*10-1:0] cfg_node_b1,
  input  logic [NODES-1:0]    cfg_node_restart,

  // Channel pipes
  output logic [1:0]          ch_valid,
  input  logic [1:0]          ch_ready,
  output logic [1:0][31:0]    ch_data,
  output logic [1:0]          ch_last,
  input  logic [1:0]          ch_idle,

  // TX_AGGREGATES event
  output logic                agg_event
);

  // --------------------------------------------------------------------------
  // Intake and split
  // --------------------------------------------------------------------------

  logic       split_ready;
  logic       split_valid;
  logic       split_take;
  logic [1:0] split_channels;
  logic [9:0] split_share0;
  logic [10:0] split_fill0;
  logic [10:0] split_fill1;

  logic [3:0] intake_node;
  logic       intake_prio;
  logic [7:0] intake_page;
  logic [9:0] intake_words;
  logic [4:0] intake_frames;

  assign agg_ready = split_ready;

  // Node-indexed reads go through tables padded to every 4-bit node number,
  // which read 0 above NODES. Such nodes are never queued.
  localparam int NODE_NUMBERS  = 1 << NODE_BITS;
  localparam int LOADING_TABLE = NODE_NUMBERS * LOADING_BITS;

  logic [LOADING_TABLE-1:0] loading0_table;
  logic [LOADING_TABLE-1:0] loading1_table;

  assign loading0_table = LOADING_TABLE'(cfg_node_b0);
  assign loading1_table = LOADING_TABLE'(cfg_node_b1);

  // The loadings are those of the table when the aggregate is taken
  tx_split u_split (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start_valid  (agg_valid),
    .start_ready  (split_ready),
    .words        (agg_words),
    .loading0     (loading0_table[agg_node * LOADING_BITS +: LOADING_BITS]),
    .loading1     (loading1_table[agg_node * LOADING_BITS +: LOADING_BITS]),
    .result_valid (split_valid),
    .result_ready (split_take),
    .channels     (split_channels),
    .share0       (split_share0),
    .fill0        (split_fill0),
    .fill1        (split_fill1)
  );

  logic intake_clk;

  clock_gate u_intake_gate (
    .clk     (clk),
    .enable  (agg_valid && split_ready),
    .test_en (scan_en),
    .gclk    (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_node   <= agg_node;
    intake_prio   <= agg_prio;
    intake_page   <= agg_first_page;
    intake_words  <= agg_words;
    intake_frames <= agg_frames;
  end

  // --------------------------------------------------------------------------
  // Descriptor port B
  // --------------------------------------------------------------------------

  // Requesters: 1 and 2 are the fragment readers, 3 the cut search
  logic [1:0]  fetch_valid;
  logic [7:0]  fetch_page [2];
  logic [1:0]  fetch_grant;
  logic        walk_fetch;
  logic        walk_grant;
  logic [7:0]  walk_page;

  logic [1:0]  pin_owner;
  logic [1:0]  macro_owner;
  logic [1:0]  capture_owner;
  logic [18:0] desc_capture;
  logic        desc_read;
  logic [7:0]  desc_addr;
  logic [1:0]  desc_owner;
  logic        desc_capture_clk;

  always_comb begin
    fetch_grant = 2'b00;
    walk_grant  = 1'b0;
    desc_read   = 1'b1;
    desc_addr   = walk_page;
    desc_owner  = 2'd3;
    if (fetch_valid[0]) begin
      fetch_grant[0] = 1'b1;
      desc_addr      = fetch_page[0];
      desc_owner     = 2'd1;
    end else if (fetch_valid[1]) begin
      fetch_grant[1] = 1'b1;
      desc_addr      = fetch_page[1];
      desc_owner     = 2'd2;
    end else if (walk_fetch) begin
      walk_grant = 1'b1;
    end else begin
      desc_read  = 1'b0;
      desc_owner = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_desc_b_cs  <= 1'b0;
      pin_owner     <= 2'd0;
      macro_owner   <= 2'd0;
      capture_owner <= 2'd0;
    end else begin
      tx_desc_b_cs  <= desc_read;
      pin_owner     <= desc_owner;
      macro_owner   <= pin_owner;
      capture_owner <= macro_owner;
    end
  end

  logic desc_addr_clk;

  clock_gate u_desc_addr_gate (
    .clk     (clk),
    .enable  (desc_read),
    .test_en (scan_en),
    .gclk    (desc_addr_clk)
  );

  always_ff @(posedge desc_addr_clk) begin
    tx_desc_b_addr <= desc_addr;
  end

  clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (macro_owner != 2'd0),
    .test_en (scan_en),
    .gclk    (desc_capture_clk)
  );

  // Only the length and next-page fields are captured
  always_ff @(posedge desc_capture_clk) begin
    desc_capture <= tx_desc_b_rdata[18:0];
  end

  assign tx_desc_b_we    = 1'b0;
  assign tx_desc_b_wdata = 32'd0;
  assign tx_desc_b_wmask = 32'd0;

  logic [7:0]  desc_next;
  logic [10:0] desc_length;

  assign desc_next   = desc_capture[TD_NEXT_LSB +: TX_PAGE_BITS];
  assign desc_length = desc_capture[TD_LEN_LSB +: LEN_BITS];

  // --------------------------------------------------------------------------
  // Cut search
  // --------------------------------------------------------------------------

  // Walks the page chain from the first page to the page that holds payload
  // word L0/4, where channel 1's fragment starts. The job it leaves is held
  // until both readers have sent their header words.
  localparam logic [1:0] W_IDLE = 2'd0;
  localparam logic [1:0] W_WALK = 2'd1;
  localparam logic [1:0] W_DONE = 2'd2;
  localparam logic [1:0] W_HOLD = 2'd3;

  logic [1:0]  walk_state;
  logic        walk_first;
  logic [9:0]  walk_position;
  logic [4:0]  walk_frame;
  logic [10:0] walk_length;
  logic [4:0]  walk_index;
  logic [5:0]  walk_count;
  logic        walk_return;

  // Aggregate being prepared
  logic [3:0]  job_node;
  logic        job_prio;
  logic [7:0]  job_first_page;
  logic [9:0]  job_words;
  logic [4:0]  job_frames;
  logic [1:0]  job_channels;
  logic [9:0]  job_share0;
  logic [10:0] job_fill0;
  logic [10:0] job_fill1;

  // Fragment from the aggregate's start
  logic [10:0] start_length;
  logic [7:0]  start_next;
  logic [4:0]  start_pages_left;
  logic [4:0]  start_frames_left;
  logic [5:0]  start_fetch_limit;
  logic        start_final_known;

  // Fragment from the cut
  logic [7:0]  cut_page;
  logic [10:0] cut_length;
  logic [7:0]  cut_next;
  logic [4:0]  cut_pages_left;
  logic [4:0]  cut_frames_left;
  logic [3:0]  cut_word_in_page;
  logic [8:0]  cut_frame_words;
  logic [1:0]  cut_tail;
  logic        cut_shared;
  logic [9:0]  cut_first;
  logic [1:0]  cut_pad;

  logic [10:0] length_now;
  logic [8:0]  words_now;
  logic [4:0]  pages_now;
  logic [9:0]  cut_offset;
  logic [8:0]  cut_data;
  logic        cut_needed;
  logic        job_start;
  logic [1:0]  header_done;

  assign walk_return = (capture_owner == 2'd3);
  assign length_now  = (walk_index == 5'd0) ? desc_length : walk_length;
  assign words_now   = 9'((length_now + 11'd3) >> 2);
  assign pages_now   = 5'((length_now - 11'd1) >> 6);
  assign cut_offset  = job_share0 - walk_position;
  assign cut_data    = 9'(cut_offset - 10'd1);
  assign cut_needed  = (job_channels == 2'b11) && (job_share0 != job_words);
  assign split_take  = (walk_state == W_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= W_IDLE;
      walk_fetch <= 1'b0;
    end else begin
      if (walk_grant) begin
        walk_fetch <= 1'b0;
      end
      case (walk_state)
        W_IDLE: begin
          if (split_valid) begin
            walk_state <= W_WALK;
            walk_fetch <= 1'b1;
          end
        end
        W_WALK: begin
          if (walk_return) begin
            if (walk_first && !cut_needed) begin
              walk_state <= W_DONE;
            end else if (walk_index == 5'd0 && cut_offset == 10'd0) begin
              walk_state <= W_DONE;
            end else if (cut_offset <= {1'b0, words_now} && walk_index == cut_data[8:4]) begin
              walk_state <= W_DONE;
            end else begin
              walk_fetch <= 1'b1;
            end
          end
        end
        W_DONE: begin
          if (job_start) begin
            walk_state <= W_HOLD;
          end
        end
        W_HOLD: begin
          if (&header_done) begin
            walk_state <= W_IDLE;
          end
        end
        default: walk_state <= W_IDLE;
      endcase
    end
  end

  // One gate covers the job, the walk and both fragment starts. The walk
  // step's own conditions stay in the data path.
  logic job_load;
  logic walk_step;
  logic walk_clk;

  assign job_load  = (walk_state == W_IDLE) && split_valid;
  assign walk_step = (walk_state == W_WALK) && walk_return;

  clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (job_load || walk_step),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (job_load) begin
      job_node       <= intake_node;
      job_prio       <= intake_prio;
      job_first_page <= intake_page;
      job_words      <= intake_words;
      job_frames     <= intake_frames;
      job_channels   <= split_channels;
      job_share0     <= split_share0;
      job_fill0      <= split_fill0;
      job_fill1      <= split_fill1;
      walk_page      <= intake_page;
      walk_first     <= 1'b1;
      walk_position  <= 10'd0;
      walk_frame     <= 5'd0;
      walk_index     <= 5'd0;
      walk_count     <= 6'd0;
    end

    if (walk_step) begin
      walk_first  <= 1'b0;
      walk_length <= length_now;
      walk_count  <= walk_count + 6'd1;

      // Channel 0 fetches the pages walked here, the cut page only when it
      // reads part of it. walk_count is the number walked before this one.
      if (walk_first) begin
        start_length      <= desc_length;
        start_next        <= desc_next;
        start_pages_left  <= pages_now;
        start_frames_left <= job_frames - 5'd1;
        start_fetch_limit <= 6'd63;
        start_final_known <= 1'b0;
      end

      if (walk_index == 5'd0 && cut_offset == 10'd0) begin
        // The cut falls on a sub-header
        cut_page          <= walk_page;
        cut_length        <= length_now;
        cut_next          <= desc_next;
        cut_pages_left    <= pages_now;
        cut_frames_left   <= job_frames - walk_frame - 5'd1;
        cut_word_in_page  <= 4'd0;
        cut_frame_words   <= 9'd0;
        cut_tail          <= 2'd0;
        cut_shared        <= 1'b0;
        cut_first         <= 10'd0;
        cut_pad           <= 2'd0;
        if (walk_frame != 5'd0) begin
          start_frames_left <= walk_frame - 5'd1;
          start_fetch_limit <= walk_count - 6'd1;
        end
      end else if (cut_offset <= {1'b0, words_now}) begin
        // The cut falls inside this frame's data
        if (walk_index == cut_data[8:4]) begin
          cut_page          <= walk_page;
          cut_length        <= desc_length;
          cut_next          <= desc_next;
          cut_pages_left    <= pages_now - walk_index;
          cut_frames_left   <= job_frames - walk_frame - 5'd1;
          cut_word_in_page  <= cut_data[3:0];
          cut_frame_words   <= words_now - cut_data;
          cut_tail          <= length_now[1:0];
          cut_shared        <= (cut_data[3:0] != 4'd0);
          cut_first         <= {1'b0, words_now - cut_data};
          cut_pad           <= 2'(3'd4 - {1'b0, length_now[1:0]});
          start_frames_left <= walk_frame;
          if (cut_data[3:0] != 4'd0) begin
            start_fetch_limit <= walk_count;
          end else if (walk_count != 6'd0) begin
            start_fetch_limit <= walk_count - 6'd1;
          end else begin
            start_fetch_limit <= 6'd0;
          end
          start_final_known <= (cut_data == 9'd0);
        end else begin
          walk_page  <= desc_next;
          walk_index <= walk_index + 5'd1;
        end
      end else if (walk_index == pages_now) begin
        // Next frame
        walk_page     <= desc_next;
        walk_index    <= 5'd0;
        walk_position <= walk_position + {1'b0, words_now} + 10'd1;
        walk_frame    <= walk_frame + 5'd1;
      end else begin
        walk_page  <= desc_next;
        walk_index <= walk_index + 5'd1;
      end

      // Channel 1 carries no payload: its header shows an empty fragment
      if (walk_first && !cut_needed) begin
        cut_shared <= 1'b0;
        cut_first  <= 10'd0;
        cut_pad    <= 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence numbers
  // --------------------------------------------------------------------------

  // A table write in the cycle an aggregate takes its number restarts the
  // sequence after that aggregate.
  logic [11:0]             node_seq [NODES];
  logic [NODES-1:0]        node_restarting;
  logic [11:0]             seq_now;
  logic                    restart_now;

  logic [11:0]             seq_next;
  logic [11:0]             seq_table [NODE_NUMBERS];
  logic [NODE_NUMBERS-1:0] restarting_table;

  assign restarting_table = NODE_NUMBERS'(node_restarting);

  always_comb begin
    for (int i = 0; i < NODE_NUMBERS; i++) begin
      seq_table[i] = 12'd0;
    end
    for (int i = 0; i < NODES; i++) begin
      seq_table[i] = node_seq[i];
    end
  end

  assign seq_now     = seq_table[job_node];
  assign seq_next    = seq_now + 12'd1;
  assign restart_now = restarting_table[job_node];

  // One gate per node entry
  for (genvar i = 0; i < NODES; i++) begin : g_seq
    logic seq_hit;
    logic seq_clk;

    assign seq_hit = job_start && (job_node == 4'(i));

    clock_gate u_seq_gate (
      .clk     (clk),
      .enable  (cfg_node_restart[i] || seq_hit),
      .test_en (scan_en),
      .gclk    (seq_clk)
    );

    logic [11:0] seq_q;
    logic        restarting_q;

    always_ff @(posedge seq_clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_q        <= 12'd0;
        restarting_q <= 1'b1;
      end else if (cfg_node_restart[i]) begin
        seq_q        <= 12'd0;
        restarting_q <= 1'b1;
      end else begin
        seq_q <= seq_next;
        if (seq_now == 12'd7) begin
          restarting_q <= 1'b0;
        end
      end
    end

    assign node_seq[i]        = seq_q;
    assign node_restarting[i] = restarting_q;
  end

  // --------------------------------------------------------------------------
  // Fragment start
  // --------------------------------------------------------------------------

  logic [1:0]  reader_idle;
  logic [1:0]  reader_start;
  logic [1:0]  first_waiting;
  logic [1:0]  slots_empty;
  logic [1:0]  start_wait;
  logic        first_release;
  logic [11:0] header_seq;
  logic        header_restart;
  logic [3:0]  header_src;
  logic [31:0] header0;
  logic [31:0] header1 [2];
  logic        single;
  logic [9:0]  share1;

  // Shared cut pages, freed once both readers have read their part
  logic [7:0]  shared_page [2];
  logic [1:0]  shared_wait [2];
  logic        shared_alloc;
  logic [1:0]  shared_release;
  logic [1:0]  reader_shared_done;
  logic        shared_needed;

  assign single        = (job_channels != 2'b11);
  assign share1        = job_words - job_share0;
  assign shared_needed = !single && cut_shared;
  assign job_start     = (walk_state == W_DONE) && (&reader_idle)
                      && !(shared_needed && shared_wait[shared_alloc] != 2'b00);
  assign reader_start  = job_start ? job_channels : 2'b00;

  // Both channels offer header word 0 in the same cycle, once every word of
  // the previous aggregate has left its channel pipe. A channel that the
  // aggregate does not use must be empty as well.
  assign first_release = (start_wait != 2'b00) && (&ch_idle)
                      && (&((start_wait & first_waiting) | (~start_wait & slots_empty)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= 2'b00;
    end else if (job_start) begin
      start_wait <= job_channels;
    end else if (first_release) begin
      start_wait <= 2'b00;
    end
  end

  // Every aggregate has a reader with two or more bank reads, and its second
  // read waits for the first, which waits for the release. That reader stays
  // busy until the release, so no job starts while one is held.
  start_after_release : assert property (@(posedge clk) disable iff (!rst_n)
    job_start |-> (start_wait == 2'b00));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agg_event <= 1'b0;
    end else begin
      agg_event <= job_start;
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (job_start),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_seq     <= seq_now;
    header_restart <= restart_now;
    header_src     <= cfg_node_id;
  end

  assign header0 = {9'(job_words - 10'd1), single, header_restart, job_prio, job_node, header_src, header_seq};

  always_comb begin
    if (single) begin
      header1[0] = {2'd0, 10'd0, job_words, 10'd0};
      header1[1] = {2'd0, 10'd0, job_words, 10'd0};
    end else begin
      header1[0] = {cut_pad, 10'd0, job_share0, 10'd0};
      header1[1] = {cut_pad, cut_first, share1, job_share0};
    end
  end

  // --------------------------------------------------------------------------
  // Readers
  // --------------------------------------------------------------------------

  // Channel 0 always starts at the aggregate's start. Channel 1 starts at the
  // cut, or at the start when it carries the aggregate alone.
  logic [9:0]  reader_payload [2];
  logic [10:0] reader_fill [2];
  logic [1:0]  free_own;
  logic [7:0]  free_own_page [2];
  logic [1:0]  from_cut;

  assign from_cut[0] = 1'b0;
  assign from_cut[1] = !single;

  assign reader_payload[0] = single ? job_words : job_share0;
  assign reader_payload[1] = single ? job_words : share1;
  assign reader_fill[0]    = single ? 11'd0 : job_fill0;
  assign reader_fill[1]    = single ? 11'd0 : job_fill1;

  for (genvar n = 0; n < 2; n++) begin : g_reader
    logic       empty;
    logic [4:0] pages_left;
    logic [4:0] frames_left;

    assign empty       = (reader_payload[n] == 10'd0);
    assign pages_left  = empty ? 5'd0 : (from_cut[n] ? cut_pages_left : start_pages_left);
    assign frames_left = empty ? 5'd0 : (from_cut[n] ? cut_frames_left : start_frames_left);

    tx_fragment_reader u_reader (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (reader_start[n]),
      .idle             (reader_idle[n]),
      .header_done      (header_done[n]),
      .header0          (header0),
      .header1          (header1[n]),
      .job_payload      (reader_payload[n]),
      .job_fill         (reader_fill[n]),
      .job_page         (from_cut[n] ? cut_page : job_first_page),
      .job_length       (from_cut[n] ? cut_length : start_length),
      .job_next_page    (from_cut[n] ? cut_next : start_next),
      .job_pages_left   (pages_left),
      .job_frames_left  (frames_left),
      .job_word_in_page (from_cut[n] ? cut_word_in_page : 4'd0),
      .job_frame_words  (from_cut[n] ? cut_frame_words : 9'd0),
      .job_frame_tail   (from_cut[n] ? cut_tail : 2'd0),
      .job_shared_first (from_cut[n] && cut_shared),
      .job_shared_last  (n == 0 && shared_needed),
      .job_fetch_limit  (from_cut[n] ? 6'd63 : start_fetch_limit),
      .job_final_known  (!from_cut[n] && !single && start_final_known),
      .job_final_length (cut_length),
      .fetch_valid      (fetch_valid[n]),
      .fetch_page       (fetch_page[n]),
      .fetch_grant      (fetch_grant[n]),
      .fetch_return     (capture_owner == 2'(n + 1)),
      .return_next      (desc_next),
      .return_length    (desc_length),
      .rd_valid         (rd_valid[n]),
      .rd_ready         (rd_ready[n]),
      .rd_word          (rd_word[n]),
      .rd_data_valid    (rd_data_valid[n]),
      .rd_data          (rd_data[n]),
      .free_valid       (free_own[n]),
      .free_page        (free_own_page[n]),
      .shared_done      (reader_shared_done[n]),
      .ch_valid         (ch_valid[n]),
      .ch_ready         (ch_ready[n]),
      .ch_data          (ch_data[n]),
      .ch_last          (ch_last[n]),
      .first_waiting    (first_waiting[n]),
      .slots_empty      (slots_empty[n]),
      .first_release    (first_release)
    );
  end

  // --------------------------------------------------------------------------
  // Page frees
  // --------------------------------------------------------------------------

  // Each reader reports shared pages in job order, so it keeps its own
  // pointer into the two entries.
  logic [1:0] shared_free;

  assign shared_free[0] = reader_shared_done[0]
                       && ((shared_wait[shared_release[0]] == 2'b01)
                        || (shared_wait[shared_release[0]] == 2'b11 && reader_shared_done[1]
                            && shared_release[1] == shared_release[0]));
  assign shared_free[1] = reader_shared_done[1] && (shared_wait[shared_release[1]] == 2'b10);

  logic shared_take;
  logic shared_clk;

  assign shared_take = job_start && shared_needed;

  clock_gate u_shared_gate (
    .clk     (clk),
    .enable  (shared_take || (|reader_shared_done)),
    .test_en (scan_en),
    .gclk    (shared_clk)
  );

  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_wait[0] <= 2'b00;
      shared_wait[1] <= 2'b00;
      shared_alloc   <= 1'b0;
      shared_release <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (shared_take && shared_alloc == 1'(e)) begin
          shared_wait[e] <= 2'b11;
        end else begin
          if (reader_shared_done[0] && shared_release[0] == 1'(e)) begin
            shared_wait[e][0] <= 1'b0;
          end
          if (reader_shared_done[1] && shared_release[1] == 1'(e)) begin
            shared_wait[e][1] <= 1'b0;
          end
        end
      end
      if (shared_take) begin
        shared_alloc <= !shared_alloc;
      end
      for (int n = 0; n < 2; n++) begin
        if (reader_shared_done[n]) begin
          shared_release[n] <= !shared_release[n];
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_shared_page
    logic page_clk;

    clock_gate u_page_gate (
      .clk     (clk),
      .enable  (shared_take && (shared_alloc == 1'(e))),
      .test_en (scan_en),
      .gclk    (page_clk)
    );

    logic [7:0] page_q;

    always_ff @(posedge page_clk) begin
      page_q <= cut_page;
    end

    assign shared_page[e] = page_q;
  end

  assign free_valid[0]   = free_own[0] || shared_free[0];
  assign free_valid[1]   = free_own[1] || shared_free[1];
  assign free_page[7:0]  = shared_free[0] ? shared_page[shared_release[0]] : free_own_page[0];
  assign free_page[15:8] = shared_free[1] ? shared_page[shared_release[1]] : free_own_page[1];

endmodule
