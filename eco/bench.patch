--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -1020,6 +1020,8 @@
       "reset_cfg":      return 30000.0;
       "reset_crossing": return 80000.0;
       "power_up":       return 20000.0;
+      "threshold_zero": return 20000.0;
+      "region_burst":   return 20000.0;
       default:          return 1000.0;
     endcase
   endfunction
@@ -1645,6 +1647,7 @@
                      real'(values[C_LINES]) / WINDOW, values[C_PREDICTIONS], values[C_BURST_DROPS]));
       note($sformatf("cycles with pf_valid high %0d, cycles with the burst queue estimated full %0d",
                      pf_valid_cycles, full_cycles));
+      print_endings("workload", traffic_regions - regions_before, values);
     endtask
 
     // --------------------------------------------------------------------------
@@ -1836,6 +1839,7 @@
       sync_point("empty predictions and aliases");
 
       full_set_votes();
+      threshold_zero_votes();
 
       figure_int("trigger_latency_cycles", worst);
       if (worst > 8) begin
@@ -1844,6 +1848,101 @@
     endtask
 
     // --------------------------------------------------------------------------
+    // Threshold 0: only a full-tag hit predicts
+    // --------------------------------------------------------------------------
+
+    // One lookup under a tag, straight away or once the port is quiet. The
+    // lines seen at the port within 48 cycles must be exactly `wanted`, the
+    // first pf_valid no later than 8 cycles after the trigger, and with
+    // nothing wanted pf_valid must stay low.
+    task direct_probe(tag_t tag, bit [63:0] wanted, string where, bit at_once = 1'b0);
+      bit [35:0] region;
+      bit [63:0] seen;
+      longint    trigger;
+      if (!at_once) begin
+        wait_quiet();
+      end
+      region        = region_with_hash(region_hash(tag.region));
+      latency_edge  = -1;
+      latency_armed = 1'b1;
+      stage_access(0, line_of(region, tag.offset), tag.pc);
+      next_cycle();
+      trigger = llc_cycle;
+      idle(48);
+      latency_armed = 1'b0;
+      seen = issued_lines.exists(region) ? issued_lines[region] : 64'd0;
+      if (seen != wanted) begin
+        fail($sformatf("%s: lines %h issued at threshold %0d, expected %h", where, seen, shadow_threshold, wanted));
+      end
+      if (wanted != 64'd0 && (latency_edge < 0 || latency_edge - trigger > 8)) begin
+        fail($sformatf("%s: first pf_valid %0d cycles after the trigger, expected at most 8", where,
+                       latency_edge < 0 ? -1 : latency_edge - trigger));
+      end
+      if (wanted == 64'd0 && latency_edge >= 0) begin
+        fail($sformatf("%s: pf_valid high %0d cycles after a trigger that predicts nothing", where, latency_edge - trigger));
+      end
+      stage_evict(line_of(region, 0));
+      next_cycle();
+    endtask
+
+    // Sixteen ways of one PC and offset, each with the common lines and one
+    // line of its own. At threshold 16 the common lines are predicted, at 0
+    // nothing but a full-tag hit's footprint.
+    task threshold_zero_votes();
+      localparam int OFFSET = 8;
+      bit [15:0] pc;
+      bit [63:0] common;
+      bit [63:0] lines;
+      bit [35:0] voter [16];
+      tag_t      vote_tag;
+      tag_t      full_tag;
+
+      pc     = 16'(random32());
+      common = (64'd1 << OFFSET) | (64'd1 << 30) | (64'd1 << 31) | (64'd1 << 45);
+      for (int way = 0; way < 16; way++) begin
+        voter[way] = region_with_hash(6'(way));
+        lines      = common | (64'd1 << (10 + way));
+        run_generation(voter[way], pc, OFFSET, lines);
+      end
+      sync_point("threshold 0: sixteen voters");
+      vote_tag = make_tag(region_with_hash(6'd63), pc, OFFSET);
+      full_tag = make_tag(voter[5], pc, OFFSET);
+
+      // Write of 0 reads back 0
+      write_register(REG_THRESHOLD, 32'd0);
+      expect_register(REG_THRESHOLD, 32'd0, "threshold 0 written");
+
+      // Full-tag hit over sixteen PC-and-offset hits, then the vote alone
+      direct_probe(full_tag, (common | (64'd1 << 15)) & ~(64'd1 << OFFSET), "threshold 0, full-tag hit");
+      direct_probe(vote_tag, 64'd0, "threshold 0, sixteen votes a line");
+      sync_point("threshold 0");
+
+      // All sixteen ways vote for the common lines
+      write_register(REG_THRESHOLD, 32'd16);
+      direct_probe(vote_tag, common & ~(64'd1 << OFFSET), "threshold 16, sixteen votes a line");
+      sync_point("threshold 16");
+
+      // Each write applies to the lookup that follows its response
+      wait_quiet();
+      write_register(REG_THRESHOLD, 32'd0);
+      direct_probe(vote_tag, 64'd0, "lookup right after a write of 0", 1'b1);
+      write_register(REG_THRESHOLD, 32'd1);
+      direct_probe(vote_tag, 64'h0000_0000_03FF_FC00 | (common & ~(64'd1 << OFFSET)), "lookup right after a write of 1", 1'b1);
+      write_register(REG_THRESHOLD, 32'd0);
+      direct_probe(vote_tag, 64'd0, "lookup right after a write of 0 that follows 1", 1'b1);
+      direct_probe(full_tag, (common | (64'd1 << 15)) & ~(64'd1 << OFFSET), "full-tag hit right after", 1'b1);
+      expect_register(REG_THRESHOLD, 32'd0, "threshold 0 after lookups");
+      sync_point("threshold writes between lookups");
+      write_register(REG_THRESHOLD, 32'd2);
+    endtask
+
+    task test_threshold_zero();
+      start_run();
+      start_exact();
+      threshold_zero_votes();
+    endtask
+
+    // --------------------------------------------------------------------------
     // Drain, burst cap and the full burst queue
     // --------------------------------------------------------------------------
 
@@ -3190,6 +3289,73 @@
       allocation_pressure();
       hits_ahead_of_allocations();
       retirement_order();
+      region_burst();
+    endtask
+
+    // Endings by cause as the counters show them. Retirement and replacement
+    // are told apart only inside the block, so they are given together.
+    task print_endings(string where, longint opened, longint values [COUNTERS]);
+      figure_int({where, "_regions_opened"}, opened);
+      figure_int({where, "_regions_reopened"}, values[C_TRIGGERS] - opened);
+      figure_int({where, "_generations_ended"}, values[C_GENERATIONS]);
+      figure_int({where, "_ended_by_eviction"}, values[C_EVICTIONS]);
+      figure_int({where, "_ended_by_retirement_or_replacement"}, values[C_GENERATIONS] - values[C_EVICTIONS]);
+      figure_int({where, "_trainings"}, values[C_TRAININGS]);
+      figure_int({where, "_train_drops"}, values[C_TRAIN_DROPS]);
+      figure_int({where, "_untrained_uncounted"}, values[C_GENERATIONS] - values[C_TRAININGS] - values[C_TRAIN_DROPS]);
+    endtask
+
+    // The table is filled to its mark with two-line generations, then both
+    // ports open new regions in every cycle of a burst. The second lines of
+    // the burst follow two a cycle, and every region is then ended by its
+    // notice.
+    task region_burst();
+      localparam int FILL  = 184;
+      localparam int BURST = 48;
+      tag_t   fill  [$];
+      tag_t   burst [$];
+      tag_t   tag;
+      longint values [COUNTERS];
+
+      model_on = 1'b0;
+      exact_on = 1'b0;
+      wait_quiet();
+      for (int index = 0; index < FILL; index++) begin
+        tag = unique_tag();
+        void'(plan_access(index, line_of(tag.region, tag.offset), tag.pc));
+        void'(plan_access(index + 1, line_of(tag.region, (tag.offset + 1 + random_below(63)) % 64), 16'(random32())));
+        fill.push_back(tag);
+      end
+      plan_play();
+      wait_quiet();
+      idle(64);
+      clear_counters();
+
+      // Two new regions a cycle
+      for (int cycle = 0; cycle < BURST; cycle++) begin
+        for (int port = 0; port < 2; port++) begin
+          tag = unique_tag();
+          stage_access(port, line_of(tag.region, tag.offset), tag.pc);
+          burst.push_back(tag);
+        end
+        next_cycle();
+      end
+      foreach (burst[index]) begin
+        stage_access(index % 2, line_of(burst[index].region, (burst[index].offset + 1 + random_below(63)) % 64),
+                     16'(random32()));
+        if (index % 2 == 1) begin
+          next_cycle();
+        end
+      end
+      end_all(burst);
+      end_all(fill);
+      check_invariants("region burst", values);
+      print_endings("region_burst", 2 * BURST, values);
+    endtask
+
+    task test_region_burst();
+      start_run();
+      region_burst();
     endtask
 
     // Hits two a cycle on a and b, c and d, x and a, then b and c. Merging
@@ -4255,6 +4421,8 @@
         "reset_cfg":      test_reset_cfg();
         "reset_crossing": test_reset_crossing();
         "power_up":       test_power_up();
+        "threshold_zero": test_threshold_zero();
+        "region_burst":   test_region_burst();
         default:          fail($sformatf("unknown test %s", name));
       endcase
     endtask
