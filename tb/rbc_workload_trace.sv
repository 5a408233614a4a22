// The trace reads the banks' internals, which the sign-off bench must not, so it wraps the
// testbench rather than being part of it.
module rbc_workload_trace;
  import rbc_pkg::*;
  import rbc_tb_pkg::*;
  import rbc_probe_pkg::*;

  crieff_rbc_tb bench ();

  int probe_write_cause[4];
  int probe_read_cause[4];
  int probe_return_cause[4];
  logic [17:0] probe_read_tag[4];
  logic [17:0] probe_return_tag[4];

  rbc_bank_probe u_probe0 (
    .write_valid      (bench.dut.u_bank0.u_pipeline.write_valid),
    .write_go         (bench.dut.u_bank0.u_pipeline.write_go),
    .write_kind       (bench.dut.u_bank0.u_pipeline.write_kind),
    .head_busy        (bench.dut.u_bank0.u_pipeline.head_busy),
    .head_force       (bench.dut.u_bank0.u_pipeline.head_force),
    .refill_pending   (bench.dut.u_bank0.u_pipeline.refill_pending),
    .snapshot_ok      (bench.dut.u_bank0.u_pipeline.snapshot_ok),
    .write_blocked    (bench.dut.u_bank0.u_pipeline.write_blocked),
    .read_in_t        (bench.dut.u_bank0.u_pipeline.read_in_t),
    .read_in_k        (bench.dut.u_bank0.u_pipeline.read_in_k),
    .victim_dirty     (bench.dut.u_bank0.u_pipeline.victim_dirty),
    .buffer_free      (bench.dut.u_bank0.u_pipeline.buffer_free),
    .write_set        (bench.dut.u_bank0.u_pipeline.write_set),
    .q_kind           (bench.dut.u_bank0.u_pipeline.q_kind),
    .t_kind           (bench.dut.u_bank0.u_pipeline.t_kind),
    .k_kind           (bench.dut.u_bank0.u_pipeline.k_kind),
    .s_kind           (bench.dut.u_bank0.u_pipeline.s_kind),
    .q_set            (bench.dut.u_bank0.u_pipeline.q_address[5:0]),
    .t_set            (bench.dut.u_bank0.u_pipeline.t_address[5:0]),
    .k_set            (bench.dut.u_bank0.u_pipeline.k_address[5:0]),
    .s_set            (bench.dut.u_bank0.u_pipeline.s_address[5:0]),
    .read_valid       (bench.dut.u_bank0.u_pipeline.read_valid),
    .read_go          (bench.dut.u_bank0.u_pipeline.read_go),
    .read_held        (bench.dut.u_bank0.u_pipeline.read_held),
    .head_parked      (bench.dut.u_bank0.u_pipeline.head_parked),
    .reserved         (bench.dut.u_bank0.u_pipeline.reserved),
    .read_tag         (bench.dut.u_bank0.u_pipeline.read_tag),
    .queued           (bench.dut.u_bank0.u_return.queued),
    .response_valid   (bench.dut.u_bank0.u_return.response_valid),
    .response_tag     (bench.dut.u_bank0.u_return.response_tag),
    .queued_tag       (bench.dut.u_bank0.u_return.slot_tag[bench.dut.u_bank0.u_return.read_pointer]),
    .second_beat      (bench.dut.u_bank0.u_return.second_beat),
    .from_buffer      (bench.dut.u_bank0.u_return.from_buffer),
    .buffer_start     (bench.dut.u_bank0.u_return.start_buffer),
    .credit_available (bench.dut.u_bank0.u_return.credit_available),
    .write_cause      (probe_write_cause[0]),
    .read_cause       (probe_read_cause[0]),
    .read_cause_tag   (probe_read_tag[0]),
    .return_cause     (probe_return_cause[0]),
    .return_cause_tag (probe_return_tag[0])
  );

  rbc_bank_probe u_probe1 (
    .write_valid      (bench.dut.u_bank1.u_pipeline.write_valid),
    .write_go         (bench.dut.u_bank1.u_pipeline.write_go),
    .write_kind       (bench.dut.u_bank1.u_pipeline.write_kind),
    .head_busy        (bench.dut.u_bank1.u_pipeline.head_busy),
    .head_force       (bench.dut.u_bank1.u_pipeline.head_force),
    .refill_pending   (bench.dut.u_bank1.u_pipeline.refill_pending),
    .snapshot_ok      (bench.dut.u_bank1.u_pipeline.snapshot_ok),
    .write_blocked    (bench.dut.u_bank1.u_pipeline.write_blocked),
    .read_in_t        (bench.dut.u_bank1.u_pipeline.read_in_t),
    .read_in_k        (bench.dut.u_bank1.u_pipeline.read_in_k),
    .victim_dirty     (bench.dut.u_bank1.u_pipeline.victim_dirty),
    .buffer_free      (bench.dut.u_bank1.u_pipeline.buffer_free),
    .write_set        (bench.dut.u_bank1.u_pipeline.write_set),
    .q_kind           (bench.dut.u_bank1.u_pipeline.q_kind),
    .t_kind           (bench.dut.u_bank1.u_pipeline.t_kind),
    .k_kind           (bench.dut.u_bank1.u_pipeline.k_kind),
    .s_kind           (bench.dut.u_bank1.u_pipeline.s_kind),
    .q_set            (bench.dut.u_bank1.u_pipeline.q_address[5:0]),
    .t_set            (bench.dut.u_bank1.u_pipeline.t_address[5:0]),
    .k_set            (bench.dut.u_bank1.u_pipeline.k_address[5:0]),
    .s_set            (bench.dut.u_bank1.u_pipeline.s_address[5:0]),
    .read_valid       (bench.dut.u_bank1.u_pipeline.read_valid),
    .read_go          (bench.dut.u_bank1.u_pipeline.read_go),
    .read_held        (bench.dut.u_bank1.u_pipeline.read_held),
    .head_parked      (bench.dut.u_bank1.u_pipeline.head_parked),
    .reserved         (bench.dut.u_bank1.u_pipeline.reserved),
    .read_tag         (bench.dut.u_bank1.u_pipeline.read_tag),
    .queued           (bench.dut.u_bank1.u_return.queued),
    .response_valid   (bench.dut.u_bank1.u_return.response_valid),
    .response_tag     (bench.dut.u_bank1.u_return.response_tag),
    .queued_tag       (bench.dut.u_bank1.u_return.slot_tag[bench.dut.u_bank1.u_return.read_pointer]),
    .second_beat      (bench.dut.u_bank1.u_return.second_beat),
    .from_buffer      (bench.dut.u_bank1.u_return.from_buffer),
    .buffer_start     (bench.dut.u_bank1.u_return.start_buffer),
    .credit_available (bench.dut.u_bank1.u_return.credit_available),
    .write_cause      (probe_write_cause[1]),
    .read_cause       (probe_read_cause[1]),
    .read_cause_tag   (probe_read_tag[1]),
    .return_cause     (probe_return_cause[1]),
    .return_cause_tag (probe_return_tag[1])
  );

  rbc_bank_probe u_probe2 (
    .write_valid      (bench.dut.u_bank2.u_pipeline.write_valid),
    .write_go         (bench.dut.u_bank2.u_pipeline.write_go),
    .write_kind       (bench.dut.u_bank2.u_pipeline.write_kind),
    .head_busy        (bench.dut.u_bank2.u_pipeline.head_busy),
    .head_force       (bench.dut.u_bank2.u_pipeline.head_force),
    .refill_pending   (bench.dut.u_bank2.u_pipeline.refill_pending),
    .snapshot_ok      (bench.dut.u_bank2.u_pipeline.snapshot_ok),
    .write_blocked    (bench.dut.u_bank2.u_pipeline.write_blocked),
    .read_in_t        (bench.dut.u_bank2.u_pipeline.read_in_t),
    .read_in_k        (bench.dut.u_bank2.u_pipeline.read_in_k),
    .victim_dirty     (bench.dut.u_bank2.u_pipeline.victim_dirty),
    .buffer_free      (bench.dut.u_bank2.u_pipeline.buffer_free),
    .write_set        (bench.dut.u_bank2.u_pipeline.write_set),
    .q_kind           (bench.dut.u_bank2.u_pipeline.q_kind),
    .t_kind           (bench.dut.u_bank2.u_pipeline.t_kind),
    .k_kind           (bench.dut.u_bank2.u_pipeline.k_kind),
    .s_kind           (bench.dut.u_bank2.u_pipeline.s_kind),
    .q_set            (bench.dut.u_bank2.u_pipeline.q_address[5:0]),
    .t_set            (bench.dut.u_bank2.u_pipeline.t_address[5:0]),
    .k_set            (bench.dut.u_bank2.u_pipeline.k_address[5:0]),
    .s_set            (bench.dut.u_bank2.u_pipeline.s_address[5:0]),
    .read_valid       (bench.dut.u_bank2.u_pipeline.read_valid),
    .read_go          (bench.dut.u_bank2.u_pipeline.read_go),
    .read_held        (bench.dut.u_bank2.u_pipeline.read_held),
    .head_parked      (bench.dut.u_bank2.u_pipeline.head_parked),
    .reserved         (bench.dut.u_bank2.u_pipeline.reserved),
    .read_tag         (bench.dut.u_bank2.u_pipeline.read_tag),
    .queued           (bench.dut.u_bank2.u_return.queued),
    .response_valid   (bench.dut.u_bank2.u_return.response_valid),
    .response_tag     (bench.dut.u_bank2.u_return.response_tag),
    .queued_tag       (bench.dut.u_bank2.u_return.slot_tag[bench.dut.u_bank2.u_return.read_pointer]),
    .second_beat      (bench.dut.u_bank2.u_return.second_beat),
    .from_buffer      (bench.dut.u_bank2.u_return.from_buffer),
    .buffer_start     (bench.dut.u_bank2.u_return.start_buffer),
    .credit_available (bench.dut.u_bank2.u_return.credit_available),
    .write_cause      (probe_write_cause[2]),
    .read_cause       (probe_read_cause[2]),
    .read_cause_tag   (probe_read_tag[2]),
    .return_cause     (probe_return_cause[2]),
    .return_cause_tag (probe_return_tag[2])
  );

  rbc_bank_probe u_probe3 (
    .write_valid      (bench.dut.u_bank3.u_pipeline.write_valid),
    .write_go         (bench.dut.u_bank3.u_pipeline.write_go),
    .write_kind       (bench.dut.u_bank3.u_pipeline.write_kind),
    .head_busy        (bench.dut.u_bank3.u_pipeline.head_busy),
    .head_force       (bench.dut.u_bank3.u_pipeline.head_force),
    .refill_pending   (bench.dut.u_bank3.u_pipeline.refill_pending),
    .snapshot_ok      (bench.dut.u_bank3.u_pipeline.snapshot_ok),
    .write_blocked    (bench.dut.u_bank3.u_pipeline.write_blocked),
    .read_in_t        (bench.dut.u_bank3.u_pipeline.read_in_t),
    .read_in_k        (bench.dut.u_bank3.u_pipeline.read_in_k),
    .victim_dirty     (bench.dut.u_bank3.u_pipeline.victim_dirty),
    .buffer_free      (bench.dut.u_bank3.u_pipeline.buffer_free),
    .write_set        (bench.dut.u_bank3.u_pipeline.write_set),
    .q_kind           (bench.dut.u_bank3.u_pipeline.q_kind),
    .t_kind           (bench.dut.u_bank3.u_pipeline.t_kind),
    .k_kind           (bench.dut.u_bank3.u_pipeline.k_kind),
    .s_kind           (bench.dut.u_bank3.u_pipeline.s_kind),
    .q_set            (bench.dut.u_bank3.u_pipeline.q_address[5:0]),
    .t_set            (bench.dut.u_bank3.u_pipeline.t_address[5:0]),
    .k_set            (bench.dut.u_bank3.u_pipeline.k_address[5:0]),
    .s_set            (bench.dut.u_bank3.u_pipeline.s_address[5:0]),
    .read_valid       (bench.dut.u_bank3.u_pipeline.read_valid),
    .read_go          (bench.dut.u_bank3.u_pipeline.read_go),
    .read_held        (bench.dut.u_bank3.u_pipeline.read_held),
    .head_parked      (bench.dut.u_bank3.u_pipeline.head_parked),
    .reserved         (bench.dut.u_bank3.u_pipeline.reserved),
    .read_tag         (bench.dut.u_bank3.u_pipeline.read_tag),
    .queued           (bench.dut.u_bank3.u_return.queued),
    .response_valid   (bench.dut.u_bank3.u_return.response_valid),
    .response_tag     (bench.dut.u_bank3.u_return.response_tag),
    .queued_tag       (bench.dut.u_bank3.u_return.slot_tag[bench.dut.u_bank3.u_return.read_pointer]),
    .second_beat      (bench.dut.u_bank3.u_return.second_beat),
    .from_buffer      (bench.dut.u_bank3.u_return.from_buffer),
    .buffer_start     (bench.dut.u_bank3.u_return.start_buffer),
    .credit_available (bench.dut.u_bank3.u_return.credit_available),
    .write_cause      (probe_write_cause[3]),
    .read_cause       (probe_read_cause[3]),
    .read_cause_tag   (probe_read_tag[3]),
    .return_cause     (probe_return_cause[3]),
    .return_cause_tag (probe_return_tag[3])
  );
  typedef int read_causes_t[READ_CAUSES];

  read_causes_t read_delay[bit [17:0]];
  localparam int HISTORY = 32;
  int write_history[4][HISTORY];
  int read_history[4][HISTORY];
  longint write_head_cycles[4][WRITE_CAUSES];
  longint ingress_losses[string];
  longint response_losses[string];
  longint replays_issued = 0;
  longint replays_missed = 0;
  longint evictions_issued = 0;
  bit probe_verbose = 0;
  bit window_seen = 0;

  function automatic void read_delay_add(bit [17:0] tag, int cause);
    if (cause == CAUSE_NONE || !bench.reads_by_tag.exists(tag))
      return;
    if (!read_delay.exists(tag))
      read_delay[tag] = '{default: 0};
    read_delay[tag][cause]++;
  endfunction

  function automatic int pool_lines_of(int bank);
    int count;
    count = 0;
    for (int p = 0; p < 8; p++)
      if (bench.dut.u_ingress.pool_valid[p] && bench.dut.u_ingress.pool_bank[p] == 2'(bank))
        count++;
    return count;
  endfunction

  function automatic bit pool_waits_for_update(int bank);
    for (int p = 0; p < 8; p++)
      if (bench.dut.u_ingress.pool_valid[p] && bench.dut.u_ingress.pool_bank[p] == 2'(bank) &&
          bench.dut.u_ingress.update_wait[p] != '0)
        return 1;
    return 0;
  endfunction

  function automatic string ingress_loss_cause();
    int bank;
    int most;
    bank = 0;
    most = -1;
    for (int b = 0; b < 4; b++)
      if (pool_lines_of(b) > most) begin
        most = pool_lines_of(b);
        bank = b;
      end
    if (pool_waits_for_update(bank))
      return "update_wait";
    return write_cause_name(main_write_stall(bank));
  endfunction

  // the stall that held the bank's write head longest in the last cycles, or the issue rate alone
  function automatic int main_write_stall(int bank);
    int cycles[WRITE_CAUSES];
    int worst;
    int cause;
    cycles = '{default: 0};
    foreach (write_history[bank][i])
      cycles[write_history[bank][i]]++;
    worst = 0;
    cause = WRITE_ISSUE;
    for (int c = 0; c < WRITE_CAUSES; c++)
      if (!(c inside {WRITE_IDLE, WRITE_ISSUE, WRITE_FOLLOW, WRITE_PORT}) && cycles[c] > worst) begin
        worst = cycles[c];
        cause = c;
      end
    return cause;
  endfunction

  // The oldest outstanding read names the cause: the stall that held it longest, or, when it waited
  // only behind other reads of its bank, the stall that held that bank's reads longest in the last cycles.
  function automatic string response_loss_cause();
    rbc_read_item oldest;
    bit [17:0] oldest_tag;
    int bank;
    int cycles[READ_CAUSES];
    int worst;
    int cause;
    oldest = null;
    foreach (bench.reads_by_tag[tag])
      if (oldest == null || bench.reads_by_tag[tag].accepted < oldest.accepted) begin
        oldest = bench.reads_by_tag[tag];
        oldest_tag = tag;
      end
    if (oldest == null)
      return "no_read_outstanding";
    bank = bank_of(oldest.address);
    cycles = '{default: 0};
    if (read_delay.exists(oldest_tag))
      cycles = read_delay[oldest_tag];
    if (cycles.sum() == 0)
      foreach (read_history[bank][i])
        cycles[read_history[bank][i]]++;
    worst = 0;
    cause = CAUSE_NONE;
    for (int c = 1; c < READ_CAUSES; c++)
      if (cycles[c] > worst) begin
        worst = cycles[c];
        cause = c;
      end
    if (probe_verbose) begin
      string line;
      line = $sformatf("trace: oldest read of bank %0d accepted at %0d, stall cycles", bank, oldest.accepted);
      for (int c = 1; c < READ_CAUSES; c++)
        line = {line, $sformatf(" %s %0d", read_cause_name(c), cycles[c])};
      $display("%s", line);
    end
    return read_cause_name(cause);
  endfunction

  always @(negedge bench.clk) begin
    if (bench.judging) begin
      for (int b = 0; b < 4; b++) begin
        write_history[b][bench.cycle % HISTORY] = probe_write_cause[b];
        if (bench.window_active)
          write_head_cycles[b][probe_write_cause[b]]++;
        read_history[b][bench.cycle % HISTORY] = probe_return_cause[b] != CAUSE_NONE ? probe_return_cause[b] :
                                           probe_read_cause[b];
        read_delay_add(probe_read_tag[b], probe_read_cause[b]);
        read_delay_add(probe_return_tag[b], probe_return_cause[b]);
      end
      for (int b = 0; b < 4; b++) begin
        if (read_history[b][bench.cycle % HISTORY] == CAUSE_NONE &&
            (bench.dut.u_read_issue.from_queue[b] || bench.dut.u_read_issue.north_here[b]) && !bench.dut.u_read_issue.read_launch[b])
          read_history[b][bench.cycle % HISTORY] = bench.dut.u_read_issue.blocked[b] ? SPINE_OLDER_LINE : SPINE_READ_CREDIT;
      end
      if (bench.window_active) begin
        replays_issued += int'(bench.dut.u_bank0.u_pipeline.q_kind == rbc_bank_pkg::OP_REPLAY) +
                          int'(bench.dut.u_bank1.u_pipeline.q_kind == rbc_bank_pkg::OP_REPLAY) +
                          int'(bench.dut.u_bank2.u_pipeline.q_kind == rbc_bank_pkg::OP_REPLAY) +
                          int'(bench.dut.u_bank3.u_pipeline.q_kind == rbc_bank_pkg::OP_REPLAY);
        replays_missed += int'(bench.dut.u_bank0.u_pipeline.replay_miss) + int'(bench.dut.u_bank1.u_pipeline.replay_miss) +
                          int'(bench.dut.u_bank2.u_pipeline.replay_miss) + int'(bench.dut.u_bank3.u_pipeline.replay_miss);
        evictions_issued += int'(bench.dut.u_bank0.u_pipeline.q_kind == rbc_bank_pkg::OP_EVICT) + int'(bench.dut.u_bank1.u_pipeline.q_kind == rbc_bank_pkg::OP_EVICT) +
                            int'(bench.dut.u_bank2.u_pipeline.q_kind == rbc_bank_pkg::OP_EVICT) + int'(bench.dut.u_bank3.u_pipeline.q_kind == rbc_bank_pkg::OP_EVICT);
        if (probe_verbose)
          $display("cyc %0d w %0d %0d %0d %0d r %0d %0d %0d %0d ret %0d %0d %0d %0d pool %0d %0d %0d %0d in %0d out %0d buffer %0d %0d %0d %0d", bench.cycle,
                   probe_write_cause[0], probe_write_cause[1], probe_write_cause[2], probe_write_cause[3],
                   probe_read_cause[0], probe_read_cause[1], probe_read_cause[2], probe_read_cause[3],
                   probe_return_cause[0], probe_return_cause[1], probe_return_cause[2], probe_return_cause[3],
                   pool_lines_of(0), pool_lines_of(1), pool_lines_of(2), pool_lines_of(3),
                   bench.ingress_valid && !bench.ingress_ready, !(bench.read_response_valid && bench.read_response_ready),
                   bench.dut.u_bank0.u_writeback_buffer.state, bench.dut.u_bank1.u_writeback_buffer.state,
                   bench.dut.u_bank2.u_writeback_buffer.state, bench.dut.u_bank3.u_writeback_buffer.state);
        if (bench.ingress_valid && !bench.ingress_ready) begin
          string cause;
          cause = ingress_loss_cause();
          ingress_losses[cause] = ingress_losses.exists(cause) ? ingress_losses[cause] + 1 : 1;
          if (probe_verbose)
            $display("trace: bench.cycle %0d ingress lost, pool by bank %0d %0d %0d %0d, cause %s", bench.cycle, pool_lines_of(0),
                     pool_lines_of(1), pool_lines_of(2), pool_lines_of(3), cause);
        end
        if (!(bench.read_response_valid && bench.read_response_ready)) begin
          string cause;
          cause = response_loss_cause();
          response_losses[cause] = response_losses.exists(cause) ? response_losses[cause] + 1 : 1;
          if (probe_verbose)
            $display("trace: bench.cycle %0d response lost, cause %s", bench.cycle, cause);
        end
      end
    end
  end

  function automatic void report_losses();
    string line;
    $display("trace: %0d replays issued, %0d replays missed, %0d evictions issued in the window", replays_issued,
             replays_missed, evictions_issued);
    foreach (ingress_losses[cause])
      $display("TRACE ingress_loss %s %0d", cause, ingress_losses[cause]);
    foreach (response_losses[cause])
      $display("TRACE response_loss %s %0d", cause, response_losses[cause]);
    for (int b = 0; b < 4; b++) begin
      line = $sformatf("trace: bank %0d write head cycles", b);
      for (int c = 0; c < WRITE_CAUSES; c++)
        line = {line, $sformatf(" %s %0d", write_cause_name(c), write_head_cycles[b][c])};
      $display("%s", line);
    end
  endfunction

  initial
    probe_verbose = $test$plusargs("trace");

  // the figures follow the window, so the trace is printed when it closes
  always @(negedge bench.clk) begin
    if (bench.window_active)
      window_seen = 1;
    else if (window_seen) begin
      window_seen = 0;
      report_losses();
    end
  end

endmodule
