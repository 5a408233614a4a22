module crieff_rbc
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // south: ingress
  input  logic ingress_valid,
  output logic ingress_ready,
  input  logic [LINE_BITS-1:0] ingress_data,
  input  logic [63:0] ingress_sideband,

  // south: configuration responses
  output logic config_response_valid,
  input  logic config_response_ready,
  output logic [63:0] config_response_data,

  // north: host read requests
  input  logic read_request_valid,
  output logic read_request_ready,
  input  logic [47:0] read_request_data,

  // north: read responses
  output logic read_response_valid,
  input  logic read_response_ready,
  output logic [LINE_BITS-1:0] read_response_data,
  output logic [REQUEST_TAG_BITS-1:0] read_response_tag,
  output logic [1:0] read_response_status,

  // north: consumer-index updates
  input  logic consumer_update_valid,
  output logic consumer_update_ready,
  input  logic [31:0] consumer_update_data,

  // north: writeback
  output logic writeback_valid,
  output logic [LINE_BITS-1:0] writeback_data,
  output logic [DEVICE_ADDRESS_BITS-1:0] writeback_address,
  output logic writeback_error,
  output logic writeback_restart,
  input  logic writeback_credit,

  // test
  input  logic scan_enable,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int POOL_LINES = 8;
  localparam int CONFIG_SLOTS = 3;
  localparam int UPDATE_ENTRIES = 8;
  localparam int READ_WAIT_DEPTH = 2;

  // reset
  logic spine_reset;
  logic [BANKS-1:0] bank_reset;
  logic [3:0] link_hold;
  logic link_active;

  rbc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (spine_reset)
  );

  always_ff @(posedge clk) begin
    bank_reset <= {BANKS{spine_reset}};
  end

  // link launches and captures wait until the partitions have left reset
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      link_hold <= '1;
    end else begin
      link_hold <= {link_hold[2:0], 1'b0};
    end
  end

  assign link_active = !link_hold[3];

  // Ports close in the first cycle of reset, one edge before the registers
  // behind them are reset. Ready registers reset to 1, so a transfer in the
  // first cycle after reset is taken.
  logic ingress_ready_register;
  logic read_request_ready_register;
  logic consumer_update_ready_register;
  logic config_response_valid_register;
  logic read_response_valid_register;
  logic writeback_valid_register;
  logic writeback_restart_register;

  assign ingress_ready = ingress_ready_register && !spine_reset;
  assign read_request_ready = read_request_ready_register && !spine_reset;
  assign consumer_update_ready = consumer_update_ready_register && !spine_reset;
  assign config_response_valid = config_response_valid_register && !spine_reset;
  assign read_response_valid = read_response_valid_register && !spine_reset;
  assign writeback_valid = writeback_valid_register && !spine_reset;
  assign writeback_restart = writeback_restart_register || spine_reset;

  // spine to bank
  logic [BANKS-1:0] spine_write_valid;
  logic [BANKS-1:0] spine_write_last;
  logic [BANKS-1:0][BEAT_BITS-1:0] spine_write_data;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] spine_write_address;
  logic [BANKS-1:0] spine_write_clean;
  logic [BANKS-1:0] spine_write_inject;
  logic [BANKS-1:0] spine_command_valid;
  logic [BANKS-1:0] spine_command_release;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] spine_command_address;
  logic [BANKS-1:0][REQUEST_TAG_BITS-1:0] spine_command_tag;
  logic [BANKS-1:0] spine_return_credit;
  logic [BANKS-1:0] spine_writeback_grant;
  logic [BANKS-1:0] spine_writeback_sent;
  logic [BANKS-1:0][1:0] spine_inject_target;
  logic [BANKS-1:0][8:0] spine_inject_first;
  logic [BANKS-1:0][8:0] spine_inject_second;
  logic [BANKS-1:0] spine_inject_double;
  logic [BANKS-1:0] spine_error_clear;

  // bank to spine
  logic [BANKS-1:0] bank_write_credit;
  logic [BANKS-1:0] bank_read_credit;
  logic [BANKS-1:0] bank_release_credit;
  logic [BANKS-1:0] bank_return_valid;
  logic [BANKS-1:0] bank_return_last;
  logic [BANKS-1:0] bank_return_writeback;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_return_data;
  logic [BANKS-1:0][REQUEST_TAG_BITS-1:0] bank_return_tag;
  logic [BANKS-1:0][1:0] bank_return_status;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_return_address;
  logic [BANKS-1:0] bank_writeback_pending;
  logic [BANKS-1:0][EVENTS-1:0] bank_event;

  // scan chains run through the partitions in bank order
  logic [BANKS:0][SCAN_CHAINS-1:0] scan_chain;
  logic unused_scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = '0;
  assign unused_scan_chain = ^scan_chain[BANKS];

  // ingress pool and write lanes
  logic config_valid;
  logic config_write;
  logic [11:0] config_index;
  logic [63:0] config_data;
  logic config_response_taken;
  logic [RINGS-1:0] ring_write_through;
  logic [RINGS-1:0][DEVICE_ADDRESS_BITS-1:0] ring_base;
  logic [RINGS-1:0][3:0] ring_size;
  logic line_accepted;
  logic [POOL_LINES-1:0] pool_valid;
  logic [POOL_LINES-1:0][1:0] pool_bank;
  logic [POOL_LINES-1:0][BANK_ADDRESS_BITS-1:0] pool_address;
  logic [POOL_LINES-1:0] pool_freeing;
  logic arrival_valid;
  logic [1:0] arrival_bank;
  logic [BANK_ADDRESS_BITS-1:0] arrival_address;
  logic [POOL_LINES-1:0] arrival_slot;
  logic [UPDATE_ENTRIES-1:0] update_pending;
  logic [UPDATE_ENTRIES-1:0][TAG_BITS-1:0] update_tag;
  logic [UPDATE_ENTRIES-1:0] update_freeing;
  logic [BANKS-1:0] through_request;
  logic [BANKS-1:0] through_grant;
  logic inject_armed;
  logic [1:0] inject_bank;
  logic [1:0] inject_target;
  logic [8:0] inject_first;
  logic [8:0] inject_second;
  logic inject_double;
  logic inject_taken;
  logic [BANKS-1:0] write_credit;
  logic [BANKS-1:0] read_credit;
  logic [BANKS-1:0] release_credit;
  logic [BANKS-1:0][EVENTS-1:0] event_pulse;

  rbc_ingress #(
    .POOL_LINES     (POOL_LINES),
    .CONFIG_SLOTS   (CONFIG_SLOTS),
    .UPDATE_ENTRIES (UPDATE_ENTRIES)
  ) u_ingress (
    .clk                   (clk),
    .reset                 (spine_reset),
    .scan_enable           (scan_enable),
    .link_active           (link_active),
    .ingress_valid         (ingress_valid),
    .ingress_ready         (ingress_ready_register),
    .ingress_data          (ingress_data),
    .ingress_sideband      (ingress_sideband),
    .config_valid          (config_valid),
    .config_write          (config_write),
    .config_index          (config_index),
    .config_data           (config_data),
    .config_response_taken (config_response_taken),
    .ring_write_through    (ring_write_through),
    .line_accepted         (line_accepted),
    .pool_valid            (pool_valid),
    .pool_bank             (pool_bank),
    .pool_address          (pool_address),
    .pool_freeing          (pool_freeing),
    .arrival_valid         (arrival_valid),
    .arrival_bank          (arrival_bank),
    .arrival_address       (arrival_address),
    .arrival_slot          (arrival_slot),
    .update_pending        (update_pending),
    .update_tag            (update_tag),
    .update_freeing        (update_freeing),
    .through_request       (through_request),
    .through_grant         (through_grant),
    .inject_armed          (inject_armed),
    .inject_bank           (inject_bank),
    .inject_target         (inject_target),
    .inject_first          (inject_first),
    .inject_second         (inject_second),
    .inject_double         (inject_double),
    .inject_taken          (inject_taken),
    .write_credit          (write_credit),
    .spine_write_valid     (spine_write_valid),
    .spine_write_last      (spine_write_last),
    .spine_write_data      (spine_write_data),
    .spine_write_address   (spine_write_address),
    .spine_write_clean     (spine_write_clean),
    .spine_write_inject    (spine_write_inject),
    .spine_inject_target   (spine_inject_target),
    .spine_inject_first    (spine_inject_first),
    .spine_inject_second   (spine_inject_second),
    .spine_inject_double   (spine_inject_double)
  );

  // host reads and the command lanes
  logic read_accepted;
  logic [BANKS-1:0] release_launch;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] release_address;
  logic [BANKS-1:0] read_launch;

  rbc_read_issue #(
    .POOL_LINES (POOL_LINES),
    .WAIT_DEPTH (READ_WAIT_DEPTH)
  ) u_read_issue (
    .clk                   (clk),
    .reset                 (spine_reset),
    .link_active           (link_active),
    .read_request_valid    (read_request_valid),
    .read_request_ready    (read_request_ready_register),
    .read_request_data     (read_request_data),
    .read_accepted         (read_accepted),
    .pool_valid            (pool_valid),
    .pool_bank             (pool_bank),
    .pool_address          (pool_address),
    .pool_freeing          (pool_freeing),
    .arrival_valid         (arrival_valid),
    .arrival_bank          (arrival_bank),
    .arrival_address       (arrival_address),
    .arrival_slot          (arrival_slot),
    .read_credit           (read_credit),
    .release_launch        (release_launch),
    .release_address       (release_address),
    .read_launch           (read_launch),
    .spine_command_valid   (spine_command_valid),
    .spine_command_release (spine_command_release),
    .spine_command_address (spine_command_address),
    .spine_command_tag     (spine_command_tag)
  );

  // consumer updates
  logic update_accepted;

  rbc_release_engine #(
    .POOL_LINES     (POOL_LINES),
    .UPDATE_ENTRIES (UPDATE_ENTRIES)
  ) u_release_engine (
    .clk                   (clk),
    .reset                 (spine_reset),
    .link_active           (link_active),
    .consumer_update_valid (consumer_update_valid),
    .consumer_update_ready (consumer_update_ready_register),
    .consumer_update_data  (consumer_update_data),
    .update_accepted       (update_accepted),
    .pool_valid            (pool_valid),
    .pool_bank             (pool_bank),
    .pool_address          (pool_address),
    .pool_freeing          (pool_freeing),
    .read_launch           (read_launch),
    .update_pending        (update_pending),
    .update_tag            (update_tag),
    .update_freeing        (update_freeing),
    .release_credit        (release_credit),
    .release_launch        (release_launch),
    .release_address       (release_address)
  );

  // return lanes
  logic [BANKS-1:0] response_valid;
  logic [BANKS-1:0][LINE_BITS-1:0] response_data;
  logic [BANKS-1:0][REQUEST_TAG_BITS-1:0] response_tag;
  logic [BANKS-1:0][1:0] response_status;
  logic [BANKS-1:0] response_take;
  logic [BANKS-1:0] evicted_pending;
  logic [BANKS-1:0] evicted_first;
  logic [BANKS-1:0] evicted_second;
  logic [BANKS-1:0][BEAT_BITS-1:0] evicted_data;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] evicted_address;
  logic [BANKS-1:0] evicted_error;

  for (genvar b = 0; b < BANKS; b++) begin : g_return
    rbc_return_buffer u_return (
      .clk                    (clk),
      .reset                  (spine_reset),
      .scan_enable            (scan_enable),
      .link_active            (link_active),
      .bank_write_credit      (bank_write_credit[b]),
      .bank_read_credit       (bank_read_credit[b]),
      .bank_release_credit    (bank_release_credit[b]),
      .bank_return_valid      (bank_return_valid[b]),
      .bank_return_last       (bank_return_last[b]),
      .bank_return_writeback  (bank_return_writeback[b]),
      .bank_return_data       (bank_return_data[b]),
      .bank_return_tag        (bank_return_tag[b]),
      .bank_return_status     (bank_return_status[b]),
      .bank_return_address    (bank_return_address[b]),
      .bank_writeback_pending (bank_writeback_pending[b]),
      .bank_event             (bank_event[b]),
      .write_credit           (write_credit[b]),
      .read_credit            (read_credit[b]),
      .release_credit         (release_credit[b]),
      .event_pulse            (event_pulse[b]),
      .response_valid         (response_valid[b]),
      .response_data          (response_data[b]),
      .response_tag           (response_tag[b]),
      .response_status        (response_status[b]),
      .response_take          (response_take[b]),
      .writeback_pending      (evicted_pending[b]),
      .writeback_first        (evicted_first[b]),
      .writeback_second       (evicted_second[b]),
      .beat_data              (evicted_data[b]),
      .beat_address           (evicted_address[b]),
      .beat_error             (evicted_error[b]),
      .spine_return_credit    (spine_return_credit[b])
    );
  end

  rbc_response_merge u_response_merge (
    .clk                  (clk),
    .reset                (spine_reset),
    .scan_enable          (scan_enable),
    .candidate_valid      (response_valid),
    .candidate_data       (response_data),
    .candidate_tag        (response_tag),
    .candidate_status     (response_status),
    .candidate_take       (response_take),
    .read_launched        (spine_command_valid & ~spine_command_release),
    .read_response_valid  (read_response_valid_register),
    .read_response_ready  (read_response_ready),
    .read_response_data   (read_response_data),
    .read_response_tag    (read_response_tag),
    .read_response_status (read_response_status)
  );

  // writeback port
  logic line_sent;

  rbc_writeback u_writeback (
    .clk                   (clk),
    .reset                 (spine_reset),
    .scan_enable           (scan_enable),
    .evicted_pending       (evicted_pending),
    .evicted_first         (evicted_first),
    .evicted_second        (evicted_second),
    .evicted_data          (evicted_data),
    .evicted_address       (evicted_address),
    .evicted_error         (evicted_error),
    .through_request       (through_request),
    .through_grant         (through_grant),
    .lane_data             (spine_write_data),
    .lane_address          (spine_write_address),
    .ring_base             (ring_base),
    .ring_size             (ring_size),
    .spine_writeback_grant (spine_writeback_grant),
    .spine_writeback_sent  (spine_writeback_sent),
    .writeback_valid       (writeback_valid_register),
    .writeback_data        (writeback_data),
    .writeback_address     (writeback_address),
    .writeback_error       (writeback_error),
    .writeback_restart     (writeback_restart_register),
    .writeback_credit      (writeback_credit),
    .line_sent             (line_sent)
  );

  // configuration registers
  rbc_config #(
    .RESPONSE_SLOTS (CONFIG_SLOTS)
  ) u_config (
    .clk                   (clk),
    .reset                 (spine_reset),
    .scan_enable           (scan_enable),
    .request_valid         (config_valid),
    .request_write         (config_write),
    .request_index         (config_index),
    .request_data          (config_data),
    .config_response_valid (config_response_valid_register),
    .config_response_ready (config_response_ready),
    .config_response_data  (config_response_data),
    .response_taken        (config_response_taken),
    .bank_event            (event_pulse),
    .line_accepted         (line_accepted),
    .line_sent             (line_sent),
    .read_accepted         (read_accepted),
    .update_accepted       (update_accepted),
    .ring_base             (ring_base),
    .ring_size             (ring_size),
    .ring_write_through    (ring_write_through),
    .inject_armed          (inject_armed),
    .inject_bank           (inject_bank),
    .inject_target         (inject_target),
    .inject_first          (inject_first),
    .inject_second         (inject_second),
    .inject_double         (inject_double),
    .inject_taken          (inject_taken),
    .spine_error_clear     (spine_error_clear)
  );

  // partitions: 0 west outer, 1 west inner, 2 east inner, 3 east outer
  rbc_bank u_bank0 (
    .clk                    (clk),
    .reset                  (bank_reset[0]),
    .spine_write_valid      (spine_write_valid[0]),
    .spine_write_last       (spine_write_last[0]),
    .spine_write_data       (spine_write_data[0]),
    .spine_write_address    (spine_write_address[0]),
    .spine_write_clean      (spine_write_clean[0]),
    .spine_write_inject     (spine_write_inject[0]),
    .spine_command_valid    (spine_command_valid[0]),
    .spine_command_release  (spine_command_release[0]),
    .spine_command_address  (spine_command_address[0]),
    .spine_command_tag      (spine_command_tag[0]),
    .spine_return_credit    (spine_return_credit[0]),
    .spine_writeback_grant  (spine_writeback_grant[0]),
    .spine_writeback_sent   (spine_writeback_sent[0]),
    .spine_inject_target    (spine_inject_target[0]),
    .spine_inject_first     (spine_inject_first[0]),
    .spine_inject_second    (spine_inject_second[0]),
    .spine_inject_double    (spine_inject_double[0]),
    .spine_error_clear      (spine_error_clear[0]),
    .bank_write_credit      (bank_write_credit[0]),
    .bank_read_credit       (bank_read_credit[0]),
    .bank_release_credit    (bank_release_credit[0]),
    .bank_return_valid      (bank_return_valid[0]),
    .bank_return_last       (bank_return_last[0]),
    .bank_return_writeback  (bank_return_writeback[0]),
    .bank_return_data       (bank_return_data[0]),
    .bank_return_tag        (bank_return_tag[0]),
    .bank_return_status     (bank_return_status[0]),
    .bank_return_address    (bank_return_address[0]),
    .bank_writeback_pending (bank_writeback_pending[0]),
    .bank_event             (bank_event[0]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[0]),
    .scan_out               (scan_chain[1])
  );

  rbc_bank u_bank1 (
    .clk                    (clk),
    .reset                  (bank_reset[1]),
    .spine_write_valid      (spine_write_valid[1]),
    .spine_write_last       (spine_write_last[1]),
    .spine_write_data       (spine_write_data[1]),
    .spine_write_address    (spine_write_address[1]),
    .spine_write_clean      (spine_write_clean[1]),
    .spine_write_inject     (spine_write_inject[1]),
    .spine_command_valid    (spine_command_valid[1]),
    .spine_command_release  (spine_command_release[1]),
    .spine_command_address  (spine_command_address[1]),
    .spine_command_tag      (spine_command_tag[1]),
    .spine_return_credit    (spine_return_credit[1]),
    .spine_writeback_grant  (spine_writeback_grant[1]),
    .spine_writeback_sent   (spine_writeback_sent[1]),
    .spine_inject_target    (spine_inject_target[1]),
    .spine_inject_first     (spine_inject_first[1]),
    .spine_inject_second    (spine_inject_second[1]),
    .spine_inject_double    (spine_inject_double[1]),
    .spine_error_clear      (spine_error_clear[1]),
    .bank_write_credit      (bank_write_credit[1]),
    .bank_read_credit       (bank_read_credit[1]),
    .bank_release_credit    (bank_release_credit[1]),
    .bank_return_valid      (bank_return_valid[1]),
    .bank_return_last       (bank_return_last[1]),
    .bank_return_writeback  (bank_return_writeback[1]),
    .bank_return_data       (bank_return_data[1]),
    .bank_return_tag        (bank_return_tag[1]),
    .bank_return_status     (bank_return_status[1]),
    .bank_return_address    (bank_return_address[1]),
    .bank_writeback_pending (bank_writeback_pending[1]),
    .bank_event             (bank_event[1]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[1]),
    .scan_out               (scan_chain[2])
  );

  rbc_bank u_bank2 (
    .clk                    (clk),
    .reset                  (bank_reset[2]),
    .spine_write_valid      (spine_write_valid[2]),
    .spine_write_last       (spine_write_last[2]),
    .spine_write_data       (spine_write_data[2]),
    .spine_write_address    (spine_write_address[2]),
    .spine_write_clean      (spine_write_clean[2]),
    .spine_write_inject     (spine_write_inject[2]),
    .spine_command_valid    (spine_command_valid[2]),
    .spine_command_release  (spine_command_release[2]),
    .spine_command_address  (spine_command_address[2]),
    .spine_command_tag      (spine_command_tag[2]),
    .spine_return_credit    (spine_return_credit[2]),
    .spine_writeback_grant  (spine_writeback_grant[2]),
    .spine_writeback_sent   (spine_writeback_sent[2]),
    .spine_inject_target    (spine_inject_target[2]),
    .spine_inject_first     (spine_inject_first[2]),
    .spine_inject_second    (spine_inject_second[2]),
    .spine_inject_double    (spine_inject_double[2]),
    .spine_error_clear      (spine_error_clear[2]),
    .bank_write_credit      (bank_write_credit[2]),
    .bank_read_credit       (bank_read_credit[2]),
    .bank_release_credit    (bank_release_credit[2]),
    .bank_return_valid      (bank_return_valid[2]),
    .bank_return_last       (bank_return_last[2]),
    .bank_return_writeback  (bank_return_writeback[2]),
    .bank_return_data       (bank_return_data[2]),
    .bank_return_tag        (bank_return_tag[2]),
    .bank_return_status     (bank_return_status[2]),
    .bank_return_address    (bank_return_address[2]),
    .bank_writeback_pending (bank_writeback_pending[2]),
    .bank_event             (bank_event[2]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[2]),
    .scan_out               (scan_chain[3])
  );

  rbc_bank u_bank3 (
    .clk                    (clk),
    .reset                  (bank_reset[3]),
    .spine_write_valid      (spine_write_valid[3]),
    .spine_write_last       (spine_write_last[3]),
    .spine_write_data       (spine_write_data[3]),
    .spine_write_address    (spine_write_address[3]),
    .spine_write_clean      (spine_write_clean[3]),
    .spine_write_inject     (spine_write_inject[3]),
    .spine_command_valid    (spine_command_valid[3]),
    .spine_command_release  (spine_command_release[3]),
    .spine_command_address  (spine_command_address[3]),
    .spine_command_tag      (spine_command_tag[3]),
    .spine_return_credit    (spine_return_credit[3]),
    .spine_writeback_grant  (spine_writeback_grant[3]),
    .spine_writeback_sent   (spine_writeback_sent[3]),
    .spine_inject_target    (spine_inject_target[3]),
    .spine_inject_first     (spine_inject_first[3]),
    .spine_inject_second    (spine_inject_second[3]),
    .spine_inject_double    (spine_inject_double[3]),
    .spine_error_clear      (spine_error_clear[3]),
    .bank_write_credit      (bank_write_credit[3]),
    .bank_read_credit       (bank_read_credit[3]),
    .bank_release_credit    (bank_release_credit[3]),
    .bank_return_valid      (bank_return_valid[3]),
    .bank_return_last       (bank_return_last[3]),
    .bank_return_writeback  (bank_return_writeback[3]),
    .bank_return_data       (bank_return_data[3]),
    .bank_return_tag        (bank_return_tag[3]),
    .bank_return_status     (bank_return_status[3]),
    .bank_return_address    (bank_return_address[3]),
    .bank_writeback_pending (bank_writeback_pending[3]),
    .bank_event             (bank_event[3]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[3]),
    .scan_out               (scan_chain[4])
  );

endmodule
