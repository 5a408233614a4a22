package rbc_tb_pkg;

  typedef bit [29:0] line_address_t;
  typedef bit [511:0] line_t;

  // register indexes
  localparam bit [11:0] RING_BASE_INDEX = 12'h000;
  localparam bit [11:0] RING_CONTROL_INDEX = 12'h020;
  localparam bit [11:0] INJECT_INDEX = 12'h040;
  localparam bit [11:0] ERROR_CLEAR_INDEX = 12'h041;
  localparam bit [11:0] COUNTER_INDEX = 12'h080;
  localparam bit [11:0] INGRESS_LINES_INDEX = 12'h088;
  localparam bit [11:0] WRITEBACK_LINES_INDEX = 12'h089;
  localparam bit [11:0] READ_REQUESTS_INDEX = 12'h08A;
  localparam bit [11:0] CONSUMER_UPDATES_INDEX = 12'h08B;

  // counters, bank events first
  localparam int COUNTERS = 12;
  localparam int COUNT_READ_HIT = 0;
  localparam int COUNT_READ_MISS = 1;
  localparam int COUNT_DIRTY_EVICTION = 2;
  localparam int COUNT_CLEAN_EVICTION = 3;
  localparam int COUNT_RELEASE = 4;
  localparam int COUNT_CORRECTED = 5;
  localparam int COUNT_UNCORRECTABLE = 6;
  localparam int COUNT_TAG_LOST = 7;
  localparam int COUNT_INGRESS = 8;
  localparam int COUNT_WRITEBACK = 9;
  localparam int COUNT_READ = 10;
  localparam int COUNT_UPDATE = 11;

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_MISS = 2'd1;
  localparam bit [1:0] STATUS_ERROR = 2'd2;

  localparam bit [1:0] TARGET_DATA = 2'd0;
  localparam bit [1:0] TARGET_CHECK = 2'd1;
  localparam bit [1:0] TARGET_TAG = 2'd2;
  localparam bit [1:0] TARGET_NONE = 2'd3;

  // a line evicted before its release is sent well within this many cycles while credits are
  // at hand, so a later writeback means that the release missed its line
  localparam int RELEASE_WRITEBACK_WINDOW = 256;

  // line address fields
  function automatic line_address_t make_address(bit generation, bit [4:0] ring, bit [15:0] slot,
                                                 bit [7:0] offset);
    return {generation, ring, slot, offset};
  endfunction

  function automatic bit [1:0] bank_of(line_address_t address);
    return address[1:0] ^ address[9:8] ^ address[25:24];
  endfunction

  function automatic bit [5:0] set_of(line_address_t address);
    return address[7:2] ^ address[15:10] ^ address[29:24];
  endfunction

  function automatic bit [4:0] ring_of(line_address_t address);
    return address[28:24];
  endfunction

  // the interface's partial-tag table: the tag bits that feed each of the four parities
  function automatic bit [3:0] partial_tag_of(line_address_t address);
    bit [21:0] tag;
    bit [3:0] parity;
    int feeds[4][$];
    tag = address[29:8];
    feeds[0] = '{1, 4, 8, 12, 16, 19, 20, 21};
    feeds[1] = '{5, 9, 13, 17, 18, 19};
    feeds[2] = '{0, 1, 2, 3, 6, 10, 14, 21};
    feeds[3] = '{1, 7, 11, 15, 18, 19, 21};
    parity = 4'b0000;
    for (int j = 0; j < 4; j++)
      foreach (feeds[j][k])
        parity[j] ^= tag[feeds[j][k]];
    return parity;
  endfunction

  // offset that places {generation, ring, slot} in the given bank and set
  function automatic bit [7:0] offset_for(bit [1:0] bank, bit [5:0] set, bit generation, bit [4:0] ring,
                                          bit [15:0] slot);
    bit [7:0] offset;
    offset[1:0] = bank ^ slot[1:0] ^ ring[1:0];
    offset[7:2] = set ^ slot[7:2] ^ {generation, ring};
    return offset;
  endfunction

  function automatic line_address_t address_in(bit [1:0] bank, bit [5:0] set, bit generation, bit [4:0] ring,
                                               bit [15:0] slot);
    return make_address(generation, ring, slot, offset_for(bank, set, generation, ring, slot));
  endfunction

  function automatic string address_text(line_address_t address);
    return $sformatf("%08h (gen %0d ring %0d slot %0d offset %0d, bank %0d set %0d)", address, address[29],
                     address[28:24], address[23:8], address[7:0], bank_of(address), set_of(address));
  endfunction

  // xorshift generator, so that a run repeats in any simulator
  class rbc_random;
    bit [63:0] state = 0;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function bit [63:0] next64();
      return {next(), next()};
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one accepted write of a line
  class rbc_line;
    int id = 0;
    line_address_t address = 0;
    line_t data = 0;
    longint accepted = 0;
    int order = 0;
    bit through = 0;
    longint released = -1;
    bit release_counted = 0;
    longint written_back = -1;
    longint lost = -1;
    bit dead = 0;
    bit uncorrectable = 0;
    line_t flip = 0;
  endclass

  class rbc_history;
    rbc_line versions[$];
    int sent_order = -1;
    int hit_order = -1;
  endclass

  class rbc_read;
    bit [17:0] tag = 0;
    line_address_t address = 0;
    bit [1:0] bank = 0;
    longint accepted = 0;
    longint first_valid = -1;
    int expect_status = -1;
    line_t expect_data = 0;
    bit expect_data_given = 0;
    int packet = -1;
    bit [1:0] status = 0;
    line_t data = 0;
  endclass

  class rbc_config_request;
    int number = 0;
    bit [11:0] index = 0;
    bit write = 0;
    bit [63:0] data = 0;
    longint accepted = 0;
    longint first_valid = -1;
    bit settled = 0;
    bit counter = 0;
    int counter_number = 0;
    bit [63:0] expected = 0;
    bit [63:0] care = 0;
    longint lower = 0;
    longint upper = 0;
  endclass

  // a register read when a line is sent, uncertain from the packet's transfer until its
  // response is valid
  class rbc_sent_register;
    bit [63:0] settled = 0;
    bit [63:0] pending_value[$];
    int pending_request[$];

    function new(bit [63:0] reset_value);
      settled = reset_value;
    endfunction

    function void write(bit [63:0] value, int request);
      pending_value.push_back(value);
      pending_request.push_back(request);
    endfunction

    function void responded(int request);
      while (pending_request.size() > 0) begin
        int head;
        head = pending_request.pop_front();
        settled = pending_value.pop_front();
        if (head == request)
          break;
      end
    endfunction

    function void allowed(ref bit [63:0] values[$]);
      values.delete();
      values.push_back(settled);
      foreach (pending_value[i])
        values.push_back(pending_value[i]);
    endfunction
  endclass

  // reference model of the ports
  class rbc_model;
    bit keep_going = 0;
    int errors = 0;
    string first_error = "";

    // failures that a negative case must show, by the start of their message
    string expected[$];
    int expected_seen = 0;
    string expected_first = "";
    longint now = 0;

    rbc_history history[line_address_t];
    rbc_line by_id[int];
    rbc_read outstanding[bit [17:0]];
    int bank_order[4][$];
    rbc_config_request configs[$];
    int config_requests = 0;

    // registers
    bit [39:0] ring_base[32];
    bit [4:0] ring_control[32];
    rbc_sent_register sent_base[32];
    rbc_sent_register sent_control[32];
    bit [23:0] inject = 0;
    bit inject_uncertain = 0;

    // counters
    longint events[COUNTERS];
    longint counter_offset[COUNTERS];
    bit counter_known[COUNTERS];

    // clean victims and releases of clean lines do not show at the ports
    bit evictions_unseen = 0;

    // lost-line flags as the test knows them
    longint flag_set[4][64];
    longint flag_cleared[4][64];

    // writeback credits as counted at the port
    int credits = 0;
    longint last_zero_credit = 0;

    // results
    int hits = 0;
    int misses = 0;
    int error_responses = 0;
    int through_sent = 0;
    int dirty_sent = 0;

    function new();
      foreach (sent_base[r]) begin
        sent_base[r] = new(64'd0);
        sent_control[r] = new(64'd8);
      end
      reset_state(0);
    endfunction

    function void report(string message);
      foreach (expected[i])
        if (message.substr(0, expected[i].len() - 1) == expected[i]) begin
          expected_seen++;
          if (expected_seen == 1)
            expected_first = $sformatf("cycle %0d: %s", now, message);
          $display("cycle %0d: expected failure: %s", now, message);
          return;
        end
      errors++;
      if (errors == 1)
        first_error = $sformatf("cycle %0d: %s", now, message);
      $display("cycle %0d: check failed: %s", now, message);
      if (!keep_going) begin
        $display("BENCH FAIL cycle %0d: %s", now, message);
        $error("cycle %0d: %s", now, message);
      end
    endfunction

    function void reset_state(longint when);
      foreach (by_id[id])
        by_id[id].dead = 1;
      history.delete();
      outstanding.delete();
      foreach (bank_order[b])
        bank_order[b].delete();
      configs.delete();
      foreach (ring_base[r]) begin
        ring_base[r] = 0;
        ring_control[r] = 5'd8;
        sent_base[r] = new(64'd0);
        sent_control[r] = new(64'd8);
      end
      inject = 0;
      inject_uncertain = 0;
      foreach (events[e]) begin
        events[e] = 0;
        counter_offset[e] = 0;
        counter_known[e] = 1;
      end
      evictions_unseen = 0;
      foreach (flag_set[b, s]) begin
        flag_set[b][s] = -1;
        flag_cleared[b][s] = -1;
      end
      credits = 0;
      last_zero_credit = when;
    endfunction

    function rbc_history history_of(line_address_t address);
      if (!history.exists(address))
        history[address] = new;
      return history[address];
    endfunction

    // newest version accepted at or before the edge
    function rbc_line version_at(line_address_t address, longint when);
      rbc_history entry;
      if (!history.exists(address))
        return null;
      entry = history[address];
      for (int i = entry.versions.size() - 1; i >= 0; i--)
        if (entry.versions[i].accepted <= when)
          return entry.versions[i];
      return null;
    endfunction

    function rbc_line newest(line_address_t address);
      return version_at(address, now);
    endfunction

    // ingress
    function void line_accepted(int id, line_address_t address, line_t data);
      rbc_history entry;
      rbc_line line;
      entry = history_of(address);
      line = new;
      line.id = id;
      line.address = address;
      line.data = data;
      line.accepted = now;
      line.order = entry.versions.size();
      line.through = ring_control[ring_of(address)][4];
      if (line.through)
        lose_clean_counts();
      entry.versions.push_back(line);
      by_id[id] = line;
      events[COUNT_INGRESS]++;
      if (inject[0] && bank_of(address) == inject[2:1])
        inject_uncertain = 1;
    endfunction

    function void config_accepted(bit [11:0] index, bit write, bit [63:0] data, bit settled);
      rbc_config_request request;
      request = new;
      request.index = index;
      request.write = write;
      request.data = data;
      request.accepted = now;
      request.settled = settled;
      request.care = '1;
      request.expected = 0;
      config_requests++;
      request.number = config_requests;
      if (index < 12'h020) begin
        if (write) begin
          ring_base[index[4:0]] = data[39:0];
          sent_base[index[4:0]].write({24'd0, data[39:0]}, request.number);
        end
        request.expected = {24'd0, ring_base[index[4:0]]};
      end else if (index < 12'h040) begin
        if (write) begin
          ring_control[index[4:0]] = data[4:0];
          sent_control[index[4:0]].write({59'd0, data[4:0]}, request.number);
        end
        request.expected = {59'd0, ring_control[index[4:0]]};
      end else if (index == INJECT_INDEX) begin
        // armed clears at a launch that the ports do not show, unless the block was idle
        if (write) begin
          inject = data[23:0];
          inject_uncertain = !settled;
        end
        request.expected = {40'd0, inject};
        if (inject[0] && inject_uncertain)
          request.care[0] = 0;
      end else if (index == ERROR_CLEAR_INDEX) begin
        if (write && data[0])
          foreach (flag_set[b, s])
            if (flag_set[b][s] >= 0 && flag_cleared[b][s] < flag_set[b][s])
              flag_cleared[b][s] = now;
        request.expected = 0;
      end else if (index >= 12'h080 && index < 12'h08C) begin
        int number;
        number = int'(index - 12'h080);
        request.counter = 1;
        request.counter_number = number;
        // events between a write's transfer and its response may fall on either side
        if (write) begin
          counter_offset[number] = longint'(data[31:0]) - events[number];
          counter_known[number] = settled && !(evictions_unseen && (number == COUNT_CLEAN_EVICTION ||
                                                                     number == COUNT_RELEASE));
        end
        request.lower = counter_value(number);
        request.upper = request.lower;
      end
      request.data = data;
      configs.push_back(request);
    endfunction

    function longint counter_value(int number);
      return (counter_offset[number] + events[number]) & 64'hFFFF_FFFF;
    endfunction

    // the test states a counter's value when it knows it
    function void set_counter(int number, longint value);
      counter_offset[number] = value - events[number];
      counter_known[number] = 1;
    endfunction

    function void forget_counter(int number);
      counter_known[number] = 0;
    endfunction

    function void lose_clean_counts();
      evictions_unseen = 1;
      counter_known[COUNT_CLEAN_EVICTION] = 0;
      counter_known[COUNT_RELEASE] = 0;
    endfunction

    function void config_first_valid(bit [63:0] data);
      rbc_config_request request;
      if (configs.size() == 0) begin
        report("configuration response valid with no packet outstanding");
        return;
      end
      request = configs[0];
      if (request.first_valid >= 0)
        return;
      request.first_valid = now;
      if (request.write && request.index < 12'h020)
        sent_base[request.index[4:0]].responded(request.number);
      if (request.write && request.index >= 12'h020 && request.index < 12'h040)
        sent_control[request.index[4:0]].responded(request.number);
    endfunction

    function void config_taken(bit [63:0] data);
      rbc_config_request request;
      if (configs.size() == 0) begin
        report($sformatf("configuration response %016h taken with no packet outstanding", data));
        return;
      end
      request = configs.pop_front();
      if (request.counter) begin
        longint value;
        value = longint'(data);
        if (data[63:32] != 0)
          report($sformatf("counter %03h response %016h has bits above 31 set", request.index, data));
        else if (request.write) begin
          if (request.settled && value != longint'(request.data[31:0]))
            report($sformatf("counter %03h write of %08h answered %08h", request.index, request.data[31:0],
                             value));
        end else if (request.settled && counter_known[request.counter_number]) begin
          // exact at the packet's edge, and events after it may or may not be in
          longint expected;
          expected = counter_value(request.counter_number);
          if (value < request.lower || value > expected)
            report($sformatf("counter %03h (%s) reads %0d, expected %0d", request.index,
                             counter_name(request.counter_number), value,
                             request.lower == expected ? expected : request.lower));
        end else if (!request.settled && request.counter_number >= COUNT_INGRESS &&
                     counter_known[request.counter_number] && counter_value(request.counter_number) >=
                     request.lower) begin
          // port counters hold every transfer before the packet's edge and none after its response
          if (value < request.lower || value > counter_value(request.counter_number))
            report($sformatf("counter %03h reads %0d during traffic, outside %0d to %0d", request.index, value,
                             request.lower, counter_value(request.counter_number)));
        end
      end else if ((data & request.care) != (request.expected & request.care))
        report($sformatf("configuration %s of %03h answered %016h, expected %016h", request.write ? "write" :
                         "read", request.index, data, request.expected));
    endfunction

    function string counter_name(int number);
      case (number)
        COUNT_READ_HIT: return "read hit";
        COUNT_READ_MISS: return "read miss";
        COUNT_DIRTY_EVICTION: return "dirty eviction";
        COUNT_CLEAN_EVICTION: return "clean eviction";
        COUNT_RELEASE: return "release invalidate";
        COUNT_CORRECTED: return "corrected error";
        COUNT_UNCORRECTABLE: return "uncorrectable data error";
        COUNT_TAG_LOST: return "tag lost";
        COUNT_INGRESS: return "INGRESS_LINES";
        COUNT_WRITEBACK: return "WRITEBACK_LINES";
        COUNT_READ: return "READ_REQUESTS";
        default: return "CONSUMER_UPDATES";
      endcase
    endfunction

    // host reads
    function rbc_read read_accepted(bit [17:0] tag, line_address_t address);
      rbc_read read;
      read = new;
      read.tag = tag;
      read.address = address;
      read.bank = bank_of(address);
      read.accepted = now;
      if (outstanding.exists(tag))
        report($sformatf("testbench reused request tag %05h", tag));
      outstanding[tag] = read;
      bank_order[read.bank].push_back(int'(tag));
      events[COUNT_READ]++;
      return read;
    endfunction

    function rbc_read response_valid(bit [17:0] tag);
      rbc_read read;
      if (!outstanding.exists(tag)) begin
        report($sformatf("read response with tag %05h that no outstanding read has", tag));
        return null;
      end
      read = outstanding[tag];
      if (read.first_valid < 0)
        read.first_valid = now;
      return read;
    endfunction

    function rbc_read response_taken(bit [17:0] tag, bit [1:0] status, line_t data);
      rbc_read read;
      rbc_history entry;
      rbc_line held;
      bit hit_ok;
      bit miss_ok;
      bit error_ok;
      int hit_order;
      if (!outstanding.exists(tag)) begin
        report($sformatf("read response with tag %05h that no outstanding read has", tag));
        return null;
      end
      read = outstanding[tag];
      outstanding.delete(tag);
      read.status = status;
      read.data = data;
      if (bank_order[read.bank].size() == 0 || bank_order[read.bank][0] != int'(tag))
        report($sformatf("read %05h of bank %0d answered out of request order (oldest outstanding %05h)", tag,
                         read.bank, bank_order[read.bank].size() > 0 ? bank_order[read.bank][0] : 0));
      foreach (bank_order[read.bank][i])
        if (bank_order[read.bank][i] == int'(tag)) begin
          bank_order[read.bank].delete(i);
          break;
        end

      held = version_at(read.address, read.accepted);
      entry = history.exists(read.address) ? history[read.address] : null;
      hit_ok = 0;
      hit_order = -1;
      miss_ok = (held == null);
      error_ok = 0;
      if (entry != null) begin
        int first;
        first = (held == null) ? 0 : held.order;
        for (int i = first; i < entry.versions.size(); i++) begin
          rbc_line line;
          line = entry.versions[i];
          if (i > first && line.accepted <= read.accepted)
            continue;
          if (line.dead)
            continue;
          if (status == STATUS_HIT && data == line.data) begin
            hit_ok = 1;
            hit_order = line.order;
          end
          if (line.written_back >= 0 && line.written_back <= now)
            miss_ok = 1;
          if (line.lost >= 0 && line.lost <= now)
            miss_ok = 1;
          if (line.uncorrectable && data == (line.data ^ line.flip))
            error_ok = 1;
        end
        // a release younger than the held write and older than the response
        if (held != null)
          if (held.released > held.accepted && held.released <= now)
            miss_ok = 1;
      end
      if (data == 0 && flag_possible(read.address, read.accepted))
        error_ok = 1;

      if (status == STATUS_HIT)
        hits++;
      else if (status == STATUS_MISS)
        misses++;
      else
        error_responses++;
      if (status == STATUS_HIT || (status == STATUS_ERROR && data != 0))
        events[COUNT_READ_HIT]++;
      else
        events[COUNT_READ_MISS]++;

      if (read.expect_status >= 0) begin
        if (status != read.expect_status[1:0])
          report($sformatf("read %05h of %s returned status %0d, expected %0d", tag, address_text(read.address),
                           status, read.expect_status));
        else if (read.expect_data_given && data != read.expect_data)
          report($sformatf("read %05h of %s returned status %0d with data %s, expected %s", tag,
                           address_text(read.address), status, short_line(data), short_line(read.expect_data)));
        else if (status == STATUS_HIT && !hit_ok && !read.expect_data_given)
          report($sformatf("read %05h of %s hit with data %s, which is no write that it may see", tag,
                           address_text(read.address), short_line(data)));
        else if (status == STATUS_MISS && data != 0)
          report($sformatf("read %05h missed with data not 0", tag));
      end else begin
        case (status)
          STATUS_HIT:
            if (!hit_ok)
              report($sformatf("read %05h of %s (accepted at %0d) hit with data %s, which is not the newest write at its edge (%s) or a later one",
                               tag, address_text(read.address), read.accepted, short_line(data),
                               held == null ? "none" : short_line(held.data)));
          STATUS_MISS: begin
            if (!miss_ok)
              report($sformatf("read %05h of %s (accepted at %0d) missed, but write %0d is held: not released, not sent on the writeback port",
                               tag, address_text(read.address), read.accepted, held.id));
            if (data != 0)
              report($sformatf("read %05h missed with data not 0", tag));
          end
          STATUS_ERROR:
            if (!error_ok)
              report($sformatf("read %05h of %s returned status 2 (data %s) with no error injected there", tag,
                               address_text(read.address), short_line(data)));
          default:
            report($sformatf("read %05h returned status 3", tag));
        endcase
      end

      // the younger of two reads never returns older data
      if (status == STATUS_HIT && hit_order >= 0 && entry != null) begin
        if (hit_order < entry.hit_order)
          report($sformatf("read %05h of %s returned write %0d after an older read returned a newer one", tag,
                           address_text(read.address), hit_order));
        else
          entry.hit_order = hit_order;
      end
      return read;
    endfunction

    function bit flag_possible(line_address_t address, longint accepted);
      bit [1:0] bank;
      bit [5:0] set;
      bank = bank_of(address);
      set = set_of(address);
      if (flag_set[bank][set] < 0 || flag_set[bank][set] > now)
        return 0;
      if (flag_cleared[bank][set] >= flag_set[bank][set] && flag_cleared[bank][set] < accepted)
        return 0;
      return 1;
    endfunction

    function void flag_lost(line_address_t address, longint when);
      flag_set[bank_of(address)][set_of(address)] = when;
    endfunction

    // consumer updates
    function void update_accepted(bit [15:0] slot, bit [4:0] ring, bit generation, int count);
      events[COUNT_UPDATE]++;
      if (count > 256)
        count = 256;
      for (int offset = 0; offset < count; offset++) begin
        line_address_t address;
        rbc_history entry;
        address = make_address(generation, ring, slot, offset[7:0]);
        if (!history.exists(address))
          continue;
        entry = history[address];
        begin
          rbc_line held;
          held = version_at(address, now - 1);
          if (held != null)
            if (held.released < 0 && held.written_back < 0 && held.lost < 0) begin
              events[COUNT_RELEASE]++;
              held.release_counted = 1;
            end
        end
        // an update at the same edge as a line is the older of the two
        foreach (entry.versions[i])
          if (entry.versions[i].released < 0 && entry.versions[i].accepted < now)
            entry.versions[i].released = now;
      end
    endfunction

    // writeback port
    function void writeback(bit [39:0] address, line_t data, bit error);
      bit [31:0] id;
      rbc_line line;
      rbc_history entry;
      bit [63:0] bases[$];
      bit [63:0] controls[$];
      bit address_ok;
      bit [4:0] ring;

      events[COUNT_WRITEBACK]++;
      if (credits <= 0)
        report($sformatf("writeback of %010h sent with no credit", address));
      else
        credits--;

      id = data[31:0];
      if (!by_id.exists(int'(id)) || by_id[int'(id)].address != data[61:32]) begin
        report($sformatf("writeback to %010h carries data %s that matches no line written", address,
                         short_line(data)));
        return;
      end
      line = by_id[int'(id)];
      ring = ring_of(line.address);
      if (line.dead) begin
        report($sformatf("writeback of write %0d (%s) that a reset discarded", id, address_text(line.address)));
        return;
      end
      if (line.written_back >= 0) begin
        report($sformatf("write %0d (%s) sent on the writeback port twice (first at %0d)", id,
                         address_text(line.address), line.written_back));
        return;
      end
      line.written_back = now;
      // a line evicted before its release reached it was not counted by that release
      if (line.release_counted) begin
        events[COUNT_RELEASE]--;
        line.release_counted = 0;
      end
      if (line.through)
        through_sent++;
      else begin
        dirty_sent++;
        events[COUNT_DIRTY_EVICTION]++;
      end

      // data and error flag
      if (line.uncorrectable && !line.through) begin
        if (!error)
          report($sformatf("write %0d (%s) had an uncorrectable error but was sent with writeback_error 0", id,
                           address_text(line.address)));
        else if (data != (line.data ^ line.flip))
          report($sformatf("write %0d sent with writeback_error 1 but data not as read: %s", id,
                           short_line(data)));
      end else begin
        if (error)
          report($sformatf("write %0d (%s) sent with writeback_error 1 and no error injected", id,
                           address_text(line.address)));
        if (data != line.data)
          report($sformatf("write %0d (%s) sent with data %s, written as %s", id, address_text(line.address),
                           short_line(data), short_line(line.data)));
      end

      // device address from the registers when the line is sent
      sent_base[ring].allowed(bases);
      sent_control[ring].allowed(controls);
      address_ok = 0;
      foreach (bases[b])
        foreach (controls[c]) begin
          int size;
          bit [39:0] expected;
          size = (controls[c][3:0] > 8) ? 8 : int'(controls[c][3:0]);
          expected = bases[b][39:0] + (40'(line.address[23:8]) << size) + 40'(line.address[7:0]);
          if (expected == address)
            address_ok = 1;
        end
      if (!address_ok)
        report($sformatf("write %0d (%s) sent to %010h, expected RING_BASE %010h + (slot << %0d) + offset", id,
                         address_text(line.address), address, bases[bases.size() - 1],
                         controls[controls.size() - 1][3:0]));

      // order of the copies of one line
      entry = history_of(line.address);
      if (line.order < entry.sent_order) begin
        rbc_line newer;
        newer = entry.versions[entry.sent_order];
        if (!(newer.through && !line.through))
          report($sformatf("write %0d (%s) sent on the writeback port after the newer write %0d", id,
                           address_text(line.address), newer.id));
      end else
        entry.sent_order = line.order;

      // a released line is not written back unless it was evicted before the release reached it
      if (line.released > line.accepted && !line.through && now > line.released + RELEASE_WRITEBACK_WINDOW &&
          last_zero_credit < line.released)
        report($sformatf("write %0d (%s) sent %0d cycles after its release at %0d, with credits at hand", id,
                         address_text(line.address), now - line.released, line.released));
      if (line.lost >= 0)
        report($sformatf("write %0d (%s) sent after its tag was lost", id, address_text(line.address)));
    endfunction

    function void credit_counted();
      credits++;
      if (credits > 16)
        report($sformatf("the testbench granted %0d credits", credits));
    endfunction

    function void tick(longint when);
      now = when;
      if (credits == 0)
        last_zero_credit = when;
    endfunction

    function void mark_uncorrectable(int id, line_t flip);
      by_id[id].uncorrectable = 1;
      by_id[id].flip = flip;
    endfunction

    function void mark_lost(int id, longint when);
      by_id[id].lost = when;
      lose_clean_counts();
    endfunction

    // every write-through copy leaves before its line is stored
    function int unsent_through_lines();
      int count;
      count = 0;
      foreach (by_id[id])
        if (by_id[id].through && !by_id[id].dead && by_id[id].written_back < 0)
          count++;
      return count;
    endfunction

    function rbc_line first_unsent_through();
      foreach (by_id[id])
        if (by_id[id].through && !by_id[id].dead && by_id[id].written_back < 0)
          return by_id[id];
      return null;
    endfunction

    function int pending_reads();
      return outstanding.size();
    endfunction

    function int pending_configs();
      return configs.size();
    endfunction

    function string short_line(line_t data);
      return $sformatf("%016h..%016h", data[511:448], data[63:0]);
    endfunction
  endclass

  // items for the port drivers, each able to wait for another's transfer
  class rbc_item;
    longint not_before = 0;
    rbc_item after;
    int delay = 0;
    longint accepted = -1;
  endclass

  class rbc_ingress_item extends rbc_item;
    int id = 0;
    bit is_config = 0;
    line_address_t address = 0;
    line_t data = 0;
    bit [11:0] index = 0;
    bit write = 0;
    bit [63:0] value = 0;
    int packet = -1;
    bit answered = 0;
    bit [63:0] response = 0;
  endclass

  class rbc_read_item extends rbc_item;
    line_address_t address = 0;
    int expect_status = -1;
    line_t expect_data = 0;
    bit expect_data_given = 0;
    int packet = -1;
    bit [17:0] tag = 0;
    longint first_valid = -1;
    bit answered = 0;
    bit [1:0] status = 0;
    line_t data = 0;
  endclass

  class rbc_update_item extends rbc_item;
    bit generation = 0;
    bit [4:0] ring = 0;
    bit [15:0] slot = 0;
    int count = 0;
    int packet = -1;
  endclass

endpackage
