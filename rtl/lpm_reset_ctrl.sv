// Reset pipeline

module lpm_reset_ctrl (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_top_n,
  output logic ready
);

  logic early_n;
  logic top_n;

  // The partitions register rst_early_n once more themselves, so they are cleared on the same edge as
  // the top's own flops, which take rst_top_n.
  always_ff @(posedge clk) begin
    early_n <= rst_sync_n;
    top_n <= early_n;
  end

  // Bypass both taps in test mode, so that no scanned flop drives a reset.
  assign rst_early_n = test_mode ? rst_sync_n : early_n;
  assign rst_top_n = test_mode ? rst_sync_n : top_n;

  // In mission mode, take req_ready from the top's reset flop, because a ready flop of its own would equal it and
  // be merged. It falls on the edge before the first clear, and a transfer taken on that edge is cleared with the
  // rest. In test mode the logic takes rst_n on the next edge, so req_ready follows the bypassed reset and is low
  // on every edge at which rst_n holds the logic in reset.
  assign ready = test_mode ? rst_sync_n : top_n;

endmodule
