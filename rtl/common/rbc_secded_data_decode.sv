module rbc_secded_data_decode
  import rbc_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0] check,
  output logic [63:0] corrected_data,
  output logic corrected,
  output logic uncorrectable
);

  logic [7:0] syndrome;
  logic [63:0] flip;
  logic odd;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      syndrome[r] = check[r] ^ (^(data & DATA_ROWS[r]));
    end
  end

  // column match
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      logic [7:0] column;
      for (int r = 0; r < 8; r++) begin
        column[r] = DATA_ROWS[r][j];
      end
      flip[j] = (syndrome == column);
    end
  end

  // an odd syndrome is taken as one flipped bit, an even nonzero one as two
  assign odd = ^syndrome;
  assign corrected_data = data ^ flip;
  assign corrected = odd;
  assign uncorrectable = ~odd & (|syndrome);

endmodule
