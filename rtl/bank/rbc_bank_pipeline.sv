module rbc_bank_pipeline
  import rbc_pkg::*;
  import rbc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic error_clear,

  // arriving release in the command input register
  input  logic command_release_valid,
  input  logic [BANK_ADDRESS_BITS-1:0] command_address,
  input  logic release_line_queued,
  output logic release_push,
  output logic release_complete,

  // write-queue head
  input  logic write_valid,
  input  logic [BANK_ADDRESS_BITS-1:0] write_address,
  input  logic [PARTIAL_TAG_BITS-1:0] write_partial_tag,
  input  logic write_clean,
  input  logic write_blocked,
  input  logic snapshot_valid,
  input  logic [SET_BITS-1:0] snapshot_set,
  output logic snapshot_advance,
  output logic write_pop,
  output logic write_credit,

  // read-queue head
  input  logic read_valid,
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  input  logic [REQUEST_TAG_BITS-1:0] read_tag,
  input  logic read_held,
  output logic read_pop,

  // release-queue head
  input  logic release_valid,
  input  logic [BANK_ADDRESS_BITS-1:0] release_address,
  input  logic release_blocked,
  input  logic release_held,
  output logic release_pop,

  // write-queue search by the read in stage Q
  output logic [BANK_ADDRESS_BITS-1:0] search_address,
  input  logic search_match,
  input  logic [1:0] search_index,

  // tag SRAMs
  output logic [WAYS-1:0] tag_enable,
  output logic [WAYS-1:0] tag_write,
  output logic [SET_BITS-1:0] tag_address,
  input  logic [WAYS*(TAG_BITS+TAG_CHECK_BITS)-1:0] tag_read_data,

  // data and check SRAMs
  output logic data_enable,
  output logic data_write,
  output logic [7:0] data_address,

  // corrector on the data SRAM outputs
  input  logic line_corrected,
  input  logic line_uncorrectable,

  // writeback buffer
  input  logic buffer_free,
  input  logic buffer_line_valid,
  input  logic [BANK_ADDRESS_BITS-1:0] buffer_address,
  input  logic buffer_error,
  output logic buffer_reserve,
  output logic buffer_load,
  output logic buffer_commit,
  output logic buffer_cancel,
  output logic [BANK_ADDRESS_BITS-1:0] buffer_commit_address,
  output logic buffer_forget,

  // line of a read answered from the write queue or the writeback buffer, taken in stage S
  output logic capture_enable,
  output logic capture_from_queue,
  output logic [1:0] capture_index,

  // read response in stage D
  output logic response_next,
  output logic response_valid,
  output logic [1:0] response_source,
  output logic [1:0] response_status,
  output logic [REQUEST_TAG_BITS-1:0] response_tag,
  output logic [BANK_ADDRESS_BITS-1:0] response_address,
  input  logic response_done,

  output logic [EVENTS-1:0] event_pulse
);

  localparam int TAG_WORD_BITS = TAG_BITS + TAG_CHECK_BITS;

  // stage registers
  logic [2:0] q_kind;
  logic [BANK_ADDRESS_BITS-1:0] q_address;
  logic [1:0] q_way;
  logic [REQUEST_TAG_BITS-1:0] q_tag;
  logic q_victim_dirty;
  logic [PARTIAL_TAG_BITS-1:0] q_partial_tag;
  logic q_clean;
  logic q_checked_write;

  logic [2:0] t_kind;
  logic [BANK_ADDRESS_BITS-1:0] t_address;
  logic [1:0] t_way;
  logic [REQUEST_TAG_BITS-1:0] t_tag;
  logic t_victim_dirty;
  logic [PARTIAL_TAG_BITS-1:0] t_partial_tag;
  logic t_clean;
  logic t_checked_write;
  logic t_queue_match;
  logic [1:0] t_queue_index;

  logic [2:0] k_kind;
  logic [BANK_ADDRESS_BITS-1:0] k_address;
  logic [1:0] k_way;
  logic [REQUEST_TAG_BITS-1:0] k_tag;
  logic k_victim_dirty;
  logic [PARTIAL_TAG_BITS-1:0] k_partial_tag;
  logic k_clean;
  logic k_checked_write;
  logic k_queue_match;
  logic [1:0] k_queue_index;
  logic [TAG_BITS-1:0] k_way_tag [WAYS];
  logic [WAYS-1:0] k_tag_corrected;
  logic [WAYS-1:0] k_tag_lost;

  logic [2:0] s_kind;
  logic [BANK_ADDRESS_BITS-1:0] s_address;
  logic [1:0] s_way;
  logic [REQUEST_TAG_BITS-1:0] s_tag;
  logic s_victim_dirty;
  logic [PARTIAL_TAG_BITS-1:0] s_partial_tag;
  logic s_clean;
  logic s_checked_write;
  logic s_queue_match;
  logic [1:0] s_queue_index;
  logic [WAYS-1:0] s_equal;
  logic [WAYS-1:0] s_tag_corrected;
  logic [WAYS-1:0] s_tag_lost;
  logic [TAG_BITS-1:0] s_victim_tag;

  logic d_valid;
  logic [1:0] d_source;
  logic [1:0] d_status;
  logic [REQUEST_TAG_BITS-1:0] d_tag;
  logic [BANK_ADDRESS_BITS-1:0] d_address;

  // issue control
  logic head_busy;
  logic head_force;
  logic refill_pending;
  logic [1:0] refill_way;
  logic [2:0] reserved;
  logic snapshot_ok;
  logic [SET_STATE_BITS-1:0] snapshot;

  // state access
  logic [SET_STATE_BITS-1:0] update_state;
  logic update_lost;
  logic [SET_STATE_BITS-1:0] snapshot_read;
  logic [SET_STATE_BITS-1:0] release_state;
  logic state_write;
  logic [SET_STATE_BITS-1:0] new_state;
  logic new_lost;

  // issue
  logic [SET_BITS-1:0] write_set;
  logic set_busy;
  logic set_lookup_busy;
  logic read_in_t;
  logic read_in_k;
  logic [WAYS-1:0] copy_valid;
  logic [WAYS-1:0] copy_dirty;
  logic [WAYS-1:0] copy_duplicate;
  logic [1:0] free_way;
  logic [1:0] victim_way;
  logic duplicate;
  logic any_free;
  logic [2:0] write_kind;
  logic write_checked;
  logic [1:0] write_way;
  logic victim_dirty;
  logic write_ready;
  logic write_go;
  logic write_port_wait;
  logic head_parked;
  logic head_evicts;
  logic head_allocates;
  logic read_go;
  logic release_go;

  // operations in stages Q to S
  logic [2:0] flight_kind [4];
  logic [SET_BITS-1:0] flight_set [4];

  assign flight_kind[0] = q_kind;
  assign flight_kind[1] = t_kind;
  assign flight_kind[2] = k_kind;
  assign flight_kind[3] = s_kind;
  assign flight_set[0] = q_address[SET_BITS-1:0];
  assign flight_set[1] = t_address[SET_BITS-1:0];
  assign flight_set[2] = k_address[SET_BITS-1:0];
  assign flight_set[3] = s_address[SET_BITS-1:0];

  // The copy of the head's set is final once no operation on the set is in
  // flight. Reads and releases only touch the tree bits or free a way, and an
  // invalid way stays invalid under them, so an allocation does not wait for them.
  assign write_set = write_address[SET_BITS-1:0];

  always_comb begin
    set_busy = 1'b0;
    set_lookup_busy = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (((flight_kind[i] == OP_READ) | (flight_kind[i] == OP_RELEASE)) & (flight_set[i] == write_set)) begin
        set_lookup_busy = 1'b1;
      end else if ((flight_kind[i] != OP_NONE) & (flight_set[i] == write_set)) begin
        set_busy = 1'b1;
      end
    end
  end

  assign read_in_t = (t_kind == OP_READ);
  assign read_in_k = (k_kind == OP_READ);

  // way choice from the copy of the head's set
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      copy_valid[w] = snapshot[w];
      copy_dirty[w] = snapshot[WAYS + w];
      copy_duplicate[w] = snapshot[w] & (snapshot[2*WAYS + PARTIAL_TAG_BITS*w +: PARTIAL_TAG_BITS] == write_partial_tag);
    end
  end

  always_comb begin
    free_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (~copy_valid[w]) begin
        free_way = 2'(w);
      end
    end
  end

  rbc_plru_victim u_victim (
    .tree (snapshot[SET_STATE_BITS-1 -: 3]),
    .way  (victim_way)
  );

  // a possible duplicate takes an invalid way and checks the other tags, and is
  // replayed as a lookup only in a full set
  assign duplicate = (|copy_duplicate) & ~head_force;
  assign any_free = ~(&copy_valid);
  assign victim_dirty = copy_dirty[victim_way];
  assign write_kind = any_free ? OP_ALLOCATE : (duplicate ? OP_REPLAY : OP_EVICT);
  assign write_checked = duplicate & any_free;
  assign write_way = any_free ? free_way : victim_way;

  assign write_ready = write_valid & ~head_busy & snapshot_ok & ~refill_pending & ~set_busy & ~write_blocked
                     & ~(set_lookup_busy & ~any_free);
  always_comb begin
    case (write_kind)
      OP_REPLAY: write_go = write_ready;
      OP_ALLOCATE: write_go = write_ready & ~read_in_k;
      default: write_go = write_ready & ~read_in_k & ~read_in_t & (~victim_dirty | buffer_free);
    endcase
  end

  // A read or release waits for an older write of its set that is next to
  // issue, which would otherwise wait for it in Q to S. A read goes on while
  // that write waits for the writeback buffer, and a release while it evicts,
  // since the release can free a way. Both flags lag by a cycle, which only
  // delays the choice.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_parked <= 1'b0;
      head_evicts <= 1'b0;
      head_allocates <= 1'b0;
    end else begin
      head_parked <= (write_kind == OP_EVICT) & victim_dirty & ~buffer_free;
      head_evicts <= (write_kind == OP_EVICT);
      head_allocates <= write_valid & any_free;
    end
  end

  // A write that is ready but for reads in T or K on the data SRAM port holds further
  // reads back, so that a read stream of other sets cannot keep it off the port (rule 8).
  // An allocation that finds T free goes in the next cycle anyway.
  always_comb begin
    case (write_kind)
      OP_ALLOCATE: write_port_wait = write_ready & read_in_k & read_in_t;
      OP_EVICT: write_port_wait = write_ready & (read_in_k | read_in_t) & (~victim_dirty | buffer_free);
      default: write_port_wait = 1'b0;
    endcase
  end

  assign read_go = ~refill_pending & ~write_go & ~write_port_wait & read_valid & ~(read_held & ~head_parked & ~head_allocates)
                 & (reserved != 3'd4);
  assign release_go = ~refill_pending & ~write_go & ~read_go & release_valid & ~release_blocked & ~(release_held & ~head_evicts);
  assign read_pop = read_go;
  assign release_pop = release_go;
  assign buffer_reserve = write_go & (write_kind == OP_EVICT) & victim_dirty;

  always_ff @(posedge clk) begin
    if (reset) begin
      q_kind <= OP_NONE;
    end else if (refill_pending) begin
      q_kind <= OP_ALLOCATE;
    end else if (write_go) begin
      q_kind <= write_kind;
    end else if (read_go) begin
      q_kind <= OP_READ;
    end else if (release_go) begin
      q_kind <= OP_RELEASE;
    end else begin
      q_kind <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_pending | write_go) begin
      q_address <= write_address;
    end else if (read_go) begin
      q_address <= read_address;
    end else begin
      q_address <= release_address;
    end
    q_way <= refill_pending ? refill_way : write_way;
    q_tag <= read_tag;
    q_victim_dirty <= victim_dirty;
    q_partial_tag <= write_partial_tag;
    q_clean <= write_clean;
    q_checked_write <= ~refill_pending & write_checked;
  end

  // head write control
  logic replay_hit;
  logic replay_miss;

  assign write_pop = (q_kind == OP_ALLOCATE) | replay_hit;
  assign snapshot_advance = (q_kind == OP_ALLOCATE);

  // An allocation reads its entry only in Q, and a new line needs at least four cycles
  // to reach the entry after the credit, so the credit leaves when the allocation issues.
  assign write_credit = refill_pending | (write_go & (write_kind == OP_ALLOCATE)) | replay_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_busy <= 1'b0;
      head_force <= 1'b0;
      refill_pending <= 1'b0;
      refill_way <= 2'd0;
      snapshot_ok <= 1'b0;
    end else begin
      if (write_pop) begin
        head_busy <= 1'b0;
      end else if (replay_miss) begin
        head_busy <= 1'b0;
      end else if (write_go) begin
        head_busy <= 1'b1;
      end
      if (write_pop) begin
        head_force <= 1'b0;
      end else if (replay_miss) begin
        head_force <= 1'b1;
      end
      refill_pending <= write_go & (write_kind == OP_EVICT);
      refill_way <= victim_way;
      snapshot_ok <= snapshot_valid & ~replay_hit;
    end
  end

  // copy of the head's set, including the update that stage S makes now
  always_ff @(posedge clk) begin
    if (state_write & (s_address[SET_BITS-1:0] == snapshot_set)) begin
      snapshot <= new_state;
    end else begin
      snapshot <= snapshot_read;
    end
  end

  // responses reserved by reads from issue until their last beat leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(read_go) - 3'(response_done);
    end
  end

  // an arriving release that cannot find its line completes at once
  logic [PARTIAL_TAG_BITS-1:0] command_partial_tag;
  logic [SET_BITS-1:0] command_set;
  logic [WAYS-1:0] release_way_match;
  logic release_write_in_flight;

  rbc_bank_partial_tag u_command_partial_tag (
    .tag         (command_address[BANK_ADDRESS_BITS-1 -: TAG_BITS]),
    .partial_tag (command_partial_tag)
  );

  assign command_set = command_address[SET_BITS-1:0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      release_way_match[w] = release_state[w] & (release_state[2*WAYS + PARTIAL_TAG_BITS*w +: PARTIAL_TAG_BITS] == command_partial_tag);
    end
  end

  always_comb begin
    release_write_in_flight = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (((flight_kind[i] == OP_ALLOCATE) | (flight_kind[i] == OP_REPLAY)) & (flight_set[i] == command_set)) begin
        release_write_in_flight = 1'b1;
      end
    end
  end

  assign release_push = command_release_valid & ((|release_way_match) | release_write_in_flight | release_line_queued);
  assign release_complete = command_release_valid & ~release_push;

  // stage Q, with the tag lookup or line write at the edge ending Q
  logic q_lookup;
  logic q_allocate;
  logic q_evict;

  assign q_lookup = (q_kind == OP_READ) | (q_kind == OP_RELEASE) | (q_kind == OP_REPLAY);
  assign q_allocate = (q_kind == OP_ALLOCATE);
  assign q_evict = (q_kind == OP_EVICT);
  assign search_address = q_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_kind <= OP_NONE;
    end else begin
      t_kind <= q_kind;
    end
  end

  always_ff @(posedge clk) begin
    t_address <= q_address;
    t_way <= q_way;
    t_tag <= q_tag;
    t_victim_dirty <= q_victim_dirty;
    t_partial_tag <= q_partial_tag;
    t_clean <= q_clean;
    t_checked_write <= q_checked_write;
    t_queue_match <= search_match & (q_kind == OP_READ);
    t_queue_index <= search_index;
  end

  // tag correction, held in K
  logic [TAG_BITS-1:0] corrected_tag [WAYS];
  logic [WAYS-1:0] tag_corrected;
  logic [WAYS-1:0] tag_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : gen_tag_decode
    rbc_secded_tag_decode u_decode (
      .word          (tag_read_data[TAG_WORD_BITS*w +: TAG_WORD_BITS]),
      .corrected_tag (corrected_tag[w]),
      .corrected     (tag_corrected[w]),
      .uncorrectable (tag_uncorrectable[w])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      k_kind <= OP_NONE;
    end else begin
      k_kind <= t_kind;
    end
  end

  always_ff @(posedge clk) begin
    k_address <= t_address;
    k_way <= t_way;
    k_tag <= t_tag;
    k_victim_dirty <= t_victim_dirty;
    k_partial_tag <= t_partial_tag;
    k_clean <= t_clean;
    k_checked_write <= t_checked_write;
    k_queue_match <= t_queue_match;
    k_queue_index <= t_queue_index;
    for (int w = 0; w < WAYS; w++) begin
      k_way_tag[w] <= corrected_tag[w];
    end
    k_tag_corrected <= tag_corrected;
    k_tag_lost <= tag_uncorrectable;
  end

  // eviction data arrives from the data SRAMs in stage T
  assign buffer_load = (t_kind == OP_EVICT) & t_victim_dirty;

  // tag compare, held in S
  logic [WAYS-1:0] equal;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      equal[w] = (k_way_tag[w] == k_address[BANK_ADDRESS_BITS-1 -: TAG_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_kind <= OP_NONE;
    end else begin
      s_kind <= k_kind;
    end
  end

  always_ff @(posedge clk) begin
    s_address <= k_address;
    s_way <= k_way;
    s_tag <= k_tag;
    s_victim_dirty <= k_victim_dirty;
    s_partial_tag <= k_partial_tag;
    s_clean <= k_clean;
    s_checked_write <= k_checked_write;
    s_queue_match <= k_queue_match;
    s_queue_index <= k_queue_index;
    s_equal <= equal;
    s_tag_corrected <= k_tag_corrected;
    s_tag_lost <= k_tag_lost;
    s_victim_tag <= k_way_tag[k_way];
  end

  // stage S: hit and the set's state read-modify-write
  logic [SET_BITS-1:0] s_set;
  logic [WAYS-1:0] line_valid;
  logic [WAYS-1:0] line_dirty;
  logic [2:0] tree;
  logic s_compare;
  logic [WAYS-1:0] s_checked;
  logic [WAYS-1:0] lost_way;
  logic [WAYS-1:0] other_ways;
  logic [WAYS-1:0] older_copy;
  logic [WAYS-1:0] hit_vector;
  logic hit;
  logic [1:0] hit_way;
  logic read_hit;
  logic release_hit;
  logic allocate;
  logic touch;
  logic [1:0] touch_way;
  logic [2:0] touched_tree;
  logic lost_dirty;
  logic victim_lost;
  logic buffer_match;

  assign s_set = s_address[SET_BITS-1:0];
  assign line_valid = update_state[WAYS-1:0];
  assign line_dirty = update_state[2*WAYS-1:WAYS];
  assign tree = update_state[SET_STATE_BITS-1 -: 3];
  // an eviction reads and checks its victim's tag alone, a checked allocation the other three
  assign s_compare = (s_kind == OP_READ) | (s_kind == OP_RELEASE) | (s_kind == OP_REPLAY);
  assign other_ways = ~(4'b0001 << s_way);

  always_comb begin
    if (s_compare) begin
      s_checked = 4'b1111;
    end else if (s_kind == OP_EVICT) begin
      s_checked = 4'b0001 << s_way;
    end else if ((s_kind == OP_ALLOCATE) & s_checked_write) begin
      s_checked = other_ways;
    end else begin
      s_checked = 4'b0000;
    end
  end

  assign lost_way = line_valid & s_tag_lost & s_checked;
  assign older_copy = ((s_kind == OP_ALLOCATE) & s_checked_write) ? (line_valid & ~s_tag_lost & s_equal & other_ways) : '0;
  assign hit_vector = s_compare ? (line_valid & ~s_tag_lost & s_equal) : '0;
  assign hit = |hit_vector;

  always_comb begin
    hit_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_vector[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign read_hit = (s_kind == OP_READ) & hit & ~s_queue_match;
  assign replay_hit = (s_kind == OP_REPLAY) & hit;
  assign replay_miss = (s_kind == OP_REPLAY) & ~hit;
  assign release_hit = (s_kind == OP_RELEASE) & hit;
  assign allocate = (s_kind == OP_ALLOCATE);
  assign touch = read_hit | replay_hit | allocate;
  assign touch_way = allocate ? s_way : hit_way;
  assign lost_dirty = |(lost_way & line_dirty);
  assign victim_lost = s_tag_lost[s_way];

  rbc_plru_touch u_touch (
    .tree    (tree),
    .way     (touch_way),
    .touched (touched_tree)
  );

  always_comb begin
    new_state = update_state;
    for (int w = 0; w < WAYS; w++) begin
      if (lost_way[w] | older_copy[w]) begin
        new_state[w] = 1'b0;
        new_state[WAYS + w] = 1'b0;
      end
      if (release_hit & (hit_way == 2'(w))) begin
        new_state[w] = 1'b0;
        new_state[WAYS + w] = 1'b0;
      end
      if (replay_hit & (hit_way == 2'(w))) begin
        new_state[WAYS + w] = ~s_clean;
      end
      if (allocate & (s_way == 2'(w))) begin
        new_state[w] = 1'b1;
        new_state[WAYS + w] = ~s_clean;
        new_state[2*WAYS + PARTIAL_TAG_BITS*w +: PARTIAL_TAG_BITS] = s_partial_tag;
      end
    end
    if (touch) begin
      new_state[SET_STATE_BITS-1 -: 3] = touched_tree;
    end
  end

  assign state_write = (s_kind != OP_NONE);
  assign new_lost = lost_dirty;

  rbc_bank_state u_state (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .write_enable   (state_write),
    .write_set      (s_set),
    .write_state    (new_state),
    .write_lost     (new_lost),
    .error_clear    (error_clear),
    .update_set     (s_set),
    .update_state   (update_state),
    .update_lost    (update_lost),
    .snapshot_set   (snapshot_set),
    .snapshot_state (snapshot_read),
    .release_set    (command_set),
    .release_state  (release_state)
  );

  // a dirty victim is written back when its tag is good
  assign buffer_commit = (s_kind == OP_EVICT) & s_victim_dirty & ~victim_lost;
  assign buffer_cancel = (s_kind == OP_EVICT) & s_victim_dirty & victim_lost;
  assign buffer_commit_address = {s_victim_tag, s_set};

  // A read that misses takes the line from the writeback buffer, unless a younger
  // write of the line has been stored since.
  logic buffer_same_line;

  assign buffer_same_line = (buffer_address == s_address);
  assign buffer_match = buffer_line_valid & buffer_same_line;
  assign buffer_forget = buffer_same_line & (allocate | replay_hit);

  // A write-queue entry can be refilled a few cycles after it frees, so a read
  // copies its line here rather than in stage D.
  assign capture_enable = (s_kind == OP_READ) & (s_queue_match | buffer_match);
  assign capture_from_queue = s_queue_match;
  assign capture_index = s_queue_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= (s_kind == OP_READ);
    end
  end

  always_ff @(posedge clk) begin
    d_tag <= s_tag;
    d_address <= s_address;
    if (s_queue_match) begin
      d_source <= SOURCE_QUEUE;
      d_status <= STATUS_HIT;
    end else if (hit) begin
      d_source <= SOURCE_ARRAY;
      d_status <= STATUS_HIT;
    end else if (buffer_match) begin
      d_source <= SOURCE_BUFFER;
      d_status <= buffer_error ? STATUS_ERROR : STATUS_HIT;
    end else begin
      d_source <= SOURCE_NONE;
      d_status <= (update_lost | lost_dirty) ? STATUS_ERROR : STATUS_MISS;
    end
  end

  // SRAM ports, which issue keeps stages Q and S from sharing in one cycle
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_enable[w] = q_lookup | (q_allocate & q_checked_write) | ((q_allocate | q_evict) & (q_way == 2'(w)));
      tag_write[w] = q_allocate & (q_way == 2'(w));
    end
  end

  assign tag_address = q_address[SET_BITS-1:0];
  assign data_enable = q_allocate | q_evict | read_hit | replay_hit;
  assign data_write = q_allocate | replay_hit;
  assign data_address = (read_hit | replay_hit) ? {s_set, hit_way} : {q_address[SET_BITS-1:0], q_way};

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((q_allocate | q_evict) & (read_hit | replay_hit)));
    end
  end

  // stage D, with the read that reaches it next
  assign response_next = (s_kind == OP_READ);
  assign response_valid = d_valid;
  assign response_source = d_source;
  assign response_status = ((d_source == SOURCE_ARRAY) & line_uncorrectable) ? STATUS_ERROR : d_status;
  assign response_tag = d_tag;
  assign response_address = d_address;

  // events
  logic evict_checked;
  logic array_read;

  assign evict_checked = (t_kind == OP_EVICT) & t_victim_dirty;
  assign array_read = d_valid & (d_source == SOURCE_ARRAY);

  always_comb begin
    event_pulse = '0;
    event_pulse[EVENT_READ_HIT] = d_valid & (d_source != SOURCE_NONE);
    event_pulse[EVENT_READ_MISS] = d_valid & (d_source == SOURCE_NONE);
    event_pulse[EVENT_WRITEBACK] = buffer_commit;
    event_pulse[EVENT_CLEAN_DROP] = (s_kind == OP_EVICT) & ~s_victim_dirty & ~victim_lost;
    event_pulse[EVENT_RELEASE_MATCH] = release_hit;
    event_pulse[EVENT_CORRECTED] = (|(s_tag_corrected & line_valid & s_checked)) | (array_read & line_corrected) | (evict_checked & line_corrected);
    event_pulse[EVENT_UNCORRECTABLE] = (array_read & line_uncorrectable) | (evict_checked & line_uncorrectable);
    event_pulse[EVENT_TAG_LOST] = |lost_way;
  end

endmodule
