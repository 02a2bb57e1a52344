// ============================================================================
// scan_shift_tb.sv : scan shift flush through the eight chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 3000;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED = 10;

  // Shift mode runs at 20 MHz
  localparam realtime HALF_PERIOD = 25ns;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic       clock = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  lingcod_agg dut (
    .clk            (clock),
    .ring_clk       (clock),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tready  (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .bb0_rx_data    ('0),
    .bb0_rx_valid   (1'b0),
    .bb0_rx_last    (1'b0),
    .bb0_tx_ready   (1'b0),
    .bb1_rx_data    ('0),
    .bb1_rx_valid   (1'b0),
    .bb1_rx_last    (1'b0),
    .bb1_tx_ready   (1'b0)
  );

  always #(HALF_PERIOD) clock = ~clock;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]))
        $fatal(1, "scan-sim: no length for chain %0d (+chain%0d=N)", chain, chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan-sim: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Pattern, one 32-bit LFSR per chain
  // --------------------------------------------------------------------------

  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1357_9bdf ^ (32'h0101_0101 << chain);
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = lfsr_step(state);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // scan_out is sampled and scan_in driven at the falling edge, half a
  // period clear of the capture edge. Bit n taken in at rising edge n is
  // expected at the output after rising edge n + length - 1.
  int errors [CHAINS];
  int compared [CHAINS];
  int reported;

  initial begin
    int cycles;
    logic expected;

    $timeformat(-9, 0, " ns", 0);
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    #1;
    cycles = longest + PATTERN_BITS;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < PATTERN_BITS) begin
          expected = pattern[chain][cycle - length[chain]];
          compared[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            errors[chain]++;
            if (reported < REPORTED) begin
              $display("scan-sim: MISMATCH chain %0d bit %0d at %t: scan_out[%0d] = %b, expected %b",
                       chain, cycle - length[chain], $realtime, chain, scan_out[chain], expected);
              reported++;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clock);
    end

    // Summary
    $display("scan-sim: chain  length  compared  errors");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan-sim: %5d  %6d  %8d  %6d", chain, length[chain], compared[chain], errors[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] != 0 || compared[chain] != PATTERN_BITS)
        $fatal(1, "scan-sim: FAIL, chain %0d has %0d mismatched or unknown bits", chain, errors[chain]);
    $display("scan-sim: PASS, %0d bits through each of %0d chains", PATTERN_BITS, CHAINS);
    $finish;
  end

endmodule
