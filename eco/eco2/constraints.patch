diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -64,13 +64,20 @@
 set_output_delay {*}$core -min 0 $report_outputs
 
 # Core reset
-# core_rst_n is asynchronous and reaches only the reset synchronizer in this
-# mode, so it has no budget and is bounded to one core period from the pin.
+# core_rst_n is asynchronous and reaches only the first flop of the reset
+# synchronizer in this mode, so it has no budget and is bounded to one core
+# period from the pin.
 set_max_delay -ignore_clock_latency 941 -from [get_ports core_rst_n]
 
-# The synchronizer takes the release on a later edge, so removal against
-# the asynchronous pin is not checked. The flow keeps the check and times the
-# pin as the shift mode does (rse.sdc), so that hold repair covers it.
+# A zero input delay against core_clk makes the first flop's D a clocked
+# endpoint for timers that count a path from an unclocked input as
+# unconstrained. The maximum delay above still sets its bound.
+set_input_delay {*}$core 0 [get_ports core_rst_n]
+
+# core_rst_n may change at any time, and the synchronizer's second flop
+# takes the first flop's value a cycle later, so hold against the pin is not
+# checked. The flow keeps the check and times the pin as the shift mode
+# does (rse.sdc), so that hold repair covers it.
 if {![info exists ::flow_test_ports_free]} {
   set_false_path -hold -from [get_ports core_rst_n]
 }
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -63,12 +63,6 @@
 set_input_delay {*}$core -max 3000 [get_ports core_rst_n]
 set_input_delay {*}$core -min 0 [get_ports core_rst_n]
 
-# test_mode takes core_rst_n around the reset synchronizer, so in this mode
-# the synchronizer's two flops drive nothing but the unselected input of the
-# test-mode mux. Their removal check against the tester's reset edge is not a
-# path that shifts, and is dropped; recovery is still checked.
-set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset.*/RESETN}]
-
 # Fabric clock interfaces
 set fabric [at_mean_arrival fab_clk]
 
