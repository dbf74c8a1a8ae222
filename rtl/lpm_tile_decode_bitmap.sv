// Bitmap node decode, first half

module lpm_tile_decode_bitmap (
  input  logic             enable,
  input  logic [6:0]       chunk,
  input  logic [126:0]     internal,
  input  logic [127:0]     external,
  input  logic [126:0]     internal_below,
  input  logic [127:0]     external_below,
  output logic             result_hit,
  output logic             child_hit,
  output logic [15:0][3:0] internal_count,
  output logic [7:0][4:0]  external_count
);

  logic [6:0]   match;
  logic [6:0]   longer;
  logic [127:0] internal_counted;
  logic [127:0] external_counted;

  // Find the internal prefix of every length that the chunk meets
  always_comb begin
    for (int level = 0; level < 7; level++)
      match[level] = enable & internal[(1 << level) - 1 + (int'(chunk) >> (7 - level))];
    for (int level = 0; level < 7; level++)
      longer[level] = |(match >> (level + 1));
  end

  // Keep the levels below the longest match and its bits below the chunk
  always_comb begin
    internal_counted[127] = 1'b0;
    for (int level = 0; level < 7; level++)
      for (int value = 0; value < (1 << level); value++)
        internal_counted[(1 << level) - 1 + value] = internal[(1 << level) - 1 + value] & (longer[level] | (match[level] & internal_below[(1 << level) - 1 + value]));
    external_counted = external & external_below & {128{enable}};
  end

  // Count each group of the masked bitmaps
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      internal_count[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        internal_count[group] = internal_count[group] + 4'(internal_counted[8 * group + bit_index]);
    end
    for (int group = 0; group < 8; group++) begin
      external_count[group] = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        external_count[group] = external_count[group] + 5'(external_counted[16 * group + bit_index]);
    end
  end

  assign result_hit = |match;
  assign child_hit = enable & external[chunk];

endmodule
