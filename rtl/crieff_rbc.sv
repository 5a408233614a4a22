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

endmodule
