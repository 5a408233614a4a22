module rbc_bank_writeback_buffer
  import rbc_pkg::*;
  import rbc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // dirty eviction, reserved at issue, data in stage T, address in stage S
  input  logic reserve,
  input  logic load,
  input  logic [LINE_BITS-1:0] load_data,
  input  logic load_error,
  input  logic commit,
  input  logic cancel,
  input  logic [BANK_ADDRESS_BITS-1:0] commit_address,

  // a younger write of the line has been stored, so reads no longer take this copy
  input  logic forget,

  // spine handshake and return lane
  input  logic grant,
  input  logic sent_on_lane,
  input  logic sent,

  output logic free,
  output logic pending_next,
  output logic granted,
  output logic line_valid,
  output logic [BANK_ADDRESS_BITS-1:0] address,
  output logic [LINE_BITS-1:0] data,
  output logic error
);

  logic [2:0] state;
  logic [2:0] state_next;
  logic data_clock;
  logic readable;

  always_comb begin
    state_next = state;
    case (state)
      BUFFER_FREE: begin
        if (reserve) begin
          state_next = BUFFER_RESERVED;
        end
      end
      BUFFER_RESERVED: begin
        if (commit) begin
          state_next = BUFFER_FULL;
        end else if (cancel) begin
          state_next = BUFFER_FREE;
        end
      end
      BUFFER_FULL: begin
        if (grant) begin
          state_next = BUFFER_GRANTED;
        end
      end
      BUFFER_GRANTED: begin
        if (sent_on_lane) begin
          state_next = BUFFER_SENT;
        end
      end
      BUFFER_SENT: begin
        if (sent) begin
          state_next = reserve ? BUFFER_RESERVED : BUFFER_FREE;
        end
      end
      default: begin
        state_next = BUFFER_FREE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= BUFFER_FREE;
      readable <= 1'b0;
    end else begin
      state <= state_next;
      if (commit) begin
        readable <= 1'b1;
      end else if (forget) begin
        readable <= 1'b0;
      end
    end
  end

  rbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      error <= load_error;
    end
    if (commit) begin
      address <= commit_address;
    end
  end

  // the line being sent may be replaced once the spine reports it sent
  assign free = (state == BUFFER_FREE) | ((state == BUFFER_SENT) & sent);
  assign pending_next = (state_next == BUFFER_FULL);
  assign granted = (state == BUFFER_GRANTED);
  assign line_valid = readable & ((state == BUFFER_FULL) | (state == BUFFER_GRANTED) | (state == BUFFER_SENT));

endmodule
