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
  logic check_bit_error;
  logic nonzero;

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

  always_comb begin
    check_bit_error = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (syndrome == 8'(1 << r)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign nonzero = |syndrome;
  assign corrected_data = data ^ flip;
  assign corrected = check_bit_error | (|flip);
  assign uncorrectable = nonzero & ~corrected;

endmodule
