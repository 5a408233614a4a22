module rbc_bank_partial_tag (
  input  logic [21:0] tag,
  output logic [3:0] partial_tag
);

  always_comb begin
    partial_tag = '0;
    for (int i = 0; i < 22; i++) begin
      partial_tag[i % 4] = partial_tag[i % 4] ^ tag[i];
    end
  end

endmodule
