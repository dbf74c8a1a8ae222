// Key-list node decode

module lpm_tile_decode_keylist (
  input  logic [6:0]        chunk,
  input  logic [19:0][24:0] entry,
  output logic              result_hit,
  output logic [12:0]       result,
  output logic              child_hit,
  output logic [8:0]        child
);

  logic [19:0]      match;
  logic [19:0]      result_match;
  logic [19:0]      child_match;
  logic [3:0]       column_result_hit;
  logic [3:0]       column_child_hit;
  logic [3:0][12:0] column_result;
  logic [3:0][8:0]  column_child;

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

  // Pick the first result entry and the first child entry on their own,
  // within each column of five entries and then across the four columns
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_result_hit[column] = 1'b0;
      column_child_hit[column] = 1'b0;
      column_result[column] = '0;
      column_child[column] = '0;
      for (int slot = 0; slot < 5; slot++) begin
        column_result[column] = column_result[column] | ({13{result_match[5 * column + slot] & ~column_result_hit[column]}} & entry[5 * column + slot][23:11]);
        column_child[column] = column_child[column] | ({9{child_match[5 * column + slot] & ~column_child_hit[column]}} & entry[5 * column + slot][19:11]);
        column_result_hit[column] = column_result_hit[column] | result_match[5 * column + slot];
        column_child_hit[column] = column_child_hit[column] | child_match[5 * column + slot];
      end
    end
  end

  always_comb begin
    result_hit = 1'b0;
    child_hit = 1'b0;
    result = '0;
    child = '0;
    for (int column = 0; column < 4; column++) begin
      result = result | ({13{column_result_hit[column] & ~result_hit}} & column_result[column]);
      child = child | ({9{column_child_hit[column] & ~child_hit}} & column_child[column]);
      result_hit = result_hit | column_result_hit[column];
      child_hit = child_hit | column_child_hit[column];
    end
  end

endmodule
