// Skip node decode

module lpm_tile_decode_skip (
  input  logic [27:0] key,
  input  logic [27:0] path,
  input  logic [1:0]  span,
  input  logic [8:0]  target,
  input  logic        result_valid,
  input  logic [4:0]  result_length,
  input  logic [12:0] result_index,
  output logic        result_hit,
  output logic [12:0] result,
  output logic        child_hit,
  output logic [8:0]  child,
  output logic [1:0]  child_pass
);

  logic [27:0] difference;
  logic [27:0] result_mask;
  logic [27:0] path_mask;

  // Compare the key with the path, first bit at the top
  assign difference = key ^ path;

  // Cover the top bits up to the result length and up to the span
  assign result_mask = ~(28'hfffffff >> result_length);
  assign path_mask = {{7{1'b1}}, {7{span != 2'd0}}, {7{span[1]}}, {7{span == 2'd3}}};

  // Apply the result on a prefix match and the target on a full match
  // A result length past the path is out of range and never applies.
  assign result_hit = result_valid & (result_length <= 5'd28) & ~|(difference & result_mask);
  assign result = result_index;
  assign child_hit = ~|(difference & path_mask);
  assign child = target;
  // A span that runs past the leaf reaches it with passes left, so the leaf
  // reads nothing and the lookup keeps its best result.
  assign child_pass = span;

endmodule
