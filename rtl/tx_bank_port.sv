// ============================================================================
// tx_bank_port.sv : frame buffer bank arbitration and read pipeline
// ============================================================================

module tx_bank_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Ingress writes
  input  logic             wr_valid,
  input  logic [10:0]      wr_word,
  input  logic [63:0]      wr_data,

  // Fragment readers
  input  logic [1:0]       rd_valid,
  output logic [1:0]       rd_ready,
  input  logic [1:0][10:0] rd_word,
  output logic [1:0]       rd_data_valid,
  output logic [1:0][63:0] rd_data,

  // Banks
  output logic             tx_bank0_cs,
  output logic             tx_bank0_we,
  output logic [8:0]       tx_bank0_addr,
  output logic [63:0]      tx_bank0_wdata,
  input  logic [63:0]      tx_bank0_rdata,
  output logic             tx_bank1_cs,
  output logic             tx_bank1_we,
  output logic [8:0]       tx_bank1_addr,
  output logic [63:0]      tx_bank1_wdata,
  input  logic [63:0]      tx_bank1_rdata,
  output logic             tx_bank2_cs,
  output logic             tx_bank2_we,
  output logic [8:0]       tx_bank2_addr,
  output logic [63:0]      tx_bank2_wdata,
  input  logic [63:0]      tx_bank2_rdata,
  output logic             tx_bank3_cs,
  output logic             tx_bank3_we,
  output logic [8:0]       tx_bank3_addr,
  output logic [63:0]      tx_bank3_wdata,
  input  logic [63:0]      tx_bank3_rdata
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // A write takes its bank outright. Two reads of one bank alternate, the
  // reader that lost the last conflict going first.
  logic [3:0]      write_here;
  logic [1:0][3:0] read_here;
  logic [3:0]      read_conflict;
  logic            favour_one;
  logic [1:0]      grant;
  logic            conflict_seen;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_here[k]   = wr_valid && (wr_word[1:0] == 2'(k));
      read_here[0][k] = rd_valid[0] && (rd_word[0][1:0] == 2'(k));
      read_here[1][k] = rd_valid[1] && (rd_word[1][1:0] == 2'(k));
      read_conflict[k] = read_here[0][k] && read_here[1][k] && !write_here[k];
    end
  end

  assign conflict_seen = |read_conflict;
  assign grant[0] = rd_valid[0] && !write_here[rd_word[0][1:0]] && !(conflict_seen && favour_one);
  assign grant[1] = rd_valid[1] && !write_here[rd_word[1][1:0]] && !(conflict_seen && !favour_one);
  assign rd_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour_one <= 1'b0;
    end else if (conflict_seen) begin
      favour_one <= !favour_one;
    end
  end

  // --------------------------------------------------------------------------
  // Bank pins, cycle 0
  // --------------------------------------------------------------------------

  logic [3:0]  bank_cs;
  logic [3:0]  bank_we;
  logic [8:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  logic [3:0]  access;
  logic [3:0]  read_start;
  logic [3:0]  read_owner;
  logic [8:0]  access_addr [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_start[k] = (grant[0] && rd_word[0][1:0] == 2'(k)) || (grant[1] && rd_word[1][1:0] == 2'(k));
      read_owner[k] = grant[1] && rd_word[1][1:0] == 2'(k);
      access[k]     = write_here[k] || read_start[k];
      if (write_here[k]) begin
        access_addr[k] = wr_word[10:2];
      end else if (read_owner[k]) begin
        access_addr[k] = rd_word[1][10:2];
      end else begin
        access_addr[k] = rd_word[0][10:2];
      end
    end
  end

  // Read valid and owner follow each access down the pipeline
  logic [3:0] pin_read;
  logic [3:0] pin_owner;
  logic [3:0] macro_read;
  logic [3:0] macro_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_cs     <= 4'b0000;
      bank_we     <= 4'b0000;
      pin_read    <= 4'b0000;
      pin_owner   <= 4'b0000;
      macro_read  <= 4'b0000;
      macro_owner <= 4'b0000;
    end else begin
      bank_cs     <= access;
      bank_we     <= write_here;
      pin_read    <= read_start;
      pin_owner   <= read_owner;
      macro_read  <= pin_read;
      macro_owner <= pin_owner;
    end
  end

  logic [63:0] capture [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic pin_clk;
    logic wdata_clk;
    logic capture_clk;

    clock_gate u_pin_gate (
      .clk     (clk),
      .enable  (access[k]),
      .test_en (scan_en),
      .gclk    (pin_clk)
    );

    logic [8:0]  addr_reg;
    logic [63:0] wdata_reg;

    always_ff @(posedge pin_clk) begin
      addr_reg <= access_addr[k];
    end

    // Write data loads on writes alone. The macro ignores it on reads.
    clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (write_here[k]),
      .test_en (scan_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_reg <= wr_data;
    end

    assign bank_addr[k]  = addr_reg;
    assign bank_wdata[k] = wdata_reg;

    // Cycle 1: read data straight from the macro
    clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (macro_read[k]),
      .test_en (scan_en),
      .gclk    (capture_clk)
    );

    logic [63:0] capture_reg;

    always_ff @(posedge capture_clk) begin
      capture_reg <= bank_rdata[k];
    end

    assign capture[k] = capture_reg;
  end

  // --------------------------------------------------------------------------
  // Transport registers, cycle 2
  // --------------------------------------------------------------------------

  logic [3:0]  capture_read;
  logic [3:0]  capture_owner;
  logic [1:0]  transport_load;
  logic [63:0] transport_next [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read  <= 4'b0000;
      capture_owner <= 4'b0000;
    end else begin
      capture_read  <= macro_read;
      capture_owner <= macro_owner;
    end
  end

  // Each reader has at most one read in any stage
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      transport_load[n] = 1'b0;
      transport_next[n] = 64'd0;
      for (int k = 0; k < 4; k++) begin
        if (capture_read[k] && capture_owner[k] == 1'(n)) begin
          transport_load[n] = 1'b1;
          transport_next[n] = transport_next[n] | capture[k];
        end
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_reader
    logic transport_clk;

    clock_gate u_transport_gate (
      .clk     (clk),
      .enable  (transport_load[n]),
      .test_en (scan_en),
      .gclk    (transport_clk)
    );

    logic [63:0] transport_reg;

    always_ff @(posedge transport_clk) begin
      transport_reg <= transport_next[n];
    end

    assign rd_data[n] = transport_reg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 2'b00;
    end else begin
      rd_data_valid <= transport_load;
    end
  end

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------

  assign tx_bank0_cs    = bank_cs[0];
  assign tx_bank0_we    = bank_we[0];
  assign tx_bank0_addr  = bank_addr[0];
  assign tx_bank0_wdata = bank_wdata[0];
  assign tx_bank1_cs    = bank_cs[1];
  assign tx_bank1_we    = bank_we[1];
  assign tx_bank1_addr  = bank_addr[1];
  assign tx_bank1_wdata = bank_wdata[1];
  assign tx_bank2_cs    = bank_cs[2];
  assign tx_bank2_we    = bank_we[2];
  assign tx_bank2_addr  = bank_addr[2];
  assign tx_bank2_wdata = bank_wdata[2];
  assign tx_bank3_cs    = bank_cs[3];
  assign tx_bank3_we    = bank_we[3];
  assign tx_bank3_addr  = bank_addr[3];
  assign tx_bank3_wdata = bank_wdata[3];

  assign bank_rdata[0] = tx_bank0_rdata;
  assign bank_rdata[1] = tx_bank1_rdata;
  assign bank_rdata[2] = tx_bank2_rdata;
  assign bank_rdata[3] = tx_bank3_rdata;

endmodule
