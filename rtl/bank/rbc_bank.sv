module rbc_bank
  import rbc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // write lane
  input  logic spine_write_valid,
  input  logic spine_write_last,
  input  logic [BEAT_BITS-1:0] spine_write_data,
  input  logic [BANK_ADDRESS_BITS-1:0] spine_write_address,
  input  logic spine_write_clean,
  input  logic spine_write_inject,

  // command lane
  input  logic spine_command_valid,
  input  logic spine_command_release,
  input  logic [BANK_ADDRESS_BITS-1:0] spine_command_address,
  input  logic [REQUEST_TAG_BITS-1:0] spine_command_tag,

  // return lane flow control and writeback handshake
  input  logic spine_return_credit,
  input  logic spine_writeback_grant,
  input  logic spine_writeback_sent,

  // error injection and error flags
  input  logic [1:0] spine_inject_target,
  input  logic [8:0] spine_inject_first,
  input  logic [8:0] spine_inject_second,
  input  logic spine_inject_double,
  input  logic spine_error_clear,

  // credits
  output logic bank_write_credit,
  output logic bank_read_credit,
  output logic bank_release_credit,

  // return lane
  output logic bank_return_valid,
  output logic bank_return_last,
  output logic bank_return_writeback,
  output logic [BEAT_BITS-1:0] bank_return_data,
  output logic [REQUEST_TAG_BITS-1:0] bank_return_tag,
  output logic [1:0] bank_return_status,
  output logic [BANK_ADDRESS_BITS-1:0] bank_return_address,
  output logic bank_writeback_pending,
  output logic [EVENTS-1:0] bank_event,

  // test
  input  logic scan_enable,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import rbc_bank_pkg::*;

  localparam int TAG_WORD_BITS = TAG_BITS + TAG_CHECK_BITS;

  // reset register
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // input registers
  logic write_valid_q;
  logic write_last_q;
  logic [BEAT_BITS-1:0] write_data_q;
  logic [BANK_ADDRESS_BITS-1:0] write_address_q;
  logic write_clean_q;
  logic write_inject_q;
  logic command_valid_q;
  logic command_release_q;
  logic [BANK_ADDRESS_BITS-1:0] command_address_q;
  logic [REQUEST_TAG_BITS-1:0] command_tag_q;
  logic return_credit_q;
  logic writeback_grant_q;
  logic writeback_sent_q;
  logic [1:0] inject_target_q;
  logic [8:0] inject_first_q;
  logic [8:0] inject_second_q;
  logic inject_double_q;
  logic error_clear_q;

  // no reset here, so that a launch in the first cycle after reset falls is taken
  always_ff @(posedge clk) begin
    write_valid_q <= spine_write_valid;
    command_valid_q <= spine_command_valid;
    return_credit_q <= spine_return_credit;
    writeback_grant_q <= spine_writeback_grant;
    writeback_sent_q <= spine_writeback_sent;
    error_clear_q <= spine_error_clear;
    write_last_q <= spine_write_last;
    write_data_q <= spine_write_data;
    write_address_q <= spine_write_address;
    write_clean_q <= spine_write_clean;
    write_inject_q <= spine_write_inject;
    command_release_q <= spine_command_release;
    command_address_q <= spine_command_address;
    command_tag_q <= spine_command_tag;
    inject_target_q <= spine_inject_target;
    inject_first_q <= spine_inject_first;
    inject_second_q <= spine_inject_second;
    inject_double_q <= spine_inject_double;
  end

  // write queue
  logic write_pop;
  logic write_credit;
  logic write_head_valid;
  logic [BANK_ADDRESS_BITS-1:0] write_head_address;
  logic [PARTIAL_TAG_BITS-1:0] write_head_partial_tag;
  logic write_head_clean;
  logic [RELEASE_QUEUE_DEPTH-1:0] write_head_older_releases;
  logic write_head_blocked;
  logic [LINE_BITS-1:0] store_data;
  logic [63:0] store_check;
  logic [TAG_WORD_BITS-1:0] store_tag_word;
  logic [SET_BITS-1:0] snapshot_set;
  logic snapshot_valid;
  logic snapshot_advance;
  logic [BANK_ADDRESS_BITS-1:0] search_address;
  logic search_match;
  logic [1:0] search_index;
  logic release_line_queued;
  logic release_head_blocked;
  logic release_head_held;
  logic [3:0] write_live;
  logic [3:0] write_leaving;
  logic [1:0] capture_index;
  logic [LINE_BITS-1:0] queued_line;

  // release queue
  logic release_push;
  logic release_complete;
  logic release_pop;
  logic release_head_valid;
  logic [BANK_ADDRESS_BITS-1:0] release_head_address;
  logic [3:0] release_head_older_writes;
  logic [RELEASE_QUEUE_DEPTH-1:0] release_live;
  logic [RELEASE_QUEUE_DEPTH-1:0] release_leaving;

  // read queue
  logic read_pop;
  logic read_head_valid;
  logic [BANK_ADDRESS_BITS-1:0] read_head_address;
  logic [REQUEST_TAG_BITS-1:0] read_head_tag;
  logic [3:0] read_head_older_writes;
  logic read_head_held;

  rbc_bank_write_queue #(
    .DEPTH (WRITE_QUEUE_DEPTH)
  ) u_write_queue (
    .clk                       (clk),
    .reset                     (reset_q),
    .scan_enable               (scan_enable),
    .lane_valid                (write_valid_q),
    .lane_last                 (write_last_q),
    .lane_data                 (write_data_q),
    .lane_address              (write_address_q),
    .lane_clean                (write_clean_q),
    .lane_inject               (write_inject_q),
    .inject_target             (inject_target_q),
    .inject_first              (inject_first_q),
    .inject_second             (inject_second_q),
    .inject_double             (inject_double_q),
    .release_live              (release_live),
    .release_leaving           (release_leaving),
    .pop                       (write_pop),
    .head_valid                (write_head_valid),
    .head_address              (write_head_address),
    .head_partial_tag          (write_head_partial_tag),
    .head_clean                (write_head_clean),
    .head_older_releases       (write_head_older_releases),
    .store_data                (store_data),
    .store_check               (store_check),
    .store_tag_word            (store_tag_word),
    .snapshot_advance          (snapshot_advance),
    .snapshot_set              (snapshot_set),
    .snapshot_valid            (snapshot_valid),
    .read_address              (search_address),
    .read_match                (search_match),
    .read_index                (search_index),
    .release_address           (command_address_q),
    .release_match             (release_line_queued),
    .release_head_address      (release_head_address),
    .release_head_older_writes (release_head_older_writes),
    .release_head_blocked      (release_head_blocked),
    .release_head_held         (release_head_held),
    .read_head_set             (read_head_address[SET_BITS-1:0]),
    .read_head_older_writes    (read_head_older_writes),
    .read_head_held            (read_head_held),
    .live                      (write_live),
    .leaving                   (write_leaving),
    .line_index                (capture_index),
    .line_data                 (queued_line)
  );

  rbc_bank_release_queue u_release_queue (
    .clk                       (clk),
    .reset                     (reset_q),
    .arrive                    (command_valid_q & command_release_q),
    .push                      (release_push),
    .push_address              (command_address_q),
    .push_older_writes         (write_live),
    .write_leaving             (write_leaving),
    .pop                       (release_pop),
    .head_valid                (release_head_valid),
    .head_address              (release_head_address),
    .head_older_writes         (release_head_older_writes),
    .live                      (release_live),
    .leaving                   (release_leaving),
    .write_head_address        (write_head_address),
    .write_head_older_releases (write_head_older_releases),
    .write_head_blocked        (write_head_blocked)
  );

  rbc_bank_read_queue u_read_queue (
    .clk               (clk),
    .reset             (reset_q),
    .scan_enable       (scan_enable),
    .push              (command_valid_q & ~command_release_q),
    .push_address      (command_address_q),
    .push_tag          (command_tag_q),
    .push_older_writes (write_live),
    .write_leaving     (write_leaving),
    .pop               (read_pop),
    .head_valid        (read_head_valid),
    .head_address      (read_head_address),
    .head_tag          (read_head_tag),
    .head_older_writes (read_head_older_writes)
  );

  // SRAMs
  logic [WAYS-1:0] tag_enable;
  logic [WAYS-1:0] tag_write;
  logic [SET_BITS-1:0] tag_address;
  logic [WAYS*TAG_WORD_BITS-1:0] tag_read_data;
  logic data_enable;
  logic data_write;
  logic [7:0] data_address;
  logic [LINE_BITS-1:0] data_read_data;
  logic [63:0] check_read_data;

  rbc_data_sram u_data_sram0 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (store_data[127:0]),
    .read_data  (data_read_data[127:0])
  );

  rbc_data_sram u_data_sram1 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (store_data[255:128]),
    .read_data  (data_read_data[255:128])
  );

  rbc_data_sram u_data_sram2 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (store_data[383:256]),
    .read_data  (data_read_data[383:256])
  );

  rbc_data_sram u_data_sram3 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (store_data[511:384]),
    .read_data  (data_read_data[511:384])
  );

  rbc_check_sram u_check_sram (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (store_check),
    .read_data  (check_read_data)
  );

  rbc_tag_sram u_tag_sram0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (store_tag_word),
    .read_data  (tag_read_data[TAG_WORD_BITS*0 +: TAG_WORD_BITS])
  );

  rbc_tag_sram u_tag_sram1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (store_tag_word),
    .read_data  (tag_read_data[TAG_WORD_BITS*1 +: TAG_WORD_BITS])
  );

  rbc_tag_sram u_tag_sram2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address),
    .write_data (store_tag_word),
    .read_data  (tag_read_data[TAG_WORD_BITS*2 +: TAG_WORD_BITS])
  );

  rbc_tag_sram u_tag_sram3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address),
    .write_data (store_tag_word),
    .read_data  (tag_read_data[TAG_WORD_BITS*3 +: TAG_WORD_BITS])
  );

  // line correction on the data SRAM outputs
  logic [LINE_BITS-1:0] corrected_line;
  logic [7:0] word_corrected;
  logic [7:0] word_uncorrectable;
  logic line_corrected;
  logic line_uncorrectable;

  for (genvar w = 0; w < 8; w++) begin : gen_correct
    rbc_secded_data_decode u_decode (
      .data           (data_read_data[64*w +: 64]),
      .check          (check_read_data[8*w +: 8]),
      .corrected_data (corrected_line[64*w +: 64]),
      .corrected      (word_corrected[w]),
      .uncorrectable  (word_uncorrectable[w])
    );
  end

  assign line_corrected = |word_corrected;
  assign line_uncorrectable = |word_uncorrectable;

  // writeback buffer
  logic buffer_reserve;
  logic buffer_load;
  logic buffer_commit;
  logic buffer_cancel;
  logic [BANK_ADDRESS_BITS-1:0] buffer_commit_address;
  logic buffer_forget;
  logic buffer_sent_on_lane;
  logic buffer_free;
  logic buffer_pending_next;
  logic buffer_granted;
  logic buffer_line_valid;
  logic [BANK_ADDRESS_BITS-1:0] buffer_address;
  logic [LINE_BITS-1:0] buffer_data;
  logic buffer_error;

  rbc_bank_writeback_buffer u_writeback_buffer (
    .clk            (clk),
    .reset          (reset_q),
    .scan_enable    (scan_enable),
    .reserve        (buffer_reserve),
    .load           (buffer_load),
    .load_data      (corrected_line),
    .load_error     (line_uncorrectable),
    .commit         (buffer_commit),
    .cancel         (buffer_cancel),
    .commit_address (buffer_commit_address),
    .forget         (buffer_forget),
    .grant          (writeback_grant_q),
    .sent_on_lane   (buffer_sent_on_lane),
    .sent           (writeback_sent_q),
    .free           (buffer_free),
    .pending_next   (buffer_pending_next),
    .granted        (buffer_granted),
    .line_valid     (buffer_line_valid),
    .address        (buffer_address),
    .data           (buffer_data),
    .error          (buffer_error)
  );

  // pipeline
  logic capture_enable;
  logic capture_from_queue;
  logic response_next;
  logic response_valid;
  logic [1:0] response_source;
  logic [1:0] response_status;
  logic [REQUEST_TAG_BITS-1:0] response_tag;
  logic [BANK_ADDRESS_BITS-1:0] response_address;
  logic response_done;
  logic [EVENTS-1:0] event_pulse;

  rbc_bank_pipeline u_pipeline (
    .clk                   (clk),
    .reset                 (reset_q),
    .scan_enable           (scan_enable),
    .error_clear           (error_clear_q),
    .command_release_valid (command_valid_q & command_release_q),
    .command_address       (command_address_q),
    .release_line_queued   (release_line_queued),
    .release_push          (release_push),
    .release_complete      (release_complete),
    .write_valid           (write_head_valid),
    .write_address         (write_head_address),
    .write_partial_tag     (write_head_partial_tag),
    .write_clean           (write_head_clean),
    .write_blocked         (write_head_blocked),
    .snapshot_valid        (snapshot_valid),
    .snapshot_set          (snapshot_set),
    .snapshot_advance      (snapshot_advance),
    .write_pop             (write_pop),
    .write_credit          (write_credit),
    .read_valid            (read_head_valid),
    .read_address          (read_head_address),
    .read_tag              (read_head_tag),
    .read_held             (read_head_held),
    .read_pop              (read_pop),
    .release_valid         (release_head_valid),
    .release_address       (release_head_address),
    .release_blocked       (release_head_blocked),
    .release_held          (release_head_held),
    .release_pop           (release_pop),
    .search_address        (search_address),
    .search_match          (search_match),
    .search_index          (search_index),
    .tag_enable            (tag_enable),
    .tag_write             (tag_write),
    .tag_address           (tag_address),
    .tag_read_data         (tag_read_data),
    .data_enable           (data_enable),
    .data_write            (data_write),
    .data_address          (data_address),
    .line_corrected        (line_corrected),
    .line_uncorrectable    (line_uncorrectable),
    .buffer_free           (buffer_free),
    .buffer_line_valid     (buffer_line_valid),
    .buffer_address        (buffer_address),
    .buffer_error          (buffer_error),
    .buffer_reserve        (buffer_reserve),
    .buffer_load           (buffer_load),
    .buffer_commit         (buffer_commit),
    .buffer_cancel         (buffer_cancel),
    .buffer_commit_address (buffer_commit_address),
    .buffer_forget         (buffer_forget),
    .capture_enable        (capture_enable),
    .capture_from_queue    (capture_from_queue),
    .capture_index         (capture_index),
    .response_next         (response_next),
    .response_valid        (response_valid),
    .response_source       (response_source),
    .response_status       (response_status),
    .response_tag          (response_tag),
    .response_address      (response_address),
    .response_done         (response_done),
    .event_pulse           (event_pulse)
  );

  // response line, with the corrected array data last
  logic capture_clock;
  logic [LINE_BITS-1:0] captured_line;
  logic [LINE_BITS-1:0] response_line;

  rbc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_line <= capture_from_queue ? queued_line : buffer_data;
  end

  always_comb begin
    case (response_source)
      SOURCE_ARRAY: response_line = corrected_line;
      SOURCE_NONE: response_line = '0;
      default: response_line = captured_line;
    endcase
  end

  // return lane
  rbc_bank_return u_return (
    .clk                 (clk),
    .reset               (reset_q),
    .scan_enable         (scan_enable),
    .response_next       (response_next),
    .response_valid      (response_valid),
    .response_line       (response_line),
    .response_tag        (response_tag),
    .response_status     (response_status),
    .response_address    (response_address),
    .buffer_granted      (buffer_granted),
    .buffer_data         (buffer_data),
    .buffer_address      (buffer_address),
    .buffer_error        (buffer_error),
    .buffer_sent_on_lane (buffer_sent_on_lane),
    .return_credit       (spine_return_credit),
    .response_done       (response_done),
    .return_valid        (bank_return_valid),
    .return_last         (bank_return_last),
    .return_writeback    (bank_return_writeback),
    .return_data         (bank_return_data),
    .return_tag          (bank_return_tag),
    .return_status       (bank_return_status),
    .return_address      (bank_return_address)
  );

  // credits
  // Two releases can leave in one cycle, so the second pulse waits in a count.
  // the late completion only picks one of two precomputed counts
  logic [2:0] release_credits;
  logic [2:0] release_credits_kept;
  logic [2:0] release_credits_spent;
  logic [2:0] release_credits_next;

  always_comb begin
    if (release_credits == 3'd0) begin
      release_credits_kept = 3'(release_pop);
      release_credits_spent = 3'd0;
    end else begin
      release_credits_kept = release_credits + 3'(release_pop);
      release_credits_spent = release_credits - 3'd1 + 3'(release_pop);
    end
  end

  assign release_credits_next = release_complete ? release_credits_kept : release_credits_spent;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bank_write_credit <= 1'b0;
      bank_read_credit <= 1'b0;
      bank_release_credit <= 1'b0;
      release_credits <= 3'd0;
      bank_writeback_pending <= 1'b0;
      bank_event <= '0;
    end else begin
      bank_write_credit <= write_credit;
      bank_read_credit <= read_pop;
      bank_release_credit <= release_pop | release_complete | (release_credits != 3'd0);
      release_credits <= release_credits_next;
      bank_writeback_pending <= buffer_pending_next;
      bank_event <= event_pulse;
    end
  end

  // scan chains are stitched after placement
  logic unused_test_inputs;

  assign unused_test_inputs = test_mode ^ (^scan_in);
  assign scan_out = '0;

endmodule
