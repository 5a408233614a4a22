module rbc_secded_data_encode
  import rbc_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0] check
);

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & DATA_ROWS[r]);
    end
  end

endmodule
