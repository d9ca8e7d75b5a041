diff -ru a/tb/rse_model_pkg.sv b/tb/rse_model_pkg.sv
--- a/tb/rse_model_pkg.sv
+++ b/tb/rse_model_pkg.sv
@@ -308,6 +308,10 @@
     bit      read_valid;
     report_t read_data;
 
+    // core reset on its way through the synchronizer
+    longint      reset_edge;
+    bit          closed;
+
     // epoch and filter
     bit          clearing;
     longint      clear_end;
@@ -371,6 +375,8 @@
       out_new = 0;
       hold_valid = 0;
       read_valid = 0;
+      reset_edge = -1;
+      closed = 0;
       clearing = 1;
       clear_end = -1;
       next_swap = -1;
@@ -390,6 +396,17 @@
       decision_values.delete();
     endfunction
 
+    // The synchronizer first samples core_rst_n low at edge first_low. The ports close
+    // after the next edge, and the core logic is in reset from the one after that.
+    function void assert_reset(longint first_low);
+      reset_edge = first_low + 2;
+    endfunction
+
+    // rpt_valid as the port shows it
+    function bit report_valid();
+      return out_valid && !closed;
+    endfunction
+
     // a copy that goes on from this state on its own
     function rse_model twin();
       rse_model copy;
@@ -718,6 +735,9 @@
       bit granted;
       lookup_t entry;
       configuration.settle(now);
+      if (reset_edge >= 0 && now >= reset_edge) begin
+        core_reset();
+      end
       if (clearing) begin
         if (accept_ingress || accept_egress) begin
           problem(now, "an event was accepted while the core is in reset or clearing");
@@ -783,13 +803,14 @@
         end
         load_timer(now);
       end
+      closed = reset_edge >= 0 && now + 1 >= reset_edge;
     endfunction
 
     // ready flop after this edge; 0 means the value is not certain
     function bit ready_known(longint now, int pipeline, output bit ready);
       bit enable;
       bit known;
-      if (clearing) begin
+      if (clearing || closed) begin
         ready = 0;
         return 1;
       end
diff -ru a/tb/rse_tb.sv b/tb/rse_tb.sv
--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -159,9 +159,11 @@
   // core domain
 
   longint core_edge;
+  realtime core_rise_time;
   event   core_sampled;
   bit     core_checks_armed;
   bit     core_in_reset;
+  longint core_reset_edge;
   longint core_release_edge;
   longint clear_end_edge;
 
@@ -174,7 +176,6 @@
   logic [191:0] before_eg_data;
   bit           before_rpt_valid;
   bit           before_rpt_ready;
-  bit           before_core_rst_n;
 
   // samples after the edge
   bit           after_rpt_valid;
@@ -196,6 +197,10 @@
   longint accept_edges [$];
   bit     record_accepts;
 
+  // handshakes by edge (bit 0 ingress, 1 egress, 2 report)
+  bit         record_handshakes;
+  logic [2:0] handshakes_at [longint];
+
   // report port
   int     rpt_ready_percent;
   longint reports_seen;
@@ -289,9 +294,9 @@
   function automatic bit candidate_agrees(rse_model candidate, bit ready_now [2]);
     bit predicted;
     for (int p = 0; p < 2; p++) begin
-      if (core_rst_n && candidate.ready_known(core_edge, p, predicted) && predicted != ready_now[p]) return 0;
+      if (candidate.ready_known(core_edge, p, predicted) && predicted != ready_now[p]) return 0;
     end
-    if (rpt_valid !== candidate.out_valid) return 0;
+    if (rpt_valid !== candidate.report_valid()) return 0;
     if (rpt_valid && rpt_data !== candidate.out.data) return 0;
     return 1;
   endfunction
@@ -314,6 +319,12 @@
     candidates = '{model};
   endfunction
 
+  // The core logic is in reset at edges core_reset_edge (A1 + 2) to core_release_edge + 1
+  // (E1 + 1), so the ports are closed after edges A1 + 1 to E1.
+  function automatic bit core_closed_after(longint edge_number);
+    return edge_number >= core_reset_edge - 1 && (core_in_reset || edge_number <= core_release_edge);
+  endfunction
+
   function automatic logic [191:0] noise_word();
     logic [63:0] first;
     logic [63:0] second;
