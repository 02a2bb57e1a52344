// ============================================================================
// lingcod_agg.sv : bonded-channel aggregation engine, top level
// ============================================================================

module lingcod_agg #(
  parameter int NODES = 12
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Ethernet in
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Ethernet out
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Channel 0
  output logic [31:0] bb0_tx_data,
  output logic        bb0_tx_last,
  output logic        bb0_tx_valid,
  input  logic        bb0_tx_ready,
  input  logic [31:0] bb0_rx_data,
  input  logic        bb0_rx_last,
  input  logic        bb0_rx_valid,
  output logic        bb0_rx_ready,

  // Channel 1
  output logic [31:0] bb1_tx_data,
  output logic        bb1_tx_last,
  output logic        bb1_tx_valid,
  input  logic        bb1_tx_ready,
  input  logic [31:0] bb1_rx_data,
  input  logic        bb1_rx_last,
  input  logic        bb1_rx_valid,
  output logic        bb1_rx_ready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register ring and bridge
  // --------------------------------------------------------------------------

  logic        ring_req;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_busy;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic [7:0]  ring_status;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_busy      (ring_busy),
    .ring_ack       (ring_ack),
    .ring_rdata     (ring_rdata),
    .ring_status    (ring_status)
  );

  logic core_link_rst_n;

  reg_bridge u_bridge (
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ring_clk    (ring_clk),
    .ring_req    (ring_req),
    .ring_write  (ring_write),
    .ring_addr   (ring_addr),
    .ring_wdata  (ring_wdata),
    .ring_busy   (ring_busy),
    .ring_ack    (ring_ack),
    .ring_rdata  (ring_rdata),
    .ring_status (ring_status),
    .clk         (clk),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .core_link_rst_n (core_link_rst_n)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [3:0]          cfg_node_id;
  logic [11:0]         cfg_byte_limit;
  logic [4:0]          cfg_frame_limit;
  logic [15:0]         cfg_hold_time;
  logic [15:0]         cfg_reorder_time;
  logic [NODES-1:0]    cfg_node_valid;
  logic [NODES*48-1:0] cfg_node_mac;
  logic [NODES*10-1:0] cfg_node_b0;
  logic [NODES*10-1:0] cfg_node_b1;
  logic [NODES-1:0]    cfg_node_restart;

  logic [8:0]          stat_tx_free_pages;
  logic [6:0]          stat_rx0_free_pages;
  logic [6:0]          stat_rx1_free_pages;
  logic [5:0]          tx_event;
  logic [1:0]          rx_count_fragments;
  logic [1:0]          rx_count_rejected;
  logic [3:0]          rx_event;

  reg_file #(
    .NODES (NODES)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .cfg_node_id         (cfg_node_id),
    .cfg_byte_limit      (cfg_byte_limit),
    .cfg_frame_limit     (cfg_frame_limit),
    .cfg_hold_time       (cfg_hold_time),
    .cfg_reorder_time    (cfg_reorder_time),
    .cfg_node_valid      (cfg_node_valid),
    .cfg_node_mac        (cfg_node_mac),
    .cfg_node_b0         (cfg_node_b0),
    .cfg_node_b1         (cfg_node_b1),
    .cfg_node_restart    (cfg_node_restart),
    .stat_tx_free_pages  (stat_tx_free_pages),
    .stat_rx0_free_pages (stat_rx0_free_pages),
    .stat_rx1_free_pages (stat_rx1_free_pages),
    .tx_event            (tx_event),
    .rx_count_fragments  (rx_count_fragments),
    .rx_count_rejected   (rx_count_rejected),
    .rx_event            (rx_event)
  );

  // --------------------------------------------------------------------------
  // Transmit path and its memories
  // --------------------------------------------------------------------------

  logic        tx_bank_cs    [4];
  logic        tx_bank_we    [4];
  logic [8:0]  tx_bank_addr  [4];
  logic [63:0] tx_bank_wdata [4];
  logic [63:0] tx_bank_rdata [4];

  logic        tx_desc_a_cs;
  logic        tx_desc_a_we;
  logic [7:0]  tx_desc_a_addr;
  logic [31:0] tx_desc_a_wdata;
  logic [31:0] tx_desc_a_wmask;
  logic [31:0] tx_desc_a_rdata;
  logic        tx_desc_b_cs;
  logic        tx_desc_b_we;
  logic [7:0]  tx_desc_b_addr;
  logic [31:0] tx_desc_b_wdata;
  logic [31:0] tx_desc_b_wmask;
  logic [31:0] tx_desc_b_rdata;

  tx_path #(
    .NODES (NODES)
  ) u_tx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .link_rst_n         (core_link_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .bb0_tx_data        (bb0_tx_data),
    .bb0_tx_last        (bb0_tx_last),
    .bb0_tx_valid       (bb0_tx_valid),
    .bb0_tx_ready       (bb0_tx_ready),
    .bb1_tx_data        (bb1_tx_data),
    .bb1_tx_last        (bb1_tx_last),
    .bb1_tx_valid       (bb1_tx_valid),
    .bb1_tx_ready       (bb1_tx_ready),
    .cfg_node_id        (cfg_node_id),
    .cfg_byte_limit     (cfg_byte_limit),
    .cfg_frame_limit    (cfg_frame_limit),
    .cfg_hold_time      (cfg_hold_time),
    .cfg_node_valid     (cfg_node_valid),
    .cfg_node_mac       (cfg_node_mac),
    .cfg_node_b0        (cfg_node_b0),
    .cfg_node_b1        (cfg_node_b1),
    .cfg_node_restart   (cfg_node_restart),
    .stat_tx_free_pages (stat_tx_free_pages),
    .tx_event           (tx_event),
    .tx_bank0_cs        (tx_bank_cs[0]),
    .tx_bank0_we        (tx_bank_we[0]),
    .tx_bank0_addr      (tx_bank_addr[0]),
    .tx_bank0_wdata     (tx_bank_wdata[0]),
    .tx_bank0_rdata     (tx_bank_rdata[0]),
    .tx_bank1_cs        (tx_bank_cs[1]),
    .tx_bank1_we        (tx_bank_we[1]),
    .tx_bank1_addr      (tx_bank_addr[1]),
    .tx_bank1_wdata     (tx_bank_wdata[1]),
    .tx_bank1_rdata     (tx_bank_rdata[1]),
    .tx_bank2_cs        (tx_bank_cs[2]),
    .tx_bank2_we        (tx_bank_we[2]),
    .tx_bank2_addr      (tx_bank_addr[2]),
    .tx_bank2_wdata     (tx_bank_wdata[2]),
    .tx_bank2_rdata     (tx_bank_rdata[2]),
    .tx_bank3_cs        (tx_bank_cs[3]),
    .tx_bank3_we        (tx_bank_we[3]),
    .tx_bank3_addr      (tx_bank_addr[3]),
    .tx_bank3_wdata     (tx_bank_wdata[3]),
    .tx_bank3_rdata     (tx_bank_rdata[3]),
    .tx_desc_a_cs       (tx_desc_a_cs),
    .tx_desc_a_we       (tx_desc_a_we),
    .tx_desc_a_addr     (tx_desc_a_addr),
    .tx_desc_a_wdata    (tx_desc_a_wdata),
    .tx_desc_a_wmask    (tx_desc_a_wmask),
    .tx_desc_a_rdata    (tx_desc_a_rdata),
    .tx_desc_b_cs       (tx_desc_b_cs),
    .tx_desc_b_we       (tx_desc_b_we),
    .tx_desc_b_addr     (tx_desc_b_addr),
    .tx_desc_b_wdata    (tx_desc_b_wdata),
    .tx_desc_b_wmask    (tx_desc_b_wmask),
    .tx_desc_b_rdata    (tx_desc_b_rdata)
  );

  sram_1p_512x64 tx_bank0 (
    .clk   (clk),
    .cs    (tx_bank_cs[0]),
    .we    (tx_bank_we[0]),
    .addr  (tx_bank_addr[0]),
    .wdata (tx_bank_wdata[0]),
    .rdata (tx_bank_rdata[0])
  );

  sram_1p_512x64 tx_bank1 (
    .clk   (clk),
    .cs    (tx_bank_cs[1]),
    .we    (tx_bank_we[1]),
    .addr  (tx_bank_addr[1]),
    .wdata (tx_bank_wdata[1]),
    .rdata (tx_bank_rdata[1])
  );

  sram_1p_512x64 tx_bank2 (
    .clk   (clk),
    .cs    (tx_bank_cs[2]),
    .we    (tx_bank_we[2]),
    .addr  (tx_bank_addr[2]),
    .wdata (tx_bank_wdata[2]),
    .rdata (tx_bank_rdata[2])
  );

  sram_1p_512x64 tx_bank3 (
    .clk   (clk),
    .cs    (tx_bank_cs[3]),
    .we    (tx_bank_we[3]),
    .addr  (tx_bank_addr[3]),
    .wdata (tx_bank_wdata[3]),
    .rdata (tx_bank_rdata[3])
  );

  sram_2p_256x32 tx_desc (
    .clk     (clk),
    .a_cs    (tx_desc_a_cs),
    .a_we    (tx_desc_a_we),
    .a_addr  (tx_desc_a_addr),
    .a_wdata (tx_desc_a_wdata),
    .a_wmask (tx_desc_a_wmask),
    .a_rdata (tx_desc_a_rdata),
    .b_cs    (tx_desc_b_cs),
    .b_we    (tx_desc_b_we),
    .b_addr  (tx_desc_b_addr),
    .b_wdata (tx_desc_b_wdata),
    .b_wmask (tx_desc_b_wmask),
    .b_rdata (tx_desc_b_rdata)
  );

  // --------------------------------------------------------------------------
  // Receive path and its memories
  // --------------------------------------------------------------------------

  logic        rx_bank_cs    [2];
  logic        rx_bank_we    [2];
  logic [8:0]  rx_bank_addr  [2];
  logic [63:0] rx_bank_wdata [2];
  logic [63:0] rx_bank_rdata [2];

  logic        rx_desc_a_cs;
  logic        rx_desc_a_we;
  logic [7:0]  rx_desc_a_addr;
  logic [31:0] rx_desc_a_wdata;
  logic [31:0] rx_desc_a_wmask;
  logic [31:0] rx_desc_a_rdata;
  logic        rx_desc_b_cs;
  logic        rx_desc_b_we;
  logic [7:0]  rx_desc_b_addr;
  logic [31:0] rx_desc_b_wdata;
  logic [31:0] rx_desc_b_wmask;
  logic [31:0] rx_desc_b_rdata;

  rx_path #(
    .NODES (NODES)
  ) u_rx (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .link_rst_n          (core_link_rst_n),
    .scan_en             (scan_en),
    .bb0_rx_data         (bb0_rx_data),
    .bb0_rx_last         (bb0_rx_last),
    .bb0_rx_valid        (bb0_rx_valid),
    .bb0_rx_ready        (bb0_rx_ready),
    .bb1_rx_data         (bb1_rx_data),
    .bb1_rx_last         (bb1_rx_last),
    .bb1_rx_valid        (bb1_rx_valid),
    .bb1_rx_ready        (bb1_rx_ready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .cfg_reorder_time    (cfg_reorder_time),
    .stat_rx0_free_pages (stat_rx0_free_pages),
    .stat_rx1_free_pages (stat_rx1_free_pages),
    .rx_count_fragments  (rx_count_fragments),
    .rx_count_rejected   (rx_count_rejected),
    .rx_event            (rx_event),
    .rx_bank0_cs         (rx_bank_cs[0]),
    .rx_bank0_we         (rx_bank_we[0]),
    .rx_bank0_addr       (rx_bank_addr[0]),
    .rx_bank0_wdata      (rx_bank_wdata[0]),
    .rx_bank0_rdata      (rx_bank_rdata[0]),
    .rx_bank1_cs         (rx_bank_cs[1]),
    .rx_bank1_we         (rx_bank_we[1]),
    .rx_bank1_addr       (rx_bank_addr[1]),
    .rx_bank1_wdata      (rx_bank_wdata[1]),
    .rx_bank1_rdata      (rx_bank_rdata[1]),
    .rx_desc_a_cs        (rx_desc_a_cs),
    .rx_desc_a_we        (rx_desc_a_we),
    .rx_desc_a_addr      (rx_desc_a_addr),
    .rx_desc_a_wdata     (rx_desc_a_wdata),
    .rx_desc_a_wmask     (rx_desc_a_wmask),
    .rx_desc_a_rdata     (rx_desc_a_rdata),
    .rx_desc_b_cs        (rx_desc_b_cs),
    .rx_desc_b_we        (rx_desc_b_we),
    .rx_desc_b_addr      (rx_desc_b_addr),
    .rx_desc_b_wdata     (rx_desc_b_wdata),
    .rx_desc_b_wmask     (rx_desc_b_wmask),
    .rx_desc_b_rdata     (rx_desc_b_rdata)
  );

  sram_1p_512x64 rx_bank0 (
    .clk   (clk),
    .cs    (rx_bank_cs[0]),
    .we    (rx_bank_we[0]),
    .addr  (rx_bank_addr[0]),
    .wdata (rx_bank_wdata[0]),
    .rdata (rx_bank_rdata[0])
  );

  sram_1p_512x64 rx_bank1 (
    .clk   (clk),
    .cs    (rx_bank_cs[1]),
    .we    (rx_bank_we[1]),
    .addr  (rx_bank_addr[1]),
    .wdata (rx_bank_wdata[1]),
    .rdata (rx_bank_rdata[1])
  );

  sram_2p_256x32 rx_desc (
    .clk     (clk),
    .a_cs    (rx_desc_a_cs),
    .a_we    (rx_desc_a_we),
    .a_addr  (rx_desc_a_addr),
    .a_wdata (rx_desc_a_wdata),
    .a_wmask (rx_desc_a_wmask),
    .a_rdata (rx_desc_a_rdata),
    .b_cs    (rx_desc_b_cs),
    .b_we    (rx_desc_b_we),
    .b_addr  (rx_desc_b_addr),
    .b_wdata (rx_desc_b_wdata),
    .b_wmask (rx_desc_b_wmask),
    .b_rdata (rx_desc_b_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in the layout, which rewires scan_out.
  assign scan_out = 8'h00;

endmodule
