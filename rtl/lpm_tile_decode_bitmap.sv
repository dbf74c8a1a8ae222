// Bitmap node decode, first half

module lpm_tile_decode_bitmap (
  input  logic [126:0]     internal,
  input  logic [127:0]     external,
  input  logic [126:0]     internal_below,
  input  logic [127:0]     external_below,
  input  logic [127:0]     external_select,
  output logic             result_hit,
  output logic             child_hit,
  output logic [15:0][3:0] internal_count,
  output logic [7:0][4:0]  external_count
);

  logic [126:0]    internal_select;
  logic [6:0]      match;
  logic [6:0]      longer;
  logic [6:0]      longest;
  logic [2:0]      short_whole;
  logic [2:0][2:0] short_through;
  logic [127:0]    external_counted;

  // Turn each length's below mask into the chunk's one-hot position
  // Length 0 has a single position, which every chunk meets.
  assign internal_select[0] = 1'b1;

  for (genvar level = 1; level < 7; level++) begin : g_select
    localparam int FIRST = (1 << level) - 1;
    localparam int SIZE = 1 << level;
    assign internal_select[FIRST +: SIZE] = ~internal_below[FIRST +: SIZE] & {internal_below[FIRST +: SIZE - 1], 1'b1};
  end

  // Find the internal prefix of every length that the chunk meets
  for (genvar level = 0; level < 7; level++) begin : g_match
    assign match[level] = |(internal[(1 << level) - 1 +: (1 << level)] & internal_select[(1 << level) - 1 +: (1 << level)]);
  end

  always_comb begin
    for (int level = 0; level < 7; level++) begin
      longer[level] = |(match >> (level + 1));
      longest[level] = match[level] & ~longer[level];
    end
  end

  // Count lengths 0 to 2 for every length that can be the longest match,
  // and pick one by the match afterwards, so that the search does not lie
  // ahead of these adders either
  always_comb begin
    short_whole = '0;
    for (int position = 0; position < 7; position++)
      short_whole = short_whole + 3'(internal[position]);
    for (int level = 0; level < 3; level++) begin
      short_through[level] = '0;
      for (int position = 0; position < (1 << level) - 1; position++)
        short_through[level] = short_through[level] + 3'(internal[position]);
      for (int value = 0; value < (1 << level); value++)
        short_through[level] = short_through[level] + 3'(internal[(1 << level) - 1 + value] & internal_below[(1 << level) - 1 + value]);
    end
  end

  always_comb begin
    internal_count[0] = {1'b0, {3{longer[2]}} & short_whole};
    for (int level = 0; level < 3; level++)
      internal_count[0] = internal_count[0] | {1'b0, {3{longest[level]}} & short_through[level]};
  end

  // Count every byte of lengths 3 to 6 whole and below the chunk, then pick
  // by the longest match. Both counts start from the line register, so that
  // the match search does not lie ahead of the adders.
  for (genvar level = 3; level < 7; level++) begin : g_long
    for (genvar offset = 0; offset < (1 << (level - 3)); offset++) begin : g_byte
      localparam int FIRST = (1 << level) - 1 + 8 * offset;
      logic [3:0] whole;
      logic [3:0] below;

      always_comb begin
        whole = '0;
        below = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          whole = whole + 4'(internal[FIRST + bit_index]);
          below = below + 4'(internal[FIRST + bit_index] & internal_below[FIRST + bit_index]);
        end
      end

      assign internal_count[(1 << (level - 3)) + offset] = ({4{longer[level]}} & whole) | ({4{longest[level]}} & below);
    end
  end

  // Count each group of the masked external bitmap
  always_comb begin
    external_counted = external & external_below;
    for (int group = 0; group < 8; group++) begin
      external_count[group] = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        external_count[group] = external_count[group] + 5'(external_counted[16 * group + bit_index]);
    end
  end

  assign result_hit = |match;
  assign child_hit = |(external & external_select);

endmodule
