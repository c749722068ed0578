--- a/twister_reset.sv
+++ b/twister_reset.sv
@@ -25,9 +25,11 @@
 
   // The port registers take these enables one cycle before the regions see
   // their reset, so in_ready and out_valid are low in every reset cycle.
+  // Trial ECO b holds the egress enable low until the trunk has also left
+  // reset, so out_valid can rise only once the regions run.
   always_ff @(posedge clk) begin
     ingress_enable <= ~reset_pin;
-    egress_enable <= ~reset_pin;
+    egress_enable <= ~reset_pin & ~reset_trunk;
   end
 
   // REGIONS
