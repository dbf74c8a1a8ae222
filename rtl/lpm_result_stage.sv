// Result table stage

module lpm_result_stage
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic                         in_write,
  input  logic [HOP_DATA_BITS-1:0]     in_data,
  input  logic                         in_best_valid,
  input  logic [RESULT_INDEX_BITS-1:0] in_best,
  input  logic                         in_leaf_hit,
  input  logic [31:0]                  in_leaf_result,
  output logic                         res_valid,
  output logic [63:0]                  res_data
);

  localparam int MACROS = 4;
  localparam int STAGED_PARTS = 3;
  localparam int LAST_PART = 3;

  logic                         leaf_valid;
  logic                         leaf_write;
  logic [HOP_DATA_BITS-1:0]     leaf_data;
  logic                         leaf_best_valid;
  logic [RESULT_INDEX_BITS-1:0] leaf_best;
  logic                         leaf_hit;
  logic [31:0]                  leaf_result;

  logic [1:0]                   part;
  logic [9:0]                   line;
  logic                         config_write;
  logic                         stage_part;
  logic                         last_part;
  logic                         commit;
  logic                         lookup;
  logic                         read;
  logic                         access;
  logic [1:0]                   macro;
  logic [7:0]                   address;
  logic [255:0]                 write_data;
  logic [MACROS-1:0]            macro_enable;
  logic [255:0]                 macro_data [MACROS];

  logic [STAGED_PARTS-1:0]      present;
  logic [63:0]                  staged [STAGED_PARTS];

  logic                         ram_valid;
  logic [23:0]                  ram_handle;
  logic                         ram_leaf_hit;
  logic [31:0]                  ram_leaf_result;
  logic                         ram_best_valid;
  logic [1:0]                   ram_macro;
  logic [2:0]                   ram_word;

  logic [31:0]                  macro_word [MACROS];
  logic [31:0]                  table_word;
  logic                         word_valid;
  logic [23:0]                  word_handle;
  logic                         word_leaf_hit;
  logic [31:0]                  word_leaf_result;
  logic                         word_best_valid;
  logic [31:0]                  word_result;

  logic                         hit;
  logic [31:0]                  result;

  // register leaf output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_write <= 1'b0;
      leaf_data <= '0;
      leaf_best_valid <= 1'b0;
      leaf_best <= '0;
      leaf_hit <= 1'b0;
      leaf_result <= '0;
    end else if (in_valid) begin
      leaf_write <= in_write;
      leaf_data <= in_data;
      leaf_best_valid <= in_best_valid;
      leaf_best <= in_best;
      leaf_hit <= in_leaf_hit;
      leaf_result <= in_leaf_result;
    end
  end

  // decode write
  assign part = leaf_data[65:64];
  assign line = leaf_data[75:66];
  assign config_write = leaf_valid && leaf_write && leaf_data[79:77] == 3'd0;
  assign stage_part = config_write && part != LAST_PART[1:0];
  assign last_part = config_write && part == LAST_PART[1:0];
  assign commit = last_part && &present;

  // decode lookup
  assign lookup = leaf_valid && !leaf_write;
  assign read = lookup && !leaf_hit && leaf_best_valid;

  // stage parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else if (last_part) begin
      present <= '0;
    end else if (stage_part) begin
      present[part] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < STAGED_PARTS; index++) begin
      if (!rst_n) begin
        staged[index] <= '0;
      end else if (stage_part && part == index[1:0]) begin
        staged[index] <= leaf_data[63:0];
      end
    end
  end

  // address result table
  assign access = (commit || read) && rst_n && !scan_en;
  assign macro = commit ? line[9:8] : leaf_best[12:11];
  assign address = commit ? line[7:0] : leaf_best[10:3];
  assign write_data = {leaf_data[63:0], staged[2], staged[1], staged[0]};

  always_comb begin
    for (int index = 0; index < MACROS; index++) begin
      macro_enable[index] = access && macro == index[1:0];
    end
  end

  // connect result macros
  lpm_sram_256x256 u_result_m0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(commit),
    .address(address),
    .write_data(write_data),
    .read_data(macro_data[0])
  );

  lpm_sram_256x256 u_result_m1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(commit),
    .address(address),
    .write_data(write_data),
    .read_data(macro_data[1])
  );

  lpm_sram_256x256 u_result_m2 (
    .clk(clk),
    .enable(macro_enable[2]),
    .write(commit),
    .address(address),
    .write_data(write_data),
    .read_data(macro_data[2])
  );

  lpm_sram_256x256 u_result_m3 (
    .clk(clk),
    .enable(macro_enable[3]),
    .write(commit),
    .address(address),
    .write_data(write_data),
    .read_data(macro_data[3])
  );

  // follow the result read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
    end else begin
      ram_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_handle <= '0;
      ram_leaf_hit <= 1'b0;
      ram_leaf_result <= '0;
      ram_best_valid <= 1'b0;
      ram_macro <= '0;
      ram_word <= '0;
    end else if (lookup) begin
      ram_handle <= leaf_data[87:64];
      ram_leaf_hit <= leaf_hit;
      ram_leaf_result <= leaf_result;
      ram_best_valid <= leaf_best_valid;
      ram_macro <= leaf_best[12:11];
      ram_word <= leaf_best[2:0];
    end
  end

  // Select the word inside each macro before the macro, so that only 32 bits of each macro leave its pair channel.
  always_comb begin
    for (int index = 0; index < MACROS; index++) begin
      macro_word[index] = macro_data[index][ram_word*32 +: 32];
    end
  end

  assign table_word = macro_word[ram_macro];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ram_valid;
    end
  end

  // A macro that was not read holds unknown data, so take the word only when the lookup read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_handle <= '0;
      word_leaf_hit <= 1'b0;
      word_leaf_result <= '0;
      word_best_valid <= 1'b0;
      word_result <= '0;
    end else if (ram_valid) begin
      word_handle <= ram_handle;
      word_leaf_hit <= ram_leaf_hit;
      word_leaf_result <= ram_leaf_result;
      word_best_valid <= ram_best_valid && !ram_leaf_hit;
      word_result <= ram_leaf_hit || !ram_best_valid ? '0 : table_word;
    end
  end

  // pick leaf result, table result or miss
  assign hit = word_leaf_hit || word_best_valid;
  assign result = word_leaf_hit ? word_leaf_result : word_result;

  // register result port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (word_valid) begin
      res_data <= {word_handle, result, 7'd0, hit};
    end
  end

endmodule
