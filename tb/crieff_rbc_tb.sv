module crieff_rbc_tb;
  import rbc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint RUN_LIMIT = 30000;
  localparam int SETTLE_CYCLES = 32;
  localparam int LATENCY_LIMIT = 13;

  string test_name;
  int seed = 0;
  real period_ns;

  logic clk = 0;
  logic rst_n = 0;

  logic ingress_valid = 0;
  logic ingress_ready;
  logic [511:0] ingress_data = 0;
  logic [63:0] ingress_sideband = 0;
  logic config_response_valid;
  logic config_response_ready = 0;
  logic [63:0] config_response_data;
  logic read_request_valid = 0;
  logic read_request_ready;
  logic [47:0] read_request_data = 0;
  logic read_response_valid;
  logic read_response_ready = 0;
  logic [511:0] read_response_data;
  logic [17:0] read_response_tag;
  logic [1:0] read_response_status;
  logic consumer_update_valid = 0;
  logic consumer_update_ready;
  logic [31:0] consumer_update_data = 0;
  logic writeback_valid;
  logic [511:0] writeback_data;
  logic [39:0] writeback_address;
  logic writeback_error;
  logic writeback_restart;
  logic writeback_credit;
  logic scan_enable = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  crieff_rbc dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ingress_valid          (ingress_valid),
    .ingress_ready          (ingress_ready),
    .ingress_data           (ingress_data),
    .ingress_sideband       (ingress_sideband),
    .config_response_valid  (config_response_valid),
    .config_response_ready  (config_response_ready),
    .config_response_data   (config_response_data),
    .read_request_valid     (read_request_valid),
    .read_request_ready     (read_request_ready),
    .read_request_data      (read_request_data),
    .read_response_valid    (read_response_valid),
    .read_response_ready    (read_response_ready),
    .read_response_data     (read_response_data),
    .read_response_tag      (read_response_tag),
    .read_response_status   (read_response_status),
    .consumer_update_valid  (consumer_update_valid),
    .consumer_update_ready  (consumer_update_ready),
    .consumer_update_data   (consumer_update_data),
    .writeback_valid        (writeback_valid),
    .writeback_data         (writeback_data),
    .writeback_address      (writeback_address),
    .writeback_error        (writeback_error),
    .writeback_restart      (writeback_restart),
    .writeback_credit       (writeback_credit),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // writeback receiver
  logic receiver_reset = 0;
  int drain_period = 0;
  int receiver_occupied;
  int receiver_pending;
  int receiver_in_flight;
  bit receiver_granting;
  int receiver_epoch_lines;
  int receiver_epoch_credits;
  logic receiver_overflow;
  int credit_latency = 0;

  rbc_writeback_receiver receiver (
    .clk               (clk),
    .reset             (receiver_reset),
    .writeback_valid   (writeback_valid),
    .writeback_restart (writeback_restart),
    .drain_period      (drain_period),
    .credit_latency    (credit_latency),
    .writeback_credit  (writeback_credit),
    .occupied          (receiver_occupied),
    .pending_grants    (receiver_pending),
    .credits_in_flight (receiver_in_flight),
    .granting          (receiver_granting),
    .epoch_lines       (receiver_epoch_lines),
    .epoch_credits     (receiver_epoch_credits),
    .overflow          (receiver_overflow)
  );

  rbc_model model;
  rbc_random random;

  longint cycle = 0;
  longint run_limit = RUN_LIMIT;

  // driver queues and offered items
  rbc_ingress_item ingress_queue[$];
  rbc_ingress_item ingress_offer;
  rbc_read_item read_queue[$];
  rbc_read_item read_offer;
  rbc_update_item update_queue[$];
  rbc_update_item update_offer;
  rbc_read_item reads_by_tag[bit [17:0]];
  rbc_ingress_item config_waiting[$];
  bit [17:0] next_tag = 0;
  int line_ids = 0;

  // driver patterns
  int ingress_percent = 100;
  int read_percent = 100;
  int update_percent = 100;
  int read_ready_percent = 100;
  int config_ready_percent = 100;

  // inputs for the next cycle
  logic next_ingress_valid = 0;
  logic [511:0] next_ingress_data = 0;
  logic [63:0] next_ingress_sideband = 0;
  logic next_read_valid = 0;
  logic [47:0] next_read_data = 0;
  logic next_update_valid = 0;
  logic [31:0] next_update_data = 0;
  logic next_read_ready = 0;
  logic next_config_ready = 0;

  // reset edges A and B
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  bit rst_n_before = 1;
  bit reset_in_test_mode = 0;
  bit judging = 0;

  // previous cycle's outputs
  bit held_config_valid = 0;
  bit [63:0] held_config_data = 0;
  bit held_read_valid = 0;
  bit [511:0] held_read_data = 0;
  bit [17:0] held_read_tag = 0;
  bit [1:0] held_read_status = 0;

  // activity
  longint last_activity = -100;
  longint releases_busy_until = -100;
  longint lines_accepted = 0;
  longint reads_accepted = 0;
  longint responses_taken = 0;
  longint updates_accepted = 0;
  longint writebacks_seen = 0;
  longint configs_accepted = 0;
  longint update_stalls = 0;
  longint read_request_stalls = 0;
  longint first_ingress_after_reset = -1;
  longint first_read_after_reset = -1;
  longint first_update_after_reset = -1;

  // measurement window
  bit window_active = 0;
  longint window_start = 0;
  longint window_lines = 0;
  longint window_reads = 0;
  longint window_update_stalls = 0;
  longint window_writebacks = 0;
  longint window_ingress_stalls = 0;
  longint window_read_stalls = 0;
  longint window_read_idle = 0;
  longint window_ingress_stalls_by_bank[4] = '{default: 0};
  longint window_longest_update_stall = 0;
  longint update_stall_run = 0;

  // read-hit latency by bank
  int latency_worst[4] = '{default: 0};

  // packet traffic
  bit traffic_on = 0;
  bit traffic_reading = 0;
  bit traffic_read_started = 0;
  bit traffic_paced = 0;
  int traffic_lag = 0;
  int ring_slots = 16;
  int produced[32] = '{default: 0};
  bit slot_busy[int];
  int packets = 0;
  int packet_length[int];
  int packet_reads[int];
  bit [4:0] packet_ring[int];
  bit [15:0] packet_slot[int];
  bit packet_generation[int];
  line_address_t readable[$];
  int readable_packet[$];

  // random mix
  bit mix_on = 0;
  bit mix_through = 0;
  line_address_t hot[$];
  line_address_t written[$];
  bit written_seen[line_address_t];

  // clock
  initial begin
    real high;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    high = period_ns / 2.0;
    forever begin
      #(high) clk = 1;
      #(period_ns - high) clk = 0;
    end
  end

  // inputs change at the falling edge, the valid inputs a picosecond after the others so that
  // a ready output that follows them combinationally shows
  always @(negedge clk) begin
    logic [2:0] ready_before;
    ingress_data = next_ingress_data;
    ingress_sideband = next_ingress_sideband;
    read_request_data = next_read_data;
    consumer_update_data = next_update_data;
    read_response_ready = next_read_ready;
    config_response_ready = next_config_ready;
    #0.001;
    ready_before = {ingress_ready, read_request_ready, consumer_update_ready};
    ingress_valid = next_ingress_valid;
    read_request_valid = next_read_valid;
    consumer_update_valid = next_update_valid;
    #0.001;
    if (judging && {ingress_ready, read_request_ready, consumer_update_ready} !== ready_before)
      model.report($sformatf("ready outputs changed from %03b to %03b with the valid inputs, inside the cycle",
                             ready_before, {ingress_ready, read_request_ready, consumer_update_ready}));
  end

  always @(negedge clk)
    if (receiver_overflow)
      model.report($sformatf("writeback receiver overflow: a line arrived with all %0d entries full", 16));

  // Credit ledger. While the receiver's grants are open and the block is out of reset, each free
  // entry is owed exactly once: as a grant still to send, a pulse on its way, or a credit that the
  // block counted at its port and has not spent on a line.
  int ledger_offset = 0;

  always @(negedge clk) begin
    int free;
    int owed;
    int offset;
    offset = 0;
    if (judging && receiver_granting && !(reset_low_edge >= 0 && (reset_high_edge < 0 ||
                                                                 cycle <= reset_high_edge + 2))) begin
      free = 16 - receiver_occupied;
      owed = receiver_pending + receiver_in_flight + model.credits;
      offset = owed - free;
      if (offset != ledger_offset) begin
        assert (owed <= free)
        else model.report($sformatf("credit ledger: %0d credits owed for %0d free entries, a credit duplicated (%0d to send, %0d on their way, %0d held by the block, latency %0d)",
                                    owed, free, receiver_pending, receiver_in_flight, model.credits, credit_latency));
        assert (owed >= free)
        else model.report($sformatf("credit ledger: %0d credits owed for %0d free entries, a credit lost (%0d to send, %0d on their way, %0d held by the block, latency %0d)",
                                    owed, free, receiver_pending, receiver_in_flight, model.credits, credit_latency));
      end
    end
    ledger_offset = offset;
  end

  // no line without a credit of the receiver's open grants that has reached the block, whatever
  // the block counted
  int unpaid_reported = 0;

  always @(negedge clk)
    if (receiver_granting && receiver_epoch_lines != unpaid_reported)
      assert (receiver_epoch_lines <= receiver_epoch_credits)
      else begin
        unpaid_reported = receiver_epoch_lines;
        model.report($sformatf("writeback without a credit: line %0d of the receiver's grants arrived after %0d of their credits, latency %0d",
                               receiver_epoch_lines, receiver_epoch_credits, credit_latency));
      end

  always @(posedge clk)
    step();

  // checks, model and drivers, once a cycle
  function void step();
    bit in_reset;
    bit first_after_reset;
    bit unchecked;
    bit any_transfer;

    cycle++;
    model.tick(cycle);

    if (!rst_n && rst_n_before) begin
      reset_low_edge = cycle;
      reset_high_edge = -1;
      reset_in_test_mode = test_mode;
    end
    if (rst_n && !rst_n_before)
      reset_high_edge = cycle;
    rst_n_before = rst_n;
    in_reset = reset_low_edge >= 0 && cycle >= reset_low_edge + 2 && (reset_high_edge < 0 ||
               cycle <= reset_high_edge + 1);
    first_after_reset = reset_high_edge >= 0 && cycle == reset_high_edge + 2;
    unchecked = 0;
    // with test_mode high, rst_n acts without the synchronizer, and the interface gives no
    // timing for it, so only the cycles well inside the reset and after it are judged
    if (reset_in_test_mode) begin
      in_reset = reset_low_edge >= 0 && cycle >= reset_low_edge + 1 && (reset_high_edge < 0 ||
                 cycle <= reset_high_edge - 1);
      first_after_reset = 0;
      unchecked = cycle == reset_low_edge || (reset_high_edge >= 0 && cycle <= reset_high_edge + 1 &&
                                              cycle >= reset_high_edge);
    end
    if (first_after_reset && !judging) begin
      judging = 1;
      held_config_valid = 0;
      held_read_valid = 0;
    end

    if (judging && !unchecked)
      check_outputs(in_reset, first_after_reset);

    any_transfer = 0;
    if (judging && !in_reset) begin
      // configuration packets leave the counters alone, so they do not count as traffic
      if (ingress_valid && ingress_ready) begin
        if (!ingress_offer.is_config)
          any_transfer = 1;
        ingress_transfer();
      end
      if (consumer_update_valid && consumer_update_ready) begin
        update_transfer();
        any_transfer = 1;
      end
      if (read_request_valid && read_request_ready) begin
        read_transfer();
        any_transfer = 1;
      end
      if (read_response_valid)
        response_seen();
      if (config_response_valid) begin
        model.config_first_valid(config_response_data);
        if (config_response_ready)
          config_transfer();
      end
      if (writeback_valid) begin
        model.writeback(writeback_address, writeback_data, writeback_error);
        writebacks_seen++;
        if (window_active)
          window_writebacks++;
        any_transfer = 1;
      end
      if (writeback_credit && !writeback_restart)
        model.credit_counted();
      if (consumer_update_valid && !consumer_update_ready) begin
        update_stalls++;
        if (window_active)
          window_update_stalls++;
      end
      if (read_request_valid && !read_request_ready)
        read_request_stalls++;
      if (window_active) begin
        if (ingress_valid && !ingress_ready) begin
          window_ingress_stalls++;
          if (ingress_offer != null)
            if (!ingress_offer.is_config)
              window_ingress_stalls_by_bank[bank_of(ingress_offer.address)]++;
        end
        update_stall_run = (consumer_update_valid && !consumer_update_ready) ? update_stall_run + 1 : 0;
        if (update_stall_run > window_longest_update_stall)
          window_longest_update_stall = update_stall_run;
        if (read_request_valid && !read_request_ready)
          window_read_stalls++;
        if (!read_request_valid)
          window_read_idle++;
      end
    end
    if (any_transfer)
      last_activity = cycle;

    held_config_valid = config_response_valid && !config_response_ready;
    held_config_data = config_response_data;
    held_read_valid = read_response_valid && !read_response_ready;
    held_read_data = read_response_data;
    held_read_tag = read_response_tag;
    held_read_status = read_response_status;

    // transfers at edges A and A + 1 are lost with the rest of the state
    if (judging && reset_low_edge >= 0 && cycle == reset_low_edge + 1)
      discard_state();

    if (traffic_on || traffic_reading)
      traffic_step();
    if (mix_on)
      mix_step();
    drive();

    if (cycle > run_limit) begin
      model.report($sformatf("watchdog: run passed %0d cycles", run_limit));
      finish_run();
    end
  endfunction

  function void check_outputs(bit in_reset, bit first_after_reset);
    if ($isunknown({ingress_ready, config_response_valid, read_request_ready, read_response_valid,
                    consumer_update_ready, writeback_valid, writeback_restart}))
      model.report("a control output is unknown");
    if (read_response_valid && $isunknown({read_response_tag, read_response_status}))
      model.report("read response tag or status unknown");
    if (writeback_valid && $isunknown({writeback_address, writeback_error}))
      model.report("writeback address or error unknown");
    if (in_reset) begin
      if (ingress_ready || read_request_ready || consumer_update_ready)
        model.report($sformatf("ready output high in reset (ingress %0b, read %0b, update %0b)", ingress_ready,
                               read_request_ready, consumer_update_ready));
      if (config_response_valid || read_response_valid || writeback_valid)
        model.report($sformatf("valid output high in reset (config %0b, read %0b, writeback %0b)",
                               config_response_valid, read_response_valid, writeback_valid));
      if (!writeback_restart)
        model.report("writeback_restart low in reset");
      return;
    end
    if (first_after_reset) begin
      if (config_response_valid || read_response_valid || writeback_valid)
        model.report("valid output high in the first cycle after reset");
      if (!(ingress_ready && read_request_ready && consumer_update_ready))
        model.report($sformatf("ready outputs %03b in the first cycle after reset, all must be high",
                               {ingress_ready, read_request_ready, consumer_update_ready}));
      if (!writeback_restart)
        model.report("writeback_restart low in the first cycle after reset");
      return;
    end
    if (writeback_restart)
      model.report("writeback_restart high outside reset");

    // the port carries lines and packets, so it closes while three responses are owed
    if (ingress_ready && config_waiting.size() >= 3)
      model.report($sformatf("ingress_ready high with %0d configuration responses owed", config_waiting.size()));

    // a valid output holds with its data until taken
    if (held_config_valid && !(config_response_valid && config_response_data == held_config_data))
      model.report($sformatf("configuration response changed before it was taken (valid %0b, data %016h, was %016h)",
                             config_response_valid, config_response_data, held_config_data));
    if (held_read_valid && !(read_response_valid && read_response_data == held_read_data && read_response_tag ==
                             held_read_tag && read_response_status == held_read_status))
      model.report($sformatf("read response %05h changed before it was taken (valid %0b, tag %05h)", held_read_tag,
                             read_response_valid, read_response_tag));
    if (read_response_valid && read_response_status == 2'd3)
      model.report("read response with status 3");
  endfunction

  function void ingress_transfer();
    rbc_ingress_item item;
    item = ingress_offer;
    ingress_offer = null;
    item.accepted = cycle;
    if (item.is_config) begin
      model.config_accepted(item.index, item.write, item.value, settled());
      config_waiting.push_back(item);
      configs_accepted++;
      return;
    end
    model.line_accepted(item.id, item.address, item.data);
    lines_accepted++;
    last_activity = cycle;
    if (window_active)
      window_lines++;
    if (first_ingress_after_reset < 0)
      first_ingress_after_reset = cycle;
    if (item.packet >= 0) begin
      readable.push_back(item.address);
      readable_packet.push_back(item.packet);
    end
    if (!written_seen.exists(item.address)) begin
      written_seen[item.address] = 1;
      written.push_back(item.address);
    end
  endfunction

  function void update_transfer();
    rbc_update_item item;
    item = update_offer;
    update_offer = null;
    item.accepted = cycle;
    model.update_accepted(item.slot, item.ring, item.generation, item.count);
    updates_accepted++;
    // invalidates launch at most one per bank and cycle, oldest update first, while the ports
    // may be quiet, and lines of the slot wait for them
    releases_busy_until = (releases_busy_until > cycle ? releases_busy_until : cycle) +
                          5 * ((item.count > 256 ? 256 : item.count) + 3) / 16;
    if (first_update_after_reset < 0)
      first_update_after_reset = cycle;
    if (item.packet >= 0)
      slot_busy.delete(slot_key(item.ring, item.slot));
  endfunction

  function void read_transfer();
    rbc_read_item item;
    rbc_read read;
    item = read_offer;
    read_offer = null;
    item.accepted = cycle;
    read = model.read_accepted(item.tag, item.address);
    read.expect_status = item.expect_status;
    read.expect_data = item.expect_data;
    read.expect_data_given = item.expect_data_given;
    read.packet = item.packet;
    reads_by_tag[item.tag] = item;
    reads_accepted++;
    if (first_read_after_reset < 0)
      first_read_after_reset = cycle;
  endfunction

  function void response_seen();
    rbc_read read;
    rbc_read_item item;
    read = model.response_valid(read_response_tag);
    if (read != null && reads_by_tag.exists(read_response_tag))
      if (reads_by_tag[read_response_tag].first_valid < 0)
        reads_by_tag[read_response_tag].first_valid = cycle;
    if (!read_response_ready)
      return;
    read = model.response_taken(read_response_tag, read_response_status, read_response_data);
    responses_taken++;
    last_activity = cycle;
    if (window_active)
      window_reads++;
    if (read == null || !reads_by_tag.exists(read_response_tag))
      return;
    item = reads_by_tag[read_response_tag];
    reads_by_tag.delete(read_response_tag);
    item.answered = 1;
    item.status = read_response_status;
    item.data = read_response_data;
    if (item.packet >= 0 && packet_length.exists(item.packet)) begin
      packet_reads[item.packet]++;
      if (packet_reads[item.packet] == packet_length[item.packet])
        push_release(item.packet);
    end
  endfunction

  function void config_transfer();
    rbc_ingress_item item;
    model.config_taken(config_response_data);
    if (config_waiting.size() > 0) begin
      item = config_waiting.pop_front();
      item.answered = 1;
      item.response = config_response_data;
    end
  endfunction

  // counters are exact after 32 quiet cycles with credits at hand throughout, since a line that
  // waits for a credit has been counted as evicted but not yet sent
  function bit settled();
    return cycle - last_activity > SETTLE_CYCLES && cycle - model.last_zero_credit > SETTLE_CYCLES &&
           cycle - releases_busy_until > SETTLE_CYCLES + 16;
  endfunction

  function void discard_state();
    model.reset_state(cycle);
    reads_by_tag.delete();
    config_waiting.delete();
    traffic_forget();
    last_activity = cycle - SETTLE_CYCLES - 1;
    releases_busy_until = cycle - SETTLE_CYCLES - 1;
    first_ingress_after_reset = -1;
    first_read_after_reset = -1;
    first_update_after_reset = -1;
  endfunction

  // drivers hold an offered item until it is taken
  function bit offerable(rbc_item item);
    if (item.not_before > cycle + 1)
      return 0;
    if (item.after != null)
      if (item.after.accepted < 0 || item.after.accepted + item.delay > cycle + 1)
        return 0;
    return 1;
  endfunction

  function void drive();
    if (ingress_offer == null && ingress_queue.size() > 0 && offerable(ingress_queue[0]) &&
        random.chance(ingress_percent))
      ingress_offer = ingress_queue.pop_front();
    if (ingress_offer != null) begin
      next_ingress_valid = 1;
      if (ingress_offer.is_config) begin
        next_ingress_data = {random.next64(), random.next64(), random.next64(), random.next64(), random.next64(),
                             random.next64(), random.next64(), random.next64()};
        next_ingress_data[76:0] = {ingress_offer.write, ingress_offer.index, ingress_offer.value};
        next_ingress_sideband = {random.next(), random.next()};
        next_ingress_sideband[30] = 1;
      end else begin
        next_ingress_data = ingress_offer.data;
        next_ingress_sideband = {random.next(), random.next()};
        next_ingress_sideband[30:0] = {1'b0, ingress_offer.address};
      end
    end else begin
      next_ingress_valid = 0;
      next_ingress_sideband = {random.next(), random.next()};
      next_ingress_data[63:0] = random.next64();
    end

    if (read_offer == null && read_queue.size() > 0 && offerable(read_queue[0]) && random.chance(read_percent)) begin
      read_offer = read_queue.pop_front();
      do
        next_tag++;
      while (reads_by_tag.exists(next_tag) || model.outstanding.exists(next_tag));
      read_offer.tag = next_tag;
    end
    if (read_offer != null) begin
      next_read_valid = 1;
      next_read_data = {read_offer.tag, read_offer.address};
    end else begin
      next_read_valid = 0;
      next_read_data = {random.next(), random.next()};
    end

    if (update_offer == null && update_queue.size() > 0 && offerable(update_queue[0]) &&
        random.chance(update_percent))
      update_offer = update_queue.pop_front();
    if (update_offer != null) begin
      bit [8:0] count;
      count = update_offer.count[8:0];
      next_update_valid = 1;
      next_update_data = {random.next() % 2 == 1, count, update_offer.generation, update_offer.ring,
                          update_offer.slot};
    end else begin
      next_update_valid = 0;
      next_update_data = random.next();
    end

    next_read_ready = random.chance(read_ready_percent);
    next_config_ready = random.chance(config_ready_percent);
  endfunction

  // items for the drivers
  function line_t make_data(int id, line_address_t address);
    line_t data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = random.next();
    data[31:0] = id;
    data[61:32] = address;
    return data;
  endfunction

  function rbc_ingress_item push_line(line_address_t address, longint not_before = 0, rbc_item after = null,
                                      int delay = 0);
    rbc_ingress_item item;
    item = new;
    line_ids++;
    item.id = line_ids;
    item.address = address;
    item.data = make_data(item.id, address);
    item.not_before = not_before;
    item.after = after;
    item.delay = delay;
    ingress_queue.push_back(item);
    return item;
  endfunction

  function rbc_ingress_item push_config(bit [11:0] index, bit write, bit [63:0] value);
    rbc_ingress_item item;
    item = new;
    item.is_config = 1;
    item.index = index;
    item.write = write;
    item.value = value;
    ingress_queue.push_back(item);
    return item;
  endfunction

  function rbc_read_item push_read(line_address_t address, int expect_status = -1, longint not_before = 0,
                                   rbc_item after = null, int delay = 0);
    rbc_read_item item;
    item = new;
    item.address = address;
    item.expect_status = expect_status;
    item.not_before = not_before;
    item.after = after;
    item.delay = delay;
    read_queue.push_back(item);
    return item;
  endfunction

  function rbc_read_item push_read_of(rbc_ingress_item line, longint not_before = 0, rbc_item after = null,
                                      int delay = 0);
    rbc_read_item item;
    item = push_read(line.address, STATUS_HIT, not_before, after, delay);
    item.expect_data = line.data;
    item.expect_data_given = 1;
    return item;
  endfunction

  function rbc_update_item push_update(bit generation, bit [4:0] ring, bit [15:0] slot, int count,
                                       longint not_before = 0, rbc_item after = null, int delay = 0);
    rbc_update_item item;
    item = new;
    item.generation = generation;
    item.ring = ring;
    item.slot = slot;
    item.count = count;
    item.not_before = not_before;
    item.after = after;
    item.delay = delay;
    update_queue.push_back(item);
    return item;
  endfunction

  // packet traffic
  function int slot_key(bit [4:0] ring, bit [15:0] slot);
    return int'(ring) * 65536 + int'(slot);
  endfunction

  function void traffic_forget();
    slot_busy.delete();
    packet_length.delete();
    packet_reads.delete();
    packet_ring.delete();
    packet_slot.delete();
    packet_generation.delete();
    readable.delete();
    readable_packet.delete();
    foreach (produced[r])
      produced[r] = 0;
    traffic_read_started = 0;
  endfunction

  function int packet_size();
    int draw;
    draw = random.below(12);
    if (draw < 7)
      return 1;
    if (draw < 11)
      return 9;
    return 24;
  endfunction

  function void traffic_step();
    if (traffic_on && ingress_queue.size() < 4) begin
      for (int attempt = 0; attempt < 32; attempt++) begin
        bit [4:0] ring;
        bit [15:0] slot;
        bit generation;
        int length;
        ring = random.below(32);
        slot = produced[ring] % ring_slots;
        generation = (produced[ring] / ring_slots) % 2;
        if (slot_busy.exists(slot_key(ring, slot)))
          continue;
        produced[ring]++;
        length = packet_size();
        packets++;
        slot_busy[slot_key(ring, slot)] = 1;
        packet_length[packets] = length;
        packet_reads[packets] = 0;
        packet_ring[packets] = ring;
        packet_slot[packets] = slot;
        packet_generation[packets] = generation;
        for (int offset = 0; offset < length; offset++) begin
          rbc_ingress_item item;
          item = push_line(make_address(generation, ring, slot, offset[7:0]));
          item.packet = packets;
        end
        break;
      end
    end

    if (traffic_reading && read_queue.size() == 0 && readable.size() > 0 &&
        (traffic_read_started && !traffic_paced || readable.size() >= traffic_lag)) begin
      rbc_read_item item;
      traffic_read_started = 1;
      item = push_read(readable.pop_front());
      item.packet = readable_packet.pop_front();
    end
  endfunction

  function void push_release(int packet);
    rbc_update_item item;
    item = push_update(packet_generation[packet], packet_ring[packet], packet_slot[packet], packet_length[packet]);
    item.packet = packet;
  endfunction

  // random mix over a small set of lines, so that requests meet
  function void mix_step();
    if (ingress_queue.size() < 2) begin
      int draw;
      draw = random.below(100);
      if (draw < 6) begin
        bit [63:0] value;
        value = random.next64();
        if (!mix_through)
          value[4] = 0;
        void'(push_config(12'(random.chance(50) ? 0 : 32) + 12'(random.below(4)), 1, value));
      end
      else if (draw < 9)
        void'(push_config(12'h080 + 12'(random.below(12)), 0, 0));
      else if (draw < 85)
        void'(push_line(hot[random.below(hot.size())]));
      else
        void'(push_line(make_address(random.below(2), 5'(random.below(32)), 16'(random.below(64)),
                                     8'(random.below(256)))));
    end
    if (read_queue.size() < 2 && random.chance(70)) begin
      if (written.size() > 0 && random.chance(60))
        void'(push_read(written[random.below(written.size())]));
      else
        void'(push_read(hot[random.below(hot.size())]));
    end
    if (update_queue.size() < 2 && random.chance(8)) begin
      line_address_t address;
      int count;
      address = hot[random.below(hot.size())];
      count = random.chance(20) ? random.range(257, 511) : random.range(0, 256);
      void'(push_update(address[29], address[28:24], address[23:8], count));
    end
  endfunction

  // test helpers, called at the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function int items_waiting();
    return ingress_queue.size() + read_queue.size() + update_queue.size() + (ingress_offer != null) +
           (read_offer != null) + (update_offer != null);
  endfunction

  task automatic wait_idle(int quiet = 40, int limit = 10000);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (items_waiting() == 0 && model.pending_reads() == 0 && model.pending_configs() == 0 &&
          cycle - last_activity >= quiet && cycle - model.last_zero_credit >= quiet &&
          cycle - releases_busy_until >= quiet + 16)
        break;
      if (cycle - start > limit) begin
        model.report($sformatf("block not idle after %0d cycles: %0d items waiting, %0d reads and %0d configuration responses outstanding, credits %0d, receiver holds %0d",
                               limit, items_waiting(), model.pending_reads(), model.pending_configs(), model.credits,
                               receiver_occupied));
        break;
      end
    end
  endtask

  task automatic wait_answered(rbc_read_item item, int limit = 5000);
    longint start;
    start = cycle;
    while (!item.answered) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.report($sformatf("read of %s not answered after %0d cycles", address_text(item.address), limit));
        break;
      end
    end
  endtask

  task automatic config_write(bit [11:0] index, bit [63:0] value);
    void'(push_config(index, 1, value));
  endtask

  task automatic config_read(bit [11:0] index);
    void'(push_config(index, 0, 0));
  endtask

  // counters of a settled block
  task automatic check_counters();
    wait_idle(SETTLE_CYCLES + 8);
    for (int number = 0; number < COUNTERS; number++)
      config_read(12'h080 + number);
    wait_idle(4);
  endtask

  task automatic set_ring(bit [4:0] ring, bit [39:0] base, bit [3:0] size, bit through);
    config_write(RING_BASE_INDEX + ring, {24'd0, base});
    config_write(RING_CONTROL_INDEX + ring, {59'd0, through, size});
  endtask

  task automatic apply_reset(int low_cycles, bit receiver_too = 0, int receiver_offset = 0);
    @(negedge clk);
    rst_n = 0;
    if (receiver_too)
      receiver_reset = 1;
    for (int count = 0; count < low_cycles; count++) begin
      if (receiver_too && receiver_offset < 0 && count == low_cycles + receiver_offset)
        receiver_reset = 0;
      @(negedge clk);
    end
    rst_n = 1;
    if (receiver_too && receiver_offset == 0)
      receiver_reset = 0;
    if (receiver_too && receiver_offset > 0) begin
      repeat (receiver_offset) @(negedge clk);
      receiver_reset = 0;
    end
  endtask

  // lines that share one bank and set
  function line_address_t line_in(bit [1:0] bank, bit [5:0] set, bit [4:0] ring, bit [15:0] slot,
                                  bit generation = 0);
    return address_in(bank, set, generation, ring, slot);
  endfunction

  // a line at offset 0 to 3 of its slot, so that its update launches at most four invalidates
  function line_address_t low_line(bit [1:0] bank, bit [4:0] ring, bit [15:0] slot, bit generation = 0);
    return make_address(generation, ring, slot, {6'd0, bank ^ slot[1:0] ^ ring[1:0]});
  endfunction

  function line_address_t low_line_in(bit [1:0] bank, bit [5:0] set, bit [4:0] ring, bit [7:0] slot_high);
    bit [15:0] slot;
    slot = {slot_high, set ^ {1'b0, ring}, 2'b00};
    return low_line(bank, ring, slot);
  endfunction

  // read back every line written
  task automatic sweep_reads();
    foreach (written[i])
      void'(push_read(written[i]));
    wait_idle();
  endtask

  task automatic final_checks();
    rbc_line line;
    drain_period = 1;
    read_ready_percent = 100;
    config_ready_percent = 100;
    traffic_on = 0;
    traffic_reading = 0;
    mix_on = 0;
    wait_idle();
    if (model.unsent_through_lines() > 0) begin
      line = model.first_unsent_through();
      model.report($sformatf("%0d write-through lines never sent on the writeback port, first write %0d (%s)",
                             model.unsent_through_lines(), line.id, address_text(line.address)));
    end
  endtask

  function void finish_run();
    if (model.errors == 0) begin
      $display("run %s seed %0d: %0d cycles, %0d lines, %0d reads (%0d hits, %0d misses, %0d errors), %0d updates, %0d writebacks, %0d configuration packets",
               test_name, seed, cycle, lines_accepted, reads_accepted, model.hits, model.misses,
               model.error_responses, updates_accepted, writebacks_seen, configs_accepted);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %s", model.first_error);
    $finish;
  endfunction

  function void clear_window();
    window_lines = 0;
    window_reads = 0;
    window_update_stalls = 0;
    window_writebacks = 0;
    window_ingress_stalls = 0;
    window_read_stalls = 0;
    window_read_idle = 0;
    window_ingress_stalls_by_bank = '{default: 0};
    window_longest_update_stall = 0;
    update_stall_run = 0;
    window_start = cycle;
    window_active = 1;
  endfunction

  // sustained workload and its figures
  task automatic run_workload();
    int worst;
    longint window_cycles;
    ring_slots = 16;
    traffic_lag = 64;
    traffic_on = 1;
    traffic_reading = 1;
    while (!traffic_read_started)
      @(negedge clk);
    wait_cycles(1000);

    clear_window();
    wait_cycles(4000);
    window_active = 0;
    window_cycles = cycle - window_start;

    traffic_on = 0;
    wait_idle();
    traffic_reading = 0;
    $display("workload: %0d lines written, %0d read, %0d writebacks, %0d update stalls in a window of %0d cycles",
             window_lines, window_reads, window_writebacks, window_update_stalls, window_cycles);
    $display("workload: ingress ready low for %0d offered cycles, read request ready low for %0d, no read offered in %0d",
             window_ingress_stalls, window_read_stalls, window_read_idle);
    $display("workload: ingress stalls by bank of the offered line %0d %0d %0d %0d, longest update stall %0d cycles",
             window_ingress_stalls_by_bank[0], window_ingress_stalls_by_bank[1], window_ingress_stalls_by_bank[2],
             window_ingress_stalls_by_bank[3], window_longest_update_stall);
    measure_latency(0, worst);
    check_counters();
    final_checks();
    $display("FIGURE write_lines_per_kilocycle %0d", window_lines * 1000 / window_cycles);
    $display("FIGURE read_lines_per_kilocycle %0d", window_reads * 1000 / window_cycles);
    $display("FIGURE consumer_update_stall_cycles %0d", window_update_stalls);
    $display("FIGURE read_hit_latency_cycles %0d", worst);
  endtask

  // lone read hits, worst bank
  function automatic int measure_latency_worst();
    int worst;
    worst = 0;
    foreach (latency_worst[b])
      if (latency_worst[b] > worst)
        worst = latency_worst[b];
    return worst;
  endfunction

  task automatic measure_latency(input int lines_per_bank, output int worst);
    rbc_ingress_item lines[$];
    foreach (latency_worst[b])
      latency_worst[b] = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k <= lines_per_bank; k++)
        lines.push_back(push_line(line_in(bank, 6'(3 + 17 * k), 5'(27 + k), 16'(900 + 3 * bank + k))));
    wait_idle();
    foreach (lines[i]) begin
      rbc_read_item read;
      int latency;
      read = push_read_of(lines[i]);
      wait_answered(read);
      wait_idle(8);
      latency = int'(read.first_valid - read.accepted);
      $display("read-hit latency at bank %0d: %0d cycles (%s)", bank_of(lines[i].address), latency,
               address_text(lines[i].address));
      if (latency > latency_worst[bank_of(lines[i].address)])
        latency_worst[bank_of(lines[i].address)] = latency;
    end
    worst = measure_latency_worst();
  endtask

  task automatic run_latency();
    int worst;
    set_ring(5'd28, 40'h00_1000_0000, 4'd8, 1'b1);
    wait_idle();
    measure_latency(2, worst);
    for (int bank = 0; bank < 4; bank++) begin
      rbc_read_item read;
      read = push_read(line_in(bank, 6'(50 + bank), 5'd9, 16'd4000), STATUS_MISS);
      wait_answered(read);
      wait_idle(8);
      $display("read-miss latency at bank %0d: %0d cycles", bank, read.first_valid - read.accepted);
    end
    $display("FIGURE read_hit_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      model.report($sformatf("read-hit latency %0d cycles, above the specification's %0d", worst, LATENCY_LIMIT));
    check_counters();
    final_checks();
  endtask

  // fill a set with fresh dirty lines
  task automatic fill_set(bit [1:0] bank, bit [5:0] set, bit [4:0] ring, int first_slot, int count,
                          ref rbc_ingress_item lines[$]);
    for (int k = 0; k < count; k++)
      lines.push_back(push_line(line_in(bank, set, ring, 16'(first_slot + k))));
  endtask

  task automatic run_ordering();
    rbc_ingress_item lines[$];
    rbc_ingress_item line;
    rbc_ingress_item older;
    rbc_read_item read;
    rbc_update_item update;
    line_address_t address;

    // a write waits for an older release of its line, in empty sets before the cases below
    release_then_write(3, 1);

    // a read must not pass its line waiting for a write credit of a busy bank
    address = line_in(2'd3, 6'd7, 5'd9, 16'd40);
    older = push_line(address);
    wait_idle();
    for (int k = 0; k < 20; k++)
      void'(push_line(line_in(2'd3, 6'(20 + k), 5'd10, 16'(k))));
    line = push_line(address);
    void'(push_read_of(line, 0, line, 1));
    void'(push_read_of(line, 0, line, 2));
    void'(push_read_of(line, 0, line, 3));
    wait_idle();

    check_counters();

    // the same with bank 3 held up by an eviction that has no writeback credit
    drain_period = 0;
    wait_cycles(40);
    lines.delete();
    for (int bank = 0; bank < 3; bank++)
      for (int group = 0; group < 2; group++)
        fill_set(bank, 6'(30 + group), 5'd11, 100 * bank + 10 * group, 7, lines);
    wait_cycles(300);
    lines.delete();
    fill_set(2'd3, 6'd30, 5'd11, 400, 6, lines);
    line = push_line(address);
    void'(push_read_of(line, 0, line, 1));
    foreach (lines[i])
      void'(push_read(lines[i].address, -1, 0, line, 2 + i));
    wait_cycles(300);
    if (model.credits != 0)
      $display("note: %0d writeback credits left while the receiver is stopped", model.credits);
    drain_period = 1;
    wait_idle();

    // release against a refill after wraparound (ring 12 treated as 4 slots)
    lines.delete();
    for (int offset = 0; offset < 24; offset++)
      lines.push_back(push_line(make_address(1'b0, 5'd12, 16'd2, offset[7:0])));
    wait_idle();
    foreach (lines[i])
      void'(push_read_of(lines[i]));
    wait_idle();
    update = push_update(1'b0, 5'd12, 16'd2, 24, cycle + 4);
    // at one edge the update is the older, so the line survives
    line = push_line(make_address(1'b0, 5'd12, 16'd2, 8'd5), cycle + 4);
    void'(push_read(line.address, -1, 0, line, 1));
    lines.delete();
    for (int offset = 0; offset < 24; offset++)
      lines.push_back(push_line(make_address(1'b1, 5'd12, 16'd2, offset[7:0]), 0, update, 1));
    foreach (lines[i])
      void'(push_read_of(lines[i], 0, lines[i], 1));
    wait_idle();
    $display("ordering: release at %0d, same-slot line at %0d", update.accepted, line.accepted);

    check_counters();

    // a late release of generation 0 leaves the refill alone
    update = push_update(1'b0, 5'd12, 16'd2, 256);
    foreach (lines[i])
      void'(push_read_of(lines[i], 0, update, i % 3));
    wait_idle();

    check_counters();

    // release of generation 1, then the next wrap refills generation 0 right behind it
    update = push_update(1'b1, 5'd12, 16'd2, 256);
    lines.delete();
    for (int offset = 0; offset < 24; offset++)
      lines.push_back(push_line(make_address(1'b0, 5'd12, 16'd2, offset[7:0]), 0, update, offset == 0 ? 0 : 1));
    line = push_line(make_address(1'b0, 5'd12, 16'd2, 8'd255), 0, update, 0);
    lines.push_back(line);
    foreach (lines[i])
      void'(push_read_of(lines[i], 0, lines[i], 1));
    wait_idle();
    update = push_update(1'b1, 5'd12, 16'd2, 256);
    line = push_line(make_address(1'b1, 5'd12, 16'd2, 8'd255), 0, update, 1);
    void'(push_read_of(line, 0, line, 1));
    wait_idle();

    check_counters();

    // partial-tag twins, read right behind the replayed write
    for (int trial = 0; trial < 8; trial++) begin
      bit [1:0] bank;
      bit [5:0] set;
      bit [15:0] slot;
      bit [15:0] twins[5];
      rbc_ingress_item first;
      bank = trial % 4;
      set = 6'(40 + trial);
      slot = 16'(7 * trial + 1);
      twins = '{slot, slot ^ 16'h1100, slot ^ 16'h2200, slot ^ 16'h4400, slot ^ 16'h8800};
      foreach (twins[k])
        if (partial_tag_of(line_in(bank, set, 5'd14, twins[k])) != partial_tag_of(line_in(bank, set, 5'd14, slot)))
          model.report("testbench: partial-tag twins differ");
      first = push_line(line_in(bank, set, 5'd14, twins[0]));
      wait_idle();
      line = push_line(line_in(bank, set, 5'd14, twins[1]), cycle + 4);
      void'(push_read_of(line, cycle + 4));
      void'(push_read_of(line, 0, line, 1));
      void'(push_read_of(first, 0, line, 2));
      void'(push_read_of(line, 0, line, 3));
      wait_idle();
      // overwrites in place, back to back
      older = push_line(line_in(bank, set, 5'd14, twins[1]));
      line = push_line(line_in(bank, set, 5'd14, twins[1]));
      void'(push_read(older.address, -1, 0, older, 1));
      void'(push_read_of(line, 0, line, 1));
      wait_idle();
      // four ways with one partial tag, then a fifth that must evict
      lines.delete();
      for (int k = 2; k < 5; k++) begin
        lines.push_back(push_line(line_in(bank, set, 5'd14, twins[k])));
        void'(push_read_of(lines[lines.size() - 1], 0, lines[lines.size() - 1], 1));
      end
      line = push_line(line_in(bank, set, 5'd14, twins[0]));
      void'(push_read_of(line, 0, line, 1));
      wait_idle();
    end

    check_counters();

    // a write and a release of one line meet in a bank kept busy with writes
    for (int trial = 0; trial < 4; trial++) begin
      bit [1:0] bank;
      line_address_t survivor;
      line_address_t victim;
      rbc_ingress_item victim_line;
      bank = trial;
      survivor = low_line(bank, 5'd16, 16'(200 + trial));
      victim = low_line(bank, 5'd18, 16'(400 + trial));
      void'(push_line(survivor));
      wait_idle();
      for (int k = 0; k < 12; k++)
        void'(push_line(line_in(bank, 6'(k), 5'd17, 16'(300 + 16 * trial + k))));
      // update older than the write
      update = push_update(survivor[29], survivor[28:24], survivor[23:8], int'(survivor[7:0]) + 1);
      line = push_line(survivor, 0, update, 1);
      void'(push_read_of(line, 0, line, 1));
      // write older than the update
      victim_line = push_line(victim);
      void'(push_update(victim[29], victim[28:24], victim[23:8], int'(victim[7:0]) + 1, 0, victim_line, 1));
      void'(push_read(victim, -1, 0, victim_line, 3));
      wait_idle();
      void'(push_read_of(line));
      wait_idle();
    end

    check_counters();

    // a line and then its update at every spacing, and the other way round
    // each line has a set to itself, so that a line the release missed stays and shows in COUNTER[4]
    for (int trial = 0; trial < 32; trial++) begin
      bit [1:0] bank;
      bank = trial % 4;
      if (trial >= 16)
        for (int k = 0; k < 6; k++)
          void'(push_line(line_in(bank, 6'(k + 8 * (trial % 2)), 5'd23, 16'(700 + 8 * trial + k))));
      address = low_line_in(bank, 6'(48 + (trial / 4) % 8), 5'd19, 8'(trial));
      line = push_line(address);
      update = push_update(address[29], address[28:24], address[23:8], int'(address[7:0]) + 1, 0, line,
                           1 + (trial % 16) / 2);
      void'(push_read(address, -1, 0, update, 1 + trial % 3));
      wait_idle();
    end
    for (int trial = 0; trial < 8; trial++) begin
      address = line_in(2'(trial % 4), 6'(58 + trial / 4), 5'd21, 16'(520 + trial));
      update = push_update(address[29], address[28:24], address[23:8], 256, cycle + 3);
      line = push_line(address, trial == 0 ? cycle + 3 : 0, trial == 0 ? null : update, trial);
      void'(push_read_of(line, 0, line, 1));
    end
    wait_idle();

    check_counters();

    // a line waits behind an update of its slot, and a second update of the slot must release it
    for (int trial = 0; trial < 6; trial++) begin
      rbc_update_item first;
      bit [1:0] bank;
      bit [5:0] set;
      bit [15:0] slot;
      bank = 2'(trial);
      set = 6'(24 + trial);
      slot = 16'(800 + trial);
      first = push_update(1'b0, 5'd20, slot, trial < 3 ? 256 : 64);
      address = make_address(1'b0, 5'd20, slot, offset_for(bank, set, 1'b0, 5'd20, slot));
      line = push_line(address, 0, first, 1 + trial % 3);
      void'(push_update(1'b0, 5'd20, slot, 256, 0, line, 1 + trial % 2));
      wait_idle();
      check_counters();
      // eight new lines displace every line of the set, so a line that the update missed is sent
      // long after its release
      wait_cycles(RELEASE_WRITEBACK_WINDOW);
      lines.delete();
      fill_set(bank, set, 5'd21, 900 + 8 * trial, 8, lines);
      wait_idle();
    end

    // back-to-back writes of one line, then an update and a refill
    for (int trial = 0; trial < 4; trial++) begin
      address = line_in(2'(trial), 6'(62 + trial / 2), 5'd22, 16'(540 + trial));
      for (int k = 0; k < 4; k++)
        line = push_line(address);
      void'(push_read_of(line, 0, line, 1));
      wait_idle();
      void'(push_read_of(line));
      wait_idle();
      update = push_update(address[29], address[28:24], address[23:8], 256);
      void'(push_read(address, -1, 0, update, 1));
      line = push_line(address, 0, update, 2);
      void'(push_read_of(line, 0, line, 1));
      wait_idle();
    end

    check_counters();

    // two reads of one line around a new write
    address = line_in(2'd1, 6'd60, 5'd15, 16'd77);
    older = push_line(address);
    wait_idle();
    read = push_read(address);
    line = push_line(address, 0, read, 0);
    void'(push_read(address, -1, 0, read, 1));
    void'(push_read(address, -1, 0, line, 0));
    void'(push_read(address, -1, 0, line, 1));
    wait_idle();

    sweep_reads();
    check_counters();
    final_checks();
  endtask

  // bit 0 picks the pair and bits 1 and 2 the way in the first and second pair, and a touch
  // points the bits on the way's path away from it
  function automatic bit [2:0] plru_touch(bit [2:0] tree, int way);
    tree[0] = way < 2;
    if (way < 2)
      tree[1] = way == 0;
    else
      tree[2] = way == 2;
    return tree;
  endfunction

  function automatic int plru_victim(bit [2:0] tree);
    return tree[0] ? 2 + int'(tree[2]) : int'(tree[1]);
  endfunction

  function automatic bit sent(rbc_ingress_item line);
    if (!model.by_id.exists(line.id)) begin
      model.report($sformatf("testbench: write %0d of %s was never taken", line.id, address_text(line.address)));
      return 0;
    end
    return model.by_id[line.id].written_back >= 0;
  endfunction

  // a set that no request has touched since reset, driven one settled step at a time
  task automatic check_replacement(bit [1:0] bank, bit [5:0] set, bit [4:0] ring, int first_slot, int steps);
    rbc_ingress_item way_line[4];
    bit was_sent[4];
    bit [2:0] tree;
    int next_slot;
    tree = 0;
    next_slot = first_slot;
    foreach (way_line[w])
      way_line[w] = null;
    for (int step = 0; step < steps; step++) begin
      int draw;
      int held[$];
      int way;
      held.delete();
      foreach (way_line[w])
        if (way_line[w] != null)
          held.push_back(w);
      draw = random.below(10);
      if (held.size() == 0 || draw < 4) begin
        rbc_ingress_item victim;
        rbc_ingress_item line;
        way = -1;
        for (int w = 3; w >= 0; w--)
          if (way_line[w] == null)
            way = w;
        if (way < 0)
          way = plru_victim(tree);
        victim = way_line[way];
        foreach (way_line[w])
          was_sent[w] = way_line[w] == null ? 1'b1 : sent(way_line[w]);
        line = push_line(line_in(bank, set, ring, 16'(next_slot)));
        next_slot++;
        wait_idle();
        if (victim != null)
          if (!sent(victim))
            model.report($sformatf("allocation of %s should have evicted way %0d (%s) by the pseudo-LRU bits %03b",
                                   address_text(line.address), way, address_text(victim.address), tree));
        foreach (way_line[w])
          if (w != way && !was_sent[w])
            if (sent(way_line[w]))
              model.report($sformatf("allocation of %s evicted %s, not the pseudo-LRU victim in way %0d",
                                     address_text(line.address), address_text(way_line[w].address), way));
        way_line[way] = line;
        tree = plru_touch(tree, way);
      end else begin
        way = held[random.below(held.size())];
        if (draw < 7) begin
          void'(push_read_of(way_line[way]));
          tree = plru_touch(tree, way);
        end else if (draw < 9) begin
          // an overwrite moves to the lowest invalid way while the set has one
          int target;
          target = way;
          for (int w = 3; w >= 0; w--)
            if (way_line[w] == null)
              target = w;
          way_line[target] = push_line(way_line[way].address);
          if (target != way)
            way_line[way] = null;
          tree = plru_touch(tree, target);
        end else begin
          line_address_t address;
          address = way_line[way].address;
          void'(push_update(address[29], address[28:24], address[23:8], int'(address[7:0]) + 1));
          way_line[way] = null;
        end
        wait_idle(12);
      end
    end
  endtask

  task automatic run_evictions();
    rbc_ingress_item lines[$];
    rbc_ingress_item line;
    int clean_evictions;
    int releases;

    // 32 rings from slot 0 with one-line packets, 512 lines and no eviction
    for (int slot = 0; slot < 16; slot++)
      for (int ring = 0; ring < 32; ring++)
        lines.push_back(push_line(make_address(1'b0, ring[4:0], slot[15:0], 8'd0)));
    wait_idle();
    model.set_counter(COUNT_CLEAN_EVICTION, 0);
    model.set_counter(COUNT_RELEASE, 0);
    check_counters();
    if (writebacks_seen != 0)
      model.report($sformatf("%0d writebacks while 32 rings fill slots 0 to 15", writebacks_seen));
    foreach (lines[i])
      void'(push_read_of(lines[i]));
    wait_idle();
    for (int slot = 0; slot < 16; slot++)
      for (int ring = 0; ring < 32; ring++)
        void'(push_update(1'b0, ring[4:0], slot[15:0], 1));
    wait_idle();
    model.set_counter(COUNT_CLEAN_EVICTION, 0);
    model.set_counter(COUNT_RELEASE, 512);
    check_counters();

    // replacement order of the tree pseudo-LRU, seen through the line that each eviction sends
    check_replacement(2'd0, 6'd34, 5'd9, 3000, 40);
    check_replacement(2'd3, 6'd35, 5'd10, 3100, 40);
    check_counters();

    // dirty and clean victims
    releases = int'(model.counter_value(COUNT_RELEASE));
    lines.delete();
    fill_set(2'd1, 6'd40, 5'd3, 0, 8, lines);
    set_ring(5'd4, 40'h12_3456_7000, 4'd6, 1'b1);
    wait_idle();
    fill_set(2'd2, 6'd41, 5'd4, 0, 8, lines);
    clean_evictions = 4;
    wait_idle();
    model.set_counter(COUNT_CLEAN_EVICTION, clean_evictions);
    model.set_counter(COUNT_RELEASE, releases);
    check_counters();

    // an eviction waits for a writeback credit, and reads of its line hit in the meantime
    drain_period = 0;
    wait_cycles(20);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(50 + bank), 5'd5, 10 * bank, 10, lines);
    wait_cycles(200);
    $display("evictions: %0d writebacks sent, %0d credits left, receiver holds %0d", writebacks_seen, model.credits,
             receiver_occupied);
    if (model.credits != 0)
      model.report($sformatf("%0d credits unused while evictions wait", model.credits));
    foreach (lines[i])
      void'(push_read(lines[i].address));
    set_ring(5'd6, 40'h00_0000_8000, 4'd8, 1'b1);
    line = push_line(line_in(2'd0, 6'd20, 5'd6, 16'd3));
    void'(push_read_of(line, 0, line, 1));
    wait_cycles(300);
    foreach (lines[i])
      void'(push_read(lines[i].address));
    drain_period = 3;
    wait_idle();
    drain_period = 1;
    check_counters();

    // a line waits in its bank for an eviction while its update arrives, and the release must
    // wait for the line rather than find its set without it
    drain_period = 0;
    wait_cycles(20);
    lines.delete();
    for (int bank = 0; bank < 3; bank++)
      fill_set(bank, 6'(60 + bank), 5'd24, 30 * bank, 10, lines);
    wait_cycles(200);
    fill_set(2'd3, 6'd60, 5'd24, 200, 4, lines);
    fill_set(2'd3, 6'd61, 5'd24, 210, 4, lines);
    wait_cycles(60);
    void'(push_line(line_in(2'd3, 6'd60, 5'd25, 16'd300)));
    wait_cycles(30);
    line = push_line(low_line_in(2'd3, 6'd61, 5'd25, 8'd31));
    wait_cycles(30);
    void'(push_update(line.address[29], line.address[28:24], line.address[23:8], int'(line.address[7:0]) + 1));
    wait_cycles(60);
    drain_period = 1;
    wait_cycles(300);
    fill_set(2'd3, 6'd61, 5'd26, 400, 4, lines);
    wait_idle();
    check_counters();

    // an eviction racing an older read of its victim
    for (int trial = 0; trial < 12; trial++) begin
      bit [1:0] bank;
      bit [5:0] set;
      rbc_read_item read;
      bank = trial % 4;
      set = 6'(16 + trial);
      lines.delete();
      fill_set(bank, set, 5'd7, 20 * trial, 4, lines);
      wait_idle();
      read = push_read_of(lines[trial % 4]);
      void'(push_read(lines[(trial + 2) % 4].address, -1, 0, read, 1));
      for (int k = 0; k < 3; k++)
        void'(push_line(line_in(bank, set, 5'd8, 16'(20 * trial + k)), 0, read, 1 + trial / 4 + k));
      void'(push_read(lines[(trial + 1) % 4].address, -1, 0, read, 1 + trial / 4));
      wait_idle();
    end

    sweep_reads();
    model.forget_counter(COUNT_CLEAN_EVICTION);
    check_counters();
    final_checks();
  endtask

  // error injection, one case per bank and set
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  int expect_lost = 0;
  int expect_clean = 0;

  function automatic bit [63:0] inject_value(bit [1:0] bank, bit [1:0] target, int first, int second,
                                             bit double_bit);
    bit [63:0] value;
    value = 0;
    value[0] = 1;
    value[2:1] = bank;
    value[4:3] = target;
    value[13:5] = first[8:0];
    value[22:14] = second[8:0];
    value[23] = double_bit;
    return value;
  endfunction

  task automatic arm_injection(bit [1:0] bank, bit [1:0] target, int first, int second, bit double_bit);
    wait_idle(SETTLE_CYCLES + 8);
    config_write(INJECT_INDEX, inject_value(bank, target, first, second, double_bit));
    wait_idle(SETTLE_CYCLES + 8);
  endtask

  task automatic injected_line(line_address_t address, bit [1:0] target, int first, int second, bit double_bit,
                               output rbc_ingress_item line);
    arm_injection(bank_of(address), target, first, second, double_bit);
    line = push_line(address);
    wait_idle(SETTLE_CYCLES + 8);
    model.inject[0] = 0;
    config_read(INJECT_INDEX);
    wait_idle(4);
  endtask

  task automatic expect_read(line_address_t address, int status, line_t data, bit data_given = 1);
    rbc_read_item read;
    read = push_read(address, status);
    read.expect_data = data;
    read.expect_data_given = data_given;
    wait_answered(read);
    wait_idle(8);
  endtask

  function automatic line_t bit_mask(int first, int second = -1);
    line_t mask;
    mask = 0;
    mask[first] = 1;
    if (second >= 0)
      mask[second] = 1;
    return mask;
  endfunction

  // an injection without settling, for the bit sweeps
  task automatic quick_injection(line_address_t address, bit [1:0] target, int first, int second,
                                 output rbc_ingress_item line);
    rbc_ingress_item arm;
    arm = push_config(INJECT_INDEX, 1, inject_value(bank_of(address), target, first, second, 1'b1));
    while (!arm.answered)
      @(negedge clk);
    line = push_line(address);
    while (line.accepted < 0)
      @(negedge clk);
    wait_cycles(16);
  endtask

  // sets that the single cases leave alone, at most four sweep lines each
  function automatic line_address_t sweep_line(int number);
    int sets[$];
    for (int set = 0; set < 9; set++)
      sets.push_back(set);
    for (int set = 29; set < 64; set++)
      sets.push_back(set);
    return line_in(2'(number % 4), 6'(sets[(number / 4) % sets.size()]), 5'd1, 16'(2000 + number));
  endfunction

  task automatic sweep_injections();
    rbc_ingress_item line;
    rbc_read_item read;
    line_t mask;
    int number;

    // two bits of the tag word make the dirty line lost, so a dropped flip leaves it readable
    for (int bit_number = 0; bit_number < 28; bit_number++) begin
      quick_injection(sweep_line(bit_number), TARGET_TAG, bit_number, (bit_number + 1) % 28, line);
      model.mark_lost(line.id, cycle + 1);
      model.flag_lost(line.address, cycle + 1);
      read = push_read(line.address, STATUS_ERROR);
      read.expect_data = 0;
      read.expect_data_given = 1;
      expect_lost += 1;
    end
    wait_idle();
    config_write(ERROR_CLEAR_INDEX, 64'd1);
    wait_idle();

    // two bits of one data or check word are detected and read back as stored
    number = 28;
    for (int bit_number = 0; bit_number < 512 + 64; bit_number++) begin
      bit check_target;
      int first;
      check_target = bit_number >= 512;
      first = check_target ? bit_number - 512 : bit_number;
      quick_injection(sweep_line(number), check_target ? TARGET_CHECK : TARGET_DATA, first, first ^ 1, line);
      mask = check_target ? '0 : bit_mask(first, first ^ 1);
      model.mark_uncorrectable(line.id, mask);
      read = push_read(line.address, STATUS_ERROR);
      read.expect_data = line.data ^ mask;
      read.expect_data_given = 1;
      expect_uncorrectable += 1;
      number++;
    end
    wait_idle();

    // bit numbers just beyond the tag and check words invert nothing
    quick_injection(sweep_line(number), TARGET_TAG, 28, 27, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;
    quick_injection(sweep_line(number + 1), TARGET_CHECK, 64, 63, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;
  endtask

  // bank and set pairs that the reset sweeps below leave to the single-bit sweep
  function automatic line_address_t single_line(int number);
    int pair;
    int set;
    pair = number % 164;
    if (pair < 128) begin
      set = pair / 2;
      return line_in(2'((set + 2 + pair % 2) % 4), 6'(set), 5'd1, 16'(5000 + number));
    end
    set = pair - 100;
    return line_in(2'((set + 1) % 4), 6'(set), 5'd1, 16'(5000 + number));
  endfunction

  task automatic reset_sweeps();
    rbc_ingress_item line;
    rbc_read_item read;
    line_t data;

    // a lost dirty line in every set
    for (int set = 0; set < 64; set++) begin
      quick_injection(line_in(2'(set % 4), 6'(set), 5'd1, 16'(3000 + set)), TARGET_TAG, set % 28, (set + 1) % 28,
                      line);
      model.mark_lost(line.id, cycle + 1);
      model.flag_lost(line.address, cycle + 1);
      read = push_read(line.address, STATUS_ERROR);
      read.expect_data = 0;
      read.expect_data_given = 1;
      read = push_read(line_in(2'(set % 4), 6'(set), 5'd1, 16'(3100 + set)), STATUS_ERROR);
      read.expect_data = 0;
      read.expect_data_given = 1;
      expect_lost += 1;
    end
    wait_idle();
    config_write(ERROR_CLEAR_INDEX, 64'd1);
    wait_idle();

    // one tag bit in each of the four ways, counted by the four reads
    for (int bit_number = 0; bit_number < 28; bit_number++) begin
      rbc_ingress_item lines[4];
      for (int way = 0; way < 4; way++)
        quick_injection(line_in(2'((bit_number + 1) % 4), 6'(bit_number), 5'd1, 16'(4000 + 4 * bit_number + way)),
                        TARGET_TAG, bit_number, bit_number, lines[way]);
      for (int way = 0; way < 4; way++) begin
        read = push_read(lines[way].address, STATUS_HIT);
        read.expect_data = lines[way].data;
        read.expect_data_given = 1;
      end
      expect_corrected += 4;
    end
    wait_idle();

    // one data or check bit, stored from both write-queue entries
    for (int bit_number = 0; bit_number < 512 + 64; bit_number++) begin
      bit check_target;
      int first;
      check_target = bit_number >= 512;
      first = check_target ? bit_number - 512 : bit_number;
      for (int pass = 0; pass < 2; pass++) begin
        quick_injection(single_line(bit_number), check_target ? TARGET_CHECK : TARGET_DATA, first, first, line);
        read = push_read(line.address, STATUS_HIT);
        read.expect_data = line.data;
        read.expect_data_given = 1;
        wait_answered(read);
        expect_corrected += 1;
      end
    end
    wait_idle();
  endtask

  task automatic run_errors();
    rbc_ingress_item line;
    rbc_ingress_item line2;
    rbc_ingress_item lines[$];
    rbc_read_item read;
    line_address_t address;
    line_address_t empty;

    set_ring(5'd2, 40'h05_0000_0000, 4'd8, 1'b1);
    wait_idle();
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_lost = 0;
    expect_clean = 0;

    // one data bit
    injected_line(line_in(2'd0, 6'd9, 5'd1, 16'd1), TARGET_DATA, 64 * 3 + 17, 0, 0, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 2;

    // two data bits in one word
    injected_line(line_in(2'd1, 6'd10, 5'd1, 16'd2), TARGET_DATA, 64 * 5 + 3, 64 * 5 + 40, 1, line);
    model.mark_uncorrectable(line.id, bit_mask(64 * 5 + 3, 64 * 5 + 40));
    expect_read(line.address, STATUS_ERROR, line.data ^ bit_mask(64 * 5 + 3, 64 * 5 + 40));
    expect_uncorrectable += 1;
    // its eviction sends it with writeback_error, then a read misses
    lines.delete();
    fill_set(2'd1, 6'd10, 5'd1, 100, 7, lines);
    wait_idle();
    expect_uncorrectable += 1;
    if (model.by_id[line.id].written_back < 0)
      model.report("line with an uncorrectable error not sent after four allocations in its set");
    expect_read(line.address, STATUS_MISS, 0);

    // two data bits in different words
    injected_line(line_in(2'd2, 6'd11, 5'd1, 16'd3), TARGET_DATA, 64 * 1 + 5, 64 * 6 + 9, 1, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;

    // one and two check bits
    injected_line(line_in(2'd3, 6'd12, 5'd1, 16'd4), TARGET_CHECK, 8 * 2 + 3, 0, 0, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;
    injected_line(line_in(2'd0, 6'd13, 5'd1, 16'd5), TARGET_CHECK, 8 * 4 + 1, 8 * 4 + 6, 1, line);
    model.mark_uncorrectable(line.id, 0);
    expect_read(line.address, STATUS_ERROR, line.data);
    expect_uncorrectable += 1;
    injected_line(line_in(2'd1, 6'd14, 5'd1, 16'd6), TARGET_CHECK, 8 * 1 + 2, 8 * 7 + 5, 1, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;

    // one tag bit, corrected at every lookup
    injected_line(line_in(2'd2, 6'd15, 5'd1, 16'd7), TARGET_TAG, 13, 0, 0, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 2;

    // two tag bits of a dirty line
    address = line_in(2'd3, 6'd16, 5'd1, 16'd8);
    empty = line_in(2'd3, 6'd16, 5'd1, 16'd9);
    injected_line(address, TARGET_TAG, 3, 17, 1, line);
    model.mark_lost(line.id, cycle + 1);
    model.flag_lost(address, cycle + 1);
    expect_read(address, STATUS_ERROR, 0);
    expect_lost += 1;
    expect_read(empty, STATUS_ERROR, 0);
    line2 = push_line(line_in(2'd3, 6'd16, 5'd1, 16'd10));
    wait_idle();
    expect_read(line2.address, STATUS_HIT, line2.data);
    expect_read(empty, STATUS_ERROR, 0);
    config_write(ERROR_CLEAR_INDEX, 64'd1);
    wait_idle();
    expect_read(empty, STATUS_MISS, 0);
    expect_read(address, STATUS_MISS, 0);

    // two tag bits of a clean line
    injected_line(line_in(2'd0, 6'd17, 5'd2, 16'd11), TARGET_TAG, 0, 21, 1, line);
    model.mark_lost(line.id, cycle + 1);
    expect_read(line.address, STATUS_MISS, 0);
    expect_lost += 1;
    expect_read(line_in(2'd0, 6'd17, 5'd2, 16'd12), STATUS_MISS, 0);

    // target none, and a bit number beyond the tag word
    injected_line(line_in(2'd1, 6'd18, 5'd1, 16'd13), TARGET_NONE, 5, 6, 1, line);
    expect_read(line.address, STATUS_HIT, line.data);
    injected_line(line_in(2'd2, 6'd19, 5'd1, 16'd14), TARGET_TAG, 40, 0, 0, line);
    expect_read(line.address, STATUS_HIT, line.data);

    // injections carried by an overwrite in place
    address = line_in(2'd3, 6'd20, 5'd1, 16'd15);
    void'(push_line(address));
    wait_idle();
    injected_line(address, TARGET_DATA, 64 * 2 + 2, 0, 0, line);
    expect_read(address, STATUS_HIT, line.data);
    expect_corrected += 1;
    // the set is filled first, since an overwrite with an invalid way at hand takes that way and its tag
    address = line_in(2'd0, 6'd21, 5'd1, 16'd16);
    void'(push_line(address));
    for (int k = 1; k < 4; k++)
      void'(push_line(line_in(2'd0, 6'd21, 5'd1, 16'(40 + k))));
    wait_idle();
    injected_line(address, TARGET_TAG, 4, 9, 1, line);
    expect_read(address, STATUS_HIT, line.data);

    // eviction of a line with one data error sends corrected data
    injected_line(line_in(2'd1, 6'd22, 5'd1, 16'd17), TARGET_DATA, 64 * 7 + 1, 0, 0, line);
    lines.delete();
    fill_set(2'd1, 6'd22, 5'd1, 200, 7, lines);
    wait_idle();
    expect_corrected += 1;
    if (model.by_id[line.id].written_back < 0)
      model.report("line with a corrected error not sent after four allocations in its set");

    // eviction of a dirty line with two tag errors
    address = line_in(2'd2, 6'd23, 5'd1, 16'd18);
    injected_line(address, TARGET_TAG, 1, 2, 1, line);
    model.mark_lost(line.id, cycle + 1);
    model.flag_lost(address, cycle + 1);
    lines.delete();
    fill_set(2'd2, 6'd23, 5'd1, 300, 7, lines);
    wait_idle();
    expect_lost += 1;
    expect_read(line_in(2'd2, 6'd23, 5'd1, 16'd19), STATUS_ERROR, 0);
    expect_read(address, STATUS_ERROR, 0);
    config_write(ERROR_CLEAR_INDEX, 64'd1);
    wait_idle();
    expect_read(address, STATUS_MISS, 0);

    // a write-through line with two data errors
    injected_line(line_in(2'd3, 6'd24, 5'd2, 16'd20), TARGET_DATA, 64 * 4 + 7, 64 * 4 + 8, 1, line);
    model.mark_uncorrectable(line.id, bit_mask(64 * 4 + 7, 64 * 4 + 8));
    expect_read(line.address, STATUS_ERROR, line.data ^ bit_mask(64 * 4 + 7, 64 * 4 + 8));
    expect_uncorrectable += 1;
    lines.delete();
    fill_set(2'd3, 6'd24, 5'd1, 400, 7, lines);
    wait_idle();
    expect_clean += 1;

    // a tag check bit, equal bit numbers, and a bit number beyond the check word
    injected_line(line_in(2'd3, 6'd25, 5'd1, 16'd21), TARGET_TAG, 24, 0, 0, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;
    injected_line(line_in(2'd1, 6'd27, 5'd1, 16'd23), TARGET_DATA, 64 * 2 + 9, 64 * 2 + 9, 1, line);
    expect_read(line.address, STATUS_HIT, line.data);
    expect_corrected += 1;
    injected_line(line_in(2'd2, 6'd28, 5'd1, 16'd24), TARGET_CHECK, 100, 0, 0, line);
    expect_read(line.address, STATUS_HIT, line.data);

    // a tag bit and a tag check bit of a dirty line
    address = line_in(2'd0, 6'd26, 5'd1, 16'd22);
    injected_line(address, TARGET_TAG, 5, 26, 1, line);
    model.mark_lost(line.id, cycle + 1);
    model.flag_lost(address, cycle + 1);
    expect_read(address, STATUS_ERROR, 0);
    expect_lost += 1;
    config_write(ERROR_CLEAR_INDEX, 64'd1);
    wait_idle();
    expect_read(address, STATUS_MISS, 0);

    // every bit of the tag word, data line and check word, as first and as second bit
    sweep_injections();

    model.set_counter(COUNT_CORRECTED, expect_corrected);
    model.set_counter(COUNT_UNCORRECTABLE, expect_uncorrectable);
    model.set_counter(COUNT_TAG_LOST, expect_lost);
    model.set_counter(COUNT_CLEAN_EVICTION, expect_clean);
    model.set_counter(COUNT_RELEASE, 0);
    check_counters();

    // single-bit errors and lost-line flags from a clean block
    run_limit = 4 * RUN_LIMIT;
    apply_reset(12);
    wait_idle();
    expect_corrected = 0;
    expect_lost = 0;
    reset_sweeps();
    model.set_counter(COUNT_CORRECTED, expect_corrected);
    model.set_counter(COUNT_UNCORRECTABLE, 0);
    model.set_counter(COUNT_TAG_LOST, expect_lost);
    model.set_counter(COUNT_CLEAN_EVICTION, 0);
    check_counters();
    final_checks();
  endtask

  task automatic run_config();
    bit [11:0] unmapped[$];
    bit [63:0] value;
    rbc_ingress_item line;

    // reset values of every register, and unmapped indexes
    for (int index = 0; index < 12'h08C; index++)
      if (index < 12'h042 || index >= 12'h080)
        config_read(index[11:0]);
    unmapped = '{12'h042, 12'h043, 12'h07F, 12'h08C, 12'h08F, 12'h0FF, 12'h100, 12'h7FF, 12'h800, 12'hFFF};
    for (int k = 0; k < 8; k++)
      unmapped.push_back(12'(12'h100 + random.below(12'hF00)));
    foreach (unmapped[i])
      config_read(unmapped[i]);
    wait_idle(SETTLE_CYCLES + 8);

    // every register written and read back
    for (int index = 0; index < 12'h08C; index++)
      if (index < 12'h042 || index >= 12'h080) begin
        value = random.next64();
        if (index == INJECT_INDEX)
          value[0] = 0;
        config_write(index[11:0], value);
        config_read(index[11:0]);
      end
    foreach (unmapped[i]) begin
      config_write(unmapped[i], random.next64());
      config_read(unmapped[i]);
    end
    wait_idle(SETTLE_CYCLES + 8);

    // counters wrap
    config_write(INGRESS_LINES_INDEX, 64'hFFFF_FFFF);
    config_write(COUNTER_INDEX + COUNT_READ_MISS, 64'h1_FFFF_FFFF);
    wait_idle(SETTLE_CYCLES + 8);
    void'(push_line(line_in(2'd0, 6'd1, 5'd0, 16'd1)));
    void'(push_read(line_in(2'd0, 6'd2, 5'd0, 16'd1), STATUS_MISS));
    check_counters();

    // writeback addresses from RING_BASE and size, and write-through
    for (int ring = 0; ring < 12; ring++) begin
      bit [3:0] sizes[12];
      sizes = '{4'd0, 4'd1, 4'd4, 4'd7, 4'd8, 4'd9, 4'd15, 4'd3, 4'd8, 4'd2, 4'd12, 4'd5};
      set_ring(ring[4:0], ring < 2 ? 40'hFF_FFFF_FF00 + 40'(ring) : {random.next(), random.next()}, sizes[ring],
               ring >= 8);
    end
    wait_idle();
    for (int ring = 0; ring < 12; ring++) begin
      rbc_ingress_item lines[$];
      for (int k = 0; k < 6; k++)
        lines.push_back(push_line(make_address(random.below(2), ring[4:0], 16'(random.below(65536)),
                                               8'(random.below(256)))));
      fill_set(2'(ring % 4), 6'(ring + 30), ring[4:0], 600 + 40 * ring, 8, lines);
    end
    wait_idle();

    // INJECT armed with target none clears at the next line of its bank only
    config_write(INJECT_INDEX, inject_value(2'd2, TARGET_NONE, 0, 0, 0));
    wait_idle(SETTLE_CYCLES + 8);
    config_read(INJECT_INDEX);
    void'(push_line(line_in(2'd1, 6'd5, 5'd20, 16'd1)));
    wait_idle(SETTLE_CYCLES + 8);
    config_read(INJECT_INDEX);
    void'(push_line(line_in(2'd2, 6'd5, 5'd20, 16'd1)));
    wait_idle(SETTLE_CYCLES + 8);
    model.inject[0] = 0;
    config_read(INJECT_INDEX);
    wait_idle();

    // configuration during traffic
    ring_slots = 16;
    traffic_lag = 32;
    traffic_on = 1;
    traffic_reading = 1;
    for (int k = 0; k < 80; k++) begin
      int draw;
      wait_cycles(random.range(5, 30));
      draw = random.below(6);
      case (draw)
        0: config_write(RING_BASE_INDEX + random.below(32), random.next64());
        1: config_write(RING_CONTROL_INDEX + random.below(32), {random.next(), random.next()});
        2: config_read(INGRESS_LINES_INDEX + random.below(4));
        3: config_read(RING_BASE_INDEX + random.below(64));
        4: config_read(COUNTER_INDEX + random.below(8));
        default: config_write(12'h090 + random.below(16), random.next64());
      endcase
    end

    // responses held back
    config_ready_percent = 0;
    for (int k = 0; k < 40; k++)
      config_read(RING_BASE_INDEX + random.below(32));
    wait_cycles(300);
    config_ready_percent = 15;
    for (int k = 0; k < 60; k++)
      config_read(12'(random.below(12'h090)));
    wait_cycles(600);
    config_ready_percent = 100;
    traffic_on = 0;
    wait_idle();
    traffic_reading = 0;
    check_counters();
    final_checks();
  endtask

  // a reset loses every line, so reads of the lines held before it must miss
  task automatic read_back_lost(rbc_ingress_item lines[$]);
    foreach (lines[i])
      void'(push_read(lines[i].address));
  endtask

  task automatic run_reset();
    rbc_ingress_item line;
    rbc_ingress_item packet;
    rbc_ingress_item lines[$];
    rbc_read_item read;
    longint start;

    // reset in mid-traffic, with every port offering in the first cycle after it
    ring_slots = 16;
    traffic_lag = 32;
    traffic_on = 1;
    traffic_reading = 1;
    set_ring(5'd3, 40'h00_0300_0000, 4'd8, 1'b1);
    wait_cycles(600);
    config_write(RING_BASE_INDEX + 5, 64'h12_3456_7800);
    wait_cycles(20);
    traffic_on = 0;
    traffic_reading = 0;
    ingress_queue.delete();
    read_queue.delete();
    update_queue.delete();
    // rst_n falls at the second falling edge from here, so edge A is cycle + 2, and items first
    // offered for edge A + 2 wait through the reset for the first cycle after it
    line = push_line(line_in(2'd1, 6'd33, 5'd3, 16'd500), cycle + 4);
    packet = push_config(RING_BASE_INDEX + 5, 0, 0);
    packet.not_before = cycle + 4;
    config_read(RING_CONTROL_INDEX + 3);
    void'(push_read(line.address, -1, cycle + 4));
    void'(push_read(readable.size() > 0 ? readable[0] : line_in(2'd0, 6'd1, 5'd0, 16'd0), -1, cycle + 4));
    void'(push_update(1'b0, 5'd3, 16'd1, 256, cycle + 4));
    for (int i = written.size() - 64; i < written.size(); i++)
      if (i >= 0)
        void'(push_read(written[i], -1, cycle + 4));
    apply_reset(12);
    wait_cycles(40);
    start = reset_high_edge;
    $display("reset: first transfers after edge B: ingress +%0d, read +%0d, update +%0d",
             first_ingress_after_reset - start, first_read_after_reset - start, first_update_after_reset - start);
    if (first_ingress_after_reset < 0 || first_read_after_reset < 0 || first_update_after_reset < 0)
      model.report("testbench: the accesses meant for the first cycle after reset were not taken after it");
    wait_idle();
    check_counters();

    traffic_on = 1;
    traffic_reading = 1;
    wait_cycles(500);
    traffic_on = 0;
    wait_idle();
    traffic_reading = 0;

    // reset of this block alone while the receiver holds 16 lines and evictions wait
    drain_period = 0;
    wait_cycles(20);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(40 + bank), 5'd6, 20 * bank, 10, lines);
    wait_cycles(200);
    $display("reset: receiver holds %0d lines, block has %0d credits before the reset", receiver_occupied,
             model.credits);
    ingress_queue.delete();
    apply_reset(10);
    read_back_lost(lines);
    wait_cycles(10);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(44 + bank), 5'd7, 20 * bank, 8, lines);
    wait_cycles(150);
    drain_period = 6;
    wait_idle(40, 20000);
    drain_period = 1;
    wait_idle();

    check_counters();

    // the same with the receiver half full
    drain_period = 0;
    wait_cycles(10);
    lines.delete();
    fill_set(2'd0, 6'd50, 5'd8, 0, 4, lines);
    fill_set(2'd0, 6'd50, 5'd8, 4, 9, lines);
    wait_cycles(150);
    ingress_queue.delete();
    apply_reset(9);
    read_back_lost(lines);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(52 + bank), 5'd9, 20 * bank, 8, lines);
    wait_cycles(100);
    drain_period = 4;
    wait_idle();
    drain_period = 1;

    check_counters();

    // receiver and block reset together, the receiver leaving reset first
    apply_reset(14, 1, -6);
    read_back_lost(lines);
    drain_period = 7;
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(56 + bank), 5'd10, 20 * bank, 10, lines);
    wait_idle();

    check_counters();

    // and the receiver leaving reset after the block
    apply_reset(10, 1, 30);
    read_back_lost(lines);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(60 + bank), 5'd11, 20 * bank, 9, lines);
    wait_idle();
    drain_period = 1;
    check_counters();

    // with test_mode high, rst_n resets the block directly
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(8 + bank), 5'd12, 20 * bank, 6, lines);
    config_write(RING_BASE_INDEX + 12, 64'h00_0012_3400);
    wait_idle();
    @(negedge clk);
    test_mode = 1;
    rst_n = 0;
    repeat (8)
      @(negedge clk);
    rst_n = 1;
    repeat (4)
      @(negedge clk);
    test_mode = 0;
    read_back_lost(lines);
    config_read(RING_BASE_INDEX + 12);
    wait_idle();
    check_counters();

    sweep_reads();
    check_counters();
    final_checks();
  endtask

  // writeback credits with a receiver whose pulses arrive credit_latency cycles after its decision
  localparam int RESET_MINIMUM_CYCLES = 8;

  function automatic int reset_minimum(int latency);
    return latency + 1 > RESET_MINIMUM_CYCLES ? latency + 1 : RESET_MINIMUM_CYCLES;
  endfunction

  // the latency changes only while both sides are in reset, so that no pulse is on its way
  task automatic restart_with_latency(int latency);
    @(negedge clk);
    rst_n = 0;
    receiver_reset = 1;
    @(negedge clk);
    credit_latency = latency;
    repeat (RESET_MINIMUM_CYCLES - 1)
      @(negedge clk);
    rst_n = 1;
    receiver_reset = 0;
    wait_cycles(8);
  endtask

  // every credit back at the block once the receiver has drained
  task automatic check_credits_home(string step);
    drain_period = 1;
    wait_idle(40, 20000);
    if (receiver_occupied != 0 || receiver_pending != 0 || receiver_in_flight != 0 || model.credits != 16)
      model.report($sformatf("credit ledger: after %s at latency %0d the receiver holds %0d lines, %0d grants to send and %0d on their way, and the block %0d credits, expected 0, 0, 0 and 16",
                             step, credit_latency, receiver_occupied, receiver_pending, receiver_in_flight,
                             model.credits));
  endtask

  // Measure the block's own count through the port. With the receiver stopped, far more dirty lines
  // are evicted than it has free entries, and exactly its free entries must be filled.
  task automatic probe_credits(string step, bit [4:0] ring);
    rbc_ingress_item lines[$];
    int free;
    longint sent_before;
    drain_period = 0;
    wait_cycles(2 * credit_latency + 4);
    free = 16 - receiver_occupied;
    sent_before = writebacks_seen;
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(12 + bank), ring, 64 * bank, 12, lines);
    wait_cycles(400);
    $display("credit probe after %s at latency %0d: %0d lines into %0d free entries, block left with %0d credits",
             step, credit_latency, writebacks_seen - sent_before, free, model.credits);
    if (receiver_occupied != 16 || model.credits != 0)
      model.report($sformatf("credit probe: after %s at latency %0d the receiver took %0d lines into %0d free entries, block left with %0d credits",
                             step, credit_latency, writebacks_seen - sent_before, free, model.credits));
    check_credits_home(step);
  endtask

  // receiver stopped with the lines meant, and more waiting when it is full
  task automatic fill_receiver(bit [5:0] first_set, bit [4:0] ring, int lines_meant,
                               ref rbc_ingress_item lines[$]);
    drain_period = 0;
    if (lines_meant >= 16)
      for (int bank = 0; bank < 4; bank++)
        fill_set(bank, first_set + 6'(bank), ring, 64 * bank, 10, lines);
    else
      fill_set(2'd0, first_set, ring, 0, 4 + lines_meant, lines);
    wait_cycles(300);
    if (receiver_occupied != lines_meant)
      model.report($sformatf("testbench: the receiver holds %0d lines, %0d meant", receiver_occupied, lines_meant));
    ingress_queue.delete();
  endtask

  // the receiver drains a line a cycle, so that it decides a credit at every edge until it sees
  // writeback_restart high and the block's reset finds a pulse in every stage
  task automatic reset_in_flight(int low_cycles);
    drain_period = 1;
    wait_cycles(credit_latency + 3);
    $display("reset for %0d cycles at latency %0d: %0d credits on their way, %0d to send, %0d lines held",
             low_cycles, credit_latency, receiver_in_flight, receiver_pending, receiver_occupied);
    apply_reset(low_cycles);
    wait_cycles(2);
  endtask

  task automatic credit_checks(int latency);
    rbc_ingress_item lines[$];
    bit [4:0] ring;
    ring = 5'(latency * 4);
    restart_with_latency(latency);

    // writeback traffic, dirty evictions and write-through copies at three drain rates
    set_ring(ring + 5'd3, 40'h30_0000_0000, 4'd8, 1'b1);
    for (int round = 0; round < 3; round++) begin
      drain_period = 1 + 2 * round;
      for (int bank = 0; bank < 4; bank++)
        fill_set(bank, 6'(20 + 4 * round + bank), ring, 64 * bank, 10, lines);
      for (int k = 0; k < 8; k++)
        void'(push_line(line_in(2'(k), 6'(40 + 4 * round + k / 4), ring + 5'd3, 16'(32 * round + k))));
      wait_cycles(150);
    end
    check_credits_home("traffic");
    probe_credits("traffic", ring + 5'd1);

    // the block reset alone with the receiver full, then half full
    lines.delete();
    fill_receiver(6'd32, ring + 5'd2, 16, lines);
    apply_reset(reset_minimum(latency));
    read_back_lost(lines);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(36 + bank), ring, 64 * bank, 8, lines);
    wait_cycles(150);
    drain_period = 5;
    wait_idle(40, 20000);
    probe_credits("the block's reset with the receiver full", ring + 5'd1);

    lines.delete();
    fill_receiver(6'd52, ring + 5'd2, 8, lines);
    apply_reset(reset_minimum(latency));
    read_back_lost(lines);
    probe_credits("the block's reset with the receiver half full", ring + 5'd3);

    // both reset, the receiver leaving reset first, then last
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(56 + bank), ring, 64 * bank, 8, lines);
    drain_period = 3;
    wait_cycles(60);
    apply_reset(reset_minimum(latency) + 4, 1, -4);
    read_back_lost(lines);
    probe_credits("the receiver leaving reset first", ring + 5'd2);

    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(44 + bank), ring, 64 * bank, 10, lines);
    drain_period = 3;
    wait_cycles(60);
    apply_reset(reset_minimum(latency), 1, 24);
    probe_credits("the receiver leaving reset last", ring + 5'd1);

    // rst_n low for exactly the stated minimum while credits are on their way
    lines.delete();
    fill_receiver(6'd0, ring + 5'd2, 16, lines);
    reset_in_flight(reset_minimum(latency));
    probe_credits($sformatf("a reset of %0d cycles with credits on their way", reset_minimum(latency)), ring + 5'd3);

    // B - A = L, the shortest reset after which every pulse sent before it is still ignored, although
    // it is below the floor of 8 cycles
    lines.delete();
    fill_receiver(6'd16, ring + 5'd3, 16, lines);
    reset_in_flight(latency);
    probe_credits($sformatf("a reset of %0d cycles with credits on their way", latency), ring + 5'd1);

    // One cycle shorter than the minimum. The floor of 8 cycles lies above L + 1 at these latencies, so
    // every pulse sent before the reset is still ignored and the case must pass.
    lines.delete();
    fill_receiver(6'd4, ring + 5'd1, 16, lines);
    reset_in_flight(reset_minimum(latency) - 1);
    probe_credits($sformatf("a reset of %0d cycles with credits on their way", reset_minimum(latency) - 1),
                  ring + 5'd2);

    short_reset_case(latency, 1);
  endtask

  // Bad input: rst_n sampled low at latency - 1 edges, so that B - A < L and the last pulse sent
  // before the reset is counted at edge B + 3 on top of the regrant. Here the ledger must fail at
  // that edge, and with the receiver then stopped the block must overfill it by one line.
  task automatic short_reset_case(int latency, bit expect_failure);
    rbc_ingress_item lines[$];
    if (latency < 2) begin
      if (!expect_failure)
        model.report($sformatf("testbench: at latency %0d no reset is shorter than the credit loop", latency));
      return;
    end
    if (expect_failure) begin
      model.expected = '{"credit ledger:", "writeback receiver overflow", "the testbench granted",
                         "writeback without a credit"};
      model.expected_seen = 0;
      model.expected_first = "";
    end
    fill_receiver(6'd8, 5'(latency * 4 + 2), 16, lines);
    reset_in_flight(latency - 1);
    $display("short reset at latency %0d: edge A %0d, edge B %0d, so a pulse sent at edge A + 1 is sampled at %0d",
             latency, reset_low_edge, reset_high_edge, reset_low_edge + 2 + latency);
    wait_cycles(latency + 4);
    drain_period = 0;
    wait_cycles(20);
    lines.delete();
    for (int bank = 0; bank < 4; bank++)
      fill_set(bank, 6'(24 + bank), 5'(latency * 4 + 3), 64 * bank, 10, lines);
    wait_cycles(400);
    if (!expect_failure)
      return;
    $display("short reset at latency %0d: %0d expected failures, first at %s", latency, model.expected_seen,
             model.expected_first);
    model.expected.delete();
    if (model.expected_seen == 0)
      model.report($sformatf("negative case: a reset of %0d edges at latency %0d showed no credit failure",
                             latency - 1, latency));
    // the block now holds a credit too many, and only a reset of both sides clears it
    ingress_queue.delete();
    drain_period = 1;
    apply_reset(reset_minimum(latency), 1, 0);
    wait_cycles(40);
    check_credits_home("the recovery from the short reset");
  endtask

  task automatic run_credit_latency();
    run_limit = 2 * RUN_LIMIT;
    for (int latency = 1; latency <= 4; latency++)
      credit_checks(latency);
    restart_with_latency(0);
    sweep_reads();
    check_counters();
    final_checks();
  endtask

  // the bad input alone, at the latency given by +credit_latency, which fails the run
  task automatic run_credit_short_reset();
    int latency;
    latency = credit_latency;
    restart_with_latency(latency);
    short_reset_case(latency, 0);
    final_checks();
  endtask

  // Bad input for the lost side of the ledger: the latency drops from 4 to 1 while pulses are on
  // their way, so the pulses in the later stages are never sent. The run fails.
  task automatic run_credit_lost();
    rbc_ingress_item lines[$];
    restart_with_latency(4);
    fill_receiver(6'd8, 5'd18, 16, lines);
    drain_period = 1;
    wait_cycles(7);
    $display("latency lowered from 4 to 1 at cycle %0d with %0d pulses on their way", cycle, receiver_in_flight);
    credit_latency = 1;
    probe_credits("the latency lowered", 5'd19);
    final_checks();
  endtask

  task automatic run_backpressure();
    rbc_ingress_item lines[$];
    longint lines_before;
    longint updates_before;
    longint reads_before;
    bit request_ready_fell;

    // reads gathered on bank 1 with a slow host
    for (int set = 0; set < 64; set++)
      lines.push_back(push_line(line_in(2'd1, set[5:0], 5'd2, 16'(set))));
    wait_idle();
    read_ready_percent = 30;
    for (int k = 0; k < 300; k++) begin
      int pick;
      pick = random.below(64);
      void'(push_read(lines[pick].address));
      if (k % 10 == 0)
        lines[pick] = push_line(lines[pick].address);
    end
    wait_idle();

    check_counters();

    // responses held while ingress and releases go on
    read_ready_percent = 0;
    for (int k = 0; k < 60; k++)
      void'(push_read(lines[random.below(64)].address));
    wait_cycles(20);
    lines_before = lines_accepted;
    updates_before = updates_accepted;
    reads_before = reads_accepted;
    for (int k = 0; k < 200; k++)
      void'(push_line(line_in(2'(k % 4), 6'(k % 64), 5'd3, 16'(k / 64 + 10))));
    for (int k = 0; k < 8; k++)
      void'(push_update(1'b0, 5'd4, 16'(k), 4));
    request_ready_fell = 0;
    for (int k = 0; k < 250; k++) begin
      @(negedge clk);
      if (read_request_valid && !read_request_ready)
        request_ready_fell = 1;
    end
    $display("backpressure: with responses held for 250 cycles, %0d lines, %0d updates and %0d reads accepted",
             lines_accepted - lines_before, updates_accepted - updates_before, reads_accepted - reads_before);
    if (lines_accepted - lines_before < 100)
      model.report($sformatf("ingress stalled while read responses were held: %0d of 200 lines in 250 cycles",
                             lines_accepted - lines_before));
    if (updates_accepted - updates_before < 8)
      model.report("consumer updates stalled while read responses were held");
    if (!request_ready_fell)
      model.report("read_request_ready never fell while every read response was held");
    read_ready_percent = 100;
    wait_idle();

    check_counters();

    // bursts of reads to one bank between spread reads
    read_request_stalls = 0;
    for (int round = 0; round < 40; round++) begin
      for (int k = 0; k < 6; k++)
        void'(push_read(lines[random.below(64)].address));
      for (int k = 0; k < 6; k++)
        void'(push_read(line_in(2'((k % 3 == 0) ? 0 : (k % 3 == 1) ? 2 : 3), 6'(k + round), 5'd3, 16'd10)));
    end
    wait_idle();
    $display("FIGURE read_burst_stall_cycles %0d", read_request_stalls);

    check_counters();

    // both response ports slow at once
    read_ready_percent = 50;
    config_ready_percent = 40;
    for (int k = 0; k < 200; k++) begin
      void'(push_read(lines[random.below(64)].address));
      if (k % 5 == 0)
        config_read(12'(random.below(12'h090)));
    end
    wait_idle();
    read_ready_percent = 100;
    config_ready_percent = 100;
    check_counters();
    final_checks();
  endtask

  task automatic run_evict_regime();
    longint window_cycles;
    // the host stays 1600 lines behind the writes, so that the cache is full of unreleased lines
    ring_slots = 64;
    traffic_lag = 1600;
    traffic_paced = 1;
    traffic_on = 1;
    traffic_reading = 1;
    while (!traffic_read_started)
      @(negedge clk);
    wait_cycles(600);
    clear_window();
    wait_cycles(3000);
    window_active = 0;
    window_cycles = cycle - window_start;
    traffic_on = 0;
    traffic_reading = 0;
    read_queue.delete();
    wait_idle();
    $display("eviction regime: %0d lines written, %0d read, %0d writebacks, %0d update stalls in %0d cycles",
             window_lines, window_reads, window_writebacks, window_update_stalls, window_cycles);
    check_counters();
    final_checks();
    $display("FIGURE evict_regime_write_lines_per_kilocycle %0d", window_lines * 1000 / window_cycles);
    $display("FIGURE evict_regime_read_lines_per_kilocycle %0d", window_reads * 1000 / window_cycles);
  endtask

  task automatic run_random();
    int resets;
    // eight sets of twelve tags, with partial-tag twins
    for (int group = 0; group < 8; group++) begin
      bit [1:0] bank;
      bit [5:0] set;
      bank = random.below(4);
      set = random.below(64);
      for (int k = 0; k < 12; k++) begin
        bit [4:0] ring;
        bit [15:0] slot;
        ring = random.below(4);
        slot = random.below(8);
        if (k % 4 == 3)
          slot ^= 16'h1100;
        hot.push_back(line_in(bank, set, ring, slot, random.below(2)));
      end
    end
    // one seed keeps write-through off, so that the clean and release counts stay exact
    mix_through = seed % 2 == 0;
    mix_on = 1;
    resets = 0;
    for (int phase = 0; phase < 16; phase++) begin
      ingress_percent = random.chance(50) ? 100 : random.range(20, 100);
      read_percent = random.chance(50) ? 100 : random.range(20, 100);
      update_percent = random.range(30, 100);
      read_ready_percent = random.chance(40) ? 100 : random.range(0, 100);
      config_ready_percent = random.chance(50) ? 100 : random.range(5, 100);
      drain_period = random.chance(25) ? 0 : random.range(1, 6);
      wait_cycles(random.range(150, 350));
      if (random.chance(12)) begin
        resets++;
        apply_reset(random.range(8, 16), random.chance(50), random.range(-6, 6));
      end

      // settle and read the counters between phases
      mix_on = 0;
      drain_period = 1;
      read_ready_percent = 100;
      config_ready_percent = 100;
      check_counters();
      mix_on = 1;
    end
    $display("random: %0d resets", resets);
    mix_on = 0;
    ingress_percent = 100;
    read_percent = 100;
    update_percent = 100;
    final_checks();
    sweep_reads();
    check_counters();
    final_checks();
  endtask

  // a write of a line right behind an older update that releases it, with reads issued ahead of the
  // release, in a set with an invalid way and in a full set (T1)
  task automatic release_then_write(int ahead_step, int same_set_cases);
    rbc_ingress_item filler[4][4];
    int trial;
    trial = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 4; k++)
        filler[bank][k] = push_line(line_in(2'(bank), 6'(56 + k), 5'd26, 16'(3000 + 4 * bank + k)));
    wait_idle();
    for (int full = 0; full < 2; full++)
      for (int same_set = 0; same_set < same_set_cases; same_set++)
        for (int ahead = 0; ahead <= 6; ahead += ahead_step)
          for (int spacing = 0; spacing < 3; spacing++) begin
            bit [1:0] bank;
            bit [5:0] set;
            line_address_t address;
            rbc_ingress_item held;
            rbc_ingress_item ways[$];
            rbc_ingress_item line;
            rbc_update_item update;
            longint start;
            bank = 2'(trial % 4);
            set = 6'(trial / 4);
            trial++;
            address = low_line_in(bank, set, 5'd24, 8'(trial));
            held = push_line(address);
            ways.delete();
            for (int k = 0; k < 2 + full; k++)
              ways.push_back(push_line(line_in(bank, set, 5'd25, 16'(4000 + 4 * trial + k))));
            wait_idle();
            start = cycle + 6;
            // reads win the command lane and the issue slot over the release, so reads offered
            // around the update keep the release queued while the write arrives
            for (int k = 0; k < ahead + 4; k++)
              if (same_set != 0)
                void'(push_read_of(ways[k % ways.size()], start + k));
              else
                void'(push_read_of(filler[bank][k % 4], start + k));
            update = push_update(address[29], address[28:24], address[23:8], int'(address[7:0]) + 1,
                                 start + ahead);
            line = push_line(address, start + ahead + spacing);
            void'(push_read_of(line, 0, line, 1));
            void'(push_read_of(line, 0, line, 6));
            wait_idle();
            if (update.accepted + spacing != line.accepted)
              model.report($sformatf("testbench: update at %0d and line at %0d, %0d cycles apart meant",
                                     update.accepted, line.accepted, spacing));
            void'(push_read_of(line));
            foreach (ways[k])
              void'(push_read_of(ways[k]));
            wait_idle();
          end
    $display("%0d trials of a write behind an older release of its line", trial);
  endtask

  // write-through lines and dirty evictions of one bank with its write queue full and the receiver
  // slow, so that write credits, writeback credits and the arbiter are all scarce (T2)
  task automatic review_through_and_evictions();
    rbc_ingress_item lines[$];
    set_ring(5'd27, 40'h10_0000_0000, 4'd8, 1'b1);
    wait_idle();
    for (int set = 0; set < 8; set++)
      fill_set(2'd0, 6'(32 + set), 5'd28, 100 * set, 4, lines);
    wait_idle();
    drain_period = 5;
    for (int k = 0; k < 48; k++) begin
      void'(push_line(line_in(2'd0, 6'(32 + k % 8), 5'd28, 16'(1000 + k))));
      void'(push_line(line_in(2'd0, 6'(44 + k % 8), 5'd27, 16'(1000 + k))));
      if (k % 3 == 0)
        void'(push_line(line_in(2'(1 + k % 3), 6'(21 + k % 3), 5'd27, 16'(2000 + k))));
    end
    wait_idle(40, 20000);
    drain_period = 1;
    set_ring(5'd27, 40'h10_0000_0000, 4'd8, 1'b0);
    wait_idle();
  endtask

  // a granted writeback while reads of its bank keep the return lane busy and writes take issue
  // slots (T3)
  task automatic review_granted_under_reads();
    rbc_ingress_item targets[$];
    rbc_ingress_item lines[$];
    int slot;
    for (int set = 0; set < 8; set++)
      fill_set(2'd1, 6'(32 + set), 5'd29, 100 * set, 4, lines);
    for (int set = 0; set < 8; set++)
      targets.push_back(push_line(line_in(2'd1, 6'(44 + set), 5'd29, 16'(900 + set))));
    wait_idle();
    slot = 1000;
    // every write pace from back to back to one in twelve cycles, each write evicting
    for (int period = 1; period <= 12; period++) begin
      longint start;
      start = cycle + 20;
      for (int k = 0; k < 160; k++)
        void'(push_read_of(targets[k % targets.size()], start - 10));
      for (int k = 0; k < 16; k++) begin
        void'(push_line(line_in(2'd1, 6'(32 + k % 8), 5'd30, 16'(slot)), start + period * k));
        void'(push_line(line_in(2'd1, 6'(52 + k % 8), 5'd30, 16'(slot + 1)), start + period * k));
        slot += 2;
      end
      wait_idle(40, 20000);
    end
    // the same at random paces, with the host taking most responses at once, so that the return
    // loop takes 5 or 6 cycles
    read_ready_percent = 90;
    for (int round = 0; round < 8; round++) begin
      longint start;
      longint when;
      start = cycle + 20;
      when = start;
      for (int k = 0; k < 200; k++)
        void'(push_read_of(targets[random.below(targets.size())], start - 10));
      for (int k = 0; k < 24; k++) begin
        void'(push_line(line_in(2'd1, 6'(32 + k % 8), 5'd30, 16'(slot)), when));
        if (random.chance(50))
          void'(push_line(line_in(2'd1, 6'(52 + k % 8), 5'd30, 16'(slot + 1)), when));
        slot += 2;
        when += 1 + random.below(8);
      end
      wait_idle(40, 20000);
    end
    read_ready_percent = 100;
  endtask

  // with the receiver stopped the block never settles, so wait for the answers alone
  task automatic wait_answers(int quiet = 40, int limit = 5000);
    longint start;
    start = cycle;
    while (items_waiting() != 0 || model.pending_reads() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.report($sformatf("%0d items waiting and %0d reads outstanding after %0d cycles", items_waiting(),
                               model.pending_reads(), limit));
        break;
      end
    end
    wait_cycles(quiet);
  endtask

  // receiver stopped with every credit spent, so that an evicted line stays in its bank's writeback
  // buffer until the receiver drains again
  task automatic review_spend_credits(bit [5:0] first_set, bit [4:0] ring);
    rbc_ingress_item lines[$];
    drain_period = 0;
    for (int bank = 0; bank < 4; bank++)
      fill_set(2'(bank), first_set, ring, 64 * bank, 8, lines);
    wait_answers(200);
    if (receiver_occupied != 16 || model.credits != 0)
      model.report($sformatf("testbench: receiver holds %0d lines and the block %0d credits, 16 and 0 meant",
                             receiver_occupied, model.credits));
  endtask

  // reads of a victim issued from before its eviction to well after its allocation, while the line
  // cannot leave the writeback buffer, and the same for a victim with a double data error
  // (T4 and T5)
  task automatic review_victim_reads();
    for (int round = 0; round < 4; round++) begin
      rbc_ingress_item victims[4];
      for (int bank = 0; bank < 4; bank++)
        if (round == 3) begin
          injected_line(line_in(2'(bank), 6'(60 + round), 5'd15, 16'd600), TARGET_DATA, 320 + bank,
                        330 + bank, 1'b1, victims[bank]);
          model.mark_uncorrectable(victims[bank].id, bit_mask(320 + bank, 330 + bank));
        end
      review_spend_credits(6'(40 + round), 5'(10 + round));
      for (int bank = 0; bank < 4; bank++) begin
        rbc_ingress_item ways[$];
        rbc_ingress_item line;
        rbc_read_item read;
        bit [5:0] set;
        set = 6'(60 + round);
        ways.delete();
        if (round == 3) begin
          ways.push_back(victims[bank]);
          fill_set(2'(bank), set, 5'd15, 601, 3, ways);
        end else
          fill_set(2'(bank), set, 5'd15, 600 + 8 * round, 4, ways);
        wait_answers();
        line = push_line(line_in(2'(bank), set, 5'd16, 16'(700 + 8 * round)), cycle + 4);
        for (int delay = 0; delay < 12; delay++) begin
          read = push_read(ways[0].address, round == 3 ? STATUS_ERROR : STATUS_HIT, 0, line, delay + 2 * round);
          read.expect_data = round == 3 ? ways[0].data ^ bit_mask(320 + bank, 330 + bank) : ways[0].data;
          read.expect_data_given = 1;
        end
        wait_answers();
      end
      drain_period = 1;
      wait_idle(40, 20000);
    end
    // the four evictions count, and the reads served from the writeback buffer do not
    model.set_counter(COUNT_UNCORRECTABLE, 4);
  endtask

  // a replay that misses in a full set evicts and allocates once, with reads right behind it (T9)
  task automatic review_replay_miss();
    for (int trial = 0; trial < 8; trial++) begin
      bit [1:0] bank;
      bit [5:0] set;
      bit [15:0] slot;
      bit [15:0] twins[5];
      rbc_ingress_item ways[$];
      rbc_ingress_item line;
      bank = 2'(trial % 4);
      set = 6'(24 + trial);
      slot = 16'(11 * trial + 3);
      twins = '{slot, slot ^ 16'h1100, slot ^ 16'h2200, slot ^ 16'h4400, slot ^ 16'h8800};
      ways.delete();
      for (int k = 0; k < 4; k++)
        ways.push_back(push_line(line_in(bank, set, 5'd14, twins[k])));
      wait_idle();
      line = push_line(line_in(bank, set, 5'd14, twins[4]));
      void'(push_read_of(line, 0, line, 1));
      void'(push_read_of(line, 0, line, 2));
      void'(push_read(ways[0].address, -1, 0, line, 1));
      wait_idle();
      for (int k = 1; k < 4; k++)
        void'(push_read_of(ways[k]));
      void'(push_read_of(line));
      wait_idle();
      // a replay that hits overwrites in place, and a write to another set follows it at once
      line = push_line(ways[2].address);
      void'(push_line(line_in(bank, 6'(set ^ 6'd1), 5'd14, 16'(500 + trial))));
      void'(push_read_of(line, 0, line, 1));
      wait_idle();
    end
  endtask

  // a tag injection carried by an overwrite is written with the new way when the set has an
  // invalid way, and inverts nothing when the set is full and the overwrite is in place (T6)
  task automatic review_overwrite_tag_injection();
    rbc_ingress_item line;
    rbc_ingress_item lines[$];
    line_address_t address;
    address = line_in(2'd2, 6'd32, 5'd3, 16'd50);
    void'(push_line(address));
    void'(push_line(line_in(2'd2, 6'd32, 5'd3, 16'd51)));
    wait_idle();
    injected_line(address, TARGET_TAG, 2, 11, 1, line);
    model.mark_lost(line.id, cycle + 1);
    model.flag_lost(address, cycle + 1);
    expect_read(address, STATUS_ERROR, 0);
    address = line_in(2'd2, 6'd33, 5'd3, 16'd60);
    void'(push_line(address));
    fill_set(2'd2, 6'd33, 5'd3, 61, 3, lines);
    wait_idle();
    injected_line(address, TARGET_TAG, 2, 11, 1, line);
    expect_read(address, STATUS_HIT, line.data);
  endtask

  // a checked allocation finds an uncorrectable tag on a dirty partial-tag twin and sets the
  // lost-line flag (T8)
  task automatic review_checked_allocation_lost();
    rbc_ingress_item line;
    rbc_ingress_item twin;
    line_address_t address;
    address = line_in(2'd3, 6'd32, 5'd14, 16'd70);
    if (partial_tag_of(line_in(2'd3, 6'd32, 5'd14, 16'd70 ^ 16'h1100)) != partial_tag_of(address))
      model.report("testbench: partial-tag twins differ");
    injected_line(address, TARGET_TAG, 4, 19, 1, line);
    model.mark_lost(line.id, cycle + 1);
    model.flag_lost(address, cycle + 1);
    twin = push_line(line_in(2'd3, 6'd32, 5'd14, 16'd70 ^ 16'h1100));
    wait_idle();
    // Four more lines before any lookup. The lost way is free, so they take ways 0, 2 and 3 and the
    // fourth evicts the twin in way 1. Had the lost line stayed valid, it would have been the victim.
    for (int k = 0; k < 4; k++)
      void'(push_line(line_in(2'd3, 6'd32, 5'd13, 16'(90 + k))));
    wait_idle();
    if (model.by_id[twin.id].written_back < 0)
      model.report("review: the checked allocation left its lost twin valid, since the twin was not evicted");
    // the twin has been sent, and a miss in the flagged set is answered with status 2
    expect_read(twin.address, STATUS_ERROR, 0);
    expect_read(address, STATUS_ERROR, 0);
    expect_read(line_in(2'd3, 6'd32, 5'd14, 16'd71), STATUS_ERROR, 0);
    config_write(ERROR_CLEAR_INDEX, 64'd1);
    wait_idle();
    expect_read(address, STATUS_MISS, 0);
  endtask

  // reads of a lost line around ERROR_CLEAR, from well before the clear to well after it (T11)
  task automatic review_clear_with_reads();
    int statuses[int][4];
    for (int spacing = -6; spacing <= 8; spacing++) begin
      rbc_ingress_item line;
      rbc_ingress_item clear;
      rbc_read_item read;
      line_address_t address;
      bit [5:0] set;
      set = 6'(34 + (spacing + 6) % 8);
      address = line_in(2'd2, set, 5'd4, 16'(80 + spacing + 6));
      injected_line(address, TARGET_TAG, 5, 20, 1, line);
      model.mark_lost(line.id, cycle + 1);
      model.flag_lost(address, cycle + 1);
      expect_read(address, STATUS_ERROR, 0);
      clear = push_config(ERROR_CLEAR_INDEX, 1, 64'd1);
      clear.not_before = cycle + 8;
      read = push_read(address, -1, cycle + 8 + spacing);
      wait_idle();
      if (read.accepted - clear.accepted != spacing)
        model.report($sformatf("testbench: read %0d cycles from the clear, %0d meant",
                               read.accepted - clear.accepted, spacing));
      $display("review: read of a lost line %0d cycles after ERROR_CLEAR returned status %0d",
               read.accepted - clear.accepted, read.status);
    end
  endtask

  // three updates of more than 32 lines are taken back to back and each further one waits until one
  // of them frees, while updates of 32 lines fill all eight entries (T7)
  task automatic review_long_updates();
    rbc_update_item updates[$];
    for (int length = 32; length <= 33; length++) begin
      updates.delete();
      for (int k = 0; k < 8; k++)
        updates.push_back(push_update(1'b0, 5'd31, 16'(100 * length + k), length));
      wait_idle();
      for (int k = 1; k < 8; k++) begin
        int gap;
        gap = int'(updates[k].accepted - updates[k - 1].accepted);
        if ((length == 32 || k < 3) && gap != 1 || length == 33 && k >= 3 && gap < 2)
          model.report($sformatf("update %0d of %0d lines taken %0d cycles after the one before", k, length, gap));
      end
      $display("review: updates of %0d lines taken at %0d %0d %0d %0d %0d %0d %0d %0d", length,
               updates[0].accepted, updates[1].accepted, updates[2].accepted, updates[3].accepted,
               updates[4].accepted, updates[5].accepted, updates[6].accepted, updates[7].accepted);
    end
  endtask

  // one read of bank 0 while reads of banks 1 to 3 keep the response port saturated, with the host
  // taking responses in 70% of cycles (T13, open)
  localparam int MERGE_WAIT_LIMIT = 64;

  task automatic run_review_merge();
    rbc_ingress_item targets[$];
    rbc_ingress_item lone;
    rbc_read_item read;
    int worst;
    for (int bank = 1; bank < 4; bank++)
      for (int k = 0; k < 6; k++)
        targets.push_back(push_line(line_in(2'(bank), 6'(10 + k), 5'd7, 16'(50 * bank + k))));
    lone = push_line(line_in(2'd0, 6'd10, 5'd7, 16'd1));
    wait_idle();
    worst = 0;
    read_ready_percent = 70;
    for (int trial = 0; trial < 8; trial++) begin
      for (int k = 0; k < 300; k++) begin
        void'(push_read_of(targets[(k % 3) * 6 + (k / 3) % 6]));
        if (k == 100 + 7 * trial)
          read = push_read_of(lone);
      end
      wait_answered(read, 20000);
      if (read.first_valid - read.accepted > worst)
        worst = int'(read.first_valid - read.accepted);
      $display("review: the read of bank 0 waited %0d cycles for its response (trial %0d)",
               read.first_valid - read.accepted, trial);
      wait_idle();
    end
    read_ready_percent = 100;
    if (worst > MERGE_WAIT_LIMIT)
      model.report($sformatf("review: a read of bank 0 took %0d cycles to its response while banks 1 to 3 kept the port busy, more than %0d",
                             worst, MERGE_WAIT_LIMIT));
    final_checks();
  endtask

  task automatic run_review();
    run_limit = 200000;
    release_then_write(1, 2);
    check_counters();
    review_replay_miss();
    $display("review: review_replay_miss done at cycle %0d", cycle);
    check_counters();
    review_through_and_evictions();
    $display("review: review_through_and_evictions done at cycle %0d", cycle);
    review_granted_under_reads();
    $display("review: review_granted_under_reads done at cycle %0d", cycle);
    check_counters();
    review_victim_reads();
    $display("review: review_victim_reads done at cycle %0d", cycle);
    review_overwrite_tag_injection();
    review_checked_allocation_lost();
    review_clear_with_reads();
    model.set_counter(COUNT_TAG_LOST, 2 + 15);
    review_long_updates();
    sweep_reads();
    check_counters();
    final_checks();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new;
    random = new(64'(seed) * 1000 + 64'(test_name.len()));
    model.keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("credit_latency=%d", credit_latency))
      credit_latency = 0;
    if (credit_latency < 0 || credit_latency > 4) begin
      model.report($sformatf("testbench: credit latency %0d outside 0 to 4", credit_latency));
      credit_latency = 0;
    end

    cycle = 0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    rst_n_before = 1;
    judging = 0;
    last_activity = -100;
    first_ingress_after_reset = -1;
    first_read_after_reset = -1;
    first_update_after_reset = -1;
    ingress_percent = 100;
    read_percent = 100;
    update_percent = 100;
    read_ready_percent = 100;
    config_ready_percent = 100;
    drain_period = 1;
    ring_slots = 16;

    rst_n = 0;
    receiver_reset = 1;
    scan_enable = 0;
    test_mode = 0;
    scan_in = 0;
    next_ingress_valid = 0;
    next_read_valid = 0;
    next_update_valid = 0;
    next_read_ready = 1;
    next_config_ready = 1;
    next_ingress_data = 0;
    next_ingress_sideband = 0;
    next_read_data = 0;
    next_update_data = 0;
    ingress_valid = 0;
    read_request_valid = 0;
    consumer_update_valid = 0;
    read_response_ready = 1;
    config_response_ready = 1;

    repeat (12) @(negedge clk);
    rst_n = 1;
    receiver_reset = 0;
    wait_cycles(8);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "ordering": run_ordering();
      "evict": run_evictions();
      "errors": run_errors();
      "config": run_config();
      "reset": run_reset();
      "backpressure": run_backpressure();
      "evict_regime": run_evict_regime();
      "random": run_random();
      "credit_latency": run_credit_latency();
      "credit_short_reset": run_credit_short_reset();
      "credit_lost": run_credit_lost();
      "review": run_review();
      "review_merge": run_review_merge();
      default: model.report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
