// ============================================================================
// ring_node.sv : register ring node, frame decode and insertion
// ============================================================================

module ring_node
  import lingcod_agg_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring pins
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Register access
  output logic        ring_req,
  output logic        ring_write,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_busy,
  input  logic        ring_ack,
  input  logic [31:0] ring_rdata,
  input  logic [7:0]  ring_status
);

  // Byte positions in a frame. POS_BEYOND marks bytes past the status byte.
  localparam int          POS_BITS     = 4;
  localparam logic [3:0]  POS_HOP      = 4'd0;
  localparam logic [3:0]  POS_COMMAND  = 4'd1;
  localparam logic [3:0]  POS_ADDR_HI  = 4'd3;
  localparam logic [3:0]  POS_DATA_LO  = 4'd4;
  localparam logic [3:0]  POS_STATUS   = 4'd8;
  localparam logic [3:0]  POS_BEYOND   = 4'd9;

  // --------------------------------------------------------------------------
  // Byte pipeline
  // --------------------------------------------------------------------------

  // Stage 1 is the input register at the pins and the output register
  // follows the last stage, so every byte spends exactly RING_DELAY cycles
  // in the node.
  localparam int LAST = RING_DELAY - 1;

  // The valid flags are a packed vector so that every tool numbers its bits
  // by stage.
  logic [7:0]    stage_data [1:LAST];
  logic [LAST:1] stage_valid;

  logic [7:0] out_byte;

  always_ff @(posedge ring_clk) begin
    stage_data[1] <= ring_in_data;
    for (int s = 2; s <= LAST; s++) begin
      stage_data[s] <= stage_data[s-1];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], ring_in_valid};
    end
  end

  // Output register, held at zero between frames
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= stage_valid[LAST];
      ring_out_data  <= stage_valid[LAST] ? out_byte : 8'h00;
    end
  end

  // --------------------------------------------------------------------------
  // Byte positions at the decode and insert stages
  // --------------------------------------------------------------------------

  // A frame starts with the first valid byte after an idle cycle.
  logic [POS_BITS-1:0] in_position;
  logic [POS_BITS-1:0] out_position;
  logic [POS_BITS-1:0] decode_position;
  logic [POS_BITS-1:0] insert_position;

  always_comb begin
    decode_position = POS_HOP;
    if (stage_valid[2]) begin
      decode_position = (in_position == POS_BEYOND) ? POS_BEYOND : in_position + 4'd1;
    end
  end

  always_comb begin
    insert_position = POS_HOP;
    if (ring_out_valid) begin
      insert_position = (out_position == POS_BEYOND) ? POS_BEYOND : out_position + 4'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_position  <= POS_HOP;
      out_position <= POS_HOP;
    end else begin
      in_position  <= decode_position;
      out_position <= insert_position;
    end
  end

  // --------------------------------------------------------------------------
  // Decode at stage 1
  // --------------------------------------------------------------------------

  logic decode_start;
  logic decode_command;
  logic decode_complete;
  logic launch_read;
  logic launch_write;
  logic launch;

  logic access_start;

  logic frame_selected;
  logic frame_write;
  logic frame_busy;
  logic frame_answered;

  assign decode_start    = stage_valid[1] && decode_position == POS_HOP;
  assign decode_command  = stage_valid[1] && decode_position == POS_COMMAND;
  assign decode_complete = stage_valid[1] && decode_position == POS_STATUS;

  // A read goes out once the address is in. A write waits for the status
  // byte, so a frame cut short never writes.
  assign launch_read  = stage_valid[1] && decode_position == POS_ADDR_HI && frame_selected && !frame_write;
  assign launch_write = decode_complete && frame_selected && frame_write;
  assign launch       = launch_read || launch_write;

  assign access_start = launch && !ring_busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_selected <= 1'b0;
      frame_write    <= 1'b0;
      frame_busy     <= 1'b0;
      frame_answered <= 1'b0;
    end else begin
      if (decode_start) begin
        frame_selected <= stage_data[1] == 8'h00;
      end
      if (decode_command) begin
        frame_write <= stage_data[1][0];
      end

      if (decode_start) begin
        frame_busy <= 1'b0;
      end else if (launch && ring_busy) begin
        frame_busy <= 1'b1;
      end

      if (access_start) begin
        frame_answered <= 1'b0;
      end else if (ring_ack) begin
        frame_answered <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access registers
  // --------------------------------------------------------------------------

  // A ring reset must not split the request from the access that the bridge
  // holds. The access registers are therefore left out of the ring reset and
  // loaded in every cycle, the bridge takes them in the cycle in which
  // ring_req is set, and ring_req alone decides whether the access is sent.
  // A reset that cuts the request clears ring_req before the bridge sees it.
  // At the status byte the address bytes of a write sit in stages 7 and 6.
  always_ff @(posedge ring_clk) begin
    ring_write <= frame_write;
    ring_addr  <= frame_write ? {stage_data[6], stage_data[7]} : {stage_data[1], stage_data[2]};
    ring_wdata <= {stage_data[2], stage_data[3], stage_data[4], stage_data[5]};
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_req <= 1'b0;
    end else begin
      ring_req <= access_start;
    end
  end

  // --------------------------------------------------------------------------
  // Insert at the output register
  // --------------------------------------------------------------------------

  // The whole frame is inside the node when its hop byte reaches the last
  // stage, so a short frame is known before any of its bytes is changed.
  logic insert_start;
  logic out_complete;
  logic out_selected;
  logic out_write;
  logic out_busy;
  logic out_answered;
  logic insert_complete;
  logic insert_data;
  logic [7:0] insert_status;
  logic [1:0] data_lane;

  assign insert_start    = stage_valid[LAST] && insert_position == POS_HOP;
  assign insert_complete = insert_start ? decode_complete : out_complete;
  assign insert_data     = out_selected && !out_write && !out_busy && out_answered && ring_status == RING_STATUS_OK;
  assign insert_status   = (out_busy || !out_answered) ? RING_STATUS_BUSY : ring_status;
  assign data_lane       = 2'(insert_position - POS_DATA_LO);

  // ring_rdata and ring_status are used as the bridge holds them. The next
  // frame's request starts at its fourth byte at the earliest, and its answer
  // takes at least three more cycles, so this frame's status byte has left
  // before the bridge takes a new answer.
  //
  // An answer that comes after the first data byte has left is not used, so
  // that read data and status always belong together.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_complete <= 1'b0;
      out_selected <= 1'b0;
      out_write    <= 1'b0;
      out_busy     <= 1'b0;
      out_answered <= 1'b0;
    end else if (insert_start) begin
      out_complete <= decode_complete;
      out_selected <= frame_selected;
      out_write    <= frame_write;
      out_busy     <= frame_busy || (launch && ring_busy);
      out_answered <= !frame_write && (frame_answered || ring_ack);
    end else if (ring_ack && (out_write || insert_position < POS_DATA_LO)) begin
      out_answered <= 1'b1;
    end
  end

  always_comb begin
    out_byte = stage_data[LAST];
    if (insert_complete) begin
      if (insert_position == POS_HOP) begin
        out_byte = stage_data[LAST] - 8'd1;
      end else if (insert_position == POS_STATUS && out_selected) begin
        out_byte = insert_status;
      end else if (insert_position >= POS_DATA_LO && insert_position < POS_STATUS && insert_data) begin
        out_byte = ring_rdata[8*data_lane +: 8];
      end
    end
  end

endmodule
