diff -ru a/rtl/rse_reset_sync.sv b/rtl/rse_reset_sync.sv
--- a/rtl/rse_reset_sync.sv
+++ b/rtl/rse_reset_sync.sv
@@ -8,14 +8,12 @@
   logic meta;
   logic synced;
 
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      meta <= 1'b0;
-      synced <= 1'b0;
-    end else begin
-      meta <= 1'b1;
-      synced <= meta;
-    end
+  // Assertion is synchronized as well as release. The port readies and
+  // rpt_valid, which the core reset gates, then fall only at a clock edge,
+  // and the core logic enters reset one edge later.
+  always_ff @(posedge clk) begin
+    meta <= rst_n_in;
+    synced <= meta;
   end
 
   // Scan controls the reset directly from the pin
