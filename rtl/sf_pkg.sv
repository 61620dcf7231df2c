package sf_pkg;

  // sizing
  localparam int WAYS = 10;
  localparam int WAY_BITS = 4;
  localparam int BANKS = 4;
  localparam int PORTS = 4;
  localparam int SETS = 128;
  localparam int CLUSTERS = 24;

  // Ports 0 and 1 and banks 0 and 2 are on the west side, the others on the east. An offer from
  // a queue to a bank on the other side is carried by the top, at index port * 2 + bank / 2.
  localparam int FAR_OFFERS = PORTS * BANKS / 2;

  // flits
  localparam int REQ_WIDTH = 64;
  localparam int RSP_WIDTH = 40;
  localparam int ADDR_WIDTH = 40;
  localparam int TAG_WIDTH = 31;
  localparam int TXN_WIDTH = 12;
  localparam int WORD_WIDTH = 64;
  localparam int ENTRY_WIDTH = 57;

  // request opcodes
  localparam logic [3:0] OP_LOOKUP = 4'h0;
  localparam logic [3:0] OP_READ_SHARED = 4'h1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'h2;
  localparam logic [3:0] OP_EVICT = 4'h3;
  localparam logic [3:0] OP_VICTIM_DONE = 4'h4;
  localparam logic [3:0] OP_CFG = 4'hf;

  // response status
  localparam logic [3:0] ST_MISS = 4'h0;
  localparam logic [3:0] ST_HIT_SHARED = 4'h1;
  localparam logic [3:0] ST_HIT_UNIQUE = 4'h2;
  localparam logic [3:0] ST_ALLOCATED = 4'h3;
  localparam logic [3:0] ST_EVICTED = 4'h4;
  localparam logic [3:0] ST_DISABLED = 4'h5;
  localparam logic [3:0] ST_ILLEGAL = 4'h6;
  localparam logic [3:0] ST_UNCORRECTABLE = 4'h7;
  localparam logic [3:0] ST_CONFIG = 4'h8;
  localparam logic [3:0] ST_RETRY = 4'h9;

  // entry state
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

  // bank command kinds
  localparam logic [1:0] CMD_LOOKUP = 2'd0;
  localparam logic [1:0] CMD_FAILOVER = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_MIRROR = 2'd3;

  // configuration registers
  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_WAY_DISABLE0 = 4'd1;
  localparam logic [3:0] REG_WAY_DISABLE1 = 4'd2;
  localparam logic [3:0] REG_WAY_DISABLE2 = 4'd3;
  localparam logic [3:0] REG_WAY_DISABLE3 = 4'd4;
  localparam logic [3:0] REG_INJECT = 4'd5;
  localparam logic [3:0] REG_ERROR_FIRST = 4'd6;
  localparam logic [3:0] REG_ERROR_COUNT = 4'd7;
  localparam logic [3:0] REG_ERROR_CONTROL = 4'd8;

  // timing of the bank pipeline, command edge to result edge
  localparam int BANK_LATENCY = 4;

  localparam int SWEEP_ROWS = 256;
  localparam int QUEUE_DEPTH = 8;
  localparam int WOT_DEPTH = 8;
  localparam int ANSWER_SLOTS = 4;
  localparam int VICTIM_DEPTH = 4;
  localparam int WINDOW = 4;

endpackage
