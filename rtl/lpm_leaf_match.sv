// Leaf line match

module lpm_leaf_match (
  input  logic [23:0]       key,
  input  logic [15:0][61:0] entry,
  output logic              hit,
  output logic [31:0]       result
);

  logic [15:0]       match;
  logic [15:0][31:0] entry_result;

  // Compare the top length bits of every entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    assign match[index] = entry[index][0] & (entry[index][5:1] <= 5'd24) & ~|((entry[index][29:6] ^ key) & ~(24'hffffff >> entry[index][5:1]));
    assign entry_result[index] = entry[index][61:30];
  end

  // Pick the first matching entry
  always_comb begin
    logic seen;
    seen = 1'b0;
    result = '0;
    for (int index = 0; index < 16; index++) begin
      result = result | ({32{match[index] & ~seen}} & entry_result[index]);
      seen = seen | match[index];
    end
  end

  assign hit = |match;

endmodule
