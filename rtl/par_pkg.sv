// Peer address resolver package

package par_pkg;

  // Sizes
  localparam int FLOWS = 1024;
  localparam int PATHS = 8;
  localparam int WINDOW_BANKS = 8;
  localparam int WINDOWS = 2048;
  localparam int COUNTER_BANKS = 4;
  localparam int COUNT_WIDTH = 24;
  localparam int SEG_COUNT_WIDTH = 19;
  localparam int CLEAR_CYCLES = 256;
  localparam int PORT_QUEUE_DEPTH = 3;
  localparam int CPL_QUEUE_DEPTH = 4;
  localparam int CONFIG_WAIT_LIMIT = 8;
  localparam int CPL_WAIT_LIMIT = 16;

  // Descriptor fields
  localparam int DESC_COMM_LSB = 0;
  localparam int DESC_RANK_LSB = 8;
  localparam int DESC_OFFSET_LSB = 24;
  localparam int DESC_LENGTH_LSB = 80;
  localparam int DESC_FLOW_LSB = 110;
  localparam int DESC_RESERVED_LSB = 120;

  // Communicator context fields
  localparam int CTX_VALID_BIT = 0;
  localparam int CTX_BASE_LSB = 1;
  localparam int CTX_RANKS_LSB = 12;
  localparam int CTX_WPR_LSB = 28;
  localparam int CTX_SPAN_LSB = 32;
  localparam int CTX_PAGE_LSB = 38;
  localparam int CTX_MASK_LSB = 40;

  // Remote page size codes
  localparam logic [1:0] PAGE_4K = 2'd0;
  localparam logic [1:0] PAGE_64K = 2'd1;
  localparam logic [1:0] PAGE_2M = 2'd2;

  // Window entry fields
  localparam int WIN_VALID_BIT = 0;
  localparam int WIN_GEN_LSB = 1;
  localparam int WIN_BASE_LSB = 9;
  localparam int WIN_LENGTH_LSB = 57;
  localparam int WIN_KEY_LSB = 89;
  localparam int WIN_DEVICE_LSB = 121;

  // Segment fields
  localparam int SEG_ADDR_LSB = 0;
  localparam int SEG_LENGTH_LSB = 48;
  localparam int SEG_KEY_LSB = 70;
  localparam int SEG_DEVICE_LSB = 102;
  localparam int SEG_GEN_LSB = 108;
  localparam int SEG_FLOW_LSB = 116;
  localparam int SEG_FIRST_BIT = 126;
  localparam int SEG_LAST_BIT = 127;

  // Completion and release fields
  localparam int CPL_FLOW_LSB = 0;
  localparam int CPL_COUNT_LSB = 10;
  localparam int REL_FLOW_LSB = 0;
  localparam int REL_ERROR_BIT = 10;
  localparam int REL_CODE_LSB = 11;

  // Error codes, in priority order
  typedef enum logic [3:0] {
    ERR_NONE = 4'd0,
    ERR_CONTEXT = 4'd1,
    ERR_ZERO_LENGTH = 4'd2,
    ERR_RANK = 4'd3,
    ERR_PAST_RANK = 4'd4,
    ERR_WINDOW_COUNT = 4'd5,
    ERR_INDEX = 4'd6,
    ERR_NO_PATH = 4'd7,
    ERR_WINDOW_INVALID = 4'd8,
    ERR_WINDOW_SHORT = 4'd9,
    ERR_RESERVED = 4'd10,
    ERR_UNDERFLOW = 4'd11
  } error_code_t;

  // Configuration tables
  localparam logic [1:0] TABLE_CONTEXT = 2'd0;
  localparam logic [1:0] TABLE_WEIGHTS = 2'd1;
  localparam logic [1:0] TABLE_WINDOW = 2'd2;

  // AHB register map
  localparam logic [15:0] ADDR_CONTEXT_BASE = 16'h0000;
  localparam logic [15:0] ADDR_WEIGHTS_BASE = 16'h1000;
  localparam logic [15:0] ADDR_LIMIT = 16'h4000;
  localparam logic [15:0] ADDR_STATUS = 16'h4004;
  localparam logic [15:0] ADDR_UNDERFLOW_FLOW = 16'h4008;
  localparam logic [15:0] ADDR_ID = 16'h400C;
  localparam logic [15:0] ADDR_WINDOW_BASE = 16'h8000;

endpackage
