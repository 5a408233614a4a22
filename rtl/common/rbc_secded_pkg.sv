package rbc_secded_pkg;

  // (72,64) data code, row r lists the data bits that check bit r covers
  localparam logic [7:0][63:0] DATA_ROWS = {
    64'h1fed348d221a4420,
    64'h8fdaaa4a91152210,
    64'hc7b65926488c9108,
    64'he371c711c4438884,
    64'hf10fc0f03c207842,
    64'hf8003ff003e007c1,
    64'h7c00000fffe0003f,
    64'h3e000000001fffff
  };

  // (28,22) code for the tag word
  localparam logic [5:0][21:0] TAG_ROWS = {
    22'h3ed348,
    22'h3daaa4,
    22'h1b6592,
    22'h371c71,
    22'h30fc0f,
    22'h2003ff
  };

endpackage