@@ -337,9 +348,9 @@
     accept_egress = before_eg_valid && before_eg_ready;
     report_handshake = before_rpt_valid && before_rpt_ready;
 
-    if (core_checks_armed && !before_core_rst_n) begin
+    if (core_checks_armed && core_closed_after(core_edge - 1)) begin
       if (before_ig_ready || before_eg_ready || before_rpt_valid) begin
-        error("a port offers a handshake at an edge with core_rst_n low");
+        error("a port offers a handshake at an edge at which the core logic is in reset");
       end
     end
 
@@ -374,11 +385,19 @@
       end
       reported_messages[message_crc] = 1;
     end
+    if (record_handshakes) handshakes_at[core_edge] = {report_handshake, accept_egress, accept_ingress};
     if (model_trace && (accept_ingress || accept_egress || report_handshake)) begin
       $display("bench %0d: accepted ingress %0d serial %0d, egress %0d serial %0d, report taken %0d",
                core_edge, accept_ingress, before_ig_data[191:156], accept_egress, before_eg_data[191:156], report_handshake);
     end
 
+    // the model enters reset here, and what it held of CTRL with it
+    if (core_edge == core_reset_edge) begin
+      single_candidate();
+      tracker.reset_to_defaults();
+      reported_messages.delete();
+    end
+
     branch_candidates();
     foreach (candidates[i]) begin
       candidates[i].step(core_edge, accept_ingress, before_ig_data, accept_egress, before_eg_data, before_rpt_ready);
@@ -406,8 +425,8 @@
     if (core_checks_armed) begin
       prune_candidates(ready_now);
       for (int p = 0; p < 2; p++) begin
-        if (!core_rst_n && ready_now[p]) begin
-          error($sformatf("%s ready is high while core_rst_n is low", p == 0 ? "ingress" : "egress"));
+        if (core_closed_after(core_edge) && ready_now[p]) begin
+          error($sformatf("%s ready is high after edge A1 + 1 of a core reset", p == 0 ? "ingress" : "egress"));
         end
         else if (model.ready_known(core_edge, p, predicted)) begin
           if (predicted != ready_now[p]) begin
@@ -419,8 +438,8 @@
 
       // report port against the model's output register
       seen = rpt_data;
-      if (rpt_valid != model.out_valid) begin
-        error($sformatf("rpt_valid is %0d, expected %0d", rpt_valid, model.out_valid));
+      if (rpt_valid != model.report_valid()) begin
+        error($sformatf("rpt_valid is %0d, expected %0d", rpt_valid, model.report_valid()));
       end
       else if (rpt_valid && seen != model.out.data) begin
         error($sformatf("rpt_data differs: seen seq %0d epoch %0d index0 %h merged %0d source %0d word %h, expected seq %0d epoch %0d index0 %h merged %0d source %0d word %h",
@@ -429,8 +448,8 @@
                         model.out.data[193], model.out.data[192], model.out.data[191:0]));
       end
 
-      // a report that was not taken stays
-      if (after_rpt_valid && !report_handshake && core_rst_n && before_core_rst_n) begin
+      // a report that was not taken stays, unless the ports close at this edge
+      if (after_rpt_valid && !report_handshake && !core_closed_after(core_edge)) begin
         if (!rpt_valid || seen != after_rpt_data) begin
           error("rpt_valid or rpt_data changed while a report waited for rpt_ready");
         end
@@ -452,7 +471,7 @@
       end
     end
 
-    after_rpt_valid = rpt_valid && core_rst_n;
+    after_rpt_valid = rpt_valid;
     after_rpt_data = rpt_data;
     report_model_problems();
     history_update();
@@ -510,7 +529,6 @@
     before_eg_data = eg_evt_data;
     before_rpt_valid = rpt_valid;
     before_rpt_ready = rpt_ready;
-    before_core_rst_n = core_rst_n;
   endfunction
 
   initial begin : core_clock
@@ -531,6 +549,7 @@
     forever begin
       core_clk = 1;
       core_edge++;
+      core_rise_time = $realtime;
       #(first / 1000.0);
       core_after_edge();
       ->core_sampled;
@@ -544,6 +563,14 @@
     end
   end
 
