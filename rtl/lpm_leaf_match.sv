// Leaf line compare

module lpm_leaf_match (
  input  logic [23:0]       key,
  input  logic [15:0][29:0] entry,
  output logic [15:0]       match
);

  // Compare the top length bits of every entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    assign match[index] = entry[index][0] & (entry[index][5:1] <= 5'd24) & ~|((entry[index][29:6] ^ key) & ~(24'hffffff >> entry[index][5:1]));
  end

endmodule
