module rbc_release_engine
  import rbc_pkg::*;
#(
  parameter int POOL_LINES = 8,
  parameter int UPDATE_ENTRIES = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic link_active,

  // north port
  input  logic consumer_update_valid,
  output logic consumer_update_ready,
  input  logic [31:0] consumer_update_data,
  output logic update_accepted,

  // pool contents
  input  logic [POOL_LINES-1:0] pool_valid,
  input  logic [POOL_LINES-1:0][1:0] pool_bank,
  input  logic [POOL_LINES-1:0][BANK_ADDRESS_BITS-1:0] pool_address,
  input  logic [POOL_LINES-1:0] pool_freeing,

  // reads take the command lane first
  input  logic [BANKS-1:0] read_launch,

  // queue state for the line wait rule
  output logic [UPDATE_ENTRIES-1:0] update_pending,
  output logic [UPDATE_ENTRIES-1:0][TAG_BITS-1:0] update_tag,
  output logic [UPDATE_ENTRIES-1:0] update_freeing,

  // invalidates
  input  logic [BANKS-1:0] release_credit,
  output logic [BANKS-1:0] release_launch,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] release_address
);

  localparam int CREDIT_BITS = $clog2(RELEASE_QUEUE_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(UPDATE_ENTRIES + 1);

  // queue entries; an entry is loaded straight from the port
  logic [UPDATE_ENTRIES-1:0] entry_valid;
  logic [UPDATE_ENTRIES-1:0] entry_new;
  logic [UPDATE_ENTRIES-1:0][8:0] entry_count;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0][5:0] cursor;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] pending;
  logic [UPDATE_ENTRIES-1:0][POOL_LINES-1:0] older_lines;
  logic [UPDATE_ENTRIES-1:0][UPDATE_ENTRIES-1:0] older;
  logic accept;
  logic [UPDATE_ENTRIES-1:0] allocate;
  logic [UPDATE_ENTRIES-1:0] free_entries;
  logic unused_reserved;

  assign accept = consumer_update_valid && consumer_update_ready;
  assign free_entries = ~entry_valid;
  assign unused_reserved = consumer_update_data[31];

  // lowest free entry
  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      allocate[e] = accept && free_entries[e];
      for (int l = 0; l < e; l++) begin
        if (free_entries[l]) begin
          allocate[e] = 1'b0;
        end
      end
    end
  end

  // slot fields of each entry
  logic [UPDATE_ENTRIES-1:0] entry_generation;
  logic [UPDATE_ENTRIES-1:0][RING_BITS-1:0] entry_ring;
  logic [UPDATE_ENTRIES-1:0][SLOT_BITS-1:0] entry_slot;

  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      update_tag[e] = {entry_generation[e], entry_ring[e], entry_slot[e]};
    end
  end

  // offsets of bank b in a slot: offset[1:0] = b ^ slot[1:0] ^ ring[1:0]
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0][1:0] lane_offset;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] first_pending;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0][6:0] next_cursor;

  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_offset[e][b] = 2'(b) ^ entry_slot[e][1:0] ^ entry_ring[e][1:0];
        first_pending[e][b] = entry_count[e] > {7'b0, lane_offset[e][b]};
        next_cursor[e][b] = {1'b0, cursor[e][b]} + 7'd1;
      end
    end
  end

  // Older lines of the slot are taken in an entry's first cycle, in which it
  // launches nothing. The line in the south input register then came at the
  // same edge or later, so it is younger.
  logic [UPDATE_ENTRIES-1:0][POOL_LINES-1:0] snapshot_lines;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] line_block;

  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      for (int p = 0; p < POOL_LINES; p++) begin
        snapshot_lines[e][p] = pool_valid[p] && pool_address[p][BANK_ADDRESS_BITS-1:SET_BITS] == update_tag[e];
      end
      for (int b = 0; b < BANKS; b++) begin
        line_block[e][b] = 1'b0;
        for (int p = 0; p < POOL_LINES; p++) begin
          if (older_lines[e][p] && pool_bank[p] == 2'(b)) begin
            line_block[e][b] = 1'b1;
          end
        end
      end
    end
  end

  // Per bank, the oldest eligible entry that frees with this invalidate goes
  // first, then the oldest eligible entry. Short updates then leave at once
  // instead of waiting behind a long one in every bank. While both kinds wait
  // on a bank, the two rules take turns, so that a stream of short updates
  // cannot hold a long one back.
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] eligible;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] more_here;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] finishing;
  logic [BANKS-1:0] any_finishing;
  logic [BANKS-1:0] any_staying;
  logic [BANKS-1:0] passed;
  logic [BANKS-1:0] passing;
  logic [BANKS-1:0][UPDATE_ENTRIES-1:0] contender;
  logic [BANKS-1:0][UPDATE_ENTRIES-1:0] pick;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0] credit_available;

  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        eligible[e][b] = entry_valid[e] && !entry_new[e] && pending[e][b] && !line_block[e][b];
        more_here[e][b] = !next_cursor[e][b][6] && {1'b0, next_cursor[e][b][5:0], lane_offset[e][b]} < entry_count[e];
        finishing[e][b] = !more_here[e][b] && (pending[e] & ~(BANKS'(1) << b)) == '0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      any_finishing[b] = 1'b0;
      any_staying[b] = 1'b0;
      for (int e = 0; e < UPDATE_ENTRIES; e++) begin
        if (eligible[e][b] && finishing[e][b]) begin
          any_finishing[b] = 1'b1;
        end
        if (eligible[e][b] && !finishing[e][b]) begin
          any_staying[b] = 1'b1;
        end
      end
      for (int e = 0; e < UPDATE_ENTRIES; e++) begin
        contender[b][e] = eligible[e][b] && (finishing[e][b] || !any_finishing[b] || passed[b]);
      end
      for (int e = 0; e < UPDATE_ENTRIES; e++) begin
        pick[b][e] = contender[b][e];
        for (int o = 0; o < UPDATE_ENTRIES; o++) begin
          if (contender[b][o] && older[o][e]) begin
            pick[b][e] = 1'b0;
          end
        end
      end
      candidate[b] = |pick[b];
      passing[b] = any_finishing[b] && any_staying[b] && !passed[b];
      credit_available[b] = (credits[b] != '0) || release_credit[b];
      release_launch[b] = candidate[b] && credit_available[b] && link_active && !read_launch[b];
    end
  end

  // invalidate address of the picked entry
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_address[b] = '0;
      for (int e = 0; e < UPDATE_ENTRIES; e++) begin
        if (pick[b][e]) begin
          release_address[b] = release_address[b] | {update_tag[e], cursor[e][b] ^ entry_slot[e][7:2] ^ {entry_generation[e], entry_ring[e]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        passed[b] <= 1'b0;
      end else if (release_launch[b]) begin
        passed[b] <= passing[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        credits[b] <= CREDIT_BITS'(RELEASE_QUEUE_DEPTH);
      end else begin
        credits[b] <= credits[b] + CREDIT_BITS'(release_credit[b]) - CREDIT_BITS'(release_launch[b]);
      end
    end
  end

  // cursor advance and entry release
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] issued;
  logic [UPDATE_ENTRIES-1:0][BANKS-1:0] pending_next;

  always_comb begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        issued[e][b] = pick[b][e] && release_launch[b];
        // counts above 256 stop at offset 255
        if (entry_new[e]) begin
          pending_next[e][b] = first_pending[e][b];
        end else if (issued[e][b]) begin
          pending_next[e][b] = more_here[e][b];
        end else begin
          pending_next[e][b] = pending[e][b];
        end
      end
      update_freeing[e] = entry_valid[e] && pending_next[e] == '0;
      update_pending[e] = entry_valid[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      if (reset) begin
        entry_valid[e] <= 1'b0;
        entry_new[e] <= 1'b0;
      end else if (allocate[e]) begin
        entry_valid[e] <= 1'b1;
        entry_new[e] <= 1'b1;
      end else begin
        entry_valid[e] <= entry_valid[e] && !update_freeing[e];
        entry_new[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      if (allocate[e]) begin
        entry_slot[e] <= consumer_update_data[15:0];
        entry_ring[e] <= consumer_update_data[20:16];
        entry_generation[e] <= consumer_update_data[21];
        entry_count[e] <= consumer_update_data[30:22];
        cursor[e] <= '0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          if (issued[e][b]) begin
            cursor[e][b] <= next_cursor[e][b][5:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      pending[e] <= pending_next[e];
      if (entry_new[e]) begin
        older_lines[e] <= snapshot_lines[e] & ~pool_freeing;
      end else begin
        older_lines[e] <= older_lines[e] & ~pool_freeing;
      end
    end
  end

  // age order
  always_ff @(posedge clk) begin
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      for (int o = 0; o < UPDATE_ENTRIES; o++) begin
        if (reset) begin
          older[o][e] <= 1'b0;
        end else if (allocate[e]) begin
          older[o][e] <= entry_valid[o] && o != e;
        end else if (allocate[o]) begin
          older[o][e] <= 1'b0;
        end
      end
    end
  end

  // ready from the entries held; an entry that frees now makes room even when
  // the queue is full, which is the only case in which the count alone says no
  logic [COUNT_BITS-1:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      valid_count = valid_count + COUNT_BITS'(entry_valid[e]);
    end
  end

  // At most 3 entries hold updates of more than 32 lines, so that no bank has
  // more invalidates queued than four entries of 256 lines would give it.
  localparam int LONG_LINES = 32;
  localparam int LONG_ENTRIES = 3;

  logic [COUNT_BITS-1:0] long_count;
  logic incoming_long;
  logic long_room;

  always_comb begin
    long_count = '0;
    for (int e = 0; e < UPDATE_ENTRIES; e++) begin
      long_count = long_count + COUNT_BITS'(entry_valid[e] && entry_count[e] > 9'(LONG_LINES));
    end
  end

  assign incoming_long = consumer_update_data[30:22] > 9'(LONG_LINES);
  assign long_room = long_count + COUNT_BITS'(accept && incoming_long) < COUNT_BITS'(LONG_ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      consumer_update_ready <= 1'b1;
      update_accepted <= 1'b0;
    end else begin
      consumer_update_ready <= (valid_count + COUNT_BITS'(accept) < COUNT_BITS'(UPDATE_ENTRIES) || (|update_freeing)) && long_room;
      update_accepted <= accept;
    end
  end

endmodule
