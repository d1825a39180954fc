--- a/rtl/pfe_acc_slot_steer.v
+++ b/rtl/pfe_acc_slot_steer.v
@@ -0,0 +1,71 @@
+// ============================================================================
+// pfe_acc_slot_steer.v
+// Lone new region steered to a free slot
+// ============================================================================
+
+module pfe_acc_slot_steer (
+  input  wire       reset,
+
+  // Slots offered for this cycle
+  input  wire       slot_a_valid,
+  input  wire       slot_a_replace,
+  input  wire [7:0] slot_a_location,
+  input  wire       slot_b_valid,
+  input  wire       slot_b_replace,
+  input  wire [7:0] slot_b_location,
+
+  // Allocations of the search cycle, each on its own port's slot
+  input  wire       alloc0,
+  input  wire       alloc1,
+
+  // Macros of the next two retire reads
+  input  wire [1:0] read0_macro,
+  input  wire [1:0] read1_macro,
+
+  // Sides that the slots' own allocations write
+  input  wire       slot_a_new_side,
+  input  wire       slot_b_new_side,
+
+  output wire       slot_a_replace_kept,
+  output wire       slot_b_replace_kept,
+  output wire [7:0] alloc_a_location,
+  output wire       alloc_a_side,
+  output wire [7:0] alloc_b_location,
+  output wire       alloc_b_side
+);
+
+  // ==========================================================================
+  // Steering
+  // ==========================================================================
+  // A port that allocates alone and was offered a replacement takes the other
+  // slot instead when that slot holds a free entry in a macro that neither of
+  // the next two retire reads needs. The other port allocates nothing in that
+  // cycle, so the two allocations of a cycle still land in different macros.
+  // A trigger write into the macro of a coming retire read would hold that
+  // read back, and steering without the macro test raised the replacements.
+  // The macros are taken from the head records whether or not they are
+  // queued, and the allocations as the pending valid flops take them, reset
+  // included, since these are nets of C0 that a metal-only change can reach.
+  wire slot_a_clear = slot_a_valid & ~slot_a_replace
+                    & (read0_macro != slot_a_location[7:6]) & (read1_macro != slot_a_location[7:6]);
+  wire slot_b_clear = slot_b_valid & ~slot_b_replace
+                    & (read0_macro != slot_b_location[7:6]) & (read1_macro != slot_b_location[7:6]);
+
+  wire take_b0 = slot_a_valid & slot_a_replace & slot_b_clear & ~(alloc1 & ~reset);
+  wire take_a1 = slot_b_valid & slot_b_replace & slot_a_clear & ~(alloc0 & ~reset);
+
+  // A steered allocation replaces nothing. The replacement records and the
+  // retire engine see the slots' own locations, which matter only where a
+  // slot replaces, and so never in a steered cycle.
+  assign slot_a_replace_kept = slot_a_replace & ~take_b0;
+  assign slot_b_replace_kept = slot_b_replace & ~take_a1;
+
+  // ==========================================================================
+  // Locations and sides
+  // ==========================================================================
+  assign alloc_a_location = take_b0 ? slot_b_location : slot_a_location;
+  assign alloc_a_side     = take_b0 ? slot_b_new_side : slot_a_new_side;
+  assign alloc_b_location = take_a1 ? slot_a_location : slot_b_location;
+  assign alloc_b_side     = take_a1 ? slot_a_new_side : slot_b_new_side;
+
+endmodule
--- a/rtl/pfe_acc_table.v
+++ b/rtl/pfe_acc_table.v
@@ -160,6 +160,13 @@
   wire               slot_a_alloc;
   wire               slot_b_alloc;
 
+  wire               slot_a_replace_kept;
+  wire               slot_b_replace_kept;
+  wire [7:0]         alloc_a_location;
+  wire               alloc_a_side;
+  wire [7:0]         alloc_b_location;
+  wire               alloc_b_side;
+
   // Sides of the slot entries, from the registered slots alone and so off
   // the search path. A replacement writes the side that the entry does not
   // hold now, and an allocation into a free entry the side that it holds.
@@ -190,12 +197,12 @@
     .evict_location     (evict_location),
     .evict_side         (evict_side),
     .slot_a_alloc       (slot_a_alloc),
-    .slot_a_location    ({slot_a_macro, slot_a_row}),
-    .slot_a_side        (slot_a_new_side),
+    .slot_a_location    (alloc_a_location),
+    .slot_a_side        (alloc_a_side),
     .slot_a_key         (region0),
     .slot_b_alloc       (slot_b_alloc),
-    .slot_b_location    ({slot_b_macro, slot_b_row}),
-    .slot_b_side        (slot_b_new_side),
+    .slot_b_location    (alloc_b_location),
+    .slot_b_side        (alloc_b_side),
     .slot_b_key         (region1),
     .retire_entry       (retire_entry),
     .referenced_clear   (referenced_clear),
@@ -220,7 +227,9 @@
   // Allocation
   // ==========================================================================
   // Both slots were chosen last cycle, acc0 takes slot A and acc1 slot B, so
