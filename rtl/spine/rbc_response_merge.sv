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

  // reads in the command launch registers
  input  logic [BANKS-1:0] read_launched,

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

  // Reads still owed by each bank, counted from the command launch register
  // to the take. A bank owes at most 10 (its read-queue credits, response
  // places and return credits). The bank that owes the most goes first, so that
  // one bank's backlog does not build up while the others run dry.
  logic [BANKS-1:0][4:0] owed;
  logic [BANKS-1:0][4:0] owed_plus_one;
  logic [BANKS-1:0][4:0] owed_plus_two;
  logic [BANKS-1:0][BANKS-1:0] owes_more;
  logic [BANKS-1:0][BANKS-1:0] owes_more_next;
  logic [BANKS-1:0] step_up;
  logic [BANKS-1:0] step_down;
  logic [BANKS-1:0] eligible;

  // the counts and their offsets by one and two; the take, which follows the
  // port's ready, only selects between two sums made without it
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        owed[b] <= 5'd0;
        owed_plus_one[b] <= 5'd1;
        owed_plus_two[b] <= 5'd2;
      end else if (candidate_take[b]) begin
        owed[b] <= owed[b] + 5'(read_launched[b]) - 5'd1;
        owed_plus_one[b] <= owed_plus_one[b] + 5'(read_launched[b]) - 5'd1;
        owed_plus_two[b] <= owed_plus_two[b] + 5'(read_launched[b]) - 5'd1;
      end else begin
        owed[b] <= owed[b] + 5'(read_launched[b]);
        owed_plus_one[b] <= owed_plus_one[b] + 5'(read_launched[b]);
        owed_plus_two[b] <= owed_plus_two[b] + 5'(read_launched[b]);
      end
    end
  end

  // The next order assumes that the granted response is taken, which keeps the
  // port's ready out of it. When the host holds the port, it is off for a cycle.
  assign step_up = read_launched & ~grant;
  assign step_down = grant & ~read_launched;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        case ({step_up[b], step_down[b], step_up[c], step_down[c]})
          4'b1001: owes_more_next[b][c] = owed_plus_two[b] >= owed[c];
          4'b1000: owes_more_next[b][c] = owed_plus_one[b] >= owed[c];
          4'b0001: owes_more_next[b][c] = owed_plus_one[b] >= owed[c];
          4'b0110: owes_more_next[b][c] = owed[b] >= owed_plus_two[c];
          4'b0100: owes_more_next[b][c] = owed[b] >= owed_plus_one[c];
          4'b0010: owes_more_next[b][c] = owed[b] >= owed_plus_one[c];
          default: owes_more_next[b][c] = owed[b] >= owed[c];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    owes_more <= owes_more_next;
  end

  // A response that has waited MERGE_AGE_LIMIT cycles is overdue, and overdue
  // responses go ahead of the owed order in turn, so that no bank starves
  // while the others keep owing more.
  localparam int AGE_BITS = $clog2(MERGE_AGE_LIMIT + 1);

  logic [BANKS-1:0][AGE_BITS-1:0] age;
  logic [BANKS-1:0] overdue;
  logic [BANKS-1:0] owed_order;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset || !candidate_valid[b] || candidate_take[b]) begin
        age[b] <= '0;
        overdue[b] <= 1'b0;
      end else if (!overdue[b]) begin
        age[b] <= age[b] + AGE_BITS'(1);
        overdue[b] <= age[b] == AGE_BITS'(MERGE_AGE_LIMIT - 1);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      owed_order[b] = candidate_valid[b];
      for (int c = 0; c < BANKS; c++) begin
        if (candidate_valid[c] && !owes_more[b][c]) begin
          owed_order[b] = 1'b0;
        end
      end
    end
  end

  assign eligible = |overdue ? overdue : owed_order;

  // among those, banks after the last served come first
  assign doubled = {eligible, eligible & priority_mask};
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
