module rbc_plru_touch (
  input  logic [2:0] tree,
  input  logic [1:0] way,
  output logic [2:0] touched
);

  // the root is rewritten on every touch
  logic unused_root;

  assign unused_root = tree[0];

  // point every node on the way's path away from it
  assign touched[0] = ~way[1];
  assign touched[1] = way[1] ? tree[1] : ~way[0];
  assign touched[2] = way[1] ? ~way[0] : tree[2];

endmodule
