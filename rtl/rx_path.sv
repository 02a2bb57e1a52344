// ============================================================================
// rx_path.sv : receive lanes, tracker and deaggregator
// ============================================================================

module rx_path #(
  parameter int NODES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // Channel 0 and 1 receive streams
  input  logic [31:0] bb0_rx_data,
  input  logic        bb0_rx_last,
  input  logic        bb0_rx_valid,
  output logic        bb0_rx_ready,
  input  logic [31:0] bb1_rx_data,
  input  logic        bb1_rx_last,
  input  logic        bb1_rx_valid,
  output logic        bb1_rx_ready,

  // Ethernet out
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Configuration, status and counter events
  input  logic [15:0] cfg_reorder_time,
  output logic [6:0]  stat_rx0_free_pages,
  output logic [6:0]  stat_rx1_free_pages,
  output logic [1:0]  rx_count_fragments,
  output logic [1:0]  rx_count_rejected,
  output logic [3:0]  rx_event,

  // Reorder buffer banks
  output logic        rx_bank0_cs,
  output logic        rx_bank0_we,
  output logic [8:0]  rx_bank0_addr,
  output logic [63:0] rx_bank0_wdata,
  input  logic [63:0] rx_bank0_rdata,
  output logic        rx_bank1_cs,
  output logic        rx_bank1_we,
  output logic [8:0]  rx_bank1_addr,
  output logic [63:0] rx_bank1_wdata,
  input  logic [63:0] rx_bank1_rdata,

  // Fragment records
  output logic        rx_desc_a_cs,
  output logic        rx_desc_a_we,
  output logic [7:0]  rx_desc_a_addr,
  output logic [31:0] rx_desc_a_wdata,
  output logic [31:0] rx_desc_a_wmask,
  input  logic [31:0] rx_desc_a_rdata,
  output logic        rx_desc_b_cs,
  output logic        rx_desc_b_we,
  output logic [7:0]  rx_desc_b_addr,
  output logic [31:0] rx_desc_b_wdata,
  output logic [31:0] rx_desc_b_wmask,
  input  logic [31:0] rx_desc_b_rdata
);

  // --------------------------------------------------------------------------
  // Internal hand-offs
  // --------------------------------------------------------------------------

  logic [1:0]       chk_valid;
  logic [1:0][3:0]  chk_src;
  logic [1:0][11:0] chk_seq;
  logic [1:0]       chk_restart;
  logic [1:0]       chk_single;
  logic [1:0]       chk_wait;
  logic [1:0]       chk_accept;
  logic [1:0]       lane_at_base;

  logic [1:0]       done_valid;
  logic [1:0][3:0]  done_src;
  logic [1:0][2:0]  done_slot;

  logic             rel_valid;
  logic             rel_ready;
  logic [3:0]       rel_src;
  logic [2:0]       rel_slot;
  logic [1:0]       rel_present;
  logic             rel_discard;

  logic             record_read;
  logic [6:0]       record_key;
  logic [1:0]       bank_read;
  logic [1:0][8:0]  bank_read_addr;
  logic [1:0]       free_valid;
  logic [1:0][5:0]  free_page;
  logic [1:0][5:0]  link_page;
  logic [1:0][5:0]  link_next;

  logic             timeout_event;
  logic             frame_event;
  logic             bad_event;
  logic             aggregate_event;

  assign rx_event        = {aggregate_event, bad_event, frame_event, timeout_event};
  assign rx_desc_a_wmask = '1;
  assign rx_desc_b_wmask = '1;

  // --------------------------------------------------------------------------
  // Channel lanes
  // --------------------------------------------------------------------------

  rx_ingress #(
    .CHANNEL (1'b0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (link_rst_n),
    .scan_en        (scan_en),
    .rx_data        (bb0_rx_data),
    .rx_last        (bb0_rx_last),
    .rx_valid       (bb0_rx_valid),
    .rx_ready       (bb0_rx_ready),
    .chk_valid      (chk_valid[0]),
    .chk_src        (chk_src[0]),
    .chk_seq        (chk_seq[0]),
    .chk_restart    (chk_restart[0]),
    .chk_single     (chk_single[0]),
    .chk_wait       (chk_wait[0]),
    .chk_accept     (chk_accept[0]),
    .at_base        (lane_at_base[0]),
    .done_valid     (done_valid[0]),
    .done_src       (done_src[0]),
    .done_slot      (done_slot[0]),
    .bank_read      (bank_read[0]),
    .bank_read_addr (bank_read_addr[0]),
    .record_read    (record_read),
    .record_key     (record_key),
    .free_valid     (free_valid[0]),
    .free_page      (free_page[0]),
    .link_page      (link_page[0]),
    .link_next      (link_next[0]),
    .free_pages     (stat_rx0_free_pages),
    .bank_cs        (rx_bank0_cs),
    .bank_we        (rx_bank0_we),
    .bank_addr      (rx_bank0_addr),
    .bank_wdata     (rx_bank0_wdata),
    .desc_cs        (rx_desc_a_cs),
    .desc_we        (rx_desc_a_we),
    .desc_addr      (rx_desc_a_addr),
    .desc_wdata     (rx_desc_a_wdata)
  );

  rx_ingress #(
    .CHANNEL (1'b1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (link_rst_n),
    .scan_en        (scan_en),
    .rx_data        (bb1_rx_data),
    .rx_last        (bb1_rx_last),
    .rx_valid       (bb1_rx_valid),
    .rx_ready       (bb1_rx_ready),
    .chk_valid      (chk_valid[1]),
    .chk_src        (chk_src[1]),
    .chk_seq        (chk_seq[1]),
    .chk_restart    (chk_restart[1]),
    .chk_single     (chk_single[1]),
    .chk_wait       (chk_wait[1]),
    .chk_accept     (chk_accept[1]),
    .at_base        (lane_at_base[1]),
    .done_valid     (done_valid[1]),
    .done_src       (done_src[1]),
    .done_slot      (done_slot[1]),
    .bank_read      (bank_read[1]),
    .bank_read_addr (bank_read_addr[1]),
    .record_read    (record_read),
    .record_key     (record_key),
    .free_valid     (free_valid[1]),
    .free_page      (free_page[1]),
    .link_page      (link_page[1]),
    .link_next      (link_next[1]),
    .free_pages     (stat_rx1_free_pages),
    .bank_cs        (rx_bank1_cs),
    .bank_we        (rx_bank1_we),
    .bank_addr      (rx_bank1_addr),
    .bank_wdata     (rx_bank1_wdata),
    .desc_cs        (rx_desc_b_cs),
    .desc_we        (rx_desc_b_we),
    .desc_addr      (rx_desc_b_addr),
    .desc_wdata     (rx_desc_b_wdata)
  );

  // --------------------------------------------------------------------------
  // Reorder tracker
  // --------------------------------------------------------------------------

  rx_tracker #(
    .NODES (NODES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_reorder_time   (cfg_reorder_time),
    .chk_valid          (chk_valid),
    .chk_src            (chk_src),
    .chk_seq            (chk_seq),
    .chk_restart        (chk_restart),
    .chk_single         (chk_single),
    .chk_wait           (chk_wait),
    .chk_accept         (chk_accept),
    .lane_at_base       (lane_at_base),
    .done_valid         (done_valid),
    .done_src           (done_src),
    .done_slot          (done_slot),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_src            (rel_src),
    .rel_slot           (rel_slot),
    .rel_present        (rel_present),
    .rel_discard        (rel_discard),
    .rx_count_fragments (rx_count_fragments),
    .rx_count_rejected  (rx_count_rejected),
    .rx_count_timeout   (timeout_event),
    .rx_count_released  ()
  );

  // --------------------------------------------------------------------------
  // Deaggregator
  // --------------------------------------------------------------------------

  rx_deaggregator u_deaggregator (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_rst_n      (link_rst_n),
    .scan_en         (scan_en),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_src         (rel_src),
    .rel_slot        (rel_slot),
    .rel_present     (rel_present),
    .rel_discard     (rel_discard),
    .record_read     (record_read),
    .record_key      (record_key),
    .record0_rdata   (rx_desc_a_rdata),
    .record1_rdata   (rx_desc_b_rdata),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank0_rdata     (rx_bank0_rdata),
    .bank1_rdata     (rx_bank1_rdata),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .link_page       (link_page),
    .link_next       (link_next),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .frame_event     (frame_event),
    .bad_event       (bad_event),
    .aggregate_event (aggregate_event)
  );

endmodule
