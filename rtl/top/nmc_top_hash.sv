// =============================================================================
// nmc_top_hash.sv : bank number of a node index
// =============================================================================
module nmc_top_hash (
  input  logic [9:0]  node,
  input  logic [15:0] mask,
  output logic [1:0]  bank
);

  assign bank[0] = node[0] ^ (^(node[9:2] & mask[7:0]));
  assign bank[1] = node[1] ^ (^(node[9:2] & mask[15:8]));

endmodule
