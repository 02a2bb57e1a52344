// ============================================================================
// lingcod_agg_pkg.sv : sizes, formats and register map
// ============================================================================

package lingcod_agg_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int NODE_BITS        = 4;
  localparam int SEQ_BITS         = 12;
  localparam int WINDOW           = 8;

  localparam int TX_PAGES         = 256;
  localparam int TX_PAGE_BITS     = 8;
  localparam int TX_WORD_BITS     = 11;     // 64-bit words in the frame buffer
  localparam int RX_PAGES         = 64;
  localparam int RX_PAGE_BITS     = 6;

  localparam int FRAME_MIN        = 64;
  localparam int FRAME_MAX        = 1518;
  localparam int FRAME_MAX_TAGGED = 1522;
  localparam int AGG_MAX_BYTES    = 2048;
  localparam int AGG_MAX_FRAMES   = 31;
  localparam int LOW_PAGE_MARK    = 24;

  localparam int LEN_BITS         = 11;     // frame length in bytes
  localparam int AGG_WORD_BITS    = 10;     // aggregate length in 32-bit words, 0 to 512
  localparam int LOADING_BITS     = 10;     // bytes per OFDM symbol

  // --------------------------------------------------------------------------
  // Fragment header, word 0
  // --------------------------------------------------------------------------

  localparam int H0_SEQ_LSB       = 0;      // [11:0]  sequence number
  localparam int H0_SRC_LSB       = 12;     // [15:12] source node
  localparam int H0_DST_LSB       = 16;     // [19:16] destination node
  localparam int H0_PRIO          = 20;     // priority class, 1 = high
  localparam int H0_RESTART       = 21;
  localparam int H0_SINGLE        = 22;
  localparam int H0_AGG_LSB       = 23;     // [31:23] aggregate length in words, minus 1

  // --------------------------------------------------------------------------
  // Fragment header, word 1
  // --------------------------------------------------------------------------

  localparam int H1_OFFSET_LSB    = 0;      // [9:0]   offset in words
  localparam int H1_LENGTH_LSB    = 10;     // [19:10] fragment length in words
  localparam int H1_FIRST_LSB     = 20;     // [29:20] first sub-header position in words
  localparam int H1_PAD_LSB       = 30;     // [31:30] padding bytes of the cut frame

  // --------------------------------------------------------------------------
  // Transmit descriptor, one per page
  // --------------------------------------------------------------------------

  localparam int TD_NEXT_LSB      = 0;      // [7:0]   next page of the queue
  localparam int TD_LEN_LSB       = 8;      // [18:8]  frame length, on a frame's first page

  // --------------------------------------------------------------------------
  // Register map, 16-bit word addresses
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_NODE_ID      = 16'h0001;
  localparam logic [15:0] REG_AGG_LIMITS   = 16'h0002;
  localparam logic [15:0] REG_HOLD_TIME    = 16'h0003;
  localparam logic [15:0] REG_REORDER_TIME = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0005;
  localparam logic [15:0] REG_NODE_BASE    = 16'h0040;   // 4 words an entry
  localparam logic [15:0] REG_COUNT_BASE   = 16'h0100;

  localparam logic [31:0] ID_VALUE         = 32'h4C47_0100;

  localparam int COUNT_TX_FRAMES      = 0;
  localparam int COUNT_TX_NO_MATCH    = 1;
  localparam int COUNT_TX_NO_LOADING  = 2;
  localparam int COUNT_TX_NO_BUFFER   = 3;
  localparam int COUNT_TX_BAD_LENGTH  = 4;
  localparam int COUNT_TX_AGGREGATES  = 5;
  localparam int COUNT_RX_FRAGMENTS   = 6;
  localparam int COUNT_RX_REJECTED    = 7;
  localparam int COUNT_RX_TIMEOUTS    = 8;
  localparam int COUNT_RX_FRAMES      = 9;
  localparam int COUNT_RX_BAD_FCS     = 10;
  localparam int COUNT_RX_AGGREGATES  = 11;
  localparam int COUNTERS             = 12;

  // --------------------------------------------------------------------------
  // Register ring frame
  // --------------------------------------------------------------------------

  localparam int RING_FRAME_BYTES  = 9;
  localparam int RING_DELAY        = 10;    // ring cycles through a node

  localparam logic [7:0] RING_STATUS_NONE  = 8'hFF;
  localparam logic [7:0] RING_STATUS_OK    = 8'h00;
  localparam logic [7:0] RING_STATUS_ERROR = 8'h01;
  localparam logic [7:0] RING_STATUS_BUSY  = 8'h02;

endpackage
