module rbc_bank_read_queue
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // command input register
  input  logic push,
  input  logic [BANK_ADDRESS_BITS-1:0] push_address,
  input  logic [REQUEST_TAG_BITS-1:0] push_tag,

  // write-queue entries older than the read
  input  logic [3:0] push_older_writes,
  input  logic [3:0] write_leaving,

  // oldest read, straight from the input register when the queue is empty
  input  logic pop,
  output logic head_valid,
  output logic [BANK_ADDRESS_BITS-1:0] head_address,
  output logic [REQUEST_TAG_BITS-1:0] head_tag,
  output logic [3:0] head_older_writes
);

  localparam int DEPTH = READ_QUEUE_DEPTH;
  localparam int ENTRY_BITS = BANK_ADDRESS_BITS + REQUEST_TAG_BITS;

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic empty;
  logic bypass;
  logic store;
  logic leave;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [3:0] older_writes [DEPTH];

  assign empty = (count == 3'd0);
  assign bypass = empty & push & pop;
  assign store = push & ~bypass;
  assign leave = pop & ~empty;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clock;
    logic [ENTRY_BITS-1:0] entry_value;

    rbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (tail == 2'(i))),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= {push_address, push_tag};
    end

    assign entry[i] = entry_value;

    logic [3:0] entry_older_writes;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_older_writes <= '0;
      end else if (store & (tail == 2'(i))) begin
        entry_older_writes <= push_older_writes;
      end else begin
        entry_older_writes <= entry_older_writes & ~write_leaving;
      end
    end

    assign older_writes[i] = entry_older_writes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (store) begin
        tail <= tail + 2'd1;
      end
      if (leave) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(store) - 3'(leave);
    end
  end

  assign head_valid = ~empty | push;
  assign {head_address, head_tag} = empty ? {push_address, push_tag} : entry[head];
  assign head_older_writes = empty ? push_older_writes : older_writes[head];

endmodule
