// Key-list node decode, first half

module lpm_tile_decode_keylist (
  input  logic [19:0]       match,
  input  logic [19:0][24:0] entry,
  output logic [3:0]        result_hit,
  output logic [3:0][12:0]  result,
  output logic [3:0]        child_hit,
  output logic [3:0][8:0]   child
);

  logic [19:0]       result_match;
  logic [19:0]       child_match;
  logic [19:0][12:0] result_pointer;
  logic [19:0][8:0]  child_pointer;

  // Split the matches by kind
  for (genvar index = 0; index < 20; index++) begin : g_entry
    assign result_match[index] = match[index] & ~entry[index][10];
    assign child_match[index] = match[index] & entry[index][10];
    assign result_pointer[index] = entry[index][23:11];
    assign child_pointer[index] = entry[index][19:11];
  end

  // Pick the first result entry and the first child entry of each column
  // The columns are picked among a stage later, so that this stage stays
  // within the column's own macros.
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
      result_hit[column] = result_seen;
      child_hit[column] = child_seen;
      result[column] = result_pick;
      child[column] = child_pick;
    end
  end

endmodule
