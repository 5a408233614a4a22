// Partial tag of a line: four parity bits over its 22-bit tag
// {generation, ring[4:0], slot[15:0]}. Slot bits 15 to 4 fold by position
// (bit i feeds parity bit i mod 4). The low slot bits, the ring and the
// generation feed the parities of the interface's partial-tag table, chosen
// so that lines which the address fold puts in one set and bank, such as
// neighbouring offsets of rings at the same slot, seldom share a partial tag.
module rbc_bank_partial_tag (
  input  logic [21:0] tag,
  output logic [3:0] partial_tag
);

  logic [15:0] slot;
  logic [4:0] ring;
  logic generation;

  assign slot = tag[15:0];
  assign ring = tag[20:16];
  assign generation = tag[21];

  assign partial_tag[0] = slot[1] ^ slot[4] ^ slot[8] ^ slot[12] ^ ring[0] ^ ring[3] ^ ring[4] ^ generation;
  assign partial_tag[1] = slot[5] ^ slot[9] ^ slot[13] ^ ring[1] ^ ring[2] ^ ring[3];
  assign partial_tag[2] = slot[0] ^ slot[1] ^ slot[2] ^ slot[3] ^ slot[6] ^ slot[10] ^ slot[14] ^ generation;
  assign partial_tag[3] = slot[1] ^ slot[7] ^ slot[11] ^ slot[15] ^ ring[2] ^ ring[3] ^ generation;

endmodule
