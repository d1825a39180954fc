// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real LLC_PERIOD     = 0.8928;
  localparam real CFG_PERIOD     = 2.5;
  localparam int  RESET_CYCLES   = 320;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  TRAFFIC_CYCLES = 48;
  localparam int  DRAIN_CYCLES   = 300;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_llc   = 1'b0;
  logic        clk_cfg   = 1'b0;
  logic        rst_llc_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        acc0_valid  = 1'b0;
  logic [41:0] acc0_line   = 42'd0;
  logic [15:0] acc0_pc     = 16'd0;
  logic        acc1_valid  = 1'b0;
  logic [41:0] acc1_line   = 42'd0;
  logic [15:0] acc1_pc     = 16'd0;
  logic        evict_valid = 1'b0;
  logic [41:0] evict_line  = 42'd0;
  wire         pf_valid;
  wire  [41:0] pf_line0;
  wire  [41:0] pf_line1;
  wire         pf_line1_valid;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire  [31:0] cfg_out_data;
  wire  [15:0] scan_out;

  // Every input is known. The configuration port stays idle, as an idle
  // mesh stop drives it.
  pfe dut (
    .clk_llc        (clk_llc),
    .clk_cfg        (clk_cfg),
    .rst_llc_n      (rst_llc_n),
    .rst_cfg_n      (rst_cfg_n),
    .acc0_valid     (acc0_valid),
    .acc0_line      (acc0_line),
    .acc0_pc        (acc0_pc),
    .acc1_valid     (acc1_valid),
    .acc1_line      (acc1_line),
    .acc1_pc        (acc1_pc),
    .evict_valid    (evict_valid),
    .evict_line     (evict_line),
    .pf_valid       (pf_valid),
    .pf_ready       (1'b1),
    .pf_line0       (pf_line0),
    .pf_line1       (pf_line1),
    .pf_line1_valid (pf_line1_valid),
    .cfg_in_valid   (1'b0),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (32'd0),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (1'b1),
    .cfg_out_data   (cfg_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(LLC_PERIOD / 2.0) clk_llc = ~clk_llc;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    failures = 0;
  int    checked  = 0;
  string names   [4] = '{"pf_valid", "pf_line1_valid", "cfg_in_ready", "cfg_out_valid"};
  int    unknown [4] = '{0, 0, 0, 0};
  string first   [4];

  function automatic void check_known(string when);
    logic [3:0] control;
    control = {pf_valid, pf_line1_valid, cfg_in_ready, cfg_out_valid};
    checked++;
    for (int index = 0; index < 4; index++) begin
      if ($isunknown(control[3 - index])) begin
        if (unknown[index] == 0) begin
          first[index] = when;
        end
        unknown[index]++;
        failures++;
        if (failures <= 20) begin
          $display("FAIL %s is %b %s", names[index], control[3 - index], when);
        end
      end
    end
  endfunction

  task automatic settle_and_check(string when, inout int unknown_data);
    @(posedge clk_llc);
    #(LLC_PERIOD / 4.0);
    check_known(when);
    if ($isunknown({pf_line0, pf_line1, cfg_out_data})) begin
      unknown_data++;
    end
  endtask

  // Both resets are held for the longer of their minimum lengths, which is
  // that of rst_llc_n, then released apart, each at a falling edge of its
  // own clock.
  initial begin : run
    int unknown_data;
    repeat (RESET_CYCLES) @(posedge clk_llc);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_llc);
    rst_llc_n = 1'b1;

    // Before the release has passed the synchronizers the block still acts
    // as in reset, so the outputs are checked from the release on.
    check_known("at the end of reset");
    unknown_data = 0;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      settle_and_check($sformatf("in idle clk_llc cycle %0d after reset", cycle), unknown_data);
    end
    if (pf_valid !== 1'b0) begin
      failures++;
      $display("FAIL pf_valid is %b with no traffic", pf_valid);
    end
    if (cfg_out_valid !== 1'b0) begin
      failures++;
      $display("FAIL cfg_out_valid is %b with no request", cfg_out_valid);
    end

    // First traffic after reset: accesses to six regions on both ports,
    // then an eviction that ends the first generation. The state that reset
    // leaves must keep every control output known while they pass.
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk_llc);
      acc0_valid  = cycle % 2 == 0;
      acc0_line   = {30'h2A5F0, 6'(cycle % 3), 6'(cycle)};
      acc0_pc     = 16'h1C40 + 16'(cycle % 3);
      acc1_valid  = cycle % 3 == 0;
      acc1_line   = {30'h1B7E0, 6'(cycle % 3), 6'(63 - cycle)};
      acc1_pc     = 16'h0E21;
      evict_valid = cycle == TRAFFIC_CYCLES - 1;
      evict_line  = {30'h2A5F0, 6'd0, 6'd0};
      settle_and_check($sformatf("in traffic clk_llc cycle %0d", cycle), unknown_data);
    end
    @(negedge clk_llc);
    acc0_valid  = 1'b0;
    acc1_valid  = 1'b0;
    evict_valid = 1'b0;
    for (int cycle = 0; cycle < DRAIN_CYCLES; cycle++) begin
      settle_and_check($sformatf("in clk_llc cycle %0d after the traffic", cycle), unknown_data);
    end

    $display("reset_x: data outputs partly unknown in %0d of %0d cycles (not judged)", unknown_data,
             IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES);
    for (int index = 0; index < 4; index++) begin
      if (unknown[index]) begin
        $display("FAIL %s unknown in %0d of %0d checks, first %s", names[index], unknown[index], checked, first[index]);
      end
    end
    if (failures) begin
      $error("reset_x: %0d unknown or wrong control outputs", failures);
    end else begin
      $display("PASS reset x: pf_valid, pf_line1_valid, cfg_in_ready and cfg_out_valid known for %0d idle cycles after reset and %0d cycles of first traffic",
               IDLE_CYCLES, TRAFFIC_CYCLES + DRAIN_CYCLES);
    end
    $finish;
  end

endmodule
