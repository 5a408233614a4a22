// the sign-off bench with request tags that start near the top of their range, so that every tag
// bit is seen high and the counter wraps within the run
module crieff_rbc_tags_tb;
  import rbc_tb_pkg::*;

  crieff_rbc_tb bench ();

  string sequence_name;

  initial begin
    #1;
    bench.next_tag = 18'h3e000;
    if ($value$plusargs("sequence=%s", sequence_name))
      run_sequence();
  end

  // a sequence runs in place of the bench's own test, while the bench's default workload waits with
  // its traffic off
  task automatic run_sequence();
    force bench.traffic_on = 1'b0;
    force bench.traffic_reading = 1'b0;
    @(posedge bench.rst_n);
    bench.wait_cycles(16);
    bench.test_name = sequence_name;
    bench.run_limit = 100000;
    case (sequence_name)
      "replacement": replacement_sequence();
      "injections": injection_sequence();
      "stale_updates": stale_update_sequence();
      "read_stream": read_stream_sequence();
      "withheld_credits": withheld_credit_sequence();
      "release_stream": release_stream_sequence();
      "evict_under_reads": evict_under_reads_sequence();
      "through_turn": through_turn_sequence();
      "partial_updates": partial_update_sequence();
      default: bench.model.report($sformatf("unknown sequence %s", sequence_name));
    endcase
    bench.final_checks();
    bench.finish_run();
  endtask

  // pseudo-LRU victims in the two banks that the evict test leaves out
  task automatic replacement_sequence();
    bench.check_replacement(2'd1, 6'd36, 5'd11, 3200, 40);
    bench.check_replacement(2'd2, 6'd37, 5'd12, 3300, 40);
    bench.sweep_reads();
    bench.check_counters();
  endtask

  // injected lines are released once read, since an eviction would send flipped line numbers
  // that the model cannot match
  rbc_ingress_item injected[$];
  int injected_count = 0;

  function automatic rbc_ingress_item injection_line(bit [1:0] bank);
    injected_count++;
    return bench.push_line(bench.low_line_in(bank, 6'(injected_count % 64), 5'd16, 8'(injected_count / 64)));
  endfunction

  task automatic inject(bit [1:0] bank, bit [1:0] target, int first, int second, bit [1:0] status, line_t mask);
    rbc_ingress_item arm;
    rbc_ingress_item line;
    rbc_read_item read;
    arm = bench.push_config(INJECT_INDEX, 1, bench.inject_value(bank, target, first, second, 1'b1));
    while (!arm.answered)
      @(negedge bench.clk);
    line = injection_line(bank);
    while (line.accepted < 0)
      @(negedge bench.clk);
    bench.wait_cycles(16);
    if (status == STATUS_ERROR)
      bench.model.mark_uncorrectable(line.id, mask);
    read = bench.push_read(line.address, status);
    read.expect_data = line.data ^ mask;
    read.expect_data_given = 1;
    injected.push_back(line);
    if (injected.size() == 64)
      release_injected();
  endtask

  task automatic release_injected();
    line_address_t address;
    bench.wait_idle();
    foreach (injected[i]) begin
      address = injected[i].address;
      void'(bench.push_update(address[29], address[28:24], address[23:8], int'(address[7:0]) + 1));
    end
    injected.delete();
    bench.wait_idle();
  endtask

  // every check bit as the second bit in every bank
  task automatic check_pairs(bit [1:0] bank);
    for (int first = 0; first < 64; first++)
      inject(bank, TARGET_CHECK, first, first ^ 1, STATUS_ERROR, '0);
  endtask

  // data pairs and tag pairs beyond the tag word take turns in one bank, so that the write queue's
  // two entries hold different targets whenever a line is stored, and an extra line between the
  // passes swaps the entries
  task automatic data_pairs(bit [1:0] bank);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        injected.push_back(injection_line(bank));
      for (int first = 0; first < 512; first += 2) begin
        inject(bank, TARGET_DATA, first, first + 1, STATUS_ERROR, bench.bit_mask(first, first + 1));
        inject(bank, TARGET_TAG, first < 28 ? first + 256 : first, first < 28 ? first + 257 : first + 1,
               STATUS_HIT, '0);
      end
    end
  endtask

  task automatic injection_sequence();
    bench.model.set_counter(COUNT_CORRECTED, 0);
    for (int bank = 0; bank < 4; bank++)
      check_pairs(2'(bank));
    data_pairs(2'd0);
    release_injected();
    bench.model.forget_counter(COUNT_UNCORRECTABLE);
    bench.model.forget_counter(COUNT_RELEASE);
    bench.check_counters();
  endtask

  // updates cut short by a reset leave their release entries' fields behind and none may act after
  // it, so the same slots are written again from the top offset down, against the order of their
  // invalidates, and must all read back
  task automatic stale_updates(int round, int shorts);
    rbc_update_item updates[$];
    rbc_ingress_item lines[$];
    int count[$];
    for (int entry = 0; entry < shorts + 3; entry++) begin
      count.push_back(entry < shorts ? 32 : 256);
      updates.push_back(bench.push_update(1'b0, 5'(16 + entry), 16'(7000 + 8 * round + entry), count[entry]));
    end
    while (updates[$].accepted < 0)
      @(negedge bench.clk);
    bench.wait_cycles(2);
    bench.apply_reset(8);
    bench.wait_cycles(2);
    for (int step = 0; step < 256; step++)
      foreach (count[entry])
        if (step < count[entry])
          lines.push_back(bench.push_line(make_address(1'b0, 5'(16 + entry), 16'(7000 + 8 * round + entry),
                                                       8'(count[entry] - 1 - step))));
    bench.wait_idle();
    foreach (lines[i])
      void'(bench.push_read(lines[i].address));
    bench.wait_idle();
  endtask

  // entries are taken lowest first and none while three hold updates of more than 32 lines, so short
  // updates ahead of the three long ones move the long ones up the eight entries
  task automatic stale_update_sequence();
    stale_updates(0, 0);
    stale_updates(1, 3);
    stale_updates(2, 5);
  endtask

  // a stream of hits on one set fills the bank's return lane, and an allocation past the reads, an
  // eviction behind it and the eviction's granted victim must still go on
  localparam int STREAM_READS = 400;
  localparam int STREAM_LIMIT = 120;

  task automatic wait_accepted(rbc_ingress_item line, string what, int limit = STREAM_LIMIT);
    longint start;
    start = bench.cycle;
    while (line.accepted < 0 && bench.cycle - start <= limit)
      @(negedge bench.clk);
    if (line.accepted < 0)
      bench.model.report($sformatf("%s not taken within %0d cycles", what, limit));
  endtask

  task automatic read_stream(bit [1:0] bank, bit [5:0] set);
    rbc_ingress_item lines[$];
    rbc_ingress_item others[$];
    rbc_ingress_item last;
    rbc_read_item stream_end;
    longint writebacks;
    longint start;

    bench.fill_set(bank, set, 5'd13, 16 * int'(bank), 3, lines);
    bench.wait_idle();
    for (int k = 0; k < STREAM_READS; k++)
      stream_end = bench.push_read_of(lines[k % 3]);
    bench.wait_cycles(100);

    // allocation of the invalid way, then lines of other sets behind it
    void'(bench.push_line(bench.line_in(bank, set, 5'd13, 16'(16 * int'(bank) + 3))));
    for (int k = 0; k < 12; k++)
      others.push_back(bench.push_line(bench.line_in(bank, 6'(set + 1 + k), 5'd14, 16'(16 * int'(bank) + k))));
    wait_accepted(others[11], "read stream: a line behind an allocation into the streamed set");

    // eviction in the full set, and its victim on the writeback port
    writebacks = bench.writebacks_seen;
    last = bench.push_line(bench.line_in(bank, set, 5'd13, 16'(16 * int'(bank) + 4)));
    wait_accepted(last, "read stream: an eviction's line");
    start = bench.cycle;
    while (bench.writebacks_seen == writebacks && bench.cycle - start <= STREAM_LIMIT)
      @(negedge bench.clk);
    if (bench.writebacks_seen == writebacks)
      bench.model.report($sformatf("read stream: no victim of bank %0d set %0d sent within %0d cycles", bank, set,
                                   STREAM_LIMIT));
    if (stream_end.answered)
      bench.model.report("read stream: the stream ended before the checks");
    bench.wait_idle();
  endtask

  task automatic read_stream_sequence();
    for (int bank = 0; bank < 4; bank++)
      read_stream(2'(bank), 6'(8 + 16 * bank));
    bench.sweep_reads();
    bench.check_counters();
  endtask

  // with the receiver holding every writeback credit, a release passes an older write of its set
  // that waits to evict and frees a way for it, and a replay needs no writeback buffer, so writes of
  // the bank go on
  task automatic lines_behind(bit [1:0] bank, bit [4:0] ring, string what);
    rbc_ingress_item others[$];
    for (int k = 0; k < 12; k++)
      others.push_back(bench.push_line(bench.line_in(bank, 6'(40 + k), ring, 16'(k))));
    wait_accepted(others[11], what);
  endtask

  task automatic withheld_credits(bit [1:0] bank);
    rbc_ingress_item full[$];
    rbc_ingress_item lines[$];
    line_address_t address;

    bench.fill_set(bank, 6'd2, 5'd9, 0, 4, full);
    bench.fill_set(bank, 6'd3, 5'd9, 40, 4, lines);
    bench.wait_idle();
    bench.drain_period = 0;
    bench.wait_cycles(20);
    for (int other = 1; other < 4; other++)
      bench.fill_set(bank ^ 2'(other), 6'(3 + other), 5'd9, 10 * other, 10, lines);
    bench.wait_cycles(400);
    if (bench.model.credits != 0)
      bench.model.report($sformatf("withheld credits: %0d credits left", bench.model.credits));
    void'(bench.push_line(bench.line_in(bank, 6'd3, 5'd9, 16'd44)));
    bench.wait_cycles(30);

    // an eviction parked on the busy writeback buffer, and a release of a line in its set
    void'(bench.push_line(bench.line_in(bank, 6'd2, 5'd9, 16'd50)));
    bench.wait_cycles(30);
    address = full[0].address;
    void'(bench.push_update(address[29], address[28:24], address[23:8], int'(address[7:0]) + 1));
    lines_behind(bank, 5'd10, "withheld credits: a line behind an eviction that a release makes unneeded");

    // a replay in the full set
    void'(bench.push_line(full[1].address));
    bench.wait_cycles(30);
    lines_behind(bank, 5'd11, "withheld credits: a line behind a replay");

    bench.drain_period = 1;
    bench.wait_idle();
  endtask

  task automatic withheld_credit_sequence();
    withheld_credits(2'd2);
    bench.sweep_reads();
    bench.check_counters();
  endtask

  // releases of absent lines whose partial tags match a valid way of a full set go through the
  // pipeline, and those younger than a replay in that set must wait for it
  task automatic release_stream(bit [1:0] bank, bit [5:0] set);
    rbc_ingress_item full[$];
    bit [3:0] partial[$];
    line_address_t address;
    int streamed;

    bench.fill_set(bank, set, 5'd15, 0, 4, full);
    bench.wait_idle();
    foreach (full[w])
      partial.push_back(partial_tag_of(full[w].address));

    streamed = 0;
    for (int k = 0; k < 4096 && streamed < 200; k++) begin
      address = bench.low_line_in(bank, set, 5'(k % 32), 8'(128 + k / 32));
      if (partial_tag_of(address) inside {partial}) begin
        void'(bench.push_update(address[29], address[28:24], address[23:8], int'(address[7:0]) + 1));
        streamed++;
      end
    end
    bench.wait_cycles(60);
    void'(bench.push_line(full[2].address));
    lines_behind(bank, 5'd16, "release stream: a line behind a replay");
    bench.wait_idle();
  endtask

  task automatic release_stream_sequence();
    release_stream(2'd1, 6'd20);
    bench.sweep_reads();
    bench.check_counters();
  endtask

  // reads of other sets keep a read in T or K of the bank every cycle, and an eviction must still
  // get the data SRAM port ahead of them
  localparam int EVICTION_LIMIT = 60;

  function automatic longint first_sent(rbc_ingress_item lines[$]);
    longint sent;
    sent = -1;
    foreach (lines[i])
      if (bench.model.by_id[lines[i].id].written_back >= 0 &&
          (sent < 0 || bench.model.by_id[lines[i].id].written_back < sent))
        sent = bench.model.by_id[lines[i].id].written_back;
    return sent;
  endfunction

  task automatic evict_under_reads(bit [1:0] bank, bit [5:0] set);
    rbc_ingress_item full[$];
    rbc_ingress_item streamed[$];
    rbc_ingress_item behind[$];
    rbc_ingress_item line;
    rbc_read_item stream_end;
    bit [3:0] partial[$];
    line_address_t address;
    int slot;

    bench.fill_set(bank, set, 5'd22, 0, 4, full);
    for (int k = 0; k < 8; k++)
      streamed.push_back(bench.push_line(bench.line_in(bank, 6'(set + 1 + 2 * k), 5'd23, 16'(k))));
    bench.wait_idle();
    foreach (full[w])
      partial.push_back(partial_tag_of(full[w].address));

    for (int k = 0; k < STREAM_READS; k++)
      stream_end = bench.push_read_of(streamed[k % 8]);
    bench.wait_cycles(85);

    // a line that evicts at once, since no way of the set shares its partial tag
    slot = 0;
    do begin
      address = bench.line_in(bank, set, 5'd3, 16'(slot));
      slot++;
    end while (partial_tag_of(address) inside {partial});
    line = bench.push_line(address);
    for (int k = 0; k < 12; k++)
      behind.push_back(bench.push_line(bench.line_in(bank, 6'(set + 2 + 2 * k), 5'd24, 16'(k))));
    wait_accepted(line, "evict under reads: the evicting line");

    // the victim needs about 30 cycles from the line's transfer to the writeback port, so the limit
    // allows for the full wait on the return lane and a few cycles behind reads in T and K
    while (first_sent(full) < 0 && bench.cycle - line.accepted <= EVICTION_LIMIT)
      @(negedge bench.clk);
    if (first_sent(full) < 0)
      bench.model.report($sformatf("evict under reads: no victim of bank %0d set %0d sent within %0d cycles of the evicting line's transfer",
                                   bank, set, EVICTION_LIMIT));
    wait_accepted(behind[11], "evict under reads: a line behind the eviction");
    if (stream_end.answered)
      bench.model.report("evict under reads: the read stream ended before the checks");

    bench.wait_idle();
    $display("evict under reads: bank %0d set %0d, victim sent %0d cycles after the evicting line", bank, set,
             first_sent(full) - line.accepted);
  endtask

  task automatic evict_under_reads_sequence();
    evict_under_reads(2'd3, 6'd48);
    evict_under_reads(2'd1, 6'd12);
    bench.sweep_reads();
    bench.check_counters();
  endtask

  // a write-through lane of an idle bank takes its turn among the evictions of three busy banks,
  // so its copy leaves within seven other grants
  localparam int THROUGH_LIMIT = 120;

  task automatic through_turn(int round, int position);
    rbc_ingress_item through;
    int bank;
    int set;

    for (int k = 0; k < 60; k++) begin
      if (k == position)
        through = bench.push_line(bench.line_in(2'd0, 6'(16 + round), 5'd31, 16'(round)));
      bank = 1 + k % 3;
      set = 24 + (k / 3) % 4;
      void'(bench.push_line(bench.line_in(2'(bank), 6'(set), 5'd3, 16'(4 + 5 * round + k / 12))));
    end
    wait_accepted(through, "through turn: the write-through line", 1000);

    // seven other grants of at most 14 cycles each from grant to beat 0, and a few for the copy
    while (bench.model.by_id[through.id].written_back < 0 && bench.cycle - through.accepted <= THROUGH_LIMIT)
      @(negedge bench.clk);
    if (bench.model.by_id[through.id].written_back < 0)
      bench.model.report($sformatf("through turn: write-through copy of ring 31 not sent within %0d cycles of its transfer",
                                   THROUGH_LIMIT));

    bench.wait_idle();
    $display("through turn: line %0d of 61, write-through copy sent %0d cycles after its transfer", position + 1,
             bench.model.by_id[through.id].written_back - through.accepted);
  endtask

  task automatic through_turn_sequence();
    rbc_ingress_item held[$];
    bench.set_ring(5'd31, 40'h00_4000_0000, 4'd8, 1'b1);
    for (int bank = 1; bank < 4; bank++)
      for (int set = 24; set < 28; set++)
        bench.fill_set(2'(bank), 6'(set), 5'd3, 0, 4, held);
    bench.wait_idle();
    through_turn(0, 10);
    through_turn(1, 20);
    through_turn(2, 40);
    bench.sweep_reads();
    bench.check_counters();
  endtask

  // updates that release only the first part of each slot's lines, taken by all eight update entries at
  // once, and every bank's lines past each count must stay readable
  task automatic partial_updates(int round);
    rbc_update_item updates[$];
    bit [4:0] ring;
    bit [15:0] slot;

    ring = 5'(24 + round);
    for (int entry = 0; entry < 8; entry++)
      for (int offset = 28; offset < 40; offset++)
        void'(bench.push_line(make_address(1'b0, ring, 16'(7200 + 4 * (8 * round + entry)), 8'(offset))));
    bench.wait_idle();
    for (int entry = 0; entry < 8; entry++)
      updates.push_back(bench.push_update(1'b0, ring, 16'(7200 + 4 * (8 * round + entry)), 32));
    while (updates[$].accepted < 0)
      @(negedge bench.clk);
    bench.wait_idle();
    bench.sweep_reads();
  endtask

  task automatic partial_update_sequence();
    partial_updates(0);
    partial_updates(1);
    bench.check_counters();
  endtask

endmodule
