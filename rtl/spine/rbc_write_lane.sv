module rbc_write_lane
  import rbc_pkg::*;
#(
  parameter int POOL_LINES = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic link_active,

  // lines of this bank in arrival order
  input  logic push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  logic [POOL_LINES-1:0] entry_ready,
  input  logic [POOL_LINES-1:0][BEAT_BITS-1:0] entry_beat,
  input  logic [POOL_LINES-1:0][BANK_ADDRESS_BITS-1:0] pool_address,
  input  logic [POOL_LINES-1:0] pool_through,
  output logic free,
  output logic [INDEX_BITS-1:0] free_index,

  // a write-through line launches only with the writeback port's grant
  output logic through_request,
  input  logic through_grant,

  // write credit pulse from the bank
  input  logic write_credit,

  // error injection
  input  logic inject_armed,
  input  logic [1:0] inject_target,
  input  logic [8:0] inject_first,
  input  logic [8:0] inject_second,
  input  logic inject_double,
  output logic inject_taken,

  // link
  output logic spine_write_valid,
  output logic spine_write_last,
  output logic [BEAT_BITS-1:0] spine_write_data,
  output logic [BANK_ADDRESS_BITS-1:0] spine_write_address,
  output logic spine_write_clean,
  output logic spine_write_inject,
  output logic [1:0] spine_inject_target,
  output logic [8:0] spine_inject_first,
  output logic [8:0] spine_inject_second,
  output logic spine_inject_double
);

  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int CREDIT_BITS = $clog2(WRITE_QUEUE_DEPTH + 1);

  logic [POOL_LINES-1:0][INDEX_BITS-1:0] order;
  logic [COUNT_BITS-1:0] count;
  logic [INDEX_BITS-1:0] head;
  logic head_valid;
  logic second_beat;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_available;
  logic launch_first;
  logic launch;
  logic pop;
  logic [COUNT_BITS-1:0] push_position;
  logic data_clock;

  assign head = order[0];
  assign head_valid = count != '0;
  assign credit_available = (credits != '0) || write_credit;

  // beat 0 needs the head line released, a credit and a live link; beat 1 always follows
  logic head_ready;

  assign head_ready = !second_beat && head_valid && entry_ready[head] && credit_available && link_active;
  assign through_request = head_ready && pool_through[head];
  assign launch_first = head_ready && (!pool_through[head] || through_grant);
  assign launch = launch_first || second_beat;
  assign pop = second_beat;

  assign free = second_beat;
  assign free_index = head;
  assign inject_taken = launch_first && inject_armed;

  // arrival order of this bank's lines
  assign push_position = pop ? count - COUNT_BITS'(1) : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_LINES; i++) begin
      if (push && COUNT_BITS'(i) == push_position) begin
        order[i] <= push_index;
      end else if (pop && i < POOL_LINES - 1) begin
        order[i] <= order[i + 1];
      end
    end
  end

  // credits and beat sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(WRITE_QUEUE_DEPTH);
      second_beat <= 1'b0;
    end else begin
      credits <= credits + CREDIT_BITS'(write_credit) - CREDIT_BITS'(launch_first);
      second_beat <= launch_first;
    end
  end

  // launch registers
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_write_valid <= 1'b0;
      spine_write_last <= 1'b0;
      spine_write_address <= '0;
      spine_write_clean <= 1'b0;
      spine_write_inject <= 1'b0;
    end else begin
      spine_write_valid <= launch;
      spine_write_last <= second_beat;
      spine_write_inject <= inject_taken;
      if (launch_first) begin
        spine_write_address <= pool_address[head];
        spine_write_clean <= pool_through[head];
      end
    end
  end

  rbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    spine_write_data <= entry_beat[head];
  end

  // injection fields stay with the bank until its next marked write
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_inject_target <= '0;
      spine_inject_first <= '0;
      spine_inject_second <= '0;
      spine_inject_double <= 1'b0;
    end else if (inject_taken) begin
      spine_inject_target <= inject_target;
      spine_inject_first <= inject_first;
      spine_inject_second <= inject_second;
      spine_inject_double <= inject_double;
    end
  end

endmodule
