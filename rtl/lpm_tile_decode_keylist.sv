// Key-list node decode

module lpm_tile_decode_keylist (
  input  logic [6:0]        chunk,
  input  logic [19:0][24:0] entry,
  output logic              result_hit,
  output logic [12:0]       result,
  output logic              child_hit,
  output logic [8:0]        child
);

  logic [19:0]       match;
  logic [19:0]       result_match;
  logic [19:0]       child_match;
  logic [19:0][12:0] result_pointer;
  logic [19:0][8:0]  child_pointer;
  logic [3:0]        column_result_hit;
  logic [3:0]        column_child_hit;
  logic [3:0][12:0]  column_result;
  logic [3:0][8:0]   column_child;

  // Compare the top bits of every entry
  for (genvar index = 0; index < 20; index++) begin : g_entry
    assign match[index] = entry[index][24] & ~|((entry[index][6:0] ^ chunk) & ~(7'h7f >> entry[index][9:7]));
    assign result_match[index] = match[index] & ~entry[index][10];
    assign child_match[index] = match[index] & entry[index][10];
    assign result_pointer[index] = entry[index][23:11];
    assign child_pointer[index] = entry[index][19:11];
  end

  // Pick the first result entry and the first child entry on their own,
  // within each column of five entries and then across the four columns
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic        result_seen;
      logic        child_seen;
      logic [12:0] result_pick;
      logic [8:0]  child_pick;
      result_seen = 1'b0;
      child_seen = 1'b0;
      result_pick = '0;
      child_pick = '0;
      for (int slot = 0; slot < 5; slot++) begin
        result_pick = result_pick | ({13{result_match[5 * column + slot] & ~result_seen}} & result_pointer[5 * column + slot]);
        child_pick = child_pick | ({9{child_match[5 * column + slot] & ~child_seen}} & child_pointer[5 * column + slot]);
        result_seen = result_seen | result_match[5 * column + slot];
        child_seen = child_seen | child_match[5 * column + slot];
      end
      column_result_hit[column] = result_seen;
      column_child_hit[column] = child_seen;
      column_result[column] = result_pick;
      column_child[column] = child_pick;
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
