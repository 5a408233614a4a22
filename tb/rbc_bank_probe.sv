package rbc_probe_pkg;

  // why a bank's write-queue head does not issue
  localparam int WRITE_IDLE = 0;
  localparam int WRITE_ISSUE = 1;
  localparam int WRITE_FOLLOW = 2;
  localparam int WRITE_REPLAY = 3;
  localparam int WRITE_SNAPSHOT = 4;
  localparam int WRITE_SET_WRITE = 5;
  localparam int WRITE_SET_READ = 6;
  localparam int WRITE_RELEASE_ORDER = 7;
  localparam int WRITE_BUFFER = 8;
  localparam int WRITE_PORT = 9;
  localparam int WRITE_OTHER = 10;
  localparam int WRITE_SET_RELEASE = 11;
  localparam int WRITE_CAUSES = 12;

  // why a read waits in the bank
  localparam int CAUSE_NONE = 0;
  localparam int READ_WRITE_FIRST = 1;
  localparam int READ_HELD = 2;
  localparam int READ_RESERVED = 3;
  localparam int READ_OTHER = 4;
  localparam int RETURN_WRITEBACK = 5;
  localparam int RETURN_CREDIT = 6;
  localparam int SPINE_OLDER_LINE = 7;
  localparam int SPINE_READ_CREDIT = 8;
  localparam int READ_CAUSES = 9;

  function automatic string write_cause_name(int cause);
    case (cause)
      WRITE_IDLE: return "idle";
      WRITE_ISSUE: return "issue_rate";
      WRITE_FOLLOW: return "after_issue";
      WRITE_REPLAY: return "replay";
      WRITE_SNAPSHOT: return "state_copy";
      WRITE_SET_WRITE: return "set_busy_write";
      WRITE_SET_READ: return "set_busy_read";
      WRITE_RELEASE_ORDER: return "older_release";
      WRITE_BUFFER: return "writeback_buffer";
      WRITE_PORT: return "data_port";
      WRITE_SET_RELEASE: return "set_busy_release";
      default: return "other";
    endcase
  endfunction

  function automatic string read_cause_name(int cause);
    case (cause)
      CAUSE_NONE: return "none";
      READ_WRITE_FIRST: return "write_first";
      READ_HELD: return "held_by_write";
      READ_RESERVED: return "response_places";
      READ_OTHER: return "other";
      RETURN_WRITEBACK: return "writeback_on_lane";
      RETURN_CREDIT: return "return_credit";
      SPINE_OLDER_LINE: return "older_line";
      default: return "read_credit";
    endcase
  endfunction

endpackage

// Reads a bank's issue and return-lane state for the workload's loss trace. It
// only watches, so the bank's behaviour does not depend on it.
module rbc_bank_probe
  import rbc_pkg::*;
  import rbc_bank_pkg::*;
  import rbc_probe_pkg::*;
(
  // write-queue head and issue
  input  logic write_valid,
  input  logic write_go,
  input  logic [2:0] write_kind,
  input  logic head_busy,
  input  logic head_force,
  input  logic refill_pending,
  input  logic snapshot_ok,
  input  logic write_blocked,
  input  logic read_in_t,
  input  logic read_in_k,
  input  logic victim_dirty,
  input  logic buffer_free,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [2:0] q_kind,
  input  logic [2:0] t_kind,
  input  logic [2:0] k_kind,
  input  logic [2:0] s_kind,
  input  logic [SET_BITS-1:0] q_set,
  input  logic [SET_BITS-1:0] t_set,
  input  logic [SET_BITS-1:0] k_set,
  input  logic [SET_BITS-1:0] s_set,

  // read-queue head
  input  logic read_valid,
  input  logic read_go,
  input  logic read_held,
  input  logic head_parked,
  input  logic [2:0] reserved,
  input  logic [REQUEST_TAG_BITS-1:0] read_tag,

  // return lane
  input  logic [2:0] queued,
  input  logic response_valid,
  input  logic [REQUEST_TAG_BITS-1:0] response_tag,
  input  logic [REQUEST_TAG_BITS-1:0] queued_tag,
  input  logic second_beat,
  input  logic from_buffer,
  input  logic buffer_start,
  input  logic credit_available,

  output int write_cause,
  output int read_cause,
  output logic [REQUEST_TAG_BITS-1:0] read_cause_tag,
  output int return_cause,
  output logic [REQUEST_TAG_BITS-1:0] return_cause_tag
);

  logic [2:0] kinds [4];
  logic [SET_BITS-1:0] sets [4];
  logic replay_in_flight;
  logic set_read;
  logic set_release;
  logic set_other;

  assign kinds = '{q_kind, t_kind, k_kind, s_kind};
  assign sets = '{q_set, t_set, k_set, s_set};

  always_comb begin
    replay_in_flight = 1'b0;
    set_read = 1'b0;
    set_release = 1'b0;
    set_other = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (kinds[i] == OP_REPLAY) begin
        replay_in_flight = 1'b1;
      end
      if (kinds[i] != OP_NONE && sets[i] == write_set) begin
        if (kinds[i] == OP_READ) begin
          set_read = 1'b1;
        end else if (kinds[i] == OP_RELEASE) begin
          set_release = 1'b1;
        end else begin
          set_other = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (!write_valid) begin
      write_cause = WRITE_IDLE;
    end else if (write_go || refill_pending) begin
      write_cause = WRITE_ISSUE;
    end else if (head_force || (head_busy && replay_in_flight)) begin
      write_cause = WRITE_REPLAY;
    end else if (head_busy) begin
      write_cause = WRITE_FOLLOW;
    end else if (!snapshot_ok) begin
      write_cause = WRITE_SNAPSHOT;
    end else if (set_other) begin
      write_cause = WRITE_SET_WRITE;
    end else if (set_release) begin
      write_cause = WRITE_SET_RELEASE;
    end else if (set_read) begin
      write_cause = WRITE_SET_READ;
    end else if (write_blocked) begin
      write_cause = WRITE_RELEASE_ORDER;
    end else if (write_kind == OP_EVICT && victim_dirty && !buffer_free) begin
      write_cause = WRITE_BUFFER;
    end else if (read_in_t || read_in_k) begin
      write_cause = WRITE_PORT;
    end else begin
      write_cause = WRITE_OTHER;
    end
  end

  always_comb begin
    read_cause_tag = read_tag;
    if (!read_valid || read_go) begin
      read_cause = CAUSE_NONE;
    end else if (write_go || refill_pending) begin
      read_cause = READ_WRITE_FIRST;
    end else if (read_held && !head_parked) begin
      read_cause = READ_HELD;
    end else if (reserved == 3'd4) begin
      read_cause = READ_RESERVED;
    end else begin
      read_cause = READ_OTHER;
    end
  end

  // a response waits on the lane while a writeback or a missing credit holds it
  always_comb begin
    return_cause_tag = (queued != 3'd0) ? queued_tag : response_tag;
    if (queued == 3'd0 && !response_valid) begin
      return_cause = CAUSE_NONE;
    end else if (buffer_start) begin
      return_cause = RETURN_WRITEBACK;
    end else if (second_beat && from_buffer) begin
      return_cause = RETURN_WRITEBACK;
    end else if (second_beat) begin
      return_cause = CAUSE_NONE;
    end else if (!credit_available) begin
      return_cause = RETURN_CREDIT;
    end else begin
      return_cause = CAUSE_NONE;
    end
  end

endmodule
