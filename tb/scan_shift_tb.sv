// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  EXTRA  = 96;
  localparam real PERIOD = 10.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // The tester drives both clocks in phase at the shift clock.
  // scan_in starts unknown, so that the edges before the pattern load X and
  // the first known bit at scan_out marks the chain's length.
  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire               pf_valid;
  wire  [41:0]       pf_line0;
  wire  [41:0]       pf_line1;
  wire               pf_line1_valid;
  wire               cfg_in_ready;
  wire               cfg_out_valid;
  wire  [31:0]       cfg_out_data;

  pfe dut (
    .clk_llc        (clk),
    .clk_cfg        (clk),
    .rst_llc_n      (1'b1),
    .rst_cfg_n      (1'b1),
    .acc0_valid     (1'b0),
    .acc0_line      (42'd0),
    .acc0_pc        (16'd0),
    .acc1_valid     (1'b0),
    .acc1_line      (42'd0),
    .acc1_pc        (16'd0),
    .evict_valid    (1'b0),
    .evict_line     (42'd0),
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
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length     [CHAINS];
  int scan_flops = 0;
  int longest    = 0;
  int failures   = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        fail($sformatf("chain %0d: no length given (+length_%0d=N)", chain, chain));
        length[chain] = 0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      fail("no scan flop count given (+scan_flops=N)");
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  always #(PERIOD / 2.0) clk = ~clk;

  // Every chain gets its own random pattern, which starts with 0011 so that
  // both values and both transitions leave the chain early.
  bit   pattern [CHAINS][$];
  logic seen    [CHAINS][$];

  bit [31:0] state = 32'h5CA11ED5;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin : shift
    int cycles;
    #1;
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain].push_back(bit_index < 4 ? bit_index >= 2 : next_bit());
      end
    end

    // Data changes at the falling edge and scan_out is sampled just before
    // the next one, after the rising edge has shifted the chain.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
    end

    judge();
    $finish;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // A chain of N flops shows its first bit after the Nth rising edge. The
  // flops hold X before the pattern reaches them, so the first known bit
  // gives the measured length. A scan flop of the kit drives only QN, so a
  // chain may come out inverted, and the polarity is taken from that bit.
  task automatic judge();
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  measured = -1;
      int  wrong    = 0;
      int  unknown  = 0;
      int  first_bad = -1;
      bit  inverted;
      for (int cycle = 0; cycle < seen[chain].size(); cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          measured = cycle + 1;
          break;
        end
      end
      if (measured < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] stays unknown for %0d cycles, %0d flops expected",
                       chain, chain, seen[chain].size(), length[chain]));
        continue;
      end
      inverted = seen[chain][measured - 1] != pattern[chain][0];
      for (int cycle = measured - 1; cycle < seen[chain].size(); cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - measured + 1] ^ inverted;
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
        if (seen[chain][cycle] !== expected && first_bad < 0) begin
          first_bad = cycle;
        end
      end
      total += measured;
      if (measured != length[chain]) begin
        fail($sformatf("chain %0d: first bit out after %0d shifts, %0d flops expected", chain, measured, length[chain]));
      end else if (wrong || unknown) begin
        fail($sformatf("chain %0d: %0d wrong and %0d unknown of %0d bits out, the first at shift %0d",
                       chain, wrong, unknown, seen[chain].size() - measured + 1, first_bad + 1));
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in%s", chain, measured,
                 seen[chain].size() - measured + 1, inverted ? ", inverted" : "");
      end
    end
    if (total != scan_flops) begin
      fail($sformatf("chains: %0d flops measured on the chains, %0d scan flops in the netlist", total, scan_flops));
    end
    if (failures) begin
      $error("scan shift: %0d failures", failures);
    end else begin
      $display("PASS scan shift: %0d chains, %0d scan flops", CHAINS, total);
    end
  endtask

endmodule
