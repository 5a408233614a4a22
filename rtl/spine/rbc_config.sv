module rbc_config
  import rbc_pkg::*;
#(
  parameter int RESPONSE_SLOTS = 3
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // packets from the ingress input register
  input  logic request_valid,
  input  logic request_write,
  input  logic [11:0] request_index,
  input  logic [63:0] request_data,

  // south response port
  output logic config_response_valid,
  input  logic config_response_ready,
  output logic [63:0] config_response_data,
  output logic response_taken,

  // counted events
  input  logic [BANKS-1:0][EVENTS-1:0] bank_event,
  input  logic line_accepted,
  input  logic line_sent,
  input  logic read_accepted,
  input  logic update_accepted,

  // ring registers
  output logic [RINGS-1:0][DEVICE_ADDRESS_BITS-1:0] ring_base,
  output logic [RINGS-1:0][3:0] ring_size,
  output logic [RINGS-1:0] ring_write_through,

  // error injection and flag clearing
  output logic inject_armed,
  output logic [1:0] inject_bank,
  output logic [1:0] inject_target,
  output logic [8:0] inject_first,
  output logic [8:0] inject_second,
  output logic inject_double,
  input  logic inject_taken,
  output logic [BANKS-1:0] spine_error_clear
);

  localparam int COUNTERS = 12;
  localparam int COUNT_BITS = $clog2(RESPONSE_SLOTS + 1);

  // index decode
  logic select_ring_base;
  logic select_ring_control;
  logic select_inject;
  logic select_error_clear;
  logic select_counter;
  logic [3:0] counter_index;
  logic write;
  logic unused_data;

  assign unused_data = ^request_data[63:DEVICE_ADDRESS_BITS];
  assign write = request_valid && request_write;
  assign select_ring_base = request_index[11:5] == 7'h00;
  assign select_ring_control = request_index[11:5] == 7'h01;
  assign select_inject = request_index == 12'h040;
  assign select_error_clear = request_index == 12'h041;
  assign counter_index = request_index[3:0];
  assign select_counter = request_index[11:4] == 8'h08 && counter_index < 4'(COUNTERS);

  // ring base addresses
  logic [RINGS-1:0] base_clock;

  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic base_write;

    assign base_write = write && select_ring_base && request_index[4:0] == 5'(r);

    rbc_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_write || reset),
      .test_enable (scan_enable),
      .gated_clock (base_clock[r])
    );

    logic [DEVICE_ADDRESS_BITS-1:0] base;

    always_ff @(posedge base_clock[r]) begin
      if (reset) begin
        base <= '0;
      end else begin
        base <= request_data[DEVICE_ADDRESS_BITS-1:0];
      end
    end

    assign ring_base[r] = base;

    always_ff @(posedge clk) begin
      if (reset) begin
        ring_size[r] <= 4'd8;
        ring_write_through[r] <= 1'b0;
      end else if (write && select_ring_control && request_index[4:0] == 5'(r)) begin
        ring_size[r] <= request_data[3:0];
        ring_write_through[r] <= request_data[4];
      end
    end
  end

  // injection control; hardware clears armed once the marked write has launched
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_bank <= '0;
      inject_target <= '0;
      inject_first <= '0;
      inject_second <= '0;
      inject_double <= 1'b0;
    end else if (write && select_inject) begin
      inject_armed <= request_data[0];
      inject_bank <= request_data[2:1];
      inject_target <= request_data[4:3];
      inject_first <= request_data[13:5];
      inject_second <= request_data[22:14];
      inject_double <= request_data[23];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_error_clear <= '0;
    end else begin
      spine_error_clear <= {BANKS{write && select_error_clear && request_data[0]}};
    end
  end

  // counters: bank events summed over the banks, then the spine's own
  logic [EVENTS-1:0][2:0] event_sum;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0] increment;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (reset) begin
        event_sum[e] <= '0;
      end else begin
        event_sum[e] <= 3'(bank_event[0][e]) + 3'(bank_event[1][e]) + 3'(bank_event[2][e]) + 3'(bank_event[3][e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      increment[e] = event_sum[e];
    end
    increment[8] = 3'(line_accepted);
    increment[9] = 3'(line_sent);
    increment[10] = 3'(read_accepted);
    increment[11] = 3'(update_accepted);
  end

  // a write wins over the events counted in the same cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (reset) begin
        counter[c] <= '0;
      end else if (write && select_counter && counter_index == 4'(c)) begin
        counter[c] <= request_data[31:0];
      end else begin
        counter[c] <= counter[c] + 32'(increment[c]);
      end
    end
  end

  // value after the access
  logic [63:0] current_value;
  logic [63:0] written_value;
  logic [63:0] response;

  always_comb begin
    current_value = '0;
    written_value = '0;
    if (select_ring_base) begin
      current_value = 64'(ring_base[request_index[4:0]]);
      written_value = 64'(request_data[DEVICE_ADDRESS_BITS-1:0]);
    end else if (select_ring_control) begin
      current_value = 64'({ring_write_through[request_index[4:0]], ring_size[request_index[4:0]]});
      written_value = 64'(request_data[4:0]);
    end else if (select_inject) begin
      current_value = 64'({inject_double, inject_second, inject_first, inject_target, inject_bank, inject_armed});
      written_value = 64'(request_data[23:0]);
    end else if (select_counter) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (counter_index == 4'(c)) begin
          current_value = 64'(counter[c]);
        end
      end
      written_value = 64'(request_data[31:0]);
    end
  end

  assign response = request_write ? written_value : current_value;

  // a response joins the queue two cycles after its access, so that a line sent
  // on the writeback port from the response's first valid cycle on has used the
  // new ring registers
  logic [1:0] delay_valid;
  logic [1:0][63:0] delay_data;
  logic push;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      delay_data[0] <= response;
    end
    if (delay_valid[0]) begin
      delay_data[1] <= delay_data[0];
    end
  end

  assign push = delay_valid[1];

  // response queue; entry 0 drives the port
  logic [RESPONSE_SLOTS-1:0][63:0] queue;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic [COUNT_BITS-1:0] push_position;
  logic pop;

  assign pop = config_response_valid && config_response_ready;
  assign response_taken = pop;
  assign push_position = pop ? queue_count - COUNT_BITS'(1) : queue_count;
  assign queue_count_next = queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign config_response_data = queue[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      config_response_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      config_response_valid <= queue_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESPONSE_SLOTS; i++) begin
      if (push && COUNT_BITS'(i) == push_position) begin
        queue[i] <= delay_data[1];
      end else if (pop && i < RESPONSE_SLOTS - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

endmodule
