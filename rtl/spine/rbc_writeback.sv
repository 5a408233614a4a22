module rbc_writeback
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // evicted lines on the return lanes
  input  logic [BANKS-1:0] evicted_pending,
  input  logic [BANKS-1:0] evicted_first,
  input  logic [BANKS-1:0] evicted_second,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] evicted_data,
  input  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] evicted_address,
  input  logic [BANKS-1:0] evicted_error,

  // write-through lines on the write lanes
  input  logic [BANKS-1:0] through_request,
  output logic [BANKS-1:0] through_grant,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] lane_data,
  input  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] lane_address,

  // ring registers
  input  logic [RINGS-1:0][DEVICE_ADDRESS_BITS-1:0] ring_base,
  input  logic [RINGS-1:0][3:0] ring_size,

  // link
  output logic [BANKS-1:0] spine_writeback_grant,
  output logic [BANKS-1:0] spine_writeback_sent,

  // north port
  output logic writeback_valid,
  output logic [LINE_BITS-1:0] writeback_data,
  output logic [DEVICE_ADDRESS_BITS-1:0] writeback_address,
  output logic writeback_error,
  output logic writeback_restart,
  input  logic writeback_credit,
  output logic line_sent
);

  localparam int SOURCES = 2 * BANKS;

  // restart and port credits
  logic credit_received;
  logic [4:0] credits;
  logic credit_available;
  logic grant_any;

  // a credit that arrives while restart is high is void
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_restart <= 1'b1;
      credit_received <= 1'b0;
    end else begin
      writeback_restart <= 1'b0;
      credit_received <= writeback_credit && !writeback_restart;
    end
  end

  assign credit_available = (credits != '0) || credit_received;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else if (credit_received && !grant_any && credits != '1) begin
      credits <= credits + 5'd1;
    end else if (grant_any && !credit_received) begin
      credits <= credits - 5'd1;
    end
  end

  // The output register assembles one line at a time. A bank line's beats come
  // at least four cycles after its grant, so the next bank may be granted once
  // the current line's first beat is in. A write-through line's beats follow its
  // grant at once, so it waits until no beat is expected. The round robin picks
  // among all requests, and a pick that may not be granted yet is waited for, so
  // that banks granted back to back cannot keep a write-through lane out.
  logic [BANKS-1:0] granted;
  logic [BANKS-1:0] second_expected;
  logic through_first;
  logic through_second;
  logic [BANKS-1:0] through_lane;
  logic bank_allowed;
  logic through_allowed;

  assign bank_allowed = granted == '0;
  assign through_allowed = granted == '0 && second_expected == '0 && !through_first && !through_second;

  // round robin over the banks' evictions and the write-through lanes
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] last_served;
  logic [SOURCES-1:0] priority_mask;
  logic [2*SOURCES-1:0] doubled;
  logic [2*SOURCES-1:0] doubled_grant;
  logic [SOURCES-1:0] pick;
  logic pick_allowed;
  logic [SOURCES-1:0] grant;

  assign request[BANKS-1:0] = evicted_pending & ~second_expected;
  assign request[SOURCES-1:BANKS] = through_request;

  always_comb begin
    priority_mask = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int l = 0; l < s; l++) begin
        if (last_served[l]) begin
          priority_mask[s] = 1'b1;
        end
      end
    end
  end

  assign doubled = {request, request & priority_mask};
  assign doubled_grant = doubled & (~doubled + (2 * SOURCES)'(1));
  assign pick = doubled_grant[2*SOURCES-1:SOURCES] | doubled_grant[SOURCES-1:0];
  assign pick_allowed = |pick[BANKS-1:0] ? bank_allowed : through_allowed;
  assign grant = credit_available && pick_allowed ? pick : '0;
  assign grant_any = |grant;
  assign through_grant = grant[SOURCES-1:BANKS];

  // beats arriving this cycle
  logic [BANKS-1:0] bank_first;
  logic [BANKS-1:0] bank_second;
  logic load_first;
  logic load_second;
  logic [SOURCES-1:0] load_source;

  assign bank_first = granted & evicted_first;
  assign bank_second = second_expected & evicted_second;
  assign load_first = (|bank_first) || through_first;
  assign load_second = (|bank_second) || through_second;
  assign load_source[BANKS-1:0] = bank_first | bank_second;
  assign load_source[SOURCES-1:BANKS] = (through_first || through_second) ? through_lane : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= '0;
      second_expected <= '0;
      through_first <= 1'b0;
      through_second <= 1'b0;
      through_lane <= '0;
      last_served <= SOURCES'(1);
      spine_writeback_grant <= '0;
    end else begin
      granted <= (granted & ~evicted_first) | grant[BANKS-1:0];
      second_expected <= (second_expected & ~evicted_second) | bank_first;
      through_first <= |through_grant;
      through_second <= through_first;
      if (|through_grant) begin
        through_lane <= through_grant;
      end
      if (grant_any) begin
        last_served <= grant;
      end
      spine_writeback_grant <= grant[BANKS-1:0];
    end
  end

  // one beat multiplexer feeds both halves
  logic [BEAT_BITS-1:0] beat;
  logic low_clock;
  logic high_clock;

  always_comb begin
    beat = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (load_source[b]) begin
        beat = beat | evicted_data[b];
      end
      if (load_source[BANKS + b]) begin
        beat = beat | lane_data[b];
      end
    end
  end

  rbc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_enable),
    .gated_clock (low_clock)
  );

  rbc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_enable),
    .gated_clock (high_clock)
  );

  logic [BEAT_BITS-1:0] data_low;
  logic [BEAT_BITS-1:0] data_high;

  always_ff @(posedge low_clock) begin
    data_low <= beat;
  end

  always_ff @(posedge high_clock) begin
    data_high <= beat;
  end

  assign writeback_data = {data_high, data_low};

  // line address, taken with the first beat
  logic [1:0] line_bank;
  logic [BANK_ADDRESS_BITS-1:0] line_address;
  logic line_error;
  logic [1:0] first_bank;
  logic [BANK_ADDRESS_BITS-1:0] first_address;
  logic first_error;

  always_comb begin
    first_bank = '0;
    first_address = '0;
    first_error = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (load_source[b]) begin
        first_bank = first_bank | 2'(b);
        first_address = first_address | evicted_address[b];
        first_error = first_error | evicted_error[b];
      end
      if (load_source[BANKS + b]) begin
        first_bank = first_bank | 2'(b);
        first_address = first_address | lane_address[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      line_bank <= first_bank;
      line_address <= first_address;
      line_error <= first_error;
    end
  end

  // ring registers are read with the second beat
  logic line_generation;
  logic [RING_BITS-1:0] line_ring;
  logic [SLOT_BITS-1:0] line_slot;
  logic [SET_BITS-1:0] line_set;
  logic [OFFSET_BITS-1:0] line_offset;
  logic [3:0] line_size;
  logic [3:0] shift;

  assign line_generation = line_address[27];
  assign line_ring = line_address[26:22];
  assign line_slot = line_address[21:6];
  assign line_set = line_address[5:0];
  assign line_offset[7:2] = line_set ^ line_slot[7:2] ^ {line_generation, line_ring};
  assign line_offset[1:0] = line_bank ^ line_slot[1:0] ^ line_ring[1:0];
  assign line_size = ring_size[line_ring];
  assign shift = line_size > 4'd8 ? 4'd8 : line_size;

  logic sending;
  logic [BANKS-1:0] sending_bank;
  logic [DEVICE_ADDRESS_BITS-1:0] sending_base;
  logic [23:0] sending_slot;
  logic [OFFSET_BITS-1:0] sending_offset;
  logic sending_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      sending_bank <= '0;
    end else begin
      sending <= load_second;
      sending_bank <= bank_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      sending_base <= ring_base[line_ring];
      sending_slot <= {8'b0, line_slot} << shift;
      sending_offset <= line_offset;
      sending_error <= line_error;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
      writeback_error <= 1'b0;
      spine_writeback_sent <= '0;
    end else begin
      writeback_valid <= sending;
      writeback_error <= sending && sending_error;
      spine_writeback_sent <= sending_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      writeback_address <= sending_base + DEVICE_ADDRESS_BITS'(sending_slot) + DEVICE_ADDRESS_BITS'(sending_offset);
    end
  end

  assign line_sent = sending;

endmodule
