// ============================================================================
// tx_classifier.sv : destination match, loading and length checks
// ============================================================================

module tx_classifier
  import lingcod_agg_pkg::*;
#(
  parameter int NODES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Frame end from the ingress
  input  logic                    end_valid,
  input  logic [LEN_BITS-1:0]     end_length,
  input  logic                    end_too_long,
  input  logic                    end_tagged,
  input  logic                    end_prio,
  input  logic [47:0]             dest_addr,

  // Node table
  input  logic [NODES-1:0]        cfg_node_valid,
  input  logic [NODES*48-1:0]     cfg_node_mac,
  input  logic [NODES*10-1:0]     cfg_node_b0,
  input  logic [NODES*10-1:0]     cfg_node_b1,

  // Verdict, two cycles after the frame end
  output logic                    cls_valid,
  output logic                    cls_bad_length,
  output logic                    cls_no_match,
  output logic                    cls_no_loading,
  output logic [NODE_BITS-1:0]    cls_node,
  output logic                    cls_prio
);

  // --------------------------------------------------------------------------
  // Stage 1: address compare and length limits
  // --------------------------------------------------------------------------

  logic [NODES-1:0] match_d;
  logic [NODES-1:0] unloaded_d;
  logic             bad_length_d;
  logic             prio_d;

  always_comb begin
    for (int i = 0; i < NODES; i++) begin
      match_d[i]    = cfg_node_valid[i] && (cfg_node_mac[48*i +: 48] == dest_addr);
      unloaded_d[i] = (cfg_node_b0[10*i +: 10] == 10'd0) && (cfg_node_b1[10*i +: 10] == 10'd0);
    end
  end

  assign bad_length_d = end_too_long
                     || (end_length < LEN_BITS'(FRAME_MIN))
                     || (end_length > (end_tagged ? LEN_BITS'(FRAME_MAX_TAGGED) : LEN_BITS'(FRAME_MAX)));
  assign prio_d       = end_tagged && end_prio;

  logic             stage1_valid;
  logic [NODES-1:0] stage1_match;
  logic [NODES-1:0] stage1_unloaded;
  logic             stage1_bad_length;
  logic             stage1_prio;
  logic             stage1_clk;

  clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (end_valid),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_match      <= match_d;
    stage1_unloaded   <= unloaded_d;
    stage1_bad_length <= bad_length_d;
    stage1_prio       <= prio_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= end_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: lowest matching entry and verdict
  // --------------------------------------------------------------------------

  logic [NODES-1:0]     lower_match;
  logic [NODES-1:0]     lowest_match;
  logic [NODE_BITS-1:0] node_d;
  logic                 any_match;
  logic                 unloaded_sel;

  assign lower_match[0] = 1'b0;

  for (genvar i = 1; i < NODES; i++) begin : g_lower
    assign lower_match[i] = lower_match[i-1] | stage1_match[i-1];
  end

  assign lowest_match = stage1_match & ~lower_match;

  always_comb begin
    node_d = '0;
    for (int i = 0; i < NODES; i++) begin
      if (lowest_match[i]) begin
        node_d = node_d | NODE_BITS'(i);
      end
    end
  end

  assign any_match    = |stage1_match;
  assign unloaded_sel = |(lowest_match & stage1_unloaded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_valid      <= 1'b0;
      cls_bad_length <= 1'b0;
      cls_no_match   <= 1'b0;
      cls_no_loading <= 1'b0;
    end else begin
      cls_valid      <= stage1_valid;
      cls_bad_length <= stage1_valid && stage1_bad_length;
      cls_no_match   <= stage1_valid && !stage1_bad_length && !any_match;
      cls_no_loading <= stage1_valid && !stage1_bad_length && any_match && unloaded_sel;
    end
  end

  // Node and class follow the stage 1 registers, which move only with a
  // frame end. They keep their reset values until the first verdict.
  logic verdict_gclk;

  clock_gate u_verdict_gate (
    .clk     (clk),
    .enable  (stage1_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (verdict_gclk)
  );

  always_ff @(posedge verdict_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cls_node <= '0;
      cls_prio <= 1'b0;
    end else begin
      cls_node <= node_d;
      cls_prio <= stage1_prio;
    end
  end

endmodule
