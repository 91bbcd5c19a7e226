// Kurnool-TGL package

package tgl_pkg;

  // Sizes
  localparam int SLOTS = 1024;
  localparam int SLOT_BITS = 10;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int PRIORITIES = 4;
  localparam int MAX_PREDS = 8;
  localparam int CREDITS = 16;
  localparam int CREDIT_BITS = 5;
  localparam int QUEUE_DEPTH = 32;
  localparam int AGE_BITS = 26;
  localparam int INIT_CYCLES = 260;

  // Packet opcodes
  localparam logic [3:0] OP_ENQUEUE = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;

  // Reply status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd1;
  localparam logic [3:0] ST_BAD_NPRED = 4'd2;
  localparam logic [3:0] ST_NO_SLOT = 4'd3;
  localparam logic [3:0] ST_NO_POOL = 4'd4;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd5;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h02;
  localparam logic [7:0] REG_FREE_SLOTS = 8'h03;
  localparam logic [7:0] REG_FREE_POOL = 8'h04;
  localparam logic [7:0] REG_CREDITS = 8'h05;
  localparam logic [7:0] REG_COMPLETION_ERRORS = 8'h06;
  localparam logic [7:0] REG_PACKET_ERRORS = 8'h07;
  localparam logic [7:0] REG_LAUNCHES = 8'h08;
  localparam logic [7:0] REG_ENQUEUES = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h7467_6C01;
  localparam logic [31:0] AGE_LIMIT_RESET = 32'h0000_1000;

  // Slot states
  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_WAITING = 2'd1,
    SLOT_LAUNCHED = 2'd2,
    SLOT_COMPLETING = 2'd3
  } slot_state_t;

  // Memory test request to a single-port macro group
  typedef struct packed {
    logic enable;
    logic write;
    logic [7:0] address;
    logic [127:0] data;
  } sp_test_t;

  // Memory test request to a two-port macro group
  typedef struct packed {
    logic read;
    logic [5:0] read_address;
    logic write;
    logic [5:0] write_address;
    logic [63:0] data;
  } rf_test_t;

  // front end and launch
  localparam int REPLY_DEPTH = 4;
  localparam int WRITE_BUFFER_DEPTH = 1;
  localparam int FREE_QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = 46;

  // Enqueue packet as held by ingest (reserved bits dropped)
  typedef struct packed {
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [9:0] wgs;
    logic [1:0] task_priority;
    logic [3:0] npred;
    logic [MAX_PREDS-1:0][SLOT_BITS-1:0] pred;
    logic [127:0] descriptor;
  } enqueue_packet_t;

  // Launch queue entry
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [9:0] wgs;
    logic [AGE_BITS-1:0] stamp;
  } queue_entry_t;

  // tracker
  localparam int POOL_ENTRIES = 1024;
  localparam int ENTRY_IDS = 4;
  localparam int ENTRY_COUNT_LSB = 40;
  localparam int ENTRY_LINK_VALID = 43;
  localparam int ENTRY_LINK_LSB = 44;
  localparam int FREE_PREFETCH_DEPTH = 4;
  localparam int COMPLETION_QUEUE_DEPTH = 8;
  localparam int SET_QUEUE_DEPTH = 2;
  localparam int GUARD_QUEUE_DEPTH = 8;
  localparam int STAMP_BITS = 3;
  localparam int CHECK_QUEUE_DEPTH = 3;
  localparam int NAME_SETS = CHECK_QUEUE_DEPTH + 2;

  // Counter bank operation
  typedef enum logic [1:0] {
    COUNTER_NONE = 2'd0,
    COUNTER_SET = 2'd1,
    COUNTER_SUBTRACT = 2'd2,
    COUNTER_READ = 2'd3
  } counter_kind_t;

  typedef struct packed {
    counter_kind_t kind;
    logic [9:0] slot;
    logic [3:0] amount;
    logic [1:0] task_priority;
    logic [9:0] wgs;
  } counter_request_t;

endpackage
