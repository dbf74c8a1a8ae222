// Partition wake logic

module lpm_wake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_sync_n,
  input  logic       rst_early_n,
  input  logic       packet,
  output logic [4:0] gate_enable
);

  localparam int PARTITIONS = 5;

  localparam int TILE0_INPUT_EDGE = 4;
  localparam int TILE_EDGES = 6;
  localparam int LEAF_EDGES = 5;
  localparam int RECORD_BITS = TILE0_INPUT_EDGE + (PARTITIONS - 1) * TILE_EDGES + LEAF_EDGES - 1;

  logic [RECORD_BITS-1:0] record;
  logic [PARTITIONS-1:0]  window;
  logic                   reset_active;

  // shift record of packets past ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= {record[RECORD_BITS-2:0], packet};
    end
  end

  // A packet accepted on edge n is in a partition from its input edge n+i to its output edge n+o, and is
  // cleared out on n+o+1. The gate passes edges n+i-1 to n+o+2, one edge of margin on each side. Sampled on
  // edge e, record bit k holds the packet accepted on edge e-2-k, and the enable register serves edge e+1,
  // so partition p needs record bits i-4 to o-1.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_window
    localparam int INPUT_EDGE = TILE0_INPUT_EDGE + p * TILE_EDGES;
    localparam int OUTPUT_EDGE = INPUT_EDGE + (p == PARTITIONS - 1 ? LEAF_EDGES : TILE_EDGES) - 1;
    assign window[p] = |record[OUTPUT_EDGE-1:INPUT_EDGE-4];
  end

  // Hold every gate open from the synchronizer's output on, until the partitions' own reset flops have
  // taken the early tap high again.
  assign reset_active = !rst_sync_n || !rst_early_n;

  // Leave the enable registers out of the synchronous clear, since reset must open the gates and never close them.
  always_ff @(posedge clk) begin
    gate_enable <= window | {PARTITIONS{reset_active}};
  end

endmodule
