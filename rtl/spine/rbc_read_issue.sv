module rbc_read_issue
  import rbc_pkg::*;
#(
  parameter int POOL_LINES = 8,
  parameter int WAIT_DEPTH = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic link_active,

  // north port
  input  logic read_request_valid,
  output logic read_request_ready,
  input  logic [47:0] read_request_data,
  output logic read_accepted,

  // pool contents
  input  logic [POOL_LINES-1:0] pool_valid,
  input  logic [POOL_LINES-1:0][1:0] pool_bank,
  input  logic [POOL_LINES-1:0][BANK_ADDRESS_BITS-1:0] pool_address,
  input  logic [POOL_LINES-1:0] pool_freeing,
  input  logic arrival_valid,
  input  logic [1:0] arrival_bank,
  input  logic [BANK_ADDRESS_BITS-1:0] arrival_address,
  input  logic [POOL_LINES-1:0] arrival_slot,

  // credits and the release engine's share of the command lane
  input  logic [BANKS-1:0] read_credit,
  input  logic [BANKS-1:0] release_launch,
  input  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] release_address,
  output logic [BANKS-1:0] read_launch,

  // command lanes
  output logic [BANKS-1:0] spine_command_valid,
  output logic [BANKS-1:0] spine_command_release,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] spine_command_address,
  output logic [BANKS-1:0][REQUEST_TAG_BITS-1:0] spine_command_tag
);

  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(READ_QUEUE_DEPTH + 1);

  // north input register
  logic accept;
  logic north_valid;
  logic [47:0] north_request;
  logic [1:0] request_bank;

  assign accept = read_request_valid && read_request_ready;
  assign read_accepted = north_valid;
  assign request_bank = read_request_data[1:0] ^ read_request_data[9:8] ^ read_request_data[25:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      north_request <= read_request_data;
    end
  end

  // bank select
  logic north_generation;
  logic [RING_BITS-1:0] north_ring;
  logic [SLOT_BITS-1:0] north_slot;
  logic [OFFSET_BITS-1:0] north_offset;
  logic [1:0] north_bank;
  logic [BANK_ADDRESS_BITS-1:0] north_address;
  logic [REQUEST_TAG_BITS-1:0] north_tag;

  assign north_generation = north_request[29];
  assign north_ring = north_request[28:24];
  assign north_slot = north_request[23:8];
  assign north_offset = north_request[7:0];
  assign north_bank = north_offset[1:0] ^ north_slot[1:0] ^ north_ring[1:0];
  assign north_address = {north_generation, north_ring, north_slot, north_offset[7:2] ^ north_slot[7:2] ^ {north_generation, north_ring}};
  assign north_tag = north_request[47:30];

  // older lines of the same address, in the pool or entering it
  logic [POOL_LINES-1:0] pool_match;
  logic arrival_match;
  logic north_blocked;
  logic [POOL_LINES-1:0] north_older;

  always_comb begin
    for (int p = 0; p < POOL_LINES; p++) begin
      pool_match[p] = pool_valid[p] && pool_bank[p] == north_bank && pool_address[p] == north_address;
    end
  end

  assign arrival_match = arrival_valid && arrival_bank == north_bank && arrival_address == north_address;
  assign north_blocked = (|pool_match) || arrival_match;
  assign north_older = (pool_match & ~pool_freeing) | (arrival_match ? arrival_slot : '0);

  // per-bank wait queues behind the north register
  logic [BANKS-1:0][WAIT_DEPTH-1:0][BANK_ADDRESS_BITS-1:0] queue_address;
  logic [BANKS-1:0][WAIT_DEPTH-1:0][REQUEST_TAG_BITS-1:0] queue_tag;
  logic [BANKS-1:0][WAIT_DEPTH-1:0][POOL_LINES-1:0] queue_older;
  logic [BANKS-1:0][COUNT_BITS-1:0] queue_count;
  logic [BANKS-1:0][COUNT_BITS-1:0] queue_count_next;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0] from_queue;
  logic [BANKS-1:0] north_here;
  logic [BANKS-1:0] blocked;
  logic [BANKS-1:0] credit_available;
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0] enqueue;
  logic [BANKS-1:0][COUNT_BITS-1:0] enqueue_position;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign from_queue[b] = queue_count[b] != '0;
    assign north_here[b] = north_valid && north_bank == 2'(b);
    assign blocked[b] = from_queue[b] ? |queue_older[b][0] : north_blocked;
    assign credit_available[b] = (credits[b] != '0) || read_credit[b];

    // reads of one bank leave in request order
    assign read_launch[b] = (from_queue[b] || north_here[b]) && !blocked[b] && credit_available[b] && link_active;
    assign pop[b] = read_launch[b] && from_queue[b];
    assign enqueue[b] = north_here[b] && !(read_launch[b] && !from_queue[b]);
    assign enqueue_position[b] = pop[b] ? queue_count[b] - COUNT_BITS'(1) : queue_count[b];
    assign queue_count_next[b] = queue_count[b] + COUNT_BITS'(enqueue[b]) - COUNT_BITS'(pop[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count[b] <= '0;
        credits[b] <= CREDIT_BITS'(READ_QUEUE_DEPTH);
      end else begin
        queue_count[b] <= queue_count_next[b];
        credits[b] <= credits[b] + CREDIT_BITS'(read_credit[b]) - CREDIT_BITS'(read_launch[b]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < WAIT_DEPTH; i++) begin
        if (enqueue[b] && COUNT_BITS'(i) == enqueue_position[b]) begin
          queue_address[b][i] <= north_address;
          queue_tag[b][i] <= north_tag;
          queue_older[b][i] <= north_older;
        end else if (pop[b] && i < WAIT_DEPTH - 1) begin
          queue_address[b][i] <= queue_address[b][i + 1];
          queue_tag[b][i] <= queue_tag[b][i + 1];
          queue_older[b][i] <= queue_older[b][i + 1] & ~pool_freeing;
        end else begin
          queue_older[b][i] <= queue_older[b][i] & ~pool_freeing;
        end
      end
    end

    // command launch register; reads win over releases
    always_ff @(posedge clk) begin
      if (reset) begin
        spine_command_valid[b] <= 1'b0;
        spine_command_release[b] <= 1'b0;
        spine_command_address[b] <= '0;
        spine_command_tag[b] <= '0;
      end else begin
        spine_command_valid[b] <= read_launch[b] || release_launch[b];
        spine_command_release[b] <= !read_launch[b];
        if (read_launch[b] && from_queue[b]) begin
          spine_command_address[b] <= queue_address[b][0];
          spine_command_tag[b] <= queue_tag[b][0];
        end else if (read_launch[b]) begin
          spine_command_address[b] <= north_address;
          spine_command_tag[b] <= north_tag;
        end else if (release_launch[b]) begin
          spine_command_address[b] <= release_address[b];
          spine_command_tag[b] <= '0;
        end
      end
    end
  end

  // ready when every bank queue could take the next read
  logic [BANKS-1:0] room;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      room[b] = (COUNT_BITS + 1)'(queue_count_next[b]) + (COUNT_BITS + 1)'(accept && request_bank == 2'(b)) < (COUNT_BITS + 1)'(WAIT_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request_ready <= 1'b1;
    end else begin
      read_request_ready <= &room;
    end
  end

endmodule
