// Toeplitz probe hash

module pce_hash (
  input  logic [10:0] probe_group,
  input  logic [35:0] colors,
  input  logic [55:0] seed,
  output logic [9:0]  index
);

  logic [46:0] hash_key;

  assign hash_key = {probe_group, colors};

  // Take each index bit as the parity of the key under a shifted seed window
  for (genvar i = 0; i < 10; i++) begin : g_index
    assign index[i] = ^(hash_key & seed[i+46:i]);
  end

endmodule
