// ============================================================================
// pfe_sync.v
// Two-stage bit synchronizer
// ============================================================================

module pfe_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  // Synchronizer stages carry no reset because each bit is an independent level.
  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
