--- a/rtl/pfe_pt_vote.v
+++ b/rtl/pfe_pt_vote.v
@@ -38,8 +38,9 @@
     wire         full_hit       = bank0_full_hit | bank1_full_hit;
     wire [63:0]  full_footprint = bank0_full_footprint | bank1_full_footprint;
 
-    // A threshold of 0 acts as 1
-    wire [4:0] votes_needed = (threshold == 5'd0) ? 5'd1 : threshold;
+    // A threshold of 0 turns the vote off: 17 votes are more than the
+    // sixteen ways can give.
+    wire [4:0] votes_needed = (threshold == 5'd0) ? 5'd17 : threshold;
 
     // Vote per line
     wire [63:0] voted;