-  // only the pending registers and the records below wait for the search.
+  // only the pending registers and the records below wait for the search. A
+  // lone new region may take the other slot's entry on its own port's
+  // registers (pfe_acc_slot_steer).
   wire same_region = obs_acc0_valid & obs_acc1_valid & (region0 == region1);
   wire miss0       = obs_acc0_valid & ~hit_any0;
   wire miss1       = obs_acc1_valid & ~hit_any1 & ~same_region;
@@ -238,8 +247,8 @@
                          + {1'b0, join1 & ~alloc0};
 
   // Replacements of this cycle
-  wire replace_a = slot_a_alloc & slot_a_replace;
-  wire replace_b = slot_b_alloc & slot_b_replace;
+  wire replace_a = slot_a_alloc & slot_a_replace_kept;
+  wire replace_b = slot_b_alloc & slot_b_replace_kept;
 
 
   // ==========================================================================
@@ -279,23 +288,23 @@
 
   // Qualified by the valids above, so these carry no reset. A hit location
   // and side are zero on a miss, so the slot's are simply ORed in.
-  wire update0_side = hit0_side | (miss0 & slot_a_new_side);
-  wire update1_side = hit1_side | (miss1 & slot_b_new_side) | (join1 & slot_a_new_side);
+  wire update0_side = hit0_side | (miss0 & alloc_a_side);
+  wire update1_side = hit1_side | (miss1 & alloc_b_side) | (join1 & alloc_a_side);
 
   always @(posedge table_clk) begin
-    update0_macro  <= hit0_location[7:6] | (miss0 ? slot_a_macro : 2'd0);
-    update0_row    <= {update0_side, hit0_location[4:0] | (miss0 ? slot_a_row[4:0] : 5'd0)};
+    update0_macro  <= hit0_location[7:6] | (miss0 ? alloc_a_location[7:6] : 2'd0);
+    update0_row    <= {update0_side, hit0_location[4:0] | (miss0 ? alloc_a_location[4:0] : 5'd0)};
     update0_offset <= offset0;
     update0_full   <= alloc0;
-    update1_macro  <= hit1_location[7:6] | (miss1 ? slot_b_macro : 2'd0) | (join1 ? slot_a_macro : 2'd0);
-    update1_row    <= {update1_side, hit1_location[4:0] | (miss1 ? slot_b_row[4:0] : 5'd0) | (join1 ? slot_a_row[4:0] : 5'd0)};
+    update1_macro  <= hit1_location[7:6] | (miss1 ? alloc_b_location[7:6] : 2'd0) | (join1 ? alloc_a_location[7:6] : 2'd0);
+    update1_row    <= {update1_side, hit1_location[4:0] | (miss1 ? alloc_b_location[4:0] : 5'd0) | (join1 ? alloc_a_location[4:0] : 5'd0)};
     update1_offset <= offset1;
     update1_full   <= alloc1;
 
-    trigger_write0_macro <= slot_a_macro;
-    trigger_write0_row   <= {slot_a_new_side, slot_a_row[4:0]};
-    trigger_write1_macro <= slot_b_macro;
-    trigger_write1_row   <= {slot_b_new_side, slot_b_row[4:0]};
+    trigger_write0_macro <= alloc_a_location[7:6];
+    trigger_write0_row   <= {alloc_a_side, alloc_a_location[4:0]};
+    trigger_write1_macro <= alloc_b_location[7:6];
+    trigger_write1_row   <= {alloc_b_side, alloc_b_location[4:0]};
     if (observed) begin
       trigger_write0_data <= trigger0;
       trigger_write1_data <= trigger1;
@@ -334,6 +343,29 @@
   wire [11:0]        queue_occupancy;
   wire               retire_busy;
 
+  // Slot steering of a lone new region
+  pfe_acc_slot_steer u_steer (
+    .reset               (reset),
+    .slot_a_valid        (slot_a_valid),
+    .slot_a_replace      (slot_a_replace),
+    .slot_a_location     ({slot_a_macro, slot_a_row}),
+    .slot_b_valid        (slot_b_valid),
+    .slot_b_replace      (slot_b_replace),
+    .slot_b_location     ({slot_b_macro, slot_b_row}),
+    .alloc0              (alloc0),
+    .alloc1              (alloc1),
+    .read0_macro         (read0_macro),
+    .read1_macro         (read1_macro),
+    .slot_a_new_side     (slot_a_new_side),
+    .slot_b_new_side     (slot_b_new_side),
+    .slot_a_replace_kept (slot_a_replace_kept),
+    .slot_b_replace_kept (slot_b_replace_kept),
+    .alloc_a_location    (alloc_a_location),
+    .alloc_a_side        (alloc_a_side),
+    .alloc_b_location    (alloc_b_location),
+    .alloc_b_side        (alloc_b_side)
+  );
+
   pfe_acc_alloc #(
     .ENTRIES (ENTRIES),
     .MACROS  (MACROS)
