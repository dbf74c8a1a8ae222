// Root table stage

module lpm_root_stage
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           rst_early_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_write,
  input  logic                           in_root_write,
  input  logic [HOP_DATA_BITS-1:0]       in_data,
  output logic                           out_valid,
  output logic                           out_write,
  output logic [HOP_DATA_BITS-1:0]       out_data,
  output logic                           out_node_valid,
  output logic [NODE_LINE_ADDR_BITS-1:0] out_node,
  output logic                           out_best_valid,
  output logic [RESULT_INDEX_BITS-1:0]   out_best
);

  localparam int ENTRY_BITS = 39;
  localparam int USED_BITS = 24;

  logic [ROOT_BITS-1:0]     index;
  logic                     access;
  logic [1:0]               bank_enable;
  logic [ENTRY_BITS-1:0]    bank_data [2];
  logic [USED_BITS-1:0]     entry;

  logic                     ram_valid;
  logic                     ram_write;
  logic [HOP_DATA_BITS-1:0] ram_data;

  logic                     line_valid;
  logic                     line_write;
  logic [HOP_DATA_BITS-1:0] line_data;
  logic [USED_BITS-1:0]     line_entry;

  // address root table
  assign index = in_root_write ? in_data[77:66] : in_data[63:64-ROOT_BITS];

  // Keep both macros off from the first edge that sees the early reset tap low.
  // A root write accepted on that edge or the next one is then dropped like every other packet.
  assign access = (in_root_write || in_valid && !in_write) && rst_early_n && rst_n && !scan_en;
  assign bank_enable[0] = access && !index[0];
  assign bank_enable[1] = access && index[0];

  // connect root banks
  lpm_sram_2048x39 u_root_b0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(in_root_write),
    .address(index[ROOT_BITS-1:1]),
    .write_data(in_data[ENTRY_BITS-1:0]),
    .read_data(bank_data[0])
  );

  lpm_sram_2048x39 u_root_b1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(in_root_write),
    .address(index[ROOT_BITS-1:1]),
    .write_data(in_data[ENTRY_BITS-1:0]),
    .read_data(bank_data[1])
  );

  // follow the root read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
    end else begin
      ram_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write <= 1'b0;
      ram_data <= '0;
    end else if (in_valid) begin
      ram_write <= in_write;
      ram_data <= in_data;
    end
  end

  // select bank
  assign entry = ram_data[64-ROOT_BITS] ? bank_data[1][USED_BITS-1:0] : bank_data[0][USED_BITS-1:0];

  // register root line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= ram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write <= 1'b0;
      line_data <= '0;
    end else if (ram_valid) begin
      line_write <= ram_write;
      line_data <= ram_data;
    end
  end

  // Load the entry for lookups only. A write leaves the macros disabled, and their unknown read data must
  // stay out of the hop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_entry <= '0;
    end else if (ram_valid && !ram_write) begin
      line_entry <= entry;
    end
  end

  // register hop to tile 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_data <= '0;
      out_node_valid <= 1'b0;
      out_node <= '0;
      out_best_valid <= 1'b0;
      out_best <= '0;
    end else if (line_valid) begin
      out_write <= line_write;
      out_data <= line_write ? line_data : {line_data[87:64], line_data[63-ROOT_BITS:0], {ROOT_BITS{1'b0}}};
      out_node_valid <= !line_write && line_entry[0];
      out_node <= line_entry[9:1];
      out_best_valid <= !line_write && line_entry[10];
      out_best <= line_entry[23:11];
    end
  end

endmodule
