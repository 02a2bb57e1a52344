// ============================================================================
// tx_channel_pipe.sv : channel transmit output register and skid buffer
// ============================================================================

module tx_channel_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // From the distributor
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        idle,

  // Baseband
  output logic [31:0] bb_tx_data,
  output logic        bb_tx_last,
  output logic        bb_tx_valid,
  input  logic        bb_tx_ready
);

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        push;
  logic        advance;

  // --------------------------------------------------------------------------
  // Port framing across a core reset
  // --------------------------------------------------------------------------

  // The flag stays out of the core reset. In the first cycle after a core
  // reset a fragment that the reset cut is ended with an all-ones last
  // word, and the distributor waits until that word has been taken.
  logic port_in_fragment;
  logic resync;
  logic end_cut;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      port_in_fragment <= 1'b0;
    end else if (out_valid && bb_tx_ready) begin
      port_in_fragment <= !out_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else begin
      resync <= resync && port_in_fragment;
    end
  end

  assign end_cut = resync && !out_valid && port_in_fragment;

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  // The port's ready only enables the output and skid registers, next to the
  // pins. The distributor sees a registered ready, and the skid register
  // takes the word that it sends in the cycle the port stalls.
  assign push    = in_valid && in_ready;
  assign advance = !out_valid || bb_tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        out_valid  <= skid_valid || push || end_cut;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Last is a control output, so it is reset and loads 0 when no word moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (advance) begin
      out_last <= skid_valid ? skid_last : ((push & in_last) | end_cut);
    end
  end

  // The output data loads whenever the port advances, idle or not, because
  // the port shows it in every cycle. It stays on the free clock.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (end_cut) begin
        out_data <= 32'hFFFF_FFFF;
      end else if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // The gate opens on a push while the output is full. The port's ready is
  // left to the data path so that no port path ends at the gate.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (push && out_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!bb_tx_ready) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  assign in_ready    = !skid_valid && !resync;
  assign idle        = !out_valid && !resync;
  assign bb_tx_data  = out_data;
  assign bb_tx_last  = out_last;
  assign bb_tx_valid = out_valid;

endmodule
