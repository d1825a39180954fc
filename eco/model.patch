--- a/tb/pfe_ref_model.sv
+++ b/tb/pfe_ref_model.sv
@@ -320,8 +320,11 @@
         end
       end
 
-      // Vote of the PC-and-offset hits
-      votes_needed = (threshold == 0) ? 1 : threshold;
+      // Vote of the PC-and-offset hits, turned off by a threshold of 0
+      if (threshold == 0) begin
+        return 64'd0;
+      end
+      votes_needed = threshold;
       partial_hits = 0;
       voted        = 64'd0;
       for (int line = 0; line < 64; line++) begin
