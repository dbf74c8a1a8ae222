// Reset synchronizer

module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  // clear at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Bypass both stages in test mode, so that the reset is driven from the pin and never from a scanned flop.
  assign rst_sync_n = test_mode ? rst_n : sync_n;

endmodule
