// Key-list node decode

module lpm_tile_decode_keylist (
  input  logic [6:0]        chunk,
  input  logic [19:0][24:0] entry,
  output logic              result_hit,
  output logic [12:0]       result,
  output logic              child_hit,
  output logic [8:0]        child
);

  logic [19:0] match;
  logic [19:0] result_match;
  logic [19:0] child_match;
  logic [19:0] result_first;
  logic [19:0] child_first;

  // Compare the top bits of every entry
  always_comb begin
    for (int index = 0; index < 20; index++) begin
      logic [6:0] mask;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        mask[6 - bit_index] = entry[index][9:7] > 3'(bit_index);
      match[index] = entry[index][24] & ~|((entry[index][6:0] ^ chunk) & mask);
      result_match[index] = match[index] & ~entry[index][10];
      child_match[index] = match[index] & entry[index][10];
    end
  end

  // Pick the first result entry and the first child entry on their own
  always_comb begin
    logic result_seen;
    logic child_seen;
    result_seen = 1'b0;
    child_seen = 1'b0;
    for (int index = 0; index < 20; index++) begin
      result_first[index] = result_match[index] & ~result_seen;
      child_first[index] = child_match[index] & ~child_seen;
      result_seen = result_seen | result_match[index];
      child_seen = child_seen | child_match[index];
    end
  end

  // Select the pointers of the picked entries
  always_comb begin
    result = '0;
    child = '0;
    for (int index = 0; index < 20; index++) begin
      result = result | ({13{result_first[index]}} & entry[index][23:11]);
      child = child | ({9{child_first[index]}} & entry[index][19:11]);
    end
  end

  assign result_hit = |result_match;
  assign child_hit = |child_match;

endmodule
