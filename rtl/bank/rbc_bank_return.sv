module rbc_bank_return
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // read response from stage D, and a read in stage S that reaches D next
  input  logic response_next,
  input  logic response_valid,
  input  logic [LINE_BITS-1:0] response_line,
  input  logic [REQUEST_TAG_BITS-1:0] response_tag,
  input  logic [1:0] response_status,
  input  logic [BANK_ADDRESS_BITS-1:0] response_address,

  // writeback buffer
  input  logic buffer_granted,
  input  logic [LINE_BITS-1:0] buffer_data,
  input  logic [BANK_ADDRESS_BITS-1:0] buffer_address,
  input  logic buffer_error,
  output logic buffer_sent_on_lane,

  // flow control
  input  logic return_credit,
  output logic response_done,

  // return lane output registers
  output logic return_valid,
  output logic return_last,
  output logic return_writeback,
  output logic [BEAT_BITS-1:0] return_data,
  output logic [REQUEST_TAG_BITS-1:0] return_tag,
  output logic [1:0] return_status,
  output logic [BANK_ADDRESS_BITS-1:0] return_address
);

  localparam int SLOTS = 4;
  localparam int WAIT_BITS = $clog2(WRITEBACK_WAIT_LIMIT + 1);

  logic [LINE_BITS-1:0] slot_line [SLOTS];
  logic [REQUEST_TAG_BITS-1:0] slot_tag [SLOTS];
  logic [1:0] slot_status [SLOTS];
  logic [BANK_ADDRESS_BITS-1:0] slot_address [SLOTS];

  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] queued;
  logic [2:0] credits;
  logic credit_held;
  logic credit_available;
  logic response_waiting;
  logic start_response;
  logic second_beat;
  logic from_buffer;
  logic [WAIT_BITS-1:0] buffer_wait;
  logic buffer_overdue;

  logic start_buffer;
  logic start_queued;
  logic start_bypass;
  logic queue_response;
  logic sending;
  logic data_enable;
  logic data_clock;
  logic [BEAT_BITS-1:0] beat;

  // response slots, written in issue order at stage D
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic slot_clock;
    logic [LINE_BITS-1:0] line;
    logic [REQUEST_TAG_BITS-1:0] tag;
    logic [1:0] status;
    logic [BANK_ADDRESS_BITS-1:0] address;

    rbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_valid & (write_pointer == 2'(i))),
      .test_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      line <= response_line;
      tag <= response_tag;
      status <= response_status;
      address <= response_address;
    end

    assign slot_line[i] = line;
    assign slot_tag[i] = tag;
    assign slot_status[i] = status;
    assign slot_address[i] = address;
  end

  // A granted writeback takes the lane where no response waits, so its second
  // beat does not delay a read that reaches stage D. Once it has waited
  // WRITEBACK_WAIT_LIMIT cycles it takes the next line boundary ahead of the
  // responses, which bounds its wait under a saturating read stream.
  assign buffer_overdue = buffer_granted & (buffer_wait == WAIT_BITS'(WRITEBACK_WAIT_LIMIT));

  // The spine's credit is spent in the cycle it reaches the pin, which makes
  // the return loop 4 cycles. It arrives late, so what a start would send is
  // chosen without it, and it only decides whether a response starts.
  assign credit_available = credit_held | return_credit;
  assign response_waiting = (queued != 3'd0) | response_valid;

  assign start_buffer = ~second_beat & buffer_granted & (buffer_overdue | ~response_waiting & ~response_next);
  assign start_response = ~second_beat & ~buffer_overdue & response_waiting;
  assign start_queued = start_response & credit_available & (queued != 3'd0);
  assign start_bypass = start_response & credit_available & (queued == 3'd0);
  assign queue_response = response_valid & ~start_bypass;
  assign sending = second_beat | start_buffer | start_queued | start_bypass;

  assign buffer_sent_on_lane = second_beat & from_buffer;
  assign response_done = second_beat & ~from_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      queued <= 3'd0;
      credits <= 3'(RETURN_CREDITS);
      credit_held <= 1'b1;
      second_beat <= 1'b0;
      from_buffer <= 1'b0;
      buffer_wait <= '0;
    end else begin
      if (response_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (response_done) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queued <= queued + 3'(queue_response) - 3'(start_queued);
      credits <= credits + 3'(return_credit) - 3'(start_queued | start_bypass);
      credit_held <= (credits + 3'(return_credit) - 3'(start_queued | start_bypass)) != 3'd0;
      second_beat <= start_buffer | start_queued | start_bypass;
      if (start_buffer | start_queued | start_bypass) begin
        from_buffer <= start_buffer;
      end
      if (~buffer_granted | start_buffer) begin
        buffer_wait <= '0;
      end else if (~buffer_overdue) begin
        buffer_wait <= buffer_wait + WAIT_BITS'(1);
      end
    end
  end

  // beat of the line that would start, or the second beat
  always_comb begin
    if (second_beat) begin
      beat = from_buffer ? buffer_data[LINE_BITS-1:BEAT_BITS] : slot_line[read_pointer][LINE_BITS-1:BEAT_BITS];
    end else if (start_buffer | ~response_waiting) begin
      beat = buffer_data[BEAT_BITS-1:0];
    end else if (queued != 3'd0) begin
      beat = slot_line[read_pointer][BEAT_BITS-1:0];
    end else begin
      beat = response_line[BEAT_BITS-1:0];
    end
  end

  // The data register is loaded wherever a beat could start, which keeps the
  // late credit off the clock gate. It holds no meaning while the lane is idle.
  assign data_enable = second_beat | buffer_granted | response_waiting;

  rbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    return_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_last <= 1'b0;
      return_writeback <= 1'b0;
      return_tag <= '0;
      return_status <= 2'd0;
      return_address <= '0;
    end else begin
      return_valid <= sending;
      return_last <= second_beat;
      if (start_buffer) begin
        return_writeback <= 1'b1;
        return_tag <= '0;
        return_status <= buffer_error ? STATUS_ERROR : STATUS_HIT;
        return_address <= buffer_address;
      end else if (start_response & (queued != 3'd0)) begin
        return_writeback <= 1'b0;
        return_tag <= slot_tag[read_pointer];
        return_status <= slot_status[read_pointer];
        return_address <= slot_address[read_pointer];
      end else if (start_response) begin
        return_writeback <= 1'b0;
        return_tag <= response_tag;
        return_status <= response_status;
        return_address <= response_address;
      end
    end
  end

endmodule
