module rbc_plru_victim (
  input  logic [2:0] tree,
  output logic [1:0] way
);

  // tree[0] picks the half, tree[1] and tree[2] the way within it
  assign way[1] = tree[0];
  assign way[0] = tree[0] ? tree[2] : tree[1];

endmodule
