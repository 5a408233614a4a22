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
  logic odd;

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

  // an odd syndrome is taken as one flipped bit, an even nonzero one as two
  assign odd = ^syndrome;
  assign corrected_tag = tag ^ flip;
  assign corrected = odd;
  assign uncorrectable = ~odd & (|syndrome);

endmodule
