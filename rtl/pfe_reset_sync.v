// ============================================================================
// pfe_reset_sync.v
// Two-stage reset synchronizer
// ============================================================================

module pfe_reset_sync (
  input  wire clk,
  input  wire reset_n_async,
  output wire reset
);

  reg stage1;
  reg stage2;

  // Assertion is sampled like release, since the scan flops have no asynchronous reset.
  always @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
