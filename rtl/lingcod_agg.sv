// ============================================================================
// lingcod_agg.sv : bonded-channel aggregation engine, top level
// ============================================================================

module lingcod_agg #(
  parameter int NODES = 16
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

endmodule
