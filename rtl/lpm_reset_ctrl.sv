// Reset pipeline

module lpm_reset_ctrl (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_early_n,
  output logic rst_top_n
);

  // The partitions register rst_early_n once more themselves, so they are cleared on the same edge as
  // the top's own flops, which take rst_top_n.
  always_ff @(posedge clk) begin
    rst_early_n <= rst_sync_n;
    rst_top_n <= rst_early_n;
  end

endmodule
