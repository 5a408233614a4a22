// Assertions on the banks' and the spine's internals for the findings of the specification review.
// Like the loss trace, it wraps the testbench, because the sign-off bench must not read internals.
module rbc_bank_review_checker
  import rbc_pkg::*;
  import rbc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // write issue and credits
  input  logic write_valid,
  input  logic write_go,
  input  logic [2:0] write_kind,
  input  logic write_blocked,
  input  logic write_checked,
  input  logic refill_pending,
  input  logic replay_hit,
  input  logic replay_miss,
  input  logic head_force,
  input  logic write_credit,
  input  logic write_pop,

  // release and read issue
  input  logic release_valid,
  input  logic read_go,

  // writeback buffer and return lane
  input  logic [2:0] buffer_state,
  input  logic grant,
  input  logic start_buffer,
  input  logic checked_lost,

  // copy of a line from the write queue in stage S
  input  logic capture_from_queue,
  input  logic [BANK_ADDRESS_BITS-1:0] captured_address,
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  input  logic d_valid,
  input  logic [1:0] d_source,
  input  logic [1:0] d_status,

  output logic [5:0] fault,
  output int release_wait_cycles,
  output int release_passed_by_reads,
  output int checked_behind_release,
  output int replay_behind_release,
  output int replay_misses,
  output int evictions_after_replay,
  output int checked_lost_flags,
  output int buffer_reads,
  output int buffer_error_reads,
  output int grants,
  output int grant_wait_worst,
  output int grant_wait_limit
);

  // Set well above the worst wait seen under a saturating read stream (7 cycles), since no bound
  // has been proven for the return lane's order.
  localparam int GRANT_WAIT_LIMIT = 9;

  logic [1:0] allocation_credit;
  logic blocked_before;
  logic checked_pending;
  int grant_wait;
  int credit_balance;

  assign allocation_credit = 2'(write_go & (write_kind == OP_ALLOCATE));
  assign grant_wait_limit = GRANT_WAIT_LIMIT;

  initial begin
    fault = '0;
    release_wait_cycles = 0;
    release_passed_by_reads = 0;
    checked_behind_release = 0;
    replay_behind_release = 0;
    replay_misses = 0;
    evictions_after_replay = 0;
    checked_lost_flags = 0;
    buffer_reads = 0;
    buffer_error_reads = 0;
    grants = 0;
    grant_wait_worst = 0;
    grant_wait = 0;
    credit_balance = 0;
    blocked_before = 0;
  end

  // T10: one write credit pulse a cycle at most
  write_credit_once: assert property (@(posedge clk) disable iff (reset)
    $onehot0({refill_pending, allocation_credit[0], replay_hit}))
    else fault[0] = 1'b1;

  // T10: every freed entry has sent its credit, at its issue or in the same cycle
  credit_per_entry: assert property (@(posedge clk) disable iff (reset)
    credit_balance >= 0 && credit_balance <= 1)
    else fault[4] = 1'b1;

  // T19: a grant reaches the bank only while its buffer holds a line that waits for one
  grant_finds_line: assert property (@(posedge clk) disable iff (reset)
    grant |-> buffer_state == BUFFER_FULL)
    else fault[1] = 1'b1;

  // the copy register takes the entry that the read matched, before the entry is refilled
  copy_before_refill: assert property (@(posedge clk) disable iff (reset)
    capture_from_queue |-> captured_address == read_address)
    else fault[5] = 1'b1;

  // T9: a write whose replay missed is not replayed again
  replay_once: assert property (@(posedge clk) disable iff (reset)
    write_go & head_force |-> write_kind != OP_REPLAY)
    else fault[2] = 1'b1;

  // T3: a granted line reaches the return lane within the limit
  grant_wait_bound: assert property (@(posedge clk) disable iff (reset)
    grant_wait <= GRANT_WAIT_LIMIT)
    else fault[3] = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_wait <= 0;
      credit_balance <= 0;
      blocked_before <= 1'b0;
    end else begin
      credit_balance <= credit_balance + int'(write_credit) - int'(write_pop);
      // T1: the head write waits for an older release of its line
      if (write_valid & write_blocked) begin
        release_wait_cycles <= release_wait_cycles + 1;
        if (read_go & release_valid)
          release_passed_by_reads <= release_passed_by_reads + 1;
      end
      blocked_before <= write_valid & write_blocked | (blocked_before & write_valid & ~write_go);
      if (write_go & blocked_before) begin
        if (write_checked)
          checked_behind_release <= checked_behind_release + 1;
        if (write_kind == OP_REPLAY)
          replay_behind_release <= replay_behind_release + 1;
      end
      if (replay_miss)
        replay_misses <= replay_misses + 1;
      if (write_go & head_force & (write_kind == OP_EVICT))
        evictions_after_replay <= evictions_after_replay + 1;
      // T8
      if (checked_lost)
        checked_lost_flags <= checked_lost_flags + 1;
      // T4 and T5
      if (d_valid & (d_source == SOURCE_BUFFER)) begin
        buffer_reads <= buffer_reads + 1;
        if (d_status == STATUS_ERROR)
          buffer_error_reads <= buffer_error_reads + 1;
      end
      if (grant)
        grants <= grants + 1;
      if (buffer_state == BUFFER_GRANTED & ~start_buffer) begin
        grant_wait <= grant_wait + 1;
        if (grant_wait + 1 > grant_wait_worst)
          grant_wait_worst <= grant_wait + 1;
      end else begin
        grant_wait <= 0;
      end
    end
  end

