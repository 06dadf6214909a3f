//------------------------------------------------------------------------------
// rob_pkg.sv
// Shared sizes, words and codes
//------------------------------------------------------------------------------

package rob_pkg;

  //----------------------------------------------------------------------------
  // Sizes
  //----------------------------------------------------------------------------

  localparam int QPN_BITS        = 9;
  localparam int PSN_BITS        = 24;
  localparam int WINDOW          = 128;
  localparam int ADDR_BITS       = 52;
  localparam int BEAT_BITS       = 512;
  localparam int BEAT_BYTES      = 64;
  localparam int MAX_BEATS       = 72;
  localparam int FIFO_BEATS      = 128;
  localparam int PENDING_PACKETS = 4;
  localparam int EVENT_BITS      = 192;
  localparam int LIMIT_BITS      = 16;

  //----------------------------------------------------------------------------
  // Packet record and accepted header
  //----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    VERDICT_GOOD   = 2'd0,
    VERDICT_ICRC   = 2'd1,
    VERDICT_LENGTH = 2'd2
  } verdict_t;

  // beats: beats stored in the payload FIFO (1..72)
  // last_bytes: bytes in the last beat (1..64)
  typedef struct packed {
    logic [8:0]  qpn;
    logic [23:0] psn;
    logic [5:0]  hlen;
    logic        cfg;
    logic [6:0]  beats;
    logic [6:0]  last_bytes;
    verdict_t    verdict;
  } header_t;

  //----------------------------------------------------------------------------
  // Ordering context, one 128-bit word per QP
  //----------------------------------------------------------------------------

  typedef struct packed {
    logic [51:0] place;
    logic [39:0] ring;
    logic [8:0]  staged;
    logic [2:0]  size;
    logic [23:0] epsn;
  } context_t;

  //----------------------------------------------------------------------------
  // Egress job, one per accepted header
  //----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    JOB_WRITE  = 2'd0,
    JOB_SKIP   = 2'd1,
    JOB_CONFIG = 2'd2
  } job_kind_t;

  // len: payload bytes of a write (1..4096); addr: host byte address
  typedef struct packed {
    job_kind_t   kind;
    logic [6:0]  beats;
    logic [6:0]  last_bytes;
    logic [5:0]  hlen;
    logic [51:0] addr;
    logic [12:0] len;
    logic [8:0]  qpn;
  } job_t;

  //----------------------------------------------------------------------------
  // Drain job, one per run of staged packets
  //----------------------------------------------------------------------------

  // write_tag: write jobs issued before the run's in-order header
  typedef struct packed {
    logic [8:0]  qpn;
    logic [7:0]  first;
    logic [8:0]  count;
    logic [39:0] ring;
    logic [51:0] dst;
    logic [2:0]  size;
    logic [7:0]  write_tag;
  } run_t;

  //----------------------------------------------------------------------------
  // Configuration command
  //----------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]   opcode;
    logic [7:0]   index;
    logic [8:0]   qpn;
    logic [127:0] data;
  } command_t;

  localparam logic [7:0] OP_NOP       = 8'h00;
  localparam logic [7:0] OP_CTX_WRITE = 8'h01;
  localparam logic [7:0] OP_CTX_READ  = 8'h02;
  localparam logic [7:0] OP_BMP_WRITE = 8'h03;
  localparam logic [7:0] OP_BMP_READ  = 8'h04;
  localparam logic [7:0] OP_LIM_WRITE = 8'h05;
  localparam logic [7:0] OP_LIM_READ  = 8'h06;

  localparam logic [7:0] LIMIT_POOL_SIZE  = 8'd0;
  localparam logic [7:0] LIMIT_HIGH_WATER = 8'd1;
  localparam logic [7:0] LIMIT_SHARE      = 8'd2;
  localparam logic [7:0] LIMIT_POOL_MODE  = 8'd3;

  localparam logic [15:0] POOL_SIZE_RESET  = 16'd4096;
  localparam logic [15:0] HIGH_WATER_RESET = 16'd3072;
  localparam logic [15:0] SHARE_RESET      = 16'd64;

  //----------------------------------------------------------------------------
  // Event codes
  //----------------------------------------------------------------------------

  localparam logic [7:0] EVT_NAK_WINDOW   = 8'h01;
  localparam logic [7:0] EVT_NAK_RESERVED = 8'h02;
  localparam logic [7:0] EVT_NAK_POOL     = 8'h03;
  localparam logic [7:0] EVT_DUPLICATE    = 8'h04;
  localparam logic [7:0] EVT_ICRC_ERROR   = 8'h05;
  localparam logic [7:0] EVT_LENGTH_ERROR = 8'h06;
  localparam logic [7:0] EVT_QP_DISABLED  = 8'h07;
  localparam logic [7:0] EVT_CFG_ACK      = 8'h10;
  localparam logic [7:0] EVT_CFG_DATA     = 8'h11;
  localparam logic [7:0] EVT_CFG_BAD      = 8'h12;

  //----------------------------------------------------------------------------
  // Bitmap operation at the Search stage
  //----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BITMAP_NONE  = 3'd0,
    BITMAP_SET   = 3'd1,
    BITMAP_RUN   = 3'd2,
    BITMAP_WRITE = 3'd3
  } bitmap_op_t;

endpackage
