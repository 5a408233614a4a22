module rbc_bank_state
  import rbc_pkg::*;
  import rbc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // write from stage S
  input  logic write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [SET_STATE_BITS-1:0] write_state,
  input  logic write_lost,
  input  logic error_clear,

  // read for stage S
  input  logic [SET_BITS-1:0] update_set,
  output logic [SET_STATE_BITS-1:0] update_state,
  output logic update_lost,

  // read for the write-queue head copy
  input  logic [SET_BITS-1:0] snapshot_set,
  output logic [SET_STATE_BITS-1:0] snapshot_state,

  // read for an arriving release
  input  logic [SET_BITS-1:0] release_set,
  output logic [SET_STATE_BITS-1:0] release_state
);

  logic [SET_STATE_BITS-1:0] state [SETS];
  logic [SETS-1:0] lost;
  logic [SET_STATE_BITS-1:0] load_value;

  // reset clears every set through its own gate
  assign load_value = reset ? '0 : write_state;

  for (genvar i = 0; i < SETS; i++) begin : gen_set
    logic set_clock;
    logic [SET_STATE_BITS-1:0] set_state;
    logic selected;

    assign selected = write_enable & (write_set == SET_BITS'(i));

    rbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected | reset),
      .test_enable (scan_enable),
      .gated_clock (set_clock)
    );

    always_ff @(posedge set_clock) begin
      set_state <= load_value;
    end

    // sticky lost-line flag
    always_ff @(posedge clk) begin
      if (reset) begin
        lost[i] <= 1'b0;
      end else if (selected & write_lost) begin
        lost[i] <= 1'b1;
      end else if (error_clear) begin
        lost[i] <= 1'b0;
      end
    end

    assign state[i] = set_state;
  end

  assign update_state = state[update_set];
  assign update_lost = lost[update_set];
  assign snapshot_state = state[snapshot_set];
  assign release_state = state[release_set];

endmodule
