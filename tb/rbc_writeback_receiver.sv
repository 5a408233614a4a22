module rbc_writeback_receiver (
  input  logic clk,
  input  logic reset,
  input  logic writeback_valid,
  input  logic writeback_restart,
  input  int   drain_period,
  output logic writeback_credit,
  output int   occupied,
  output int   pending_grants,
  output logic overflow
);

  localparam int ENTRIES = 16;

  int drain_count;
  bit restart_seen;
  bit reset_seen;
  logic credit_next;

  initial begin
    occupied = 0;
    pending_grants = 0;
    drain_count = 0;
    restart_seen = 0;
    reset_seen = 0;
    credit_next = 0;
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
      end else if (drained)
        pending_grants++;
      if (writeback_restart) begin
        restart_seen = 1;
        pending_grants = 0;
      end else if (restart_seen) begin
        restart_seen = 0;
        pending_grants = ENTRIES - occupied;
      end

      // no credit in the cycle after an edge that saw writeback_restart high
      if (!writeback_restart && pending_grants > 0) begin
        credit_next = 1;
        pending_grants--;
      end
    end
  end

  always @(negedge clk)
    writeback_credit <= credit_next;

endmodule
