// ============================================================================
// reg_bridge.sv : register access crossing between ring and core
// ============================================================================

module reg_bridge
  import lingcod_agg_pkg::*;
(
  // Reset pins and test mode
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Ring half
  input  logic        ring_clk,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_busy,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic [7:0]  ring_status,

  // Core half
  input  logic        clk,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  // Handshake reset, core side
  output logic        core_link_rst_n
);

  // --------------------------------------------------------------------------
  // Handshake reset
  // --------------------------------------------------------------------------

  // The toggles and their synchronized copies are reset only while both
  // reset pins are low. A reset of one side alone must neither replay nor
  // drop an access, so it leaves the handshake running.
  logic link_rst_n;
  logic ring_link_rst_n;

  assign link_rst_n = rst_n | ring_rst_n;

  reset_sync u_ring_link_reset (
    .clk       (ring_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_link_rst_n)
  );

  reset_sync u_core_link_reset (
    .clk       (clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_rst_n)
  );

  // --------------------------------------------------------------------------
  // Ring half: request
  // --------------------------------------------------------------------------

  logic        request_toggle;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_clk;

  // The held access follows the ring node's access registers while no access
  // is outstanding, and stops with the request toggle. Its enable comes from
  // registers outside the ring reset, so that only the request toggle samples
  // the ring reset's logic.
  clock_gate u_hold_gate (
    .clk     (ring_clk),
    .enable  (!ring_busy),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= ring_write;
    hold_addr  <= ring_addr;
    hold_wdata <= ring_wdata;
  end

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      request_toggle <= 1'b0;
    end else if (ring_req) begin
      request_toggle <= !request_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Ring half: answer
  // --------------------------------------------------------------------------

  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        reply_error;
  logic [31:0] reply_rdata;
  logic        ring_error;
  logic        answer_clk;

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_link_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // The answer is taken in the cycle in which the acknowledge arrives, and
  // ring_rdata and ring_status hold it from the next cycle on.
  assign ring_busy = request_toggle != acknowledge_sync;
  assign ring_ack  = acknowledge_sync != acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  clock_gate u_answer_gate (
    .clk     (ring_clk),
    .enable  (ring_ack),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ring_rdata <= reply_rdata;
    ring_error <= reply_error;
  end

  assign ring_status = ring_error ? RING_STATUS_ERROR : RING_STATUS_OK;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  logic request_sync;
  logic request_seen;
  logic request_new;
  logic reply_due;
  logic access_clk;
  logic reply_clk;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_new = request_sync != request_seen;

  // The held access is taken over once its toggle has been synchronized.
  clock_gate u_access_gate (
    .clk     (clk),
    .enable  (request_new),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    reg_write <= hold_write;
    reg_addr  <= hold_addr;
    reg_wdata <= hold_wdata;
  end

  // The core half stays out of the core reset. The register file does not
  // acknowledge while it is in reset, and a missing reg_ack in the cycle
  // after reg_req makes the answer an error.
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      request_seen       <= 1'b0;
      reg_req            <= 1'b0;
      reply_due          <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      reg_req      <= request_new;
      reply_due    <= reg_req;
      if (reply_due) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  clock_gate u_reply_gate (
    .clk     (clk),
    .enable  (reply_due),
    .test_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_rdata <= reg_rdata;
    reply_error <= !reg_ack || reg_error;
  end

endmodule
