package rbc_bank_pkg;

  // pipeline operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_ALLOCATE = 3'd3;
  localparam logic [2:0] OP_REPLAY = 3'd4;
  localparam logic [2:0] OP_EVICT = 3'd5;

  // per-set state word: valid[3:0], dirty[7:4], partial tags[23:8], tree bits[26:24]
  localparam int SET_STATE_BITS = 27;

  // read response sources
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_QUEUE = 2'd1;
  localparam logic [1:0] SOURCE_ARRAY = 2'd2;
  localparam logic [1:0] SOURCE_BUFFER = 2'd3;

  // writeback buffer states
  localparam logic [2:0] BUFFER_FREE = 3'd0;
  localparam logic [2:0] BUFFER_RESERVED = 3'd1;
  localparam logic [2:0] BUFFER_FULL = 3'd2;
  localparam logic [2:0] BUFFER_GRANTED = 3'd3;
  localparam logic [2:0] BUFFER_SENT = 3'd4;

endpackage
