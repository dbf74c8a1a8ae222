// Leaf line match

module lpm_leaf_match (
  input  logic [23:0]       key,
  input  logic [15:0][61:0] entry,
  output logic              hit,
  output logic [31:0]       result
);

  logic [15:0] match;
  logic [15:0] first;

  // Compare the top length bits of every entry
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [23:0] mask;
      for (int bit_index = 0; bit_index < 24; bit_index++)
        mask[23 - bit_index] = entry[index][5:1] > 5'(bit_index);
      match[index] = entry[index][0] & (entry[index][5:1] <= 5'd24) & ~|((entry[index][29:6] ^ key) & mask);
    end
  end

  // Pick the first matching entry
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < 16; index++) begin
      first[index] = match[index] & ~seen;
      seen = seen | match[index];
    end
  end

  always_comb begin
    result = '0;
    for (int index = 0; index < 16; index++)
      result = result | ({32{first[index]}} & entry[index][61:30]);
  end

  assign hit = |match;

endmodule
