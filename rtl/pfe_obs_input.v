// ============================================================================
// pfe_obs_input.v
// Capture registers of the observation ports
// ============================================================================

module pfe_obs_input (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        enable,

  input  wire        acc0_valid,
  input  wire [41:0] acc0_line,
  input  wire [15:0] acc0_pc,
  input  wire        acc1_valid,
  input  wire [41:0] acc1_line,
  input  wire [15:0] acc1_pc,
  input  wire        evict_valid,
  input  wire [41:0] evict_line,

  output reg         obs_acc0_valid,
  output reg  [41:0] obs_acc0_line,
  output reg  [15:0] obs_acc0_pc,
  output reg         obs_acc1_valid,
  output reg  [41:0] obs_acc1_line,
  output reg  [15:0] obs_acc1_pc,
  output reg         obs_evict_valid,
  output reg  [41:0] obs_evict_line
);

  // --------------------------------------------------------------------------
  // Capture clock gate
  // --------------------------------------------------------------------------
  // The raw port valids open the gate, so a closed gate never hides the first
  // access after an idle period. The captured valids keep it open for the
  // edge that clears them.
  wire capture_clk;
  wire capture_enable = reset
                      | acc0_valid | acc1_valid | evict_valid
                      | obs_acc0_valid | obs_acc1_valid | obs_evict_valid;

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // --------------------------------------------------------------------------
  // Valids
  // --------------------------------------------------------------------------
  always @(posedge capture_clk) begin
    if (reset) begin
      obs_acc0_valid  <= 1'b0;
      obs_acc1_valid  <= 1'b0;
      obs_evict_valid <= 1'b0;
    end else begin
      obs_acc0_valid  <= acc0_valid & enable;
      obs_acc1_valid  <= acc1_valid & enable;
      obs_evict_valid <= evict_valid & enable;
    end
  end

  // --------------------------------------------------------------------------
  // Addresses and PC signatures
  // --------------------------------------------------------------------------
  // Qualified by the captured valids, so these carry no reset.
  always @(posedge capture_clk) begin
    if (acc0_valid) begin
      obs_acc0_line <= acc0_line;
      obs_acc0_pc   <= acc0_pc;
    end
    if (acc1_valid) begin
      obs_acc1_line <= acc1_line;
      obs_acc1_pc   <= acc1_pc;
    end
    if (evict_valid) begin
      obs_evict_line <= evict_line;
    end
  end

endmodule
