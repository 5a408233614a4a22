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

endmodule
