// Key-list node decode

module lpm_tile_decode_keylist (
  input  logic [19:0]       match,
  input  logic [19:0][24:0] entry,
  output logic              result_hit,
  output logic [12:0]       result,
  output logic              child_hit,
  output logic [8:0]        child
);

  logic [19:0] result_match;
  logic [19:0] child_match;
  logic [19:0] result_first;
  logic [19:0] child_first;

  // Split the matches by kind
  for (genvar index = 0; index < 20; index++) begin : g_entry
    assign result_match[index] = match[index] & ~entry[index][10];
    assign child_match[index] = match[index] & entry[index][10];
  end

  // Keep the first match of each kind
  always_comb begin
    for (int index = 0; index < 20; index++) begin
      result_first[index] = result_match[index];
      child_first[index] = child_match[index];
      for (int earlier = 0; earlier < index; earlier++) begin
        result_first[index] = result_first[index] & ~result_match[earlier];
        child_first[index] = child_first[index] & ~child_match[earlier];
      end
    end
  end

  // Select both pointers by the one-hot picks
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
