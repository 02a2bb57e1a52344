// ============================================================================
// tx_path.sv : transmit path from Ethernet in to both channels
// ============================================================================

module tx_path
  import lingcod_agg_pkg::*;
#(
  parameter int NODES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_rst_n,
  input  logic                scan_en,

  // Ethernet in
  input  logic [31:0]         s_axis_tdata,
  input  logic [3:0]          s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  // Channel 0
  output logic [31:0]         bb0_tx_data,
  output logic                bb0_tx_last,
  output logic                bb0_tx_valid,
  input  logic                bb0_tx_ready,

  // Channel 1
  output logic [31:0]         bb1_tx_data,
  output logic                bb1_tx_last,
  output logic                bb1_tx_valid,
  input  logic                bb1_tx_ready,

  // Configuration
  input  logic [3:0]          cfg_node_id,
  input  logic [11:0]         cfg_byte_limit,
  input  logic [4:0]          cfg_frame_limit,
  input  logic [15:0]         cfg_hold_time,
  input  logic [NODES-1:0]    cfg_node_valid,
  input  logic [NODES*48-1:0] cfg_node_mac,
  input  logic [NODES*10-1:0] cfg_node_b0,
  input  logic [NODES*10-1:0] cfg_node_b1,
  input  logic [NODES-1:0]    cfg_node_restart,

  // Status and counter events
  output logic [8:0]          stat_tx_free_pages,
  output logic [5:0]          tx_event,

  // Frame buffer banks
  output logic                tx_bank0_cs,
  output logic                tx_bank0_we,
  output logic [8:0]          tx_bank0_addr,
  output logic [63:0]         tx_bank0_wdata,
  input  logic [63:0]         tx_bank0_rdata,
  output logic                tx_bank1_cs,
  output logic                tx_bank1_we,
  output logic [8:0]          tx_bank1_addr,
  output logic [63:0]         tx_bank1_wdata,
  input  logic [63:0]         tx_bank1_rdata,
  output logic                tx_bank2_cs,
  output logic                tx_bank2_we,
  output logic [8:0]          tx_bank2_addr,
  output logic [63:0]         tx_bank2_wdata,
  input  logic [63:0]         tx_bank2_rdata,
  output logic                tx_bank3_cs,
  output logic                tx_bank3_we,
  output logic [8:0]          tx_bank3_addr,
  output logic [63:0]         tx_bank3_wdata,
  input  logic [63:0]         tx_bank3_rdata,

  // Transmit descriptors
  output logic                tx_desc_a_cs,
  output logic                tx_desc_a_we,
  output logic [7:0]          tx_desc_a_addr,
  output logic [31:0]         tx_desc_a_wdata,
  output logic [31:0]         tx_desc_a_wmask,
  input  logic [31:0]         tx_desc_a_rdata,
  output logic                tx_desc_b_cs,
  output logic                tx_desc_b_we,
  output logic [7:0]          tx_desc_b_addr,
  output logic [31:0]         tx_desc_b_wdata,
  output logic [31:0]         tx_desc_b_wmask,
  input  logic [31:0]         tx_desc_b_rdata
);

  localparam int QUEUES = 2 * NODES;
  localparam int Q_BITS = $clog2(QUEUES);

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic                     wr_valid;
  logic [TX_WORD_BITS-1:0]  wr_word;
  logic [63:0]              wr_data;

  logic                     alloc_valid;
  logic [TX_PAGE_BITS-1:0]  alloc_page;
  logic                     alloc_take;
  logic                     alloc_cont;
  logic                     decide_valid;
  logic                     decide_drop;
  logic                     decide_first_valid;
  logic [TX_PAGE_BITS-1:0]  decide_first_page;
  logic [1:0]               free_valid;
  logic [15:0]              free_page;
  logic                     low_pages;

  logic                     end_valid;
  logic [LEN_BITS-1:0]      end_length;
  logic                     end_too_long;
  logic                     end_tagged;
  logic                     end_prio;
  logic [47:0]              dest_addr;
  logic                     cls_valid;
  logic                     cls_bad_length;
  logic                     cls_no_match;
  logic                     cls_no_loading;
  logic [NODE_BITS-1:0]     cls_node;
  logic                     cls_prio;

  logic                     offer_valid;
  logic                     offer_prio;
  logic [NODE_BITS-1:0]     offer_node;
  logic [TX_PAGE_BITS-1:0]  offer_first;
  logic [TX_PAGE_BITS-1:0]  offer_last;
  logic [AGG_WORD_BITS-1:0] offer_words;
  logic                     dec_valid;
  logic                     dec_accept;
  logic                     dec_link;
  logic [TX_PAGE_BITS-1:0]  dec_link_page;

  tx_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_rst_n         (link_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .wr_valid           (wr_valid),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .alloc_valid        (alloc_valid),
    .alloc_page         (alloc_page),
    .alloc_take         (alloc_take),
    .alloc_cont         (alloc_cont),
    .decide_valid       (decide_valid),
    .decide_drop        (decide_drop),
    .decide_first_valid (decide_first_valid),
    .decide_first_page  (decide_first_page),
    .tx_desc_a_cs       (tx_desc_a_cs),
    .tx_desc_a_we       (tx_desc_a_we),
    .tx_desc_a_addr     (tx_desc_a_addr),
    .tx_desc_a_wdata    (tx_desc_a_wdata),
    .tx_desc_a_wmask    (tx_desc_a_wmask),
    .end_valid          (end_valid),
    .end_length         (end_length),
    .end_too_long       (end_too_long),
    .end_tagged         (end_tagged),
    .end_prio           (end_prio),
    .dest_addr          (dest_addr),
    .cls_valid          (cls_valid),
    .cls_bad_length     (cls_bad_length),
    .cls_no_match       (cls_no_match),
    .cls_no_loading     (cls_no_loading),
    .cls_node           (cls_node),
    .cls_prio           (cls_prio),
    .offer_valid        (offer_valid),
    .offer_prio         (offer_prio),
    .offer_node         (offer_node),
    .offer_first        (offer_first),
    .offer_last         (offer_last),
    .offer_words        (offer_words),
    .dec_valid          (dec_valid),
    .dec_accept         (dec_accept),
    .dec_link           (dec_link),
    .dec_link_page      (dec_link_page),
    .tx_event           (tx_event[4:0])
  );

  tx_classifier #(
    .NODES (NODES)
  ) u_classifier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .end_valid      (end_valid),
    .end_length     (end_length),
    .end_too_long   (end_too_long),
    .end_tagged     (end_tagged),
    .end_prio       (end_prio),
    .dest_addr      (dest_addr),
    .cfg_node_valid (cfg_node_valid),
    .cfg_node_mac   (cfg_node_mac),
    .cfg_node_b0    (cfg_node_b0),
    .cfg_node_b1    (cfg_node_b1),
    .cls_valid      (cls_valid),
    .cls_bad_length (cls_bad_length),
    .cls_no_match   (cls_no_match),
    .cls_no_loading (cls_no_loading),
    .cls_node       (cls_node),
    .cls_prio       (cls_prio)
  );

  tx_page_pool u_page_pool (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_page         (alloc_page),
    .alloc_take         (alloc_take),
    .alloc_cont         (alloc_cont),
    .decide_valid       (decide_valid),
    .decide_drop        (decide_drop),
    .decide_first_valid (decide_first_valid),
    .decide_first_page  (decide_first_page),
    .free_valid         (free_valid),
    .free_page          (free_page),
    .stat_tx_free_pages (stat_tx_free_pages),
    .low_pages          (low_pages)
  );

  // --------------------------------------------------------------------------
  // Queues and packer
  // --------------------------------------------------------------------------

  logic [Q_BITS-1:0]               rd_queue;
  logic                            rd_open;
  logic [TX_PAGE_BITS-1:0]         rd_last;
  logic [AGG_WORD_BITS-1:0]        rd_words;
  logic [4:0]                      rd_frames;
  logic                            put_valid;
  logic [Q_BITS-1:0]               put_queue;
  logic                            put_join;
  logic                            put_seal;
  logic [TX_PAGE_BITS-1:0]         put_first;
  logic [TX_PAGE_BITS-1:0]         put_last;
  logic [AGG_WORD_BITS-1:0]        put_words;
  logic [4:0]                      put_frames;
  logic                            seal_valid;
  logic [Q_BITS-1:0]               seal_queue;
  logic [QUEUES-1:0]               take;
  logic [QUEUES-1:0]               agg_open;
  logic [QUEUES-1:0]               agg_sealed;
  logic [QUEUES-1:0]               agg_expired;
  logic [QUEUES*TX_PAGE_BITS-1:0]  agg_first;
  logic [QUEUES*AGG_WORD_BITS-1:0] agg_open_words;
  logic [QUEUES*5-1:0]             agg_open_frames;
  logic                            oldest_valid;
  logic [Q_BITS-1:0]               oldest_queue;

  tx_queues #(
    .NODES (NODES)
  ) u_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_hold_time (cfg_hold_time),
    .rd_queue      (rd_queue),
    .rd_open       (rd_open),
    .rd_last       (rd_last),
    .rd_words      (rd_words),
    .rd_frames     (rd_frames),
    .put_valid     (put_valid),
    .put_queue     (put_queue),
    .put_join      (put_join),
    .put_seal      (put_seal),
    .put_first     (put_first),
    .put_last      (put_last),
    .put_words     (put_words),
    .put_frames    (put_frames),
    .seal_valid    (seal_valid),
    .seal_queue    (seal_queue),
    .take          (take),
    .agg_open      (agg_open),
    .agg_sealed    (agg_sealed),
    .agg_expired   (agg_expired),
    .agg_first     (agg_first),
    .agg_words     (agg_open_words),
    .agg_frames    (agg_open_frames),
    .oldest_valid  (oldest_valid),
    .oldest_queue  (oldest_queue)
  );

  logic                     agg_valid;
  logic                     agg_ready;
  logic [NODE_BITS-1:0]     agg_node;
  logic                     agg_prio;
  logic [TX_PAGE_BITS-1:0]  agg_first_page;
  logic [AGG_WORD_BITS-1:0] agg_words;
  logic [4:0]               agg_frames;

  tx_packer #(
    .NODES (NODES)
  ) u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_byte_limit  (cfg_byte_limit),
    .cfg_frame_limit (cfg_frame_limit),
    .cfg_hold_time   (cfg_hold_time),
    .offer_valid     (offer_valid),
    .offer_prio      (offer_prio),
    .offer_node      (offer_node),
    .offer_first     (offer_first),
    .offer_last      (offer_last),
    .offer_words     (offer_words),
    .dec_valid       (dec_valid),
    .dec_accept      (dec_accept),
    .dec_link        (dec_link),
    .dec_link_page   (dec_link_page),
    .low_pages       (low_pages),
    .rd_queue        (rd_queue),
    .rd_open         (rd_open),
    .rd_last         (rd_last),
    .rd_words        (rd_words),
    .rd_frames       (rd_frames),
    .put_valid       (put_valid),
    .put_queue       (put_queue),
    .put_join        (put_join),
    .put_seal        (put_seal),
    .put_first       (put_first),
    .put_last        (put_last),
    .put_words       (put_words),
    .put_frames      (put_frames),
    .seal_valid      (seal_valid),
    .seal_queue      (seal_queue),
    .take            (take),
    .agg_open        (agg_open),
    .agg_sealed      (agg_sealed),
    .agg_expired     (agg_expired),
    .agg_first       (agg_first),
    .agg_words       (agg_open_words),
    .agg_frames      (agg_open_frames),
    .oldest_valid    (oldest_valid),
    .oldest_queue    (oldest_queue),
    .agg_valid       (agg_valid),
    .agg_ready       (agg_ready),
    .agg_node        (agg_node),
    .agg_prio        (agg_prio),
    .agg_first_page  (agg_first_page),
    .agg_words_out   (agg_words),
    .agg_frames_out  (agg_frames)
  );

  // --------------------------------------------------------------------------
  // Back end
  // --------------------------------------------------------------------------

  logic [1:0]       rd_valid;
  logic [1:0]       rd_ready;
  logic [1:0][10:0] rd_word;
  logic [1:0]       rd_data_valid;
  logic [1:0][63:0] rd_data;

  tx_bank_port u_bank_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_word        (rd_word),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .tx_bank0_cs    (tx_bank0_cs),
    .tx_bank0_we    (tx_bank0_we),
    .tx_bank0_addr  (tx_bank0_addr),
    .tx_bank0_wdata (tx_bank0_wdata),
    .tx_bank0_rdata (tx_bank0_rdata),
    .tx_bank1_cs    (tx_bank1_cs),
    .tx_bank1_we    (tx_bank1_we),
    .tx_bank1_addr  (tx_bank1_addr),
    .tx_bank1_wdata (tx_bank1_wdata),
    .tx_bank1_rdata (tx_bank1_rdata),
    .tx_bank2_cs    (tx_bank2_cs),
    .tx_bank2_we    (tx_bank2_we),
    .tx_bank2_addr  (tx_bank2_addr),
    .tx_bank2_wdata (tx_bank2_wdata),
    .tx_bank2_rdata (tx_bank2_rdata),
    .tx_bank3_cs    (tx_bank3_cs),
    .tx_bank3_we    (tx_bank3_we),
    .tx_bank3_addr  (tx_bank3_addr),
    .tx_bank3_wdata (tx_bank3_wdata),
    .tx_bank3_rdata (tx_bank3_rdata)
  );

  logic [1:0]       ch_valid;
  logic [1:0]       ch_ready;
  logic [1:0][31:0] ch_data;
  logic [1:0]       ch_last;
  logic [1:0]       ch_idle;

  tx_distributor #(
    .NODES (NODES)
  ) u_distributor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .agg_valid        (agg_valid),
    .agg_ready        (agg_ready),
    .agg_node         (agg_node),
    .agg_prio         (agg_prio),
    .agg_first_page   (agg_first_page),
    .agg_words        (agg_words),
    .agg_frames       (agg_frames),
    .free_valid       (free_valid),
    .free_page        (free_page),
    .tx_desc_b_cs     (tx_desc_b_cs),
    .tx_desc_b_we     (tx_desc_b_we),
    .tx_desc_b_addr   (tx_desc_b_addr),
    .tx_desc_b_wdata  (tx_desc_b_wdata),
    .tx_desc_b_wmask  (tx_desc_b_wmask),
    .tx_desc_b_rdata  (tx_desc_b_rdata),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_word          (rd_word),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .cfg_node_id      (cfg_node_id),
    .cfg_node_b0      (cfg_node_b0),
    .cfg_node_b1      (cfg_node_b1),
    .cfg_node_restart (cfg_node_restart),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_data          (ch_data),
    .ch_last          (ch_last),
    .ch_idle          (ch_idle),
    .agg_event        (tx_event[COUNT_TX_AGGREGATES])
  );

  tx_channel_pipe u_channel0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_rst_n  (link_rst_n),
    .scan_en     (scan_en),
    .in_valid    (ch_valid[0]),
    .in_ready    (ch_ready[0]),
    .in_data     (ch_data[0]),
    .in_last     (ch_last[0]),
    .idle        (ch_idle[0]),
    .bb_tx_data  (bb0_tx_data),
    .bb_tx_last  (bb0_tx_last),
    .bb_tx_valid (bb0_tx_valid),
    .bb_tx_ready (bb0_tx_ready)
  );

  tx_channel_pipe u_channel1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_rst_n  (link_rst_n),
    .scan_en     (scan_en),
    .in_valid    (ch_valid[1]),
    .in_ready    (ch_ready[1]),
    .in_data     (ch_data[1]),
    .in_last     (ch_last[1]),
    .idle        (ch_idle[1]),
    .bb_tx_data  (bb1_tx_data),
    .bb_tx_last  (bb1_tx_last),
    .bb_tx_valid (bb1_tx_valid),
    .bb_tx_ready (bb1_tx_ready)
  );

  // --------------------------------------------------------------------------
  // Descriptor port check
  // --------------------------------------------------------------------------

  // The read data of a descriptor written on the other port in the same cycle
  // are not defined. The ingress writes a page's link only while its aggregate
  // is open, and the distributor reads only closed aggregates.
  desc_ports_apart : assert property (@(posedge clk)
    (tx_desc_a_cs && tx_desc_a_we && tx_desc_b_cs && !tx_desc_b_we) |-> (tx_desc_a_addr != tx_desc_b_addr));

endmodule
