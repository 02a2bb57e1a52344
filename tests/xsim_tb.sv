// ============================================================================
// xsim_tb.sv : four-state check for unknown outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xsim_tb;

  localparam realtime CLK_PERIOD      = 8.333ns;
  localparam realtime RING_CLK_PERIOD = 40ns;
  localparam int      RESET_CYCLES    = 4;
  localparam int      CHECK_CYCLES    = 50;
  localparam int      CORE_CONTROLS   = 9;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2)      clk      = !clk;
  always #(RING_CLK_PERIOD / 2) ring_clk = !ring_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] bb0_tx_data;
  logic        bb0_tx_last;
  logic        bb0_tx_valid;
  logic        bb0_rx_ready;
  logic [31:0] bb1_tx_data;
  logic        bb1_tx_last;
  logic        bb1_tx_valid;
  logic        bb1_rx_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  // Every input is held idle: sources quiet, sinks ready
  lingcod_agg #(.NODES(12)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (32'h0),
    .s_axis_tkeep   (4'h0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .bb0_tx_data    (bb0_tx_data),
    .bb0_tx_last    (bb0_tx_last),
    .bb0_tx_valid   (bb0_tx_valid),
    .bb0_tx_ready   (1'b1),
    .bb0_rx_data    (32'h0),
    .bb0_rx_last    (1'b0),
    .bb0_rx_valid   (1'b0),
    .bb0_rx_ready   (bb0_rx_ready),
    .bb1_tx_data    (bb1_tx_data),
    .bb1_tx_last    (bb1_tx_last),
    .bb1_tx_valid   (bb1_tx_valid),
    .bb1_tx_ready   (1'b1),
    .bb1_rx_data    (32'h0),
    .bb1_rx_last    (1'b0),
    .bb1_rx_valid   (1'b0),
    .bb1_rx_ready   (bb1_rx_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic [CORE_CONTROLS-1:0] core_controls;
  string core_names [CORE_CONTROLS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
    "bb0_tx_valid", "bb0_tx_last", "bb1_tx_valid", "bb1_tx_last",
    "bb0_rx_ready", "bb1_rx_ready"
  };

  assign core_controls = {
    bb1_rx_ready, bb0_rx_ready, bb1_tx_last, bb1_tx_valid,
    bb0_tx_last, bb0_tx_valid, m_axis_tlast, m_axis_tvalid, s_axis_tready
  };

  realtime core_known [CORE_CONTROLS];
  realtime ring_known;
  int      failures;

  // Outputs are sampled on the falling edge, away from their own clock
  initial begin
    foreach (core_known[index]) core_known[index] = -1;
    ring_known = -1;
  end

  always @(negedge clk)
    foreach (core_controls[index])
      if (core_known[index] < 0 && !$isunknown(core_controls[index]))
        core_known[index] = $realtime;

  always @(negedge ring_clk)
    if (ring_known < 0 && !$isunknown(ring_out_valid))
      ring_known = $realtime;

  task automatic check_control(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      $error("xsim: X on %s at %0.3f ns", name, $realtime);
    end
  endtask

  task automatic check_data(string name, logic valid, logic [31:0] data);
    if (valid === 1'b1 && $isunknown(data)) begin
      failures++;
      $error("xsim: X on %s while its valid is high at %0.3f ns", name, $realtime);
    end
  endtask

  function automatic string padded(string name);
    padded = name;
    while (padded.len() < 16) padded = {padded, " "};
  endfunction

  function automatic void report_known(string name, realtime known);
    if (known < 0)
      $display("xsim: %s never", padded(name));
    else
      $display("xsim: %s %0.3f", padded(name), known);
  endfunction

  // --------------------------------------------------------------------------
  // Checks in each domain
  // --------------------------------------------------------------------------

  task automatic check_core;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      foreach (core_controls[index]) check_control(core_names[index], core_controls[index]);
      check_data("m_axis_tdata", m_axis_tvalid, m_axis_tdata);
      check_data("m_axis_tkeep", m_axis_tvalid, m_axis_tkeep);
      check_data("bb0_tx_data", bb0_tx_valid, bb0_tx_data);
      check_data("bb1_tx_data", bb1_tx_valid, bb1_tx_data);
    end
  endtask

  task automatic check_ring;
    repeat (CHECK_CYCLES) begin
      @(negedge ring_clk);
      check_control("ring_out_valid", ring_out_valid);
      check_data("ring_out_data", ring_out_valid, ring_out_data);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    realtime core_release;
    realtime ring_release;

    // Both resets low for a few ring cycles, far more core cycles
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = $realtime;
    @(negedge clk);
    rst_n = 1'b1;
    core_release = $realtime;

    // The synchronized resets end on the second rising edge of each clock
    fork
      begin
        repeat (2) @(posedge clk);
        check_core();
      end
      begin
        repeat (2) @(posedge ring_clk);
        check_ring();
      end
    join

    $display("xsim: rst_n released at %0.3f ns, ring_rst_n at %0.3f ns", core_release, ring_release);
    $display("xsim: %s first known (ns)", padded("output"));
    foreach (core_names[index])
      report_known(core_names[index], core_known[index]);
    report_known("ring_out_valid", ring_known);

    if (failures > 0)
      $fatal(1, "xsim: FAIL, %0d unknown samples after reset", failures);
    $display("xsim: PASS, no unknown control output in %0d cycles of each clock", CHECK_CYCLES);
    $finish;
  end

endmodule
