module rbc_response_merge
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // oldest response of each bank
  input  logic [BANKS-1:0] candidate_valid,
  input  logic [BANKS-1:0][LINE_BITS-1:0] candidate_data,
  input  logic [BANKS-1:0][REQUEST_TAG_BITS-1:0] candidate_tag,
  input  logic [BANKS-1:0][1:0] candidate_status,
  output logic [BANKS-1:0] candidate_take,

  // north port
  output logic read_response_valid,
  input  logic read_response_ready,
  output logic [LINE_BITS-1:0] read_response_data,
  output logic [REQUEST_TAG_BITS-1:0] read_response_tag,
  output logic [1:0] read_response_status
);

  // round robin, starting after the bank served last
  logic [BANKS-1:0] last_served;
  logic [BANKS-1:0] grant;
  logic [2*BANKS-1:0] doubled;
  logic [2*BANKS-1:0] doubled_grant;
  logic [BANKS-1:0] priority_mask;
  logic load;
  logic load_clock;

  always_comb begin
    priority_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < b; l++) begin
        if (last_served[l]) begin
          priority_mask[b] = 1'b1;
        end
      end
    end
  end

  // banks after the last served come first, then the rest
  assign doubled = {candidate_valid, candidate_valid & priority_mask};
  assign doubled_grant = doubled & (~doubled + (2 * BANKS)'(1));
  assign grant = doubled_grant[2*BANKS-1:BANKS] | doubled_grant[BANKS-1:0];

  assign load = (!read_response_valid || read_response_ready) && (|candidate_valid);
  assign candidate_take = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_response_valid <= 1'b0;
      last_served <= BANKS'(1);
    end else begin
      if (load) begin
        read_response_valid <= 1'b1;
        last_served <= grant;
      end else if (read_response_ready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  rbc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    read_response_data <= '0;
    read_response_tag <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        read_response_data <= candidate_data[b];
        read_response_tag <= candidate_tag[b];
      end
    end
  end

  // the status is reset, so that it is known before the first response
  logic [1:0] granted_status;

  always_comb begin
    granted_status = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        granted_status = candidate_status[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_response_status <= STATUS_HIT;
    end else if (load) begin
      read_response_status <= granted_status;
    end
  end

endmodule
