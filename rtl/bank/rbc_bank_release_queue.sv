module rbc_bank_release_queue
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // releases that may find their line
  // Every arriving release is written to the free tail entry, and only a push makes it valid.
  input  logic arrive,
  input  logic push,
  input  logic [BANK_ADDRESS_BITS-1:0] push_address,
  input  logic [3:0] push_older_writes,
  input  logic [3:0] write_leaving,

  // oldest release
  input  logic pop,
  output logic head_valid,
  output logic [BANK_ADDRESS_BITS-1:0] head_address,
  output logic [3:0] head_older_writes,

  // entries for the age of a new write-queue line
  output logic [RELEASE_QUEUE_DEPTH-1:0] live,
  output logic [RELEASE_QUEUE_DEPTH-1:0] leaving,

  // the write-queue head waits for an older release of its line
  input  logic [BANK_ADDRESS_BITS-1:0] write_head_address,
  input  logic [RELEASE_QUEUE_DEPTH-1:0] write_head_older_releases,
  output logic write_head_blocked
);

  localparam int DEPTH = RELEASE_QUEUE_DEPTH;

  logic [1:0] head;
  logic [1:0] tail;
  logic [DEPTH-1:0] valid;
  logic [BANK_ADDRESS_BITS-1:0] address [DEPTH];
  logic [3:0] older_writes [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic load;
    logic [BANK_ADDRESS_BITS-1:0] entry_address;
    logic [3:0] entry_older_writes;

    assign load = push & (tail == 2'(i));

    always_ff @(posedge clk) begin
      if (arrive & (tail == 2'(i))) begin
        entry_address <= push_address;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
        entry_older_writes <= '0;
      end else if (load) begin
        valid[i] <= 1'b1;
        entry_older_writes <= push_older_writes;
      end else begin
        if (leaving[i]) begin
          valid[i] <= 1'b0;
        end
        entry_older_writes <= entry_older_writes & ~write_leaving;
      end
    end

    assign address[i] = entry_address;
    assign older_writes[i] = entry_older_writes;
    assign leaving[i] = pop & (head == 2'(i));
    assign live[i] = valid[i] & ~leaving[i];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  assign head_valid = valid[head];
  assign head_address = address[head];
  assign head_older_writes = older_writes[head];

  always_comb begin
    write_head_blocked = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] & write_head_older_releases[i] & (address[i] == write_head_address)) begin
        write_head_blocked = 1'b1;
      end
    end
  end

endmodule
