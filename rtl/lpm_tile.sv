// Stage tile

module lpm_tile
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [87:0] in_data,
  input  logic        in_node_valid,
  input  logic [8:0]  in_node,
  input  logic [1:0]  in_pass,
  input  logic        in_best_valid,
  input  logic [12:0] in_best,
  output logic        out_valid,
  output logic        out_write,
  output logic [87:0] out_data,
  output logic        out_node_valid,
  output logic [8:0]  out_node,
  output logic [1:0]  out_pass,
  output logic        out_best_valid,
  output logic [12:0] out_best
);

  // Reset and scan
  logic rst_n_q;
  logic core_rst_n;
  logic memory_allowed;

  // Edge 0, input register
  logic        stage0_valid;
  logic        stage0_write;
  logic [87:0] stage0_data;
  logic        stage0_node_valid;
  logic [8:0]  stage0_node;
  logic [1:0]  stage0_pass;
  logic        stage0_best_valid;
  logic [12:0] stage0_best;
  logic        stage0_lookup;
  logic        stage0_own_write;
  logic        stage0_read;
  logic        stage0_commit;
  logic [1:0]  stage0_bank_read;
  logic [87:0] stage0_data_next;

  // Write staging
  logic        staging_present;
  logic [63:0] staging_data;

  // Node memory
  logic [7:0]   memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [511:0] bank0_data;
  logic [511:0] bank1_data;

  // Edge 1, memory read
  logic         stage1_valid;
  logic         stage1_write;
  logic [87:0]  stage1_data;
  logic [6:0]   stage1_chunk;
  logic [1:0]   stage1_bank_read;
  logic         stage1_through;
  logic [8:0]   stage1_node;
  logic [1:0]   stage1_pass;
  logic         stage1_best_valid;
  logic [12:0]  stage1_best;
  logic [126:0] internal_below;
  logic [127:0] external_below;
  logic [511:0] line_read;
  logic [19:0]  keylist_match;

  // Edge 2, line register
  logic         stage2_valid;
  logic         stage2_write;
  logic [87:0]  stage2_data;
  logic [6:0]   stage2_chunk;
  logic         stage2_through;
  logic [8:0]   stage2_node;
  logic [1:0]   stage2_pass;
  logic         stage2_best_valid;
  logic [12:0]  stage2_best;
  logic [511:0] stage2_line;
  logic [126:0] stage2_internal_below;
  logic [127:0] stage2_external_below;
  logic [19:0]  stage2_keylist_match;
  logic [127:0] external_select;

  // First decode stage
  logic [2:0]        format;
  logic              dense_result_hit;
  logic [12:0]       dense_result;
  logic              dense_child_hit;
  logic [8:0]        dense_child;
  logic              bitmap_result_hit;
  logic              bitmap_child_hit;
  logic [15:0][3:0]  bitmap_internal_count;
  logic [7:0][4:0]   bitmap_external_count;
  logic [19:0][24:0] keylist_entry;
  logic [3:0]        column_result_hit;
  logic [3:0][12:0]  column_result;
  logic [3:0]        column_child_hit;
  logic [3:0][8:0]   column_child;
  logic              skip_result_hit;
  logic [12:0]       skip_result;
  logic              skip_child_hit;
  logic [8:0]        skip_child;
  logic [1:0]        skip_child_pass;
  logic              decode_result_hit;
  logic [12:0]       decode_result;
  logic              decode_child_hit;
  logic [8:0]        decode_child;
  logic [1:0]        decode_child_pass;

  // Edge 3, first decode register
  logic             stage3_valid;
  logic             stage3_write;
  logic [87:0]      stage3_data;
  logic             stage3_through;
  logic [8:0]       stage3_node;
  logic [1:0]       stage3_pass;
  logic             stage3_best_valid;
  logic [12:0]      stage3_best;
  logic             stage3_result_hit;
  logic [12:0]      stage3_result;
  logic             stage3_child_hit;
  logic [8:0]       stage3_child;
  logic [1:0]       stage3_child_pass;
  logic             stage3_bitmap;
  logic             stage3_keylist;
  logic [3:0]       stage3_column_result_hit;
  logic [3:0][12:0] stage3_column_result;
  logic [3:0]       stage3_column_child_hit;
  logic [3:0][8:0]  stage3_column_child;
  logic             keylist_result_hit;
  logic [12:0]      keylist_result;
  logic             keylist_child_hit;
  logic [8:0]       keylist_child;
  logic [15:0][3:0] stage3_internal_count;
  logic [7:0][4:0]  stage3_external_count;
  logic [1:0][6:0]  internal_total;
  logic [6:0]       external_total;

  // Edge 4, second decode register
  logic            stage4_valid;
  logic            stage4_write;
  logic [87:0]     stage4_data;
  logic            stage4_through;
  logic [8:0]      stage4_node;
  logic [1:0]      stage4_pass;
  logic            stage4_best_valid;
  logic [12:0]     stage4_best;
  logic            stage4_result_hit;
  logic [12:0]     stage4_result;
  logic [5:0]      stage4_result_upper;
  logic            stage4_child_hit;
  logic [8:0]      stage4_child;
  logic [1:0]      stage4_child_pass;
  logic            stage4_bitmap;
  logic [1:0][6:0] stage4_internal_total;
  logic [6:0]      stage4_external_total;
  logic [7:0]      result_low;
  logic [12:0]     result_index;
  logic [8:0]      child_line;

  // Register the reset once at the boundary
  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // Take the reset pin straight in test mode, so that capture controls it
  assign core_rst_n = (test_mode & rst_n) | (~test_mode & rst_n_q);

  // Keep the memories idle in reset and scan shift
  assign memory_allowed = core_rst_n & ~scan_en;

  // Scan chains are stitched by the flow
  assign scan_out = 1'b0;

  // Capture the hop bus
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage0_valid <= 1'b0;
      stage0_write <= 1'b0;
      stage0_node_valid <= 1'b0;
      stage0_best_valid <= 1'b0;
    end else begin
      stage0_valid <= in_valid;
      stage0_write <= in_write;
      stage0_node_valid <= in_node_valid;
      stage0_best_valid <= in_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_data <= in_data;
    stage0_node <= in_node;
    stage0_pass <= in_pass;
    stage0_best <= in_best;
  end

  // Sort the packet into lookup, own write or passing write
  assign stage0_lookup = stage0_valid & ~stage0_write;
  assign stage0_own_write = stage0_valid & stage0_write & (stage0_data[79:77] == 3'd0);
  assign stage0_read = stage0_lookup & stage0_node_valid & (stage0_pass == 2'd0) & memory_allowed;
  assign stage0_commit = stage0_own_write & (stage0_data[65:64] == 2'd1) & staging_present & memory_allowed;
  assign stage0_bank_read[0] = stage0_read & ~stage0_node[8];
  assign stage0_bank_read[1] = stage0_read & stage0_node[8];

  // Hold part 0 until part 1 commits the word
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      staging_present <= 1'b0;
    else if (stage0_own_write & (stage0_data[65:64] == 2'd0))
      staging_present <= 1'b1;
    else if (stage0_own_write & (stage0_data[65:64] == 2'd1))
      staging_present <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stage0_own_write & (stage0_data[65:64] == 2'd0))
      staging_data <= stage0_data[63:0];
  end

  // Enable the addressed bank for a read, or the addressed macro for a commit
  // Macro 4 * bank + column holds line bits 128 * column upwards of its bank.
  always_comb begin
    for (int macro = 0; macro < 8; macro++)
      memory_enable[macro] = stage0_bank_read[macro / 4] | (stage0_commit & ({stage0_data[76], stage0_data[67:66]} == 3'(macro)));
  end

  assign memory_address = stage0_write ? stage0_data[75:68] : stage0_node[7:0];
  assign memory_write_data = {stage0_data[63:0], staging_data};

  lpm_sram_256x128 u_mem_b0_c0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank0_data[127:0])
  );

  lpm_sram_256x128 u_mem_b0_c1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank0_data[255:128])
  );

  lpm_sram_256x128 u_mem_b0_c2 (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank0_data[383:256])
  );

  lpm_sram_256x128 u_mem_b0_c3 (
    .clk        (clk),
    .enable     (memory_enable[3]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank0_data[511:384])
  );

  lpm_sram_256x128 u_mem_b1_c0 (
    .clk        (clk),
    .enable     (memory_enable[4]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank1_data[127:0])
  );

  lpm_sram_256x128 u_mem_b1_c1 (
    .clk        (clk),
    .enable     (memory_enable[5]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank1_data[255:128])
  );

  lpm_sram_256x128 u_mem_b1_c2 (
    .clk        (clk),
    .enable     (memory_enable[6]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank1_data[383:256])
  );

  lpm_sram_256x128 u_mem_b1_c3 (
    .clk        (clk),
    .enable     (memory_enable[7]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (bank1_data[511:384])
  );

  // Shift the key past this stride, or count a passing write down
  assign stage0_data_next = stage0_write ? {stage0_data[87:80], stage0_data[79:77] - 3'd1, stage0_data[76:0]} : {stage0_data[87:64], stage0_data[56:0], 7'd0};

  // Carry the packet past the memory
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      stage1_bank_read <= 2'b00;
      stage1_through <= 1'b0;
      stage1_best_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid & ~stage0_own_write;
      stage1_write <= stage0_write;
      stage1_bank_read <= stage0_bank_read;
      stage1_through <= stage0_lookup & stage0_node_valid & (stage0_pass != 2'd0);
      stage1_best_valid <= stage0_lookup & stage0_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= stage0_data_next;
    stage1_chunk <= stage0_data[63:57];
    stage1_node <= stage0_node;
    stage1_pass <= stage0_pass - 2'd1;
    stage1_best <= stage0_best;
  end

  // Form the chunk's below masks while the memory is read
  for (genvar level = 0; level < 7; level++) begin : g_internal_below
    for (genvar value = 0; value < (1 << level); value++) begin : g_value
      assign internal_below[(1 << level) - 1 + value] = value < (int'(stage1_chunk) >> (7 - level));
    end
  end

  always_comb begin
    for (int position = 0; position < 128; position++)
      external_below[position] = position < int'(stage1_chunk);
  end

  // Select the bank that was read
  // Both selects are low when no read was made, so an idle cycle loads a
  // line of format none instead of the macros' undriven outputs.
  assign line_read = ({512{stage1_bank_read[0]}} & bank0_data) | ({512{stage1_bank_read[1]}} & bank1_data);

  // Compare every key-list entry with the chunk
  // The compares are made on the memory output, where the cycle has room,
  // and only their matches are registered, to keep them out of the decode.
  for (genvar index = 0; index < KEYLIST_ENTRIES; index++) begin : g_keylist_compare
    localparam int BASE = 128 * (index / 5) + 3 + 25 * (index % 5);
    assign keylist_match[index] = line_read[BASE + 24] & ~|((line_read[BASE +: 7] ^ stage1_chunk) & ~(7'h7f >> line_read[BASE + 7 +: 3]));
  end

  // Register the line and what was formed beside the read
  always_ff @(posedge clk) begin
    stage2_line <= line_read;
    stage2_internal_below <= internal_below;
    stage2_external_below <= external_below;
    stage2_keylist_match <= keylist_match;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_write <= 1'b0;
      stage2_through <= 1'b0;
      stage2_best_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_write <= stage1_write;
      stage2_through <= stage1_through;
      stage2_best_valid <= stage1_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_chunk <= stage1_chunk;
    stage2_node <= stage1_node;
    stage2_pass <= stage1_pass;
    stage2_best <= stage1_best;
  end

  // Turn the below mask into the chunk's one-hot position
  // The dense and bitmap selects use it instead of the chunk, to keep the
  // chunk's fanout down to the key-list and skip compares.
  assign external_select = ~stage2_external_below & {stage2_external_below[126:0], 1'b1};

  // Decode every format in parallel
  assign format = stage2_line[2:0];

  lpm_tile_decode_dense u_dense (
    .chunk        (stage2_chunk),
    .select       (external_select),
    .result_valid (stage2_line[383:256]),
    .child_valid  (stage2_line[255:128]),
    .result_base  (stage2_line[24:12]),
    .child_base   (stage2_line[11:3]),
    .result_hit   (dense_result_hit),
    .result       (dense_result),
    .child_hit    (dense_child_hit),
    .child        (dense_child)
  );

  lpm_tile_decode_bitmap u_bitmap (
    .internal        (stage2_line[382:256]),
    .external        (stage2_line[255:128]),
    .internal_below  (stage2_internal_below),
    .external_below  (stage2_external_below),
    .external_select (external_select),
    .result_hit      (bitmap_result_hit),
    .child_hit       (bitmap_child_hit),
    .internal_count  (bitmap_internal_count),
    .external_count  (bitmap_external_count)
  );

  always_comb begin
    for (int index = 0; index < KEYLIST_ENTRIES; index++)
      keylist_entry[index] = stage2_line[128 * (index / 5) + 3 + 25 * (index % 5) +: 25];
  end

  lpm_tile_decode_keylist u_keylist (
    .match      (stage2_keylist_match),
    .entry      (keylist_entry),
    .result_hit (column_result_hit),
    .result     (column_result),
    .child_hit  (column_child_hit),
    .child      (column_child)
  );

  lpm_tile_decode_skip u_skip (
    .key           ({stage2_chunk, stage2_data[63:43]}),
    .path          (stage2_line[32:5]),
    .span          (stage2_line[4:3]),
    .target        (stage2_line[41:33]),
    .result_valid  (stage2_line[42]),
    .result_length (stage2_line[47:43]),
    .result_index  (stage2_line[60:48]),
    .result_hit    (skip_result_hit),
    .result        (skip_result),
    .child_hit     (skip_child_hit),
    .child         (skip_child),
    .child_pass    (skip_child_pass)
  );

  // Select the decode of the line's format
  // A bitmap leaves its bases here, and its counts are added two stages on.
  // A key list leaves its column picks, which the next stage selects from.
  // Format none and the reserved codes keep the defaults, with no hit.
  always_comb begin
    decode_result_hit = 1'b0;
    decode_result = stage2_line[24:12];
    decode_child_hit = 1'b0;
    decode_child = stage2_line[11:3];
    decode_child_pass = 2'd0;
    case (format)
      FMT_DENSE: begin
        decode_result_hit = dense_result_hit;
        decode_result = dense_result;
        decode_child_hit = dense_child_hit;
        decode_child = dense_child;
      end
      FMT_BITMAP: begin
        decode_result_hit = bitmap_result_hit;
        decode_child_hit = bitmap_child_hit;
      end
      FMT_SKIP: begin
        decode_result_hit = skip_result_hit;
        decode_result = skip_result;
        decode_child_hit = skip_child_hit;
        decode_child = skip_child;
        decode_child_pass = skip_child_pass;
      end
      default: ;
    endcase
  end

  // Register the first decode stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write <= 1'b0;
      stage3_through <= 1'b0;
      stage3_best_valid <= 1'b0;
      stage3_result_hit <= 1'b0;
      stage3_child_hit <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_write <= stage2_write;
      stage3_through <= stage2_through;
      stage3_best_valid <= stage2_best_valid;
      stage3_result_hit <= decode_result_hit;
      stage3_child_hit <= decode_child_hit;
    end
  end

  always_ff @(posedge clk) begin
    stage3_data <= stage2_data;
    stage3_node <= stage2_node;
    stage3_pass <= stage2_pass;
    stage3_best <= stage2_best;
    stage3_result <= decode_result;
    stage3_child <= decode_child;
    stage3_child_pass <= decode_child_pass;
    stage3_bitmap <= format == FMT_BITMAP;
    stage3_keylist <= format == FMT_KEYLIST;
    stage3_column_result_hit <= column_result_hit;
    stage3_column_result <= column_result;
    stage3_column_child_hit <= column_child_hit;
    stage3_column_child <= column_child;
    stage3_internal_count <= bitmap_internal_count;
    stage3_external_count <= bitmap_external_count;
  end

  // Add up the bitmap group counts
  // The internal counts are left as two sums, and the third stage adds both
  // to the base, to move one adder out of this stage.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [6:0] sum;
      sum = '0;
      for (int group = 0; group < 8; group++)
        sum = sum + 7'(stage3_internal_count[8 * half + group]);
      internal_total[half] = sum;
    end
    external_total = '0;
    for (int group = 0; group < 8; group++)
      external_total = external_total + 7'(stage3_external_count[group]);
  end

  // Pick the first key-list column with a match of each kind
  always_comb begin
    keylist_result_hit = 1'b0;
    keylist_child_hit = 1'b0;
    keylist_result = '0;
    keylist_child = '0;
    for (int column = 0; column < 4; column++) begin
      keylist_result = keylist_result | ({13{stage3_column_result_hit[column] & ~keylist_result_hit}} & stage3_column_result[column]);
      keylist_child = keylist_child | ({9{stage3_column_child_hit[column] & ~keylist_child_hit}} & stage3_column_child[column]);
      keylist_result_hit = keylist_result_hit | stage3_column_result_hit[column];
      keylist_child_hit = keylist_child_hit | stage3_column_child_hit[column];
    end
  end

  // Register the second decode stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage4_valid <= 1'b0;
      stage4_write <= 1'b0;
      stage4_through <= 1'b0;
      stage4_best_valid <= 1'b0;
      stage4_result_hit <= 1'b0;
      stage4_child_hit <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_write <= stage3_write;
      stage4_through <= stage3_through;
      stage4_best_valid <= stage3_best_valid;
      stage4_result_hit <= stage3_keylist ? keylist_result_hit : stage3_result_hit;
      stage4_child_hit <= stage3_keylist ? keylist_child_hit : stage3_child_hit;
    end
  end

  always_ff @(posedge clk) begin
    stage4_data <= stage3_data;
    stage4_node <= stage3_node;
    stage4_pass <= stage3_pass;
    stage4_best <= stage3_best;
    stage4_result <= stage3_keylist ? keylist_result : stage3_result;
    stage4_result_upper <= stage3_result[12:7] + 6'd1;
    stage4_child <= stage3_keylist ? keylist_child : stage3_child;
    stage4_child_pass <= stage3_child_pass;
    stage4_bitmap <= stage3_bitmap;
    stage4_internal_total <= internal_total;
    stage4_external_total <= external_total;
  end

  // Add the counts to the bases of a bitmap node
  // The counts are left ungated in the decode and dropped here for the
  // other formats, to keep the format out of the popcount paths. The two
  // internal sums are at most 127 together, so the low seven bits of the
  // result carry at most one into the upper bits, which were incremented a
  // stage earlier.
  always_comb begin
    result_low = {1'b0, stage4_result[6:0]} + {1'b0, stage4_internal_total[0]} + {1'b0, stage4_internal_total[1]};
    result_index = stage4_result;
    child_line = stage4_child;
    if (stage4_bitmap) begin
      result_index = {result_low[7] ? stage4_result_upper : stage4_result[12:7], result_low[6:0]};
      child_line = stage4_child + {2'd0, stage4_external_total};
    end
  end

  // Drive the hop bus from flops
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_node_valid <= 1'b0;
      out_best_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid;
      out_write <= stage4_write;
      out_node_valid <= stage4_child_hit | stage4_through;
      out_best_valid <= stage4_result_hit | stage4_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stage4_data;
    out_node <= stage4_child_hit ? child_line : stage4_node;
    out_pass <= stage4_child_hit ? stage4_child_pass : stage4_pass;
    out_best <= stage4_result_hit ? result_index : stage4_best;
  end

endmodule
