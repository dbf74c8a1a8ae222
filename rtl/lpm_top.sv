// Burlap-LPM top level

module lpm_top
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out
);

  localparam int PARTITIONS = 5;

  logic                                            rst_sync_n;
  logic                                            rst_early_n;
  logic                                            rst_top_n;

  logic                                            ingress_valid;
  logic                                            ingress_write;
  logic                                            ingress_root_write;
  logic [HOP_DATA_BITS-1:0]                        ingress_data;

  logic [PARTITIONS-1:0]                           gate_enable;
  logic [PARTITIONS-1:0]                           partition_clk;

  logic [PARTITIONS-1:0]                           hop_valid;
  logic [PARTITIONS-1:0]                           hop_write;
  logic [PARTITIONS-1:0][HOP_DATA_BITS-1:0]        hop_data;
  logic [PARTITIONS-1:0]                           hop_node_valid;
  logic [PARTITIONS-1:0][NODE_LINE_ADDR_BITS-1:0]  hop_node;
  logic [PARTITIONS-1:0][1:0]                      hop_pass;
  logic [PARTITIONS-1:0]                           hop_best_valid;
  logic [PARTITIONS-1:0][RESULT_INDEX_BITS-1:0]    hop_best;

  logic                                            leaf_valid;
  logic                                            leaf_write;
  logic [HOP_DATA_BITS-1:0]                        leaf_data;
  logic                                            leaf_best_valid;
  logic [RESULT_INDEX_BITS-1:0]                    leaf_best;
  logic                                            leaf_hit;
  logic [31:0]                                     leaf_result;

  // synchronize reset
  lpm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  lpm_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_early_n(rst_early_n),
    .rst_top_n(rst_top_n),
    .ready(req_ready)
  );

  // take requests
  lpm_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_top_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .out_valid(ingress_valid),
    .out_write(ingress_write),
    .out_root_write(ingress_root_write),
    .out_data(ingress_data)
  );

  // read root table
  lpm_root_stage u_root_stage (
    .clk(clk),
    .rst_n(rst_top_n),
    .rst_early_n(rst_early_n),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_write(ingress_write),
    .in_root_write(ingress_root_write),
    .in_data(ingress_data),
    .out_valid(hop_valid[0]),
    .out_write(hop_write[0]),
    .out_data(hop_data[0]),
    .out_node_valid(hop_node_valid[0]),
    .out_node(hop_node[0]),
    .out_best_valid(hop_best_valid[0]),
    .out_best(hop_best[0])
  );

  // Tile 0 always reads the line that the root names.
  assign hop_pass[0] = 2'd0;

  // wake partitions
  lpm_wake u_wake (
    .clk(clk),
    .rst_n(rst_top_n),
    .rst_sync_n(rst_sync_n),
    .rst_early_n(rst_early_n),
    .packet(ingress_valid),
    .gate_enable(gate_enable)
  );

  // gate partition clocks
  lpm_clock_gate u_gate_tile0 (
    .clk(clk),
    .enable(gate_enable[0]),
    .test_enable(test_mode),
    .gated_clk(partition_clk[0])
  );

  lpm_clock_gate u_gate_tile1 (
    .clk(clk),
    .enable(gate_enable[1]),
    .test_enable(test_mode),
    .gated_clk(partition_clk[1])
  );

  lpm_clock_gate u_gate_tile2 (
    .clk(clk),
    .enable(gate_enable[2]),
    .test_enable(test_mode),
    .gated_clk(partition_clk[2])
  );

  lpm_clock_gate u_gate_tile3 (
    .clk(clk),
    .enable(gate_enable[3]),
    .test_enable(test_mode),
    .gated_clk(partition_clk[3])
  );

  lpm_clock_gate u_gate_leaf (
    .clk(clk),
    .enable(gate_enable[4]),
    .test_enable(test_mode),
    .gated_clk(partition_clk[4])
  );

  // chain stage tiles
  lpm_tile u_tile0 (
    .clk(partition_clk[0]),
    .rst_n(rst_early_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .in_valid(hop_valid[0]),
    .in_write(hop_write[0]),
    .in_data(hop_data[0]),
    .in_node_valid(hop_node_valid[0]),
    .in_node(hop_node[0]),
    .in_pass(hop_pass[0]),
    .in_best_valid(hop_best_valid[0]),
    .in_best(hop_best[0]),
    .out_valid(hop_valid[1]),
    .out_write(hop_write[1]),
    .out_data(hop_data[1]),
    .out_node_valid(hop_node_valid[1]),
    .out_node(hop_node[1]),
    .out_pass(hop_pass[1]),
    .out_best_valid(hop_best_valid[1]),
    .out_best(hop_best[1])
  );

  lpm_tile u_tile1 (
    .clk(partition_clk[1]),
    .rst_n(rst_early_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .in_valid(hop_valid[1]),
    .in_write(hop_write[1]),
    .in_data(hop_data[1]),
    .in_node_valid(hop_node_valid[1]),
    .in_node(hop_node[1]),
    .in_pass(hop_pass[1]),
    .in_best_valid(hop_best_valid[1]),
    .in_best(hop_best[1]),
    .out_valid(hop_valid[2]),
    .out_write(hop_write[2]),
    .out_data(hop_data[2]),
    .out_node_valid(hop_node_valid[2]),
    .out_node(hop_node[2]),
    .out_pass(hop_pass[2]),
    .out_best_valid(hop_best_valid[2]),
    .out_best(hop_best[2])
  );

  lpm_tile u_tile2 (
    .clk(partition_clk[2]),
    .rst_n(rst_early_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .in_valid(hop_valid[2]),
    .in_write(hop_write[2]),
    .in_data(hop_data[2]),
    .in_node_valid(hop_node_valid[2]),
    .in_node(hop_node[2]),
    .in_pass(hop_pass[2]),
    .in_best_valid(hop_best_valid[2]),
    .in_best(hop_best[2]),
    .out_valid(hop_valid[3]),
    .out_write(hop_write[3]),
    .out_data(hop_data[3]),
    .out_node_valid(hop_node_valid[3]),
    .out_node(hop_node[3]),
    .out_pass(hop_pass[3]),
    .out_best_valid(hop_best_valid[3]),
    .out_best(hop_best[3])
  );

  lpm_tile u_tile3 (
    .clk(partition_clk[3]),
    .rst_n(rst_early_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .in_valid(hop_valid[3]),
    .in_write(hop_write[3]),
    .in_data(hop_data[3]),
    .in_node_valid(hop_node_valid[3]),
    .in_node(hop_node[3]),
    .in_pass(hop_pass[3]),
    .in_best_valid(hop_best_valid[3]),
    .in_best(hop_best[3]),
    .out_valid(hop_valid[4]),
    .out_write(hop_write[4]),
    .out_data(hop_data[4]),
    .out_node_valid(hop_node_valid[4]),
    .out_node(hop_node[4]),
    .out_pass(hop_pass[4]),
    .out_best_valid(hop_best_valid[4]),
    .out_best(hop_best[4])
  );

  // match in leaf
  lpm_leaf u_leaf (
    .clk(partition_clk[4]),
    .rst_n(rst_early_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5]),
    .in_valid(hop_valid[4]),
    .in_write(hop_write[4]),
    .in_data(hop_data[4]),
    .in_node_valid(hop_node_valid[4]),
    .in_node(hop_node[4]),
    .in_pass(hop_pass[4]),
    .in_best_valid(hop_best_valid[4]),
    .in_best(hop_best[4]),
    .out_valid(leaf_valid),
    .out_write(leaf_write),
    .out_data(leaf_data),
    .out_best_valid(leaf_best_valid),
    .out_best(leaf_best),
    .out_leaf_hit(leaf_hit),
    .out_leaf_result(leaf_result)
  );

  // read result table
  lpm_result_stage u_result_stage (
    .clk(clk),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .in_valid(leaf_valid),
    .in_write(leaf_write),
    .in_data(leaf_data),
    .in_best_valid(leaf_best_valid),
    .in_best(leaf_best),
    .in_leaf_hit(leaf_hit),
    .in_leaf_result(leaf_result),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // The flow stitches the top's own chain, so scan_in[0] is left open and scan_out[0] is tied low here.
  assign scan_out[0] = 1'b0;

endmodule
