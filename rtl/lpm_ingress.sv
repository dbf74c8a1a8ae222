// Request ingress

module lpm_ingress
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     req_valid,
  input  logic                     req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]             req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     out_valid,
  output logic                     out_write,
  output logic                     out_root_write,
  output logic [HOP_DATA_BITS-1:0] out_data
);

  logic [2:0]               opcode;
  logic [2:0]               target;
  logic [1:0]               part;
  logic                     accept;
  logic                     lookup;
  logic                     write;
  logic                     root_write;
  logic                     hop_write;
  logic [HOP_DATA_BITS-1:0] data;

  // decode request
  assign opcode = req_data[127:125];
  assign target = req_data[80:78];
  assign part = req_data[65:64];
  assign accept = req_valid && req_ready;
  assign lookup = opcode == OP_LOOKUP;
  assign write = opcode == OP_WRITE;
  assign hop_write = write && target >= TARGET_TILE0 && target <= TARGET_RESULT;

  // The root word has one part, so a root write with any other part changes nothing and is dropped here.
  assign root_write = write && target == TARGET_ROOT && part == 2'd0;

  // put writes for the partitions into hop format
  always_comb begin
    data = req_data[HOP_DATA_BITS-1:0];
    if (hop_write) begin
      data[87:80] = '0;
      data[79:77] = target - TARGET_TILE0;
    end
  end

  // register packets that go on past ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_root_write <= 1'b0;
    end else begin
      out_valid <= accept && (lookup || hop_write);
      out_root_write <= accept && root_write;
    end
  end

  // load payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_data <= '0;
    end else if (accept) begin
      out_write <= write;
      out_data <= data;
    end
  end

endmodule
