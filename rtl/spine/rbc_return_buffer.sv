module rbc_return_buffer
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic link_active,

  // bank outputs
  input  logic bank_write_credit,
  input  logic bank_read_credit,
  input  logic bank_release_credit,
  input  logic bank_return_valid,
  input  logic bank_return_last,
  input  logic bank_return_writeback,
  input  logic [BEAT_BITS-1:0] bank_return_data,
  input  logic [REQUEST_TAG_BITS-1:0] bank_return_tag,
  input  logic [1:0] bank_return_status,
  input  logic [BANK_ADDRESS_BITS-1:0] bank_return_address,
  input  logic bank_writeback_pending,
  input  logic [EVENTS-1:0] bank_event,

  // captured pulses
  output logic write_credit,
  output logic read_credit,
  output logic release_credit,
  output logic [EVENTS-1:0] event_pulse,

  // oldest read response of this bank
  output logic response_valid,
  output logic [LINE_BITS-1:0] response_data,
  output logic [REQUEST_TAG_BITS-1:0] response_tag,
  output logic [1:0] response_status,
  input  logic response_take,

  // evicted line beats for the writeback port
  output logic writeback_pending,
  output logic writeback_first,
  output logic writeback_second,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [BANK_ADDRESS_BITS-1:0] beat_address,
  output logic beat_error,

  // link
  output logic spine_return_credit
);

  localparam int SLOT_INDEX_BITS = $clog2(RETURN_CREDITS);

  // capture registers; no logic between the partition pins and these flops
  logic capture_write_credit;
  logic capture_read_credit;
  logic capture_release_credit;
  logic capture_valid;
  logic capture_last;
  logic capture_writeback;
  logic [BEAT_BITS-1:0] capture_data;
  logic [REQUEST_TAG_BITS-1:0] capture_tag;
  logic [1:0] capture_status;
  logic [BANK_ADDRESS_BITS-1:0] capture_address;
  logic capture_pending;
  logic [EVENTS-1:0] capture_event;

  always_ff @(posedge clk) begin
    capture_write_credit <= bank_write_credit;
    capture_read_credit <= bank_read_credit;
    capture_release_credit <= bank_release_credit;
    capture_valid <= bank_return_valid;
    capture_last <= bank_return_last;
    capture_writeback <= bank_return_writeback;
    capture_data <= bank_return_data;
    capture_tag <= bank_return_tag;
    capture_status <= bank_return_status;
    capture_address <= bank_return_address;
    capture_pending <= bank_writeback_pending;
    capture_event <= bank_event;
  end

  // captures count only once the partition has left reset
  logic beat_first;
  logic beat_second;

  assign write_credit = capture_write_credit && link_active;
  assign read_credit = capture_read_credit && link_active;
  assign release_credit = capture_release_credit && link_active;
  assign event_pulse = link_active ? capture_event : '0;
  assign beat_first = capture_valid && !capture_last && link_active;
  assign beat_second = capture_valid && capture_last && link_active;

  // line in progress is a writeback
  logic line_writeback;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_writeback <= 1'b0;
    end else if (beat_first) begin
      line_writeback <= capture_writeback;
    end
  end

  // read response slots, filled and emptied in order
  logic [RETURN_CREDITS-1:0][BEAT_BITS-1:0] slot_low;
  logic [RETURN_CREDITS-1:0][BEAT_BITS-1:0] slot_high;
  logic [RETURN_CREDITS-1:0][REQUEST_TAG_BITS-1:0] slot_tag;
  logic [RETURN_CREDITS-1:0][1:0] slot_status;
  logic [RETURN_CREDITS-1:0] slot_full;
  logic [SLOT_INDEX_BITS-1:0] write_slot;
  logic [SLOT_INDEX_BITS-1:0] read_slot;
  logic read_first;
  logic read_second;
  logic bypass;
  logic [RETURN_CREDITS-1:0] low_write;
  logic [RETURN_CREDITS-1:0] high_write;
  logic [RETURN_CREDITS-1:0] low_clock;
  logic [RETURN_CREDITS-1:0] high_clock;

  assign read_first = beat_first && !capture_writeback;
  assign read_second = beat_second && !line_writeback;

  // the second beat goes straight to the response port when its line is the oldest
  assign bypass = read_second && write_slot == read_slot && !slot_full[read_slot];

  for (genvar s = 0; s < RETURN_CREDITS; s++) begin : g_slot
    assign low_write[s] = read_first && write_slot == SLOT_INDEX_BITS'(s);
    assign high_write[s] = read_second && write_slot == SLOT_INDEX_BITS'(s);

    rbc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write[s]),
      .test_enable (scan_enable),
      .gated_clock (low_clock[s])
    );

    rbc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write[s]),
      .test_enable (scan_enable),
      .gated_clock (high_clock[s])
    );

    logic [BEAT_BITS-1:0] low;
    logic [BEAT_BITS-1:0] high;
    logic [REQUEST_TAG_BITS-1:0] tag;
    logic [1:0] status;

    always_ff @(posedge low_clock[s]) begin
      low <= capture_data;
      tag <= capture_tag;
      status <= capture_status;
    end

    always_ff @(posedge high_clock[s]) begin
      high <= capture_data;
    end

    assign slot_low[s] = low;
    assign slot_high[s] = high;
    assign slot_tag[s] = tag;
    assign slot_status[s] = status;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_full[s] <= 1'b0;
      end else if (high_write[s] && !(bypass && response_take)) begin
        slot_full[s] <= 1'b1;
      end else if (response_take && read_slot == SLOT_INDEX_BITS'(s)) begin
        slot_full[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot <= '0;
      spine_return_credit <= 1'b0;
    end else begin
      if (read_second) begin
        write_slot <= write_slot + SLOT_INDEX_BITS'(1);
      end
      if (response_take) begin
        read_slot <= read_slot + SLOT_INDEX_BITS'(1);
      end
      spine_return_credit <= response_take;
    end
  end

  assign response_valid = slot_full[read_slot] || bypass;
  assign response_tag = slot_tag[read_slot];
  assign response_status = slot_status[read_slot];
  assign response_data[BEAT_BITS-1:0] = slot_low[read_slot];
  assign response_data[LINE_BITS-1:BEAT_BITS] = slot_full[read_slot] ? slot_high[read_slot] : capture_data;

  // writeback lines pass straight to the writeback port's assembly
  assign writeback_pending = capture_pending && link_active;
  assign writeback_first = beat_first && capture_writeback;
  assign writeback_second = beat_second && line_writeback;
  assign beat_data = capture_data;
  assign beat_address = capture_address;
  assign beat_error = capture_status == STATUS_ERROR;

endmodule
