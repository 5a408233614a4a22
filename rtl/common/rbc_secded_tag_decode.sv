module rbc_secded_tag_decode
  import rbc_secded_pkg::*;
(
  input  logic [27:0] word,
  output logic [21:0] corrected_tag,
  output logic corrected,
  output logic uncorrectable
);

  logic [21:0] tag;
  logic [5:0] check;
  logic [5:0] syndrome;
  logic [21:0] flip;
  logic check_bit_error;

  assign tag = word[21:0];
  assign check = word[27:22];

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      syndrome[r] = check[r] ^ (^(tag & TAG_ROWS[r]));
    end
  end

  // column match
  always_comb begin
    for (int j = 0; j < 22; j++) begin
      logic [5:0] column;
      for (int r = 0; r < 6; r++) begin
        column[r] = TAG_ROWS[r][j];
      end
      flip[j] = (syndrome == column);
    end
  end

  always_comb begin
    check_bit_error = 1'b0;
    for (int r = 0; r < 6; r++) begin
      if (syndrome == 6'(1 << r)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign corrected_tag = tag ^ flip;
  assign corrected = check_bit_error | (|flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
