// Reset pipeline

module lpm_reset_ctrl (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_early_n,
  output logic rst_top_n
);

  // Tap rst_early_n for req_ready and the partitions, which register it once more themselves.
  // The top's own flops take rst_top_n, so the whole design is cleared on the same edge.
  always_ff @(posedge clk) begin
    rst_early_n <= rst_sync_n;
    rst_top_n <= rst_early_n;
  end

endmodule
