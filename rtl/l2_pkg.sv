// Slice-wide definitions

package l2_pkg;

  // Request opcodes
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_LOCK = 3'd2;
  localparam logic [2:0] OP_UNLOCK = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;

  // Response status
  localparam logic [2:0] ST_DONE = 3'd0;
  localparam logic [2:0] ST_LOCKED_SET = 3'd1;
  localparam logic [2:0] ST_LOCKED_OVF = 3'd2;
  localparam logic [2:0] ST_LOCK_REFUSED = 3'd3;
  localparam logic [2:0] ST_TAG_ERROR = 3'd4;
  localparam logic [2:0] ST_BAD_OP = 3'd5;

  // Data-side operation kinds
  localparam logic [2:0] DK_NONE = 3'd0;
  localparam logic [2:0] DK_READ = 3'd1;
  localparam logic [2:0] DK_WRITE = 3'd2;
  localparam logic [2:0] DK_LB_WRITE = 3'd3;
  localparam logic [2:0] DK_EVICT_RD = 3'd4;
  localparam logic [2:0] DK_MOVE_RD = 3'd5;
  localparam logic [2:0] DK_FILL = 3'd6;

  // Pipeline operation kinds
  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_FILL = 3'd1;
  localparam logic [2:0] KIND_EVICT_READ = 3'd2;
  localparam logic [2:0] KIND_MOVE_READ = 3'd3;
  localparam logic [2:0] KIND_SCRUB = 3'd4;

  // MSHR kinds
  localparam logic [1:0] MSHR_WAY = 2'd0;
  localparam logic [1:0] MSHR_OVERFLOW = 2'd1;
  localparam logic [1:0] MSHR_MOVE = 2'd2;

  // Reset values of the config registers
  localparam logic [2:0] LIMIT_RESET = 3'd6;

  // One set's lock, dirty and replacement state
  typedef struct packed {
    logic [2:0] count;
    logic [6:0] plru;
    logic [7:0] pending;
    logic [7:0] dirty;
    logic [7:0] lock;
  } set_state_t;

  // Operation carried through T, C and L
  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  opcode;
    logic [7:0]  id;
    logic [2:0]  slot;
    logic [33:0] line;
    logic        beat;
    logic [1:0]  mshr;
    logic [1:0]  mshr_kind;
    logic [2:0]  way;
    logic        last;
  } operation_t;

endpackage
