// ============================================================================
// fakeram7_64x28.v
// Behavioural model of the fakeram7_64x28 macro
// ============================================================================

module fakeram7_64x28 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [5:0]     addr_in,
  input  wire [27:0]    wd_in,
  output reg  [27:0]    rd_out
);

  reg [27:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
