module rbc_secded_tag_encode
  import rbc_secded_pkg::*;
(
  input  logic [21:0] tag,
  output logic [5:0] check
);

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      check[r] = ^(tag & TAG_ROWS[r]);
    end
  end

endmodule
