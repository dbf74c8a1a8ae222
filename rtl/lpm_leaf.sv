// Leaf partition

module lpm_leaf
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  in_node,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  in_pass,
  input  logic        in_best_valid,
  input  logic [12:0] in_best,
  output logic        out_valid,
  output logic        out_write,
  output logic [87:0] out_data,
  output logic        out_best_valid,
  output logic [12:0] out_best,
  output logic        out_leaf_hit,
  output logic [31:0] out_leaf_result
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
  logic [7:0]  stage0_node;
  logic [1:0]  stage0_pass;
  logic        stage0_best_valid;
  logic [12:0] stage0_best;
  logic        stage0_lookup;
  logic        stage0_own_write;
  logic        stage0_read;
  logic        stage0_commit;

  // Write staging
  logic        staging_present;
  logic [63:0] staging_data;

  // Leaf memory
  logic [7:0]        memory_enable;
  logic [7:0]        memory_address;
  logic [127:0]      memory_write_data;
  logic [1023:0]     memory_data;
  logic [15:0][29:0] memory_entry;
  logic [15:0]       memory_match;

  // Edge 1, memory read
  logic        stage1_valid;
  logic        stage1_write;
  logic [87:0] stage1_data;
  logic        stage1_read;
  logic        stage1_best_valid;
  logic [12:0] stage1_best;

  // Edge 2, line register
  logic              stage2_valid;
  logic              stage2_write;
  logic [87:0]       stage2_data;
  logic              stage2_read;
  logic              stage2_best_valid;
  logic [12:0]       stage2_best;
  logic [15:0]       stage2_match;
  logic [15:0][31:0] stage2_result;
  logic [15:0]       match_first;
  logic [31:0]       match_result;

  // Edge 3, match register
  logic        stage3_valid;
  logic        stage3_write;
  logic [87:0] stage3_data;
  logic        stage3_best_valid;
  logic [12:0] stage3_best;
  logic        stage3_hit;
  logic [31:0] stage3_result;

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

  // Bit 8 of the line number is not used by the leaf
  always_ff @(posedge clk) begin
    stage0_data <= in_data;
    stage0_node <= in_node[7:0];
    stage0_pass <= in_pass;
    stage0_best <= in_best;
  end

  // Sort the packet into lookup, own write or passing write
  assign stage0_lookup = stage0_valid & ~stage0_write;
  assign stage0_own_write = stage0_valid & stage0_write & (stage0_data[79:77] == 3'd0);
  assign stage0_read = stage0_lookup & stage0_node_valid & (stage0_pass == 2'd0) & memory_allowed;
  assign stage0_commit = stage0_own_write & (stage0_data[65:64] == 2'd1) & staging_present & memory_allowed;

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

  // Enable every column for a read, or the addressed column for a commit
  always_comb begin
    for (int column = 0; column < 8; column++)
      memory_enable[column] = stage0_read | (stage0_commit & (stage0_data[68:66] == 3'(column)));
  end

  assign memory_address = stage0_write ? stage0_data[76:69] : stage0_node;
  assign memory_write_data = {stage0_data[63:0], staging_data};

  lpm_sram_256x128 u_mem_c0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[127:0])
  );

  lpm_sram_256x128 u_mem_c1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[255:128])
  );

  lpm_sram_256x128 u_mem_c2 (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[383:256])
  );

  lpm_sram_256x128 u_mem_c3 (
    .clk        (clk),
    .enable     (memory_enable[3]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[511:384])
  );

  lpm_sram_256x128 u_mem_c4 (
    .clk        (clk),
    .enable     (memory_enable[4]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[639:512])
  );

  lpm_sram_256x128 u_mem_c5 (
    .clk        (clk),
    .enable     (memory_enable[5]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[767:640])
  );

  lpm_sram_256x128 u_mem_c6 (
    .clk        (clk),
    .enable     (memory_enable[6]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[895:768])
  );

  lpm_sram_256x128 u_mem_c7 (
    .clk        (clk),
    .enable     (memory_enable[7]),
    .write      (stage0_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data[1023:896])
  );

  // Carry the packet past the memory, counting a passing write down
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      stage1_read <= 1'b0;
      stage1_best_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid & ~stage0_own_write;
      stage1_write <= stage0_write;
      stage1_read <= stage0_read;
      stage1_best_valid <= stage0_lookup & stage0_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= stage0_write ? {stage0_data[87:80], stage0_data[79:77] - 3'd1, stage0_data[76:0]} : stage0_data;
    stage1_best <= stage0_best;
  end

  // Compare the remaining key bits with every entry of the line
  // The compares are made on the memory output, where the cycle has room,
  // so that the line register keeps only the matches and the results.
  always_comb begin
    for (int index = 0; index < LEAF_ENTRIES; index++)
      memory_entry[index] = memory_data[64 * index +: 30];
  end

  lpm_leaf_match u_match (
    .key   (stage1_data[63:40]),
    .entry (memory_entry),
    .match (memory_match)
  );

  // Register the matches and the results
  always_ff @(posedge clk) begin
    stage2_match <= memory_match;
    for (int index = 0; index < LEAF_ENTRIES; index++)
      stage2_result[index] <= memory_data[64 * index + 30 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_write <= 1'b0;
      stage2_read <= 1'b0;
      stage2_best_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_write <= stage1_write;
      stage2_read <= stage1_read;
      stage2_best_valid <= stage1_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_best <= stage1_best;
  end

  // Pick the result of the first matching entry
  always_comb begin
    for (int index = 0; index < LEAF_ENTRIES; index++) begin
      match_first[index] = stage2_match[index];
      for (int earlier = 0; earlier < index; earlier++)
        match_first[index] = match_first[index] & ~stage2_match[earlier];
    end
    match_result = '0;
    for (int index = 0; index < LEAF_ENTRIES; index++)
      match_result = match_result | ({32{match_first[index]}} & stage2_result[index]);
  end

  // Register the match, which counts only after a read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write <= 1'b0;
      stage3_best_valid <= 1'b0;
      stage3_hit <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_write <= stage2_write;
      stage3_best_valid <= stage2_best_valid;
      stage3_hit <= stage2_read & |stage2_match;
    end
  end

  always_ff @(posedge clk) begin
    stage3_data <= stage2_data;
    stage3_best <= stage2_best;
    stage3_result <= match_result;
  end

  // Drive the outputs from flops
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_best_valid <= 1'b0;
      out_leaf_hit <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
      out_write <= stage3_write;
      out_best_valid <= stage3_best_valid;
      out_leaf_hit <= stage3_hit;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stage3_data;
    out_best <= stage3_best;
    out_leaf_result <= stage3_result;
  end

endmodule