+  // the ready flops and rpt_valid change only in the time step of a rising core_clk edge
+  always @(ig_evt_ready or eg_evt_ready or rpt_valid) begin
+    if (core_checks_armed && $realtime != core_rise_time) begin
+      error($sformatf("ig_evt_ready %b eg_evt_ready %b rpt_valid %b changed %0.3f ns after core edge %0d",
+                      ig_evt_ready, eg_evt_ready, rpt_valid, $realtime - core_rise_time, core_edge));
+    end
+  end
+
   // ------------------------------------------------------------------
   // fabric domain and AHB-Lite master
 
@@ -1050,33 +1077,43 @@
     return model.swap_edges[$];
   endfunction
 
+  // core_rst_n changes between edges, so the next edge is the first to sample it (A1)
+  function automatic void core_reset_fall();
+    longint first_low;
+    first_low = core_edge + 1;
+    core_rst_n = 0;
+    core_in_reset = 1;
+    core_reset_edge = first_low + 2;
+    foreach (candidates[i]) candidates[i].assert_reset(first_low);
+    core_stale_may_from = core_reset_edge;
+    core_stale_must_from = core_reset_edge - 1 + STALE_SET;
+    core_stale_must_until = NEVER;
+    core_stale_may_until = NEVER;
+  endfunction
+
+  function automatic void core_reset_rise();
+    core_rst_n = 1;
+    core_in_reset = 0;
+    core_release_edge = core_edge + 1;
+    void'(tracker.change(core_edge + 1, core_edge + 1 + CORE_CONFIG_WAIT + CROSSING_CYCLES, fabric_control, fabric_length));
+  endfunction
+
   // core_rst_n falls mid-cycle, is held for cycles edges, and rises mid-cycle
   task automatic core_reset(int cycles, bit late);
     @(core_sampled);
     if (late) #(core_period_ps * 0.45 / 1000.0);
     else #(0.003);
-    core_rst_n = 0;
-    core_in_reset = 1;
-    single_candidate();
-    model.core_reset();
-    tracker.reset_to_defaults();
-    reported_messages.delete();
-    core_stale_may_from = core_edge;
-    core_stale_must_from = core_edge + STALE_SET;
-    core_stale_must_until = NEVER;
-    core_stale_may_until = NEVER;
-    history_update();
+    core_reset_fall();
+    wait_edge(core_reset_edge - 2);
+    @(posedge core_clk);
     #(0.001);
     if (ig_evt_ready || eg_evt_ready || rpt_valid) begin
-      error("a ready or rpt_valid stays high after core_rst_n falls");
+      error("a ready or rpt_valid stays high after edge A1 + 1 of a core reset");
     end
-    repeat (cycles) @(core_sampled);
+    repeat (cycles - 1) @(core_sampled);
     if (late) #(core_period_ps * 0.45 / 1000.0);
     else #(0.003);
-    core_rst_n = 1;
-    core_in_reset = 0;
-    core_release_edge = core_edge + 1;
-    void'(tracker.change(core_edge + 1, core_edge + 1 + CORE_CONFIG_WAIT + CROSSING_CYCLES, fabric_control, fabric_length));
+    core_reset_rise();
   endtask
 
   // both resets from time zero, registers written while the core is held, then the core clear
@@ -1089,10 +1126,7 @@
     wait_core(8);
     @(core_sampled);
     #(0.003);
-    core_rst_n = 1;
-    core_in_reset = 0;
-    core_release_edge = core_edge + 1;
-    void'(tracker.change(core_edge + 1, core_edge + 1 + CORE_CONFIG_WAIT + CROSSING_CYCLES, fabric_control, fabric_length));
+    core_reset_rise();
     wait_clear_end();
   endtask
 
@@ -1205,6 +1239,8 @@
     core_checks_armed = 0;
     fab_checks_armed = 0;
     core_in_reset = 1;
+    core_rise_time = 0;
+    core_reset_edge = 0;
     core_release_edge = 0;
     clear_end_edge = -1;
     before_ig_valid = 0;
@@ -1215,7 +1251,6 @@
     before_eg_data = '0;
     before_rpt_valid = 0;
     before_rpt_ready = 0;
-    before_core_rst_n = 0;
     after_rpt_valid = 0;
     after_rpt_data = '0;
     offering[0] = 0;
