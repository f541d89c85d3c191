// Middle-switch hash

module rqn_hash (
  input  logic [26:0] address,
  input  logic [31:0] seed,
  input  logic [7:0][7:0] steer,
  output logic [7:0] route
);

  logic [31:0] key;
  logic [2:0] preferred;

  // Fold the seeded address to a preferred switch
  assign key = {5'b0, address} ^ seed;
  assign preferred = key[2:0] ^ key[5:3] ^ key[8:6] ^ key[11:9] ^ key[14:12] ^ key[17:15] ^ key[20:18] ^ key[23:21] ^ key[26:24] ^ key[29:27] ^ {1'b0, key[31:30]};

  // Steer past disabled switches
  assign route = steer[preferred];

endmodule
