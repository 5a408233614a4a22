package rbc_pkg;

  // line and beat
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;

  // line address {generation, ring, slot, offset}
  localparam int OFFSET_BITS = 8;
  localparam int SLOT_BITS = 16;
  localparam int RING_BITS = 5;
  localparam int RINGS = 32;
  localparam int LINE_ADDRESS_BITS = 30;

  // cache geometry
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 22;
  localparam int TAG_CHECK_BITS = 6;
  localparam int PARTIAL_TAG_BITS = 4;
  localparam int BANK_ADDRESS_BITS = 28;

  // host interface
  localparam int REQUEST_TAG_BITS = 18;
  localparam int DEVICE_ADDRESS_BITS = 40;
  localparam int SCAN_CHAINS = 8;

  // per-bank queues; the write-queue depth may be 2 to 4
  localparam int WRITE_QUEUE_DEPTH = 2;
  localparam int READ_QUEUE_DEPTH = 4;
  localparam int RELEASE_QUEUE_DEPTH = 4;
  localparam int RETURN_CREDITS = 2;
  localparam int WRITEBACK_WAIT_LIMIT = 8;
  localparam int MERGE_AGE_LIMIT = 16;

  // read response status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // error injection target
  localparam logic [1:0] INJECT_DATA = 2'd0;
  localparam logic [1:0] INJECT_CHECK = 2'd1;
  localparam logic [1:0] INJECT_TAG = 2'd2;

  // bank event pulses
  localparam int EVENT_READ_HIT = 0;
  localparam int EVENT_READ_MISS = 1;
  localparam int EVENT_WRITEBACK = 2;
  localparam int EVENT_CLEAN_DROP = 3;
  localparam int EVENT_RELEASE_MATCH = 4;
  localparam int EVENT_CORRECTED = 5;
  localparam int EVENT_UNCORRECTABLE = 6;
  localparam int EVENT_TAG_LOST = 7;
  localparam int EVENTS = 8;

endpackage
