module rbc_writeback
  import rbc_pkg::*;
#(
  parameter int POOL_LINES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // evicted lines
  input  logic [BANKS-1:0] evicted_ready,
  input  logic [BANKS-1:0][LINE_BITS-1:0] evicted_data,
  input  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] evicted_address,
  input  logic [BANKS-1:0] evicted_error,
  output logic [BANKS-1:0] evicted_take,
  output logic [BANKS-1:0] evicted_done,

  // write-through copies in the pool
  input  logic through_valid,
  input  logic [$clog2(POOL_LINES)-1:0] through_index,
  output logic through_take,
  output logic [POOL_LINES-1:0] through_sent,
  input  logic [POOL_LINES-1:0][LINE_BITS-1:0] pool_data,
  input  logic [POOL_LINES-1:0][1:0] pool_bank,
  input  logic [POOL_LINES-1:0][BANK_ADDRESS_BITS-1:0] pool_address,

  // ring registers
  input  logic [RINGS-1:0][DEVICE_ADDRESS_BITS-1:0] ring_base,
  input  logic [RINGS-1:0][3:0] ring_size,

  // north port
  output logic writeback_valid,
  output logic [LINE_BITS-1:0] writeback_data,
  output logic [DEVICE_ADDRESS_BITS-1:0] writeback_address,
  output logic writeback_error,
  output logic writeback_restart,
  input  logic writeback_credit,
  output logic line_sent
);

  localparam int INDEX_BITS = $clog2(POOL_LINES);
  localparam int SOURCES = BANKS + 1;

  // restart and port credits
  logic credit_received;
  logic [4:0] credits;
  logic credit_available;
  logic select;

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
    end else if (credit_received && !select && credits != '1) begin
      credits <= credits + 5'd1;
    end else if (select && !credit_received) begin
      credits <= credits - 5'd1;
    end
  end

  // round robin over the banks and the write-through path
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] last_served;
  logic [SOURCES-1:0] priority_mask;
  logic [2*SOURCES-1:0] doubled;
  logic [2*SOURCES-1:0] doubled_grant;
  logic [SOURCES-1:0] grant;

  assign request = {through_valid, evicted_ready};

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
  assign grant = credit_available ? doubled_grant[2*SOURCES-1:SOURCES] | doubled_grant[SOURCES-1:0] : '0;
  assign select = |grant;
  assign evicted_take = grant[BANKS-1:0];
  assign through_take = grant[BANKS];

  // select stage: source and line address
  logic chosen_valid;
  logic [SOURCES-1:0] chosen_source;
  logic [INDEX_BITS-1:0] chosen_index;
  logic [1:0] chosen_bank;
  logic [BANK_ADDRESS_BITS-1:0] chosen_address;
  logic chosen_error;
  logic [1:0] select_bank;
  logic [BANK_ADDRESS_BITS-1:0] select_address;
  logic select_error;

  always_comb begin
    select_bank = pool_bank[through_index];
    select_address = pool_address[through_index];
    select_error = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        select_bank = 2'(b);
        select_address = evicted_address[b];
        select_error = evicted_error[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid <= 1'b0;
      last_served <= SOURCES'(1);
    end else begin
      chosen_valid <= select;
      if (select) begin
        last_served <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      chosen_source <= grant;
      chosen_index <= through_index;
      chosen_bank <= select_bank;
      chosen_address <= select_address;
      chosen_error <= select_error;
    end
  end

  // address stage: ring registers are read here
  logic chosen_generation;
  logic [RING_BITS-1:0] chosen_ring;
  logic [SLOT_BITS-1:0] chosen_slot;
  logic [SET_BITS-1:0] chosen_set;
  logic [OFFSET_BITS-1:0] chosen_offset;
  logic [3:0] chosen_size;
  logic [3:0] shift;
  logic [23:0] shifted_slot;

  assign chosen_generation = chosen_address[27];
  assign chosen_ring = chosen_address[26:22];
  assign chosen_slot = chosen_address[21:6];
  assign chosen_set = chosen_address[5:0];
  assign chosen_offset[7:2] = chosen_set ^ chosen_slot[7:2] ^ {chosen_generation, chosen_ring};
  assign chosen_offset[1:0] = chosen_bank ^ chosen_slot[1:0] ^ chosen_ring[1:0];
  assign chosen_size = ring_size[chosen_ring];
  assign shift = chosen_size > 4'd8 ? 4'd8 : chosen_size;
  assign shifted_slot = {8'b0, chosen_slot} << shift;

  logic sending_valid;
  logic [SOURCES-1:0] sending_source;
  logic [INDEX_BITS-1:0] sending_index;
  logic [DEVICE_ADDRESS_BITS-1:0] sending_base;
  logic [23:0] sending_slot;
  logic [OFFSET_BITS-1:0] sending_offset;
  logic sending_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending_valid <= 1'b0;
    end else begin
      sending_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      sending_source <= chosen_source;
      sending_index <= chosen_index;
      sending_base <= ring_base[chosen_ring];
      sending_slot <= shifted_slot;
      sending_offset <= chosen_offset;
      sending_error <= chosen_error;
    end
  end

  // output registers
  logic [LINE_BITS-1:0] sending_data;
  logic output_clock;

  always_comb begin
    sending_data = pool_data[sending_index];
    for (int b = 0; b < BANKS; b++) begin
      if (sending_source[b]) begin
        sending_data = evicted_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
      writeback_error <= 1'b0;
    end else begin
      writeback_valid <= sending_valid;
      writeback_error <= sending_valid && sending_error;
    end
  end

  rbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sending_valid),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    writeback_data <= sending_data;
    writeback_address <= sending_base + DEVICE_ADDRESS_BITS'(sending_slot) + DEVICE_ADDRESS_BITS'(sending_offset);
  end

  assign evicted_done = sending_valid ? sending_source[BANKS-1:0] : '0;
  assign line_sent = sending_valid;

  always_comb begin
    through_sent = '0;
    if (sending_valid && sending_source[BANKS]) begin
      through_sent[sending_index] = 1'b1;
    end
  end

endmodule
