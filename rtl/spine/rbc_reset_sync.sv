module rbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // plain flops, so that both edges of rst_n are synchronized
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan controls the reset directly
  assign reset = test_mode ? !rst_n : !stage2;

endmodule
