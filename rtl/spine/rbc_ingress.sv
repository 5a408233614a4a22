module rbc_ingress
  import rbc_pkg::*;
#(
  parameter int POOL_LINES = 8,
  parameter int CONFIG_SLOTS = 3,
  parameter int UPDATE_ENTRIES = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic link_active,

  // south port
  input  logic ingress_valid,
  output logic ingress_ready,
  input  logic [LINE_BITS-1:0] ingress_data,
  input  logic [63:0] ingress_sideband,

  // configuration packets, executed in ingress order
  output logic config_valid,
  output logic config_write,
  output logic [11:0] config_index,
  output logic [63:0] config_data,
  input  logic config_response_taken,
  input  logic [RINGS-1:0] ring_write_through,
  output logic line_accepted,

  // pool contents for the ordering checks
  output logic [POOL_LINES-1:0] pool_valid,
  output logic [POOL_LINES-1:0][1:0] pool_bank,
  output logic [POOL_LINES-1:0][BANK_ADDRESS_BITS-1:0] pool_address,
  output logic [POOL_LINES-1:0] pool_freeing,
  output logic arrival_valid,
  output logic [1:0] arrival_bank,
  output logic [BANK_ADDRESS_BITS-1:0] arrival_address,
  output logic [POOL_LINES-1:0] arrival_slot,

  // consumer updates with invalidates still to launch
  input  logic [UPDATE_ENTRIES-1:0] update_pending,
  input  logic [UPDATE_ENTRIES-1:0][TAG_BITS-1:0] update_tag,
  input  logic [UPDATE_ENTRIES-1:0] update_freeing,

  // write-through lines wait for the writeback port
  output logic [BANKS-1:0] through_request,
  input  logic [BANKS-1:0] through_grant,

  // error injection
  input  logic inject_armed,
  input  logic [1:0] inject_bank,
  input  logic [1:0] inject_target,
  input  logic [8:0] inject_first,
  input  logic [8:0] inject_second,
  input  logic inject_double,
  output logic inject_taken,

  // write lanes
  input  logic [BANKS-1:0] write_credit,
  output logic [BANKS-1:0] spine_write_valid,
  output logic [BANKS-1:0] spine_write_last,
  output logic [BANKS-1:0][BEAT_BITS-1:0] spine_write_data,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] spine_write_address,
  output logic [BANKS-1:0] spine_write_clean,
  output logic [BANKS-1:0] spine_write_inject,
  output logic [BANKS-1:0][1:0] spine_inject_target,
  output logic [BANKS-1:0][8:0] spine_inject_first,
  output logic [BANKS-1:0][8:0] spine_inject_second,
  output logic [BANKS-1:0] spine_inject_double
);

  localparam int INDEX_BITS = $clog2(POOL_LINES);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int CONFIG_BITS = $clog2(CONFIG_SLOTS + 1);

  // input register
  logic accept;
  logic accept_line;
  logic accept_config;
  logic incoming_valid;
  logic incoming_config;
  logic [LINE_ADDRESS_BITS-1:0] incoming_line_address;
  logic [LINE_BITS-1:0] incoming_data;
  logic incoming_clock;
  logic unused_sideband;

  assign accept = ingress_valid && ingress_ready;
  assign accept_line = accept && !ingress_sideband[30];
  assign accept_config = accept && ingress_sideband[30];
  assign unused_sideband = ^ingress_sideband[63:31];

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= accept;
    end
  end

  rbc_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clock (incoming_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming_config <= ingress_sideband[30];
    incoming_line_address <= ingress_sideband[LINE_ADDRESS_BITS-1:0];
    incoming_data <= ingress_data;
  end

  // bank, set and tag of the incoming line
  logic incoming_line;
  logic incoming_generation;
  logic [RING_BITS-1:0] incoming_ring;
  logic [SLOT_BITS-1:0] incoming_slot;
  logic [OFFSET_BITS-1:0] incoming_offset;
  logic [1:0] incoming_bank;
  logic [SET_BITS-1:0] incoming_set;
  logic [TAG_BITS-1:0] incoming_tag;
  logic incoming_through;

  assign incoming_line = incoming_valid && !incoming_config;
  assign incoming_generation = incoming_line_address[29];
  assign incoming_ring = incoming_line_address[28:24];
  assign incoming_slot = incoming_line_address[23:8];
  assign incoming_offset = incoming_line_address[7:0];
  assign incoming_bank = incoming_offset[1:0] ^ incoming_slot[1:0] ^ incoming_ring[1:0];
  assign incoming_set = incoming_offset[7:2] ^ incoming_slot[7:2] ^ {incoming_generation, incoming_ring};
  assign incoming_tag = {incoming_generation, incoming_ring, incoming_slot};
  assign incoming_through = ring_write_through[incoming_ring];

  assign config_valid = incoming_valid && incoming_config;
  assign config_write = incoming_data[76];
  assign config_index = incoming_data[75:64];
  assign config_data = incoming_data[63:0];
  assign line_accepted = incoming_line;

  // pool allocation, lowest free entry
  logic [POOL_LINES-1:0] free_entries;
  logic [POOL_LINES-1:0] allocate;
  logic [INDEX_BITS-1:0] allocate_index;

  assign free_entries = ~pool_valid;
  assign allocate = free_entries & (~free_entries + POOL_LINES'(1));

  always_comb begin
    allocate_index = '0;
    for (int p = POOL_LINES - 1; p >= 0; p--) begin
      if (free_entries[p]) begin
        allocate_index = INDEX_BITS'(p);
      end
    end
  end

  assign arrival_valid = incoming_line;
  assign arrival_bank = incoming_bank;
  assign arrival_address = {incoming_tag, incoming_set};
  assign arrival_slot = allocate;

  // a line waits for every older consumer update of its slot
  logic [UPDATE_ENTRIES-1:0] arrival_wait;

  always_comb begin
    for (int u = 0; u < UPDATE_ENTRIES; u++) begin
      arrival_wait[u] = update_pending[u] && !update_freeing[u] && update_tag[u] == incoming_tag;
    end
  end

  // pool entries
  logic [POOL_LINES-1:0] pool_through;
  logic [POOL_LINES-1:0][UPDATE_ENTRIES-1:0] update_wait;
  logic [POOL_LINES-1:0][BEAT_BITS-1:0] entry_beat;
  logic [POOL_LINES-1:0] entry_ready;
  logic [POOL_LINES-1:0] pool_write;
  logic [POOL_LINES-1:0] pool_clock;

  assign pool_write = incoming_line ? allocate : '0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < POOL_LINES; p++) begin
      if (reset) begin
        pool_valid[p] <= 1'b0;
        update_wait[p] <= '0;
      end else if (pool_write[p]) begin
        pool_valid[p] <= 1'b1;
        update_wait[p] <= arrival_wait;
      end else begin
        pool_valid[p] <= pool_valid[p] && !pool_freeing[p];
        update_wait[p] <= update_wait[p] & ~update_freeing;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POOL_LINES; p++) begin
      if (pool_write[p]) begin
        pool_bank[p] <= incoming_bank;
        pool_address[p] <= {incoming_tag, incoming_set};
        pool_through[p] <= incoming_through;
      end
    end
  end

  for (genvar p = 0; p < POOL_LINES; p++) begin : g_pool
    rbc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (pool_write[p]),
      .test_enable (scan_enable),
      .gated_clock (pool_clock[p])
    );

    logic [LINE_BITS-1:0] line;

    always_ff @(posedge pool_clock[p]) begin
      line <= incoming_data;
    end

    // an entry is read by one lane at a time, so its beat is chosen here
    assign entry_beat[p] = pool_freeing[p] ? line[LINE_BITS-1:BEAT_BITS] : line[BEAT_BITS-1:0];
    assign entry_ready[p] = update_wait[p] == '0;
  end

  // write lanes
  logic [BANKS-1:0] lane_free;
  logic [BANKS-1:0][INDEX_BITS-1:0] lane_free_index;
  logic [BANKS-1:0] lane_inject_taken;

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    rbc_write_lane #(
      .POOL_LINES (POOL_LINES),
      .INDEX_BITS (INDEX_BITS)
    ) u_lane (
      .clk                 (clk),
      .reset               (reset),
      .scan_enable         (scan_enable),
      .link_active         (link_active),
      .push                (incoming_line && incoming_bank == 2'(b)),
      .push_index          (allocate_index),
      .entry_ready         (entry_ready),
      .entry_beat          (entry_beat),
      .pool_address        (pool_address),
      .pool_through        (pool_through),
      .free                (lane_free[b]),
      .free_index          (lane_free_index[b]),
      .through_request     (through_request[b]),
      .through_grant       (through_grant[b]),
      .write_credit        (write_credit[b]),
      .inject_armed        (inject_armed && inject_bank == 2'(b)),
      .inject_target       (inject_target),
      .inject_first        (inject_first),
      .inject_second       (inject_second),
      .inject_double       (inject_double),
      .inject_taken        (lane_inject_taken[b]),
      .spine_write_valid   (spine_write_valid[b]),
      .spine_write_last    (spine_write_last[b]),
      .spine_write_data    (spine_write_data[b]),
      .spine_write_address (spine_write_address[b]),
      .spine_write_clean   (spine_write_clean[b]),
      .spine_write_inject  (spine_write_inject[b]),
      .spine_inject_target (spine_inject_target[b]),
      .spine_inject_first  (spine_inject_first[b]),
      .spine_inject_second (spine_inject_second[b]),
      .spine_inject_double (spine_inject_double[b])
    );
  end

  assign inject_taken = |lane_inject_taken;

  always_comb begin
    pool_freeing = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (lane_free[b]) begin
        pool_freeing[lane_free_index[b]] = 1'b1;
      end
    end
  end

  // ready, from the lines held and the responses owed
  logic [COUNT_BITS-1:0] committed;
  logic [COUNT_BITS-1:0] committed_next;
  logic [2:0] freed_lines;
  logic [CONFIG_BITS-1:0] config_owed;
  logic [CONFIG_BITS-1:0] config_owed_next;

  always_comb begin
    freed_lines = '0;
    for (int b = 0; b < BANKS; b++) begin
      freed_lines = freed_lines + 3'(lane_free[b]);
    end
  end

  // a line freeing its entry is always in its second beat, known a cycle ahead
  assign committed_next = committed + COUNT_BITS'(accept_line) - COUNT_BITS'(freed_lines);
  assign config_owed_next = config_owed + CONFIG_BITS'(accept_config) - CONFIG_BITS'(config_response_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= '0;
      config_owed <= '0;
      ingress_ready <= 1'b1;
    end else begin
      committed <= committed_next;
      config_owed <= config_owed_next;
      ingress_ready <= committed_next < COUNT_BITS'(POOL_LINES) && config_owed_next < CONFIG_BITS'(CONFIG_SLOTS);
    end
  end

endmodule
