diff -ru a/tests/cases/x_after_reset_tb.sv b/tests/cases/x_after_reset_tb.sv
--- a/tests/cases/x_after_reset_tb.sv
+++ b/tests/cases/x_after_reset_tb.sv
@@ -149,7 +149,9 @@
     ig_evt_valid = 1'b0;
     eg_evt_valid = 1'b0;
     ahb_hsel = 1'b0;
-    @(negedge core_clk);
+    // The core reset synchronizer takes the reset at the first two rising
+    // edges, so the core ports are defined from the second falling edge on.
+    repeat (2) @(negedge core_clk);
     checking = 1'b1;
     repeat (8) @(negedge core_clk);
     @(posedge fab_clk);