endmodule

module rbc_review_checks;
  import rbc_pkg::*;
  import rbc_tb_pkg::*;

  crieff_rbc_tb bench ();

  logic [5:0] fault [4];
  int release_wait_cycles [4];
  int release_passed_by_reads [4];
  int checked_behind_release [4];
  int replay_behind_release [4];
  int replay_misses [4];
  int evictions_after_replay [4];
  int checked_lost_flags [4];
  int buffer_reads [4];
  int buffer_error_reads [4];
  int grants [4];
  int grant_wait_worst [4];
  int grant_wait_limit [4];

`define REVIEW_CHECKER(B) \
  rbc_bank_review_checker u_checker``B ( \
    .clk                     (bench.clk), \
    .reset                   (bench.dut.u_bank``B.reset_q), \
    .write_valid             (bench.dut.u_bank``B.u_pipeline.write_valid), \
    .write_go                (bench.dut.u_bank``B.u_pipeline.write_go), \
    .write_kind              (bench.dut.u_bank``B.u_pipeline.write_kind), \
    .write_blocked           (bench.dut.u_bank``B.u_pipeline.write_blocked), \
    .write_checked           (bench.dut.u_bank``B.u_pipeline.write_checked), \
    .refill_pending          (bench.dut.u_bank``B.u_pipeline.refill_pending), \
    .replay_hit              (bench.dut.u_bank``B.u_pipeline.replay_hit), \
    .replay_miss             (bench.dut.u_bank``B.u_pipeline.replay_miss), \
    .head_force              (bench.dut.u_bank``B.u_pipeline.head_force), \
    .write_credit            (bench.dut.u_bank``B.u_pipeline.write_credit), \
    .write_pop               (bench.dut.u_bank``B.u_pipeline.write_pop), \
    .release_valid           (bench.dut.u_bank``B.u_pipeline.release_valid), \
    .read_go                 (bench.dut.u_bank``B.u_pipeline.read_go), \
    .buffer_state            (bench.dut.u_bank``B.u_writeback_buffer.state), \
    .grant                   (bench.dut.u_bank``B.writeback_grant_q), \
    .start_buffer            (bench.dut.u_bank``B.u_return.start_buffer), \
    .checked_lost            (bench.dut.u_bank``B.u_pipeline.allocate & bench.dut.u_bank``B.u_pipeline.s_checked_write & \
                              bench.dut.u_bank``B.u_pipeline.lost_dirty), \
    .capture_from_queue      (bench.dut.u_bank``B.u_pipeline.capture_enable & \
                              bench.dut.u_bank``B.u_pipeline.capture_from_queue), \
    .captured_address        (bench.dut.u_bank``B.u_write_queue.address[bench.dut.u_bank``B.u_pipeline.capture_index]), \
    .read_address            (bench.dut.u_bank``B.u_pipeline.s_address), \
    .d_valid                 (bench.dut.u_bank``B.u_pipeline.d_valid), \
    .d_source                (bench.dut.u_bank``B.u_pipeline.d_source), \
    .d_status                (bench.dut.u_bank``B.u_pipeline.d_status), \
    .fault                   (fault[B]), \
    .release_wait_cycles     (release_wait_cycles[B]), \
    .release_passed_by_reads (release_passed_by_reads[B]), \
    .checked_behind_release  (checked_behind_release[B]), \
    .replay_behind_release   (replay_behind_release[B]), \
    .replay_misses           (replay_misses[B]), \
    .evictions_after_replay  (evictions_after_replay[B]), \
    .checked_lost_flags      (checked_lost_flags[B]), \
    .buffer_reads            (buffer_reads[B]), \
    .buffer_error_reads      (buffer_error_reads[B]), \
    .grants                  (grants[B]), \
    .grant_wait_worst        (grant_wait_worst[B]), \
    .grant_wait_limit        (grant_wait_limit[B]) \
  );

  `REVIEW_CHECKER(0)
  `REVIEW_CHECKER(1)
  `REVIEW_CHECKER(2)
  `REVIEW_CHECKER(3)

  // T2: a write-through line that wins the arbiter launches at once, since it asks only with
  // a write credit in hand
  logic [3:0] through_fault = '0;

  for (genvar b = 0; b < 4; b++) begin : g_lane_check
    through_launches: assert property (@(posedge bench.clk) disable iff (bench.dut.u_ingress.g_lane[b].u_lane.reset)
      bench.dut.u_ingress.g_lane[b].u_lane.through_grant |-> bench.dut.u_ingress.g_lane[b].u_lane.launch_first)
      else through_fault[b] = 1'b1;
  end

  // rule 2: an eviction or a replay never issues while a read or release of its set is in Q to S,
  // whatever its age, since a read may pass a write that later has to evict (rule 6)
  logic [3:0] eviction_fault = '0;

`define EVICTION_CHECK(B) \
  always @(posedge bench.clk) \
    if (!bench.dut.u_bank``B.u_pipeline.reset && bench.dut.u_bank``B.u_pipeline.write_go && \
        (bench.dut.u_bank``B.u_pipeline.write_kind == rbc_bank_pkg::OP_EVICT || \
         bench.dut.u_bank``B.u_pipeline.write_kind == rbc_bank_pkg::OP_REPLAY)) \
      for (int i = 0; i < 4; i++) \
        if ((bench.dut.u_bank``B.u_pipeline.flight_kind[i] == rbc_bank_pkg::OP_READ || \
             bench.dut.u_bank``B.u_pipeline.flight_kind[i] == rbc_bank_pkg::OP_RELEASE) && \
            bench.dut.u_bank``B.u_pipeline.flight_set[i] == bench.dut.u_bank``B.u_pipeline.write_set) \
          eviction_fault[B] <= 1'b1;

  `EVICTION_CHECK(0)
  `EVICTION_CHECK(1)
  `EVICTION_CHECK(2)
  `EVICTION_CHECK(3)

  logic [3:0] eviction_reported = '0;

  always @(negedge bench.clk) begin
    if ((eviction_fault & ~eviction_reported) != '0)
      bench.model.report($sformatf("review: banks %04b issued an eviction or replay with a read or release of its set in flight",
                                   eviction_fault & ~eviction_reported));
    eviction_reported = eviction_reported | eviction_fault;
  end

  // the return credit spent at the bank's pin: a read line never lands in a full slot of the
  // spine's return buffer
  logic [3:0] slot_fault = '0;

  for (genvar b = 0; b < 4; b++) begin : g_slot_check
    for (genvar s = 0; s < RETURN_CREDITS; s++) begin : g_slot
      slot_free_at_fill: assert property (@(posedge bench.clk) disable iff (bench.dut.g_return[b].u_return.reset)
        bench.dut.g_return[b].u_return.low_write[s] |-> !bench.dut.g_return[b].u_return.slot_full[s])
        else slot_fault[b] = 1'b1;
    end
  end

  logic [3:0] slot_reported = '0;

  always @(negedge bench.clk) begin
    if ((slot_fault & ~slot_reported) != '0)
      bench.model.report($sformatf("review: return lines of banks %04b landed in a full slot of the return buffer",
                                   slot_fault & ~slot_reported));
    slot_reported = slot_reported | slot_fault;
  end

  // T13: a response that has waited MERGE_AGE_LIMIT cycles at the merge is overdue, and an
  // overdue response is taken within four loads of the response register (three other banks first)
  localparam int MERGE_LOAD_LIMIT = 3;
  int merge_overdue_loads [4] = '{default: 0};
  int merge_overdue_worst [4] = '{default: 0};
  int merge_wait [4] = '{default: 0};
  int merge_wait_worst [4] = '{default: 0};
  logic [3:0] merge_fault = '0;

  for (genvar b = 0; b < 4; b++) begin : g_merge_check
    always @(posedge bench.clk)
      if (bench.dut.u_response_merge.reset) begin
        merge_overdue_loads[b] <= 0;
        merge_wait[b] <= 0;
      end else begin
        if (bench.dut.u_response_merge.candidate_valid[b] && !bench.dut.u_response_merge.candidate_take[b]) begin
          merge_wait[b] <= merge_wait[b] + 1;
          if (merge_wait[b] + 1 > merge_wait_worst[b])
            merge_wait_worst[b] <= merge_wait[b] + 1;
        end else begin
          merge_wait[b] <= 0;
        end
        if (bench.dut.u_response_merge.overdue[b] && !bench.dut.u_response_merge.candidate_take[b] &&
            bench.dut.u_response_merge.load) begin
          merge_overdue_loads[b] <= merge_overdue_loads[b] + 1;
          if (merge_overdue_loads[b] + 1 > merge_overdue_worst[b])
            merge_overdue_worst[b] <= merge_overdue_loads[b] + 1;
          if (merge_overdue_loads[b] + 1 > MERGE_LOAD_LIMIT)
            merge_fault[b] <= 1'b1;
        end else if (!bench.dut.u_response_merge.overdue[b]) begin
          merge_overdue_loads[b] <= 0;
        end
      end
  end

  logic [3:0] merge_reported = '0;

  always @(negedge bench.clk) begin
    if ((merge_fault & ~merge_reported) != '0)
      bench.model.report($sformatf("review: merge passed overdue responses of banks %04b more than %0d times",
                                   merge_fault & ~merge_reported, MERGE_LOAD_LIMIT));
    merge_reported = merge_reported | merge_fault;
  end

  // the reviewer's precondition: a write-through line heads its lane without a write credit while
  // its bank's writeback buffer waits for a grant
  int through_waits [4] = '{default: 0};

  for (genvar b = 0; b < 4; b++) begin : g_through_wait
    always @(posedge bench.clk)
      if (bench.dut.u_ingress.g_lane[b].u_lane.head_valid &&
          bench.dut.u_ingress.pool_through[bench.dut.u_ingress.g_lane[b].u_lane.head] &&
          !bench.dut.u_ingress.g_lane[b].u_lane.credit_available &&
          bench.dut.u_writeback.evicted_pending[b])
        through_waits[b]++;
  end

  logic [5:0] reported [4];
  logic [3:0] through_reported = '0;

  initial
    foreach (reported[b])
      reported[b] = '0;

  always @(negedge bench.clk) begin
    foreach (fault[b]) begin
      if (fault[b][0] & ~reported[b][0])
        bench.model.report($sformatf("review: bank %0d sent two write credits in one cycle", b));
      if (fault[b][1] & ~reported[b][1])
        bench.model.report($sformatf("review: bank %0d took a writeback grant with no line waiting", b));
      if (fault[b][2] & ~reported[b][2])
        bench.model.report($sformatf("review: bank %0d replayed a write whose replay had missed", b));
      if (fault[b][3] & ~reported[b][3])
        bench.model.report($sformatf("review: bank %0d held a granted writeback off its return lane for more than %0d cycles",
                                     b, grant_wait_limit[b]));
      if (fault[b][4] & ~reported[b][4])
        bench.model.report($sformatf("review: bank %0d freed a write-queue entry without its credit", b));
      if (fault[b][5] & ~reported[b][5])
        bench.model.report($sformatf("review: bank %0d copied a write-queue entry that no longer held the read's line", b));
      reported[b] = reported[b] | fault[b];
    end
    if ((through_fault & ~through_reported) != '0)
      bench.model.report($sformatf("review: write-through lanes %04b granted without launching", through_fault));
    through_reported = through_reported | through_fault;
  end

  final begin
    foreach (fault[b])
      $display("review bank %0d: %0d cycles of a write behind an older release of its line (%0d with a read issued past that release), then %0d checked allocations and %0d replays; %0d replay misses, %0d evictions after them; %0d lost-line flags set by a checked allocation; %0d reads from the writeback buffer, %0d with status 2; %0d grants, longest wait for the return lane %0d cycles",
               b, release_wait_cycles[b], release_passed_by_reads[b], checked_behind_release[b],
               replay_behind_release[b], replay_misses[b], evictions_after_replay[b], checked_lost_flags[b],
               buffer_reads[b],
               buffer_error_reads[b], grants[b], grant_wait_worst[b]);
    foreach (merge_wait_worst[b])
      $display("review merge %0d: longest wait of a response at the merge %0d cycles, of an overdue response %0d loads",
               b, merge_wait_worst[b], merge_overdue_worst[b]);
    foreach (through_waits[b])
      $display("review lane %0d: %0d cycles of a write-through line at the head without a write credit while its bank's line waits for a grant",
               b, through_waits[b]);
  end

endmodule
