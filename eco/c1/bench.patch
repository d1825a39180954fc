--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -1013,7 +1013,7 @@
       "latency":        return 30000.0;
       "drain":          return 30000.0;
       "config":         return 40000.0;
-      "meetings":       return 40000.0;
+      "meetings":       return 60000.0;
       "pattern":        return 60000.0;
       "allocation":     return 60000.0;
       "reset_llc":      return 40000.0;
@@ -1023,6 +1023,7 @@
       "threshold_zero": return 20000.0;
       "region_burst":   return 20000.0;
       "replaced":       return 30000.0;
+      "steer":          return 30000.0;
       default:          return 1000.0;
     endcase
   endfunction
@@ -2596,6 +2597,10 @@
       // Replacement, from a table cleared by a reset
       reset_llc(320);
       replaced_meetings();
+
+      // Steering of a lone new region, each case from a table cleared by a
+      // reset
+      steer_cases();
     endtask
 
     task meetings_training_overflow();
@@ -3512,6 +3517,119 @@
       replaced_meetings();
     endtask
 
+    // --------------------------------------------------------------------------
+    // Steering of a lone new region
+    // --------------------------------------------------------------------------
+
+    // From a table cleared by a reset, single-line regions opened on one port
+    // alone fill the table to 85 entries, so that this port allocated alone
+    // last and is offered the best memory. A burst of two new regions a cycle
+    // uses up the free entries and fills the ending queue past its admission
+    // mark, which holds retirement back. After `gap` idle cycles a lone new
+    // region on the other port finds its own offer a replacement while the
+    // filling port's offer is a free entry. Two lines of the region that the
+    // replacement would end follow in the next cycle, one on each port. Where
+    // the free entry lies outside the memories of the next two retire reads,
+    // the lone region takes it, and the victim's generation goes on and trains
+    // with both lines. Otherwise the victim is replaced, and the two lines
+    // open a new generation under the tag of the acc0 line. The ports show
+    // neither the offers nor the queue, so the burst, the gap and the victim
+    // of each case were found on the C1 RTL.
+    task steer_case(string where, int fill_port, int burst, int gap, int victim_index, bit steered);
+      localparam int FILL = 85;
+      tag_t      fill   [$];
+      tag_t      others [$];
+      tag_t      tag;
+      tag_t      victim;
+      tag_t      follower;
+      int        other_line;
+      bit [63:0] lines;
+      longint    values [COUNTERS];
+      longint    opened;
+
+      reset_llc(320);
+      wait_quiet();
+      model_on = 1'b0;
+      exact_on = 1'b0;
+      clear_counters();
+
+      // Each case sets its own random sequence, so that its tags are the same
+      // alone and within run meetings
+      rng_state = 64'h2F0B_6D3A_95C4_E781 ^ {32'(fill_port), 32'(burst * 64 + gap)};
+
+      for (int index = 0; index < FILL; index++) begin
+        tag = unique_tag();
+        stage_access(fill_port, line_of(tag.region, tag.offset), tag.pc);
+        fill.push_back(tag);
+        next_cycle();
+      end
+      idle(16);
+
+      for (int cycle = 0; cycle < burst; cycle++) begin
+        for (int port = 0; port < 2; port++) begin
+          tag = unique_tag();
+          stage_access(port, line_of(tag.region, tag.offset), tag.pc);
+          others.push_back(tag);
+        end
+        next_cycle();
+      end
+      idle(gap);
+
+      // Lone new region
+      tag = unique_tag();
+      stage_access(1 - fill_port, line_of(tag.region, tag.offset), tag.pc);
+      others.push_back(tag);
+      next_cycle();
+
+      // Two lines of the victim's region, which may open it again
+      victim     = fill[victim_index];
+      follower   = make_tag(victim.region, 16'(random32()), (victim.offset + 21) % 64);
+      other_line = (victim.offset + 42) % 64;
+      track_evict(line_of(victim.region, 0));
+      stage_access(0, line_of(victim.region, follower.offset), follower.pc);
+      stage_access(1, line_of(victim.region, other_line), 16'(random32()));
+      next_cycle();
+      idle(64);
+
+      // Every generation ends by its notice at the latest
+      end_all(fill);
+      end_all(others);
+      check_invariants(where, values);
+      opened = FILL + 2 * burst + 1 + (steered ? 0 : 1);
+      if (values[C_TRIGGERS] != opened) begin
+        fail($sformatf("%s: TRIGGERS is %0d, expected %0d, of which %0d for the victim's region", where,
+                       values[C_TRIGGERS], opened, steered ? 1 : 2));
+      end
+      if (values[C_GENERATIONS] != opened) begin
+        fail($sformatf("%s: GENERATIONS is %0d, expected %0d", where, values[C_GENERATIONS], opened));
+      end
+      if (values[C_TRAININGS] != 1) begin
+        fail($sformatf("%s: TRAININGS is %0d, expected 1", where, values[C_TRAININGS]));
+      end
+
+      // Probes by the victim's tag and by the tag of the line after
+      lines = (64'd1 << follower.offset) | (64'd1 << other_line);
+      direct_probe(victim, steered ? lines : 64'd0, {where, ", victim's tag"});
+      direct_probe(follower, steered ? 64'd0 : 64'd1 << other_line, {where, ", tag of the line after"});
+    endtask
+
+    // A lone new region on acc0 and on acc1, steered to the other port's free
+    // entry, and held to its own offer by the memory of the first and of the
+    // second retire read
+    task steer_cases();
+      steer_case("acc0 steered", 1, 11, 0, 18, 1'b1);
+      steer_case("acc0 held by the first read", 1, 11, 2, 14, 1'b0);
+      steer_case("acc0 held by the second read", 1, 12, 2, 20, 1'b0);
+      steer_case("acc1 steered", 0, 17, 0, 31, 1'b1);
+      steer_case("acc1 held by the first read", 0, 14, 2, 37, 1'b0);
+      steer_case("acc1 held by the second read", 0, 14, 0, 22, 1'b0);
+    endtask
+
+    task test_steer();
+      start_run();
+      steer_cases();
+    endtask
+
     // Hits sent by hit_pair, for the access count
     int pair_hits = 0;
 
@@ -4625,6 +4743,7 @@
         "threshold_zero": test_threshold_zero();
         "region_burst":   test_region_burst();
         "replaced":       test_replaced();
+        "steer":          test_steer();
         default:          fail($sformatf("unknown test %s", name));
       endcase
     endtask
