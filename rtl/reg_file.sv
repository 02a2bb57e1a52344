// ============================================================================
// reg_file.sv : configuration, node table and event counters
// ============================================================================

module reg_file
  import lingcod_agg_pkg::*;
#(
  parameter int NODES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Access from the bridge
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_error,

  // Configuration
  output logic [3:0]          cfg_node_id,
  output logic [11:0]         cfg_byte_limit,
  output logic [4:0]          cfg_frame_limit,
  output logic [15:0]         cfg_hold_time,
  output logic [15:0]         cfg_reorder_time,
  output logic [NODES-1:0]    cfg_node_valid,
  output logic [NODES*48-1:0] cfg_node_mac,
  output logic [NODES*10-1:0] cfg_node_b0,
  output logic [NODES*10-1:0] cfg_node_b1,
  output logic [NODES-1:0]    cfg_node_restart,

  // Status and counter events
  input  logic [8:0]          stat_tx_free_pages,
  input  logic [6:0]          stat_rx0_free_pages,
  input  logic [6:0]          stat_rx1_free_pages,
  input  logic [5:0]          tx_event,
  input  logic [1:0]          rx_count_fragments,
  input  logic [1:0]          rx_count_rejected,
  input  logic [3:0]          rx_event
);

  localparam int          TABLE_SLOTS       = 16;
  localparam int          ENTRY_BITS        = 69;
  localparam logic [11:0] BYTE_LIMIT_MIN    = 12'(FRAME_MIN + 4);
  localparam logic [11:0] BYTE_LIMIT_MAX    = 12'(AGG_MAX_BYTES);

  // Reset values
  localparam logic [11:0] BYTE_LIMIT_INIT   = 12'h800;
  localparam logic [4:0]  FRAME_LIMIT_INIT  = 5'h1F;
  localparam logic [15:0] HOLD_TIME_INIT    = 16'h0040;
  localparam logic [15:0] REORDER_TIME_INIT = 16'h0100;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [3:0] entry;
  logic [1:0] entry_word;
  logic [3:0] counter;
  logic       table_hit;
  logic       counter_hit;
  logic       write_access;

  assign entry        = reg_addr[5:2];
  assign entry_word   = reg_addr[1:0];
  assign counter      = reg_addr[3:0];
  assign table_hit    = reg_addr[15:6] == REG_NODE_BASE[15:6] && {1'b0, entry} < 5'(NODES);
  assign counter_hit  = reg_addr[15:4] == REG_COUNT_BASE[15:4] && {1'b0, counter} < 5'(COUNTERS);
  assign write_access = reg_req && reg_write;

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------

  logic        limits_write;
  logic        hold_write;
  logic        reorder_write;
  logic        limits_clk;
  logic        hold_clk;
  logic        reorder_clk;
  logic [11:0] byte_limit;
  logic [4:0]  frame_limit;
  logic [11:0] byte_limit_clamped;

  assign limits_write  = write_access && reg_addr == REG_AGG_LIMITS;
  assign hold_write    = write_access && reg_addr == REG_HOLD_TIME;
  assign reorder_write = write_access && reg_addr == REG_REORDER_TIME;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_node_id <= 4'h0;
    end else if (write_access && reg_addr == REG_NODE_ID) begin
      cfg_node_id <= reg_wdata[3:0];
    end
  end

  // Limits read back as written, and the units see them clamped.
  always_comb begin
    byte_limit_clamped = reg_wdata[11:0];
    if (reg_wdata[11:0] < BYTE_LIMIT_MIN) begin
      byte_limit_clamped = BYTE_LIMIT_MIN;
    end else if (reg_wdata[11:0] > BYTE_LIMIT_MAX) begin
      byte_limit_clamped = BYTE_LIMIT_MAX;
    end
  end

  // The gates of registers with a reset value are also opened while rst_n is
  // low. The asynchronous reset alone sets them in silicon, but a cycle-based
  // simulator sees no reset edge when rst_n is low from time zero, and then
  // loads the reset values only on a clock edge.
  clock_gate u_limits_gate (
    .clk     (clk),
    .enable  (limits_write || !rst_n),
    .test_en (scan_en),
    .gclk    (limits_clk)
  );

  always_ff @(posedge limits_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_limit     <= BYTE_LIMIT_INIT;
      frame_limit    <= FRAME_LIMIT_INIT;
      cfg_byte_limit <= BYTE_LIMIT_INIT;
    end else begin
      byte_limit     <= reg_wdata[11:0];
      frame_limit    <= reg_wdata[20:16];
      cfg_byte_limit <= byte_limit_clamped;
    end
  end

  // A frame limit of 0 acts as 1.
  assign cfg_frame_limit = {frame_limit[4:1], frame_limit[0] || frame_limit[4:1] == 4'd0};

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_write || !rst_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hold_time <= HOLD_TIME_INIT;
    end else begin
      cfg_hold_time <= reg_wdata[15:0];
    end
  end

  clock_gate u_reorder_gate (
    .clk     (clk),
    .enable  (reorder_write || !rst_n),
    .test_en (scan_en),
    .gclk    (reorder_clk)
  );

  always_ff @(posedge reorder_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reorder_time <= REORDER_TIME_INIT;
    end else begin
      cfg_reorder_time <= reg_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Node table
  // --------------------------------------------------------------------------

  // Slots from NODES up read as zero and are never selected by table_hit.
  logic [ENTRY_BITS-1:0] entry_view [TABLE_SLOTS];

  for (genvar i = 0; i < TABLE_SLOTS; i++) begin : g_entry
    if (i < NODES) begin : g_node
      logic        entry_write;
      logic        mac_lo_clk;
      logic        mac_hi_clk;
      logic        loading_clk;
      logic [31:0] mac_lo;
      logic [15:0] mac_hi;
      logic        valid;
      logic [9:0]  b0;
      logic [9:0]  b1;
      logic        restart;

      assign entry_write = write_access && table_hit && entry == 4'(i);

      clock_gate u_mac_lo_gate (
        .clk     (clk),
        .enable  ((entry_write && entry_word == 2'd0) || !rst_n),
        .test_en (scan_en),
        .gclk    (mac_lo_clk)
      );

      clock_gate u_mac_hi_gate (
        .clk     (clk),
        .enable  ((entry_write && entry_word == 2'd1) || !rst_n),
        .test_en (scan_en),
        .gclk    (mac_hi_clk)
      );

      clock_gate u_loading_gate (
        .clk     (clk),
        .enable  ((entry_write && entry_word == 2'd2) || !rst_n),
        .test_en (scan_en),
        .gclk    (loading_clk)
      );

      always_ff @(posedge mac_lo_clk or negedge rst_n) begin
        if (!rst_n) begin
          mac_lo <= 32'h0;
        end else begin
          mac_lo <= reg_wdata;
        end
      end

      always_ff @(posedge mac_hi_clk or negedge rst_n) begin
        if (!rst_n) begin
          mac_hi <= 16'h0;
          valid  <= 1'b0;
        end else begin
          mac_hi <= reg_wdata[15:0];
          valid  <= reg_wdata[31];
        end
      end

      always_ff @(posedge loading_clk or negedge rst_n) begin
        if (!rst_n) begin
          b0 <= 10'h0;
          b1 <= 10'h0;
        end else begin
          b0 <= reg_wdata[9:0];
          b1 <= reg_wdata[25:16];
        end
      end

      // A write to any word of the entry restarts the node's sequence.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          restart <= 1'b0;
        end else begin
          restart <= entry_write;
        end
      end

      assign cfg_node_mac[48*i +: 48] = {mac_hi, mac_lo};
      assign cfg_node_valid[i]        = valid;
      assign cfg_node_restart[i]      = restart;
      assign cfg_node_b0[10*i +: 10]  = b0;
      assign cfg_node_b1[10*i +: 10]  = b1;
      assign entry_view[i]            = {valid, b1, b0, mac_hi, mac_lo};
    end else begin : g_empty
      assign entry_view[i] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [1:0]  count_step [COUNTERS];
  logic [31:0] count_view [TABLE_SLOTS];

  always_comb begin
    for (int k = 0; k < COUNT_RX_FRAGMENTS; k++) begin
      count_step[k] = {1'b0, tx_event[k]};
    end
    count_step[COUNT_RX_FRAGMENTS] = rx_count_fragments;
    count_step[COUNT_RX_REJECTED]  = rx_count_rejected;
    for (int k = COUNT_RX_TIMEOUTS; k < COUNTERS; k++) begin
      count_step[k] = {1'b0, rx_event[k-COUNT_RX_TIMEOUTS]};
    end
  end

  for (genvar k = 0; k < TABLE_SLOTS; k++) begin : g_counter
    if (k < COUNTERS) begin : g_count
      logic        clear;
      logic        count_clk;
      logic [31:0] count;

      assign clear = write_access && counter_hit && counter == 4'(k);

      clock_gate u_count_gate (
        .clk     (clk),
        .enable  (clear || count_step[k] != 2'd0 || !rst_n),
        .test_en (scan_en),
        .gclk    (count_clk)
      );

      // A clear wins over an event in the same cycle.
      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'h0;
        end else if (clear) begin
          count <= 32'h0;
        end else begin
          count <= count + 32'(count_step[k]);
        end
      end

      assign count_view[k] = count;
    end else begin : g_empty
      assign count_view[k] = 32'h0;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] entry_read;
  logic [31:0]           read_value;
  logic                  read_mapped;
  logic                  rdata_clk;

  assign entry_read = entry_view[entry];

  always_comb begin
    read_value  = 32'h0;
    read_mapped = 1'b1;
    if (table_hit) begin
      case (entry_word)
        2'd0:    read_value = entry_read[31:0];
        2'd1:    read_value = {entry_read[68], 15'h0, entry_read[47:32]};
        2'd2:    read_value = {6'h0, entry_read[67:58], 6'h0, entry_read[57:48]};
        default: read_value = 32'h0;
      endcase
    end else if (counter_hit) begin
      read_value = count_view[counter];
    end else begin
      case (reg_addr)
        REG_ID:           read_value = ID_VALUE;
        REG_NODE_ID:      read_value = {28'h0, cfg_node_id};
        REG_AGG_LIMITS:   read_value = {11'h0, frame_limit, 4'h0, byte_limit};
        REG_HOLD_TIME:    read_value = {16'h0, cfg_hold_time};
        REG_REORDER_TIME: read_value = {16'h0, cfg_reorder_time};
        REG_STATUS:       read_value = {9'h0, stat_rx1_free_pages, stat_rx0_free_pages, stat_tx_free_pages};
        default:          read_mapped = 1'b0;
      endcase
    end
  end

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (reg_req),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack   <= reg_req;
      reg_error <= reg_req && !read_mapped;
    end
  end

endmodule
