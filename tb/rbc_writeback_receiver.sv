module rbc_writeback_receiver (
  input  logic clk,
  input  logic reset,
  input  logic writeback_valid,
  input  logic writeback_restart,
  input  int   drain_period,
  input  int   credit_latency,
  output logic writeback_credit,
  output int   occupied,
  output int   pending_grants,
  output int   credits_in_flight,
  output bit   granting,
  output int   epoch_lines,
  output int   epoch_credits,
  output logic overflow
);

  localparam int ENTRIES = 16;
  localparam int MAX_LATENCY = 4;

  int drain_count;
  bit restart_seen;
  bit reset_seen;
  logic credit_next;
  logic credit_line[MAX_LATENCY + 1];
  bit credit_fresh[MAX_LATENCY + 1];

  initial begin
    occupied = 0;
    pending_grants = 0;
    credits_in_flight = 0;
    granting = 0;
    epoch_lines = 0;
    epoch_credits = 0;
    drain_count = 0;
    restart_seen = 0;
    reset_seen = 0;
    credit_next = 0;
    foreach (credit_line[stage]) begin
      credit_line[stage] = 0;
      credit_fresh[stage] = 0;
    end
    writeback_credit = 0;
    overflow = 0;
  end

  always @(posedge clk) begin
    bit drained;
    overflow = 0;
    credit_next = 0;
    drained = 0;
    if (reset) begin
      occupied = 0;
      pending_grants = 0;
      drain_count = 0;
      restart_seen = 0;
      reset_seen = 1;
      granting = 0;
    end else begin
      // line in
      if (writeback_valid) begin
        if (occupied >= ENTRIES)
          overflow = 1;
        else
          occupied++;
      end

      // drain at the configured rate
      if (drain_period > 0 && occupied > 0) begin
        drain_count++;
        if (drain_count >= drain_period) begin
          occupied--;
          drained = 1;
          drain_count = 0;
        end
      end else
        drain_count = 0;

      // grants of free entries after either reset, then one per line drained
      if (reset_seen) begin
        pending_grants = ENTRIES - occupied;
        reset_seen = 0;
        open_grants();
      end else if (drained)
        pending_grants++;
      if (writeback_restart) begin
        restart_seen = 1;
        pending_grants = 0;
        granting = 0;
      end else if (restart_seen) begin
        restart_seen = 0;
        pending_grants = ENTRIES - occupied;
        open_grants();
      end

      // lines and credits since the grants were opened, the credit that the block samples at
      // this edge included
      if (writeback_valid)
        epoch_lines++;
      if (credit_line[credit_latency] && credit_fresh[credit_latency])
        epoch_credits++;

      // no credit in the cycle after an edge that saw writeback_restart high
      if (!writeback_restart && pending_grants > 0) begin
        credit_next = 1;
        pending_grants--;
      end
    end

    // Credits already on their way are not recalled when writeback_restart rises, because the
    // interface's minimum reset time is there to let them arrive while it is still high.
    if (reset)
      foreach (credit_line[stage]) begin
        credit_line[stage] = 0;
        credit_fresh[stage] = 0;
      end
    else begin
      for (int stage = MAX_LATENCY; stage > 0; stage--) begin
        credit_line[stage] = credit_line[stage - 1];
        credit_fresh[stage] = credit_fresh[stage - 1];
      end
      credit_line[0] = credit_next;
      credit_fresh[0] = granting;
    end
    credits_in_flight = 0;
    for (int stage = 0; stage <= MAX_LATENCY; stage++)
      if (stage <= credit_latency && credit_line[stage])
        credits_in_flight++;
  end

  // pulses still on their way belong to earlier grants
  function automatic void open_grants();
    granting = 1;
    epoch_lines = 0;
    epoch_credits = 0;
    foreach (credit_fresh[stage])
      credit_fresh[stage] = 0;
  endfunction

  // a pulse decided at edge e is sampled by the block at edge e + 1 + credit_latency
  always @(negedge clk)
    writeback_credit <= credit_line[credit_latency];

endmodule
