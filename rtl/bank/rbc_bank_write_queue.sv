module rbc_bank_write_queue
  import rbc_pkg::*;
#(
  parameter int DEPTH = WRITE_QUEUE_DEPTH
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // write lane, registered at the bank input
  input  logic lane_valid,
  input  logic lane_last,
  input  logic [BEAT_BITS-1:0] lane_data,
  input  logic [BANK_ADDRESS_BITS-1:0] lane_address,
  input  logic lane_clean,
  input  logic lane_inject,
  input  logic [1:0] inject_target,
  input  logic [8:0] inject_first,
  input  logic [8:0] inject_second,
  input  logic inject_double,

  // release queue entries, for the age of a new line
  input  logic [RELEASE_QUEUE_DEPTH-1:0] release_live,
  input  logic [RELEASE_QUEUE_DEPTH-1:0] release_leaving,

  // head
  input  logic pop,
  output logic head_valid,
  output logic [BANK_ADDRESS_BITS-1:0] head_address,
  output logic [PARTIAL_TAG_BITS-1:0] head_partial_tag,
  output logic head_clean,
  output logic [RELEASE_QUEUE_DEPTH-1:0] head_older_releases,
  output logic [LINE_BITS-1:0] store_data,
  output logic [63:0] store_check,
  output logic [TAG_BITS+TAG_CHECK_BITS-1:0] store_tag_word,

  // set whose state the pipeline keeps a copy of, that of the next entry while an allocation pops the head
  input  logic snapshot_advance,
  output logic [SET_BITS-1:0] snapshot_set,
  output logic snapshot_valid,

  // searches
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  output logic read_match,
  output logic [1:0] read_index,
  input  logic [BANK_ADDRESS_BITS-1:0] release_address,
  output logic release_match,
  input  logic [BANK_ADDRESS_BITS-1:0] release_head_address,
  input  logic [3:0] release_head_older_writes,
  output logic release_head_blocked,
  output logic release_head_held,
  input  logic [SET_BITS-1:0] read_head_set,
  input  logic [3:0] read_head_older_writes,
  output logic read_head_held,

  // entries present for a release pushed this cycle
  output logic [3:0] live,
  output logic [3:0] leaving,

  // line read for responses
  input  logic [1:0] line_index,
  output logic [LINE_BITS-1:0] line_data
);

  localparam int TAG_WORD_BITS = TAG_BITS + TAG_CHECK_BITS;

  // entries past the depth read as empty
  localparam int SLOTS = 4;

  logic [SLOTS-1:0] valid;
  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] head_next;
  logic [1:0] tail_next;
  logic [1:0] head_after;
  logic head_loaded;
  logic head_valid_q;
  logic [BANK_ADDRESS_BITS-1:0] head_address_q;
  logic [PARTIAL_TAG_BITS-1:0] head_partial_tag_q;
  logic head_clean_q;
  logic [1:0] follower;
  logic follower_valid_q;
  logic [SET_BITS-1:0] follower_set_q;
  logic beat_first;
  logic beat_last;

  logic [BEAT_BITS-1:0] data_low [SLOTS];
  logic [BEAT_BITS-1:0] data_high [SLOTS];
  logic [31:0] check_low [SLOTS];
  logic [31:0] check_high [SLOTS];
  logic [BANK_ADDRESS_BITS-1:0] address [SLOTS];
  logic [TAG_CHECK_BITS-1:0] tag_check [SLOTS];
  logic [PARTIAL_TAG_BITS-1:0] partial_tag [SLOTS];
  logic clean [SLOTS];
  logic inject [SLOTS];
  logic [1:0] target [SLOTS];
  logic [8:0] first [SLOTS];
  logic [8:0] second [SLOTS];
  logic double [SLOTS];
  logic [RELEASE_QUEUE_DEPTH-1:0] older_releases [SLOTS];

  logic [31:0] lane_check;
  logic [TAG_CHECK_BITS-1:0] lane_tag_check;
  logic [PARTIAL_TAG_BITS-1:0] lane_partial_tag;

  assign beat_first = lane_valid & ~lane_last;
  assign beat_last = lane_valid & lane_last;
  assign head_next = (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
  assign tail_next = (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;

  // check bits of the arriving beat
  for (genvar w = 0; w < 4; w++) begin : gen_encode
    rbc_secded_data_encode u_encode (
      .data  (lane_data[64*w +: 64]),
      .check (lane_check[8*w +: 8])
    );
  end

  rbc_secded_tag_encode u_tag_encode (
    .tag   (lane_address[BANK_ADDRESS_BITS-1 -: TAG_BITS]),
    .check (lane_tag_check)
  );

  rbc_bank_partial_tag u_partial_tag (
    .tag         (lane_address[BANK_ADDRESS_BITS-1 -: TAG_BITS]),
    .partial_tag (lane_partial_tag)
  );

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic load_low;
    logic load_high;
    logic low_clock;
    logic high_clock;
    logic [BEAT_BITS-1:0] entry_data_low;
    logic [BEAT_BITS-1:0] entry_data_high;
    logic [31:0] entry_check_low;
    logic [31:0] entry_check_high;
    logic [BANK_ADDRESS_BITS-1:0] entry_address;
    logic [TAG_CHECK_BITS-1:0] entry_tag_check;
    logic [PARTIAL_TAG_BITS-1:0] entry_partial_tag;
    logic entry_clean;
    logic entry_inject;
    logic [1:0] entry_target;
    logic [8:0] entry_first;
    logic [8:0] entry_second;
    logic entry_double;
    logic [RELEASE_QUEUE_DEPTH-1:0] entry_older_releases;

    assign load_low = beat_first & (tail == 2'(i));
    assign load_high = beat_last & (tail == 2'(i));

    rbc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load_low),
      .test_enable (scan_enable),
      .gated_clock (low_clock)
    );

    rbc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load_high),
      .test_enable (scan_enable),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      entry_data_low <= lane_data;
      entry_check_low <= lane_check;
      entry_address <= lane_address;
      entry_tag_check <= lane_tag_check;
      entry_partial_tag <= lane_partial_tag;
      entry_clean <= lane_clean;
      entry_inject <= lane_inject;
      entry_target <= inject_target;
      entry_first <= inject_first;
      entry_second <= inject_second;
      entry_double <= inject_double;
    end

    always_ff @(posedge high_clock) begin
      entry_data_high <= lane_data;
      entry_check_high <= lane_check;
    end

    // valid from the first beat until the entry frees
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
      end else if (load_low) begin
        valid[i] <= 1'b1;
      end else if (pop & (head == 2'(i))) begin
        valid[i] <= 1'b0;
      end
    end

    // releases already queued are older than this line
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_older_releases <= '0;
      end else if (load_low) begin
        entry_older_releases <= release_live;
      end else begin
        entry_older_releases <= entry_older_releases & ~release_leaving;
      end
    end

    assign data_low[i] = entry_data_low;
    assign data_high[i] = entry_data_high;
    assign check_low[i] = entry_check_low;
    assign check_high[i] = entry_check_high;
    assign address[i] = entry_address;
    assign tag_check[i] = entry_tag_check;
    assign partial_tag[i] = entry_partial_tag;
    assign clean[i] = entry_clean;
    assign inject[i] = entry_inject;
    assign target[i] = entry_target;
    assign first[i] = entry_first;
    assign second[i] = entry_second;
    assign double[i] = entry_double;
    assign older_releases[i] = entry_older_releases;
  end

  for (genvar i = DEPTH; i < SLOTS; i++) begin : gen_absent
    assign valid[i] = 1'b0;
    assign data_low[i] = '0;
    assign data_high[i] = '0;
    assign check_low[i] = '0;
    assign check_high[i] = '0;
    assign address[i] = '0;
    assign tag_check[i] = '0;
    assign partial_tag[i] = '0;
    assign clean[i] = 1'b0;
    assign inject[i] = 1'b0;
    assign target[i] = 2'd0;
    assign first[i] = 9'd0;
    assign second[i] = 9'd0;
    assign double[i] = 1'b0;
    assign older_releases[i] = '0;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (beat_last) begin
        tail <= tail_next;
      end
    end
  end

  // copy of the next cycle's head entry, so that issue starts from registers
  assign head_after = pop ? head_next : head;
  assign head_loaded = beat_first & (tail == head_after);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= valid[head_after] | head_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (head_loaded) begin
      head_address_q <= lane_address;
      head_partial_tag_q <= lane_partial_tag;
      head_clean_q <= lane_clean;
    end else begin
      head_address_q <= address[head_after];
      head_partial_tag_q <= partial_tag[head_after];
      head_clean_q <= clean[head_after];
    end
  end

  // the entry behind the next cycle's head
  assign follower = (head_after == 2'(DEPTH - 1)) ? 2'd0 : head_after + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      follower_valid_q <= 1'b0;
    end else begin
      follower_valid_q <= (valid[follower] & ~(pop & (head == follower))) | (beat_first & (tail == follower));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_first & (tail == follower)) begin
      follower_set_q <= lane_address[SET_BITS-1:0];
    end else begin
      follower_set_q <= address[follower][SET_BITS-1:0];
    end
  end

  assign head_valid = head_valid_q;
  assign head_address = head_address_q;
  assign head_partial_tag = head_partial_tag_q;
  assign head_clean = head_clean_q;
  assign head_older_releases = older_releases[head];

  // stored words with the injected flips
  always_comb begin
    logic [LINE_BITS-1:0] line;
    logic [63:0] check;
    logic [TAG_WORD_BITS-1:0] tag_word;
    logic armed;
    line = {data_high[head], data_low[head]};
    check = {check_high[head], check_low[head]};
    tag_word = {tag_check[head], address[head][BANK_ADDRESS_BITS-1 -: TAG_BITS]};
    armed = inject[head];
    for (int b = 0; b < LINE_BITS; b++) begin
      store_data[b] = line[b] ^ (armed & (target[head] == INJECT_DATA) & ((first[head] == 9'(b)) | (double[head] & (second[head] == 9'(b)))));
    end
    for (int b = 0; b < 64; b++) begin
      store_check[b] = check[b] ^ (armed & (target[head] == INJECT_CHECK) & ((first[head] == 9'(b)) | (double[head] & (second[head] == 9'(b)))));
    end
    for (int b = 0; b < TAG_WORD_BITS; b++) begin
      store_tag_word[b] = tag_word[b] ^ (armed & (target[head] == INJECT_TAG) & ((first[head] == 9'(b)) | (double[head] & (second[head] == 9'(b)))));
    end
  end

  // state copy follows the head, or the first beat of a line that becomes the head
  always_comb begin
    if (snapshot_advance) begin
      snapshot_set = follower_valid_q ? follower_set_q : lane_address[SET_BITS-1:0];
      snapshot_valid = follower_valid_q | (beat_first & (tail == head_next));
    end else begin
      snapshot_set = head_valid_q ? head_address_q[SET_BITS-1:0] : lane_address[SET_BITS-1:0];
      snapshot_valid = head_valid_q | (beat_first & (tail == head));
    end
  end

  // host read search, newest matching line wins
  always_comb begin
    logic [1:0] index;
    read_match = 1'b0;
    read_index = head;
    for (int p = 0; p < DEPTH; p++) begin
      index = ((32'(head) + p) >= DEPTH) ? 2'(32'(head) + p - DEPTH) : 2'(32'(head) + p);
      if (valid[index] & (address[index] == read_address)) begin
        read_match = 1'b1;
        read_index = index;
      end
    end
  end

  // an arriving release waits for an older line of its address
  always_comb begin
    release_match = beat_first & (lane_address == release_address);
    release_head_blocked = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid[i] & (address[i] == release_address)) begin
        release_match = 1'b1;
      end
      if (valid[i] & release_head_older_writes[i] & (address[i] == release_head_address)) begin
        release_head_blocked = 1'b1;
      end
    end
  end

  // the next write to issue: the head, or the entry behind a head allocation in Q
  logic [1:0] next_write;
  logic [SET_BITS-1:0] next_write_set;
  logic next_write_read_older;
  logic next_write_release_older;

  assign next_write = snapshot_advance ? head_next : head;
  assign next_write_set = address[next_write][SET_BITS-1:0];
  assign next_write_read_older = valid[next_write] & read_head_older_writes[next_write];
  assign next_write_release_older = valid[next_write] & release_head_older_writes[next_write];
  assign read_head_held = next_write_read_older & (next_write_set == read_head_set);
  assign release_head_held = next_write_release_older & (next_write_set == release_head_address[SET_BITS-1:0]);

  // age vectors for the release queue
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      leaving[i] = pop & (head == 2'(i));
      live[i] = (valid[i] & ~leaving[i]) | (beat_first & (tail == 2'(i)));
    end
  end

  assign line_data = {data_high[line_index], data_low[line_index]};

endmodule