@@ -1226,6 +1261,7 @@
     accepted_total[0] = 0;
     accepted_total[1] = 0;
     record_accepts = 0;
+    record_handshakes = 0;
     rpt_ready_percent = 100;
     reports_seen = 0;
     measure_latency = 0;
diff -ru a/tb/rse_tb_tests.svh b/tb/rse_tb_tests.svh
--- a/tb/rse_tb_tests.svh
+++ b/tb/rse_tb_tests.svh
@@ -543,6 +543,82 @@
     wait_edge(model.clear_end + 300 + 25);
     busy_reads();
     if (stale_required_reads < 20) error("bench: too few reads fell where the view must be stale");
+    core_reset_phases();
+  endtask
+
+  // the first time from now that lies offset_ps after a core edge
+  task automatic wait_core_phase(int offset_ps);
+    realtime target;
+    target = core_rise_time + offset_ps / 1000.0;
+    if (target <= $realtime) target = target + core_period_ps / 1000.0;
+    #(target - $realtime);
+  endtask
+
+  task automatic core_reset_phases();
+    string names [3];
+    int offsets [5];
+    int taken [2][3];
+    names = '{"ingress", "egress", "report"};
+    offsets = '{core_period_ps - 10, core_period_ps / 4, core_period_ps / 2, core_period_ps * 3 / 4, 1};
+    for (int k = 0; k < 2; k++) begin
+      for (int t = 0; t < 3; t++) taken[k][t] = 0;
+    end
+    // every event a new flow, so a report is ready at every edge and taken at once
+    phase("core resets at five phases of core_clk, both ports offering and a report taken at every edge");
+    traffic(100, 100, 100, 0);
+    rpt_ready_percent = 100;
+    record_handshakes = 1;
+    for (int i = 0; i < 10; i++) begin
+      int fall_offset;
+      int rise_offset;
+      int hold;
+      longint first_low;
+      longint accepted_before [2];
+      logic [2:0] at_first;
+      logic [2:0] at_second;
+      fall_offset = offsets[i % 5];
+      rise_offset = offsets[(i + 2) % 5];
+      hold = 4 + i % 4;
+      wait_core(150 + 11 * i);
+      handshakes_at.delete();
+
+      wait_core_phase(fall_offset);
+      if (!(ig_evt_valid && eg_evt_valid && rpt_valid && rpt_ready)) begin
+        error("bench: the ports were not all offering when core_rst_n fell");
+      end
+      core_reset_fall();
+      first_low = core_reset_edge - 2;
+      wait_edge(first_low + hold - 1);
+      wait_core_phase(rise_offset);
+      core_reset_rise();
+
+      wait_edge(core_release_edge + 1);
+      at_first = handshakes_at.exists(first_low) ? handshakes_at[first_low] : 3'b000;
+      at_second = handshakes_at.exists(first_low + 1) ? handshakes_at[first_low + 1] : 3'b000;
+      for (int t = 0; t < 3; t++) begin
+        taken[0][t] += int'(at_first[t]);
+        taken[1][t] += int'(at_second[t]);
+      end
+      $display("core_rst_n fell %0d ps and rose %0d ps after an edge: A1 %0d, E1 %0d, handshakes (report, egress, ingress) at A1 %b, at A1 + 1 %b",
+               fall_offset, rise_offset, first_low, core_release_edge, at_first, at_second);
+      if (!at_first[2] || !at_second[2]) error("a waiting report was not taken at edge A1 or A1 + 1 of a core reset");
+
+      wait_clear_end();
+      accepted_before[0] = accepted_total[0];
+      accepted_before[1] = accepted_total[1];
+      wait_core(1);
+      if (accepted_total[0] != accepted_before[0] + 1 || accepted_total[1] != accepted_before[1] + 1) begin
+        error("an event port took no event at the first edge after the clear");
+      end
+      busy_reads();
+    end
+    record_handshakes = 0;
+
+    for (int k = 0; k < 2; k++) begin
+      for (int t = 0; t < 3; t++) begin
+        if (taken[k][t] == 0) error($sformatf("no %s handshake at edge A1%s of any core reset", names[t], k == 0 ? "" : " + 1"));
+      end
+    end
   endtask
 
   task automatic test_fabric_reset();
