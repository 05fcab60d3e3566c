--- a/tb/tb_l2_data_tile.sv
+++ b/tb/tb_l2_data_tile.sv
@@ -2985,6 +2985,9 @@
   // pll_clk stopped inside a rate switch
 
   localparam real SWITCH_STOP_HOLD_NS = 300.0;
+  localparam int HOLD_BRIEF = 0;
+  localparam int HOLD_FLAG = 1;
+  localparam int HOLD_LONG = 2;
   localparam real SWITCH_STOP_ALIGN_NS = 3.0;
   localparam int SWITCH_STOP_PHASES = 10;
   localparam int SWITCH_STOP_EXTRA_EDGES = 4;
@@ -3070,19 +3073,27 @@
   endtask
 
   int switch_stop_restarts;
-  int switch_stop_failures [2][2][SWITCH_STOP_MAX_EDGES + 1];
+  int switch_stop_failures [2][3][SWITCH_STOP_MAX_EDGES + 1];
   logic switch_stop_level [2][SWITCH_STOP_MAX_EDGES + 1];
 
+  function automatic string hold_name(int hold);
+    return hold == HOLD_LONG ? "long" : hold == HOLD_FLAG ? "to the stop flag" : "briefly";
+  endfunction
+
   // From a settled core on the other leg: a RATE write, pll_clk held at the level of the given edge after
-  // the write, then restarted at a phase of ref_clk. A long hold forces the core to ref_clk on the way.
-  task automatic switch_stop_point(bit to_pll, int edge_count, bit long_hold, real phase);
+  // the write, then restarted at a phase of ref_clk. A long hold forces the core to ref_clk on the way. A hold
+  // to the stop flag restarts pll_clk from the ref_clk rise that raises the flag, so the first restart edges
+  // can come before the ref_clk leg is forced on at the next fall of ref_clk.
+  task automatic switch_stop_point(bit to_pll, int edge_count, int hold, real phase);
     leg_t target;
     logic level;
+    real stop_time;
     bit was_on_pll;
 `ifdef RATE_MUX_PROBES
     int close_edge;
 `endif
     int handovers_before;
+    int expected_handovers;
     int errors_before;
     string what;
     target = to_pll ? LEG_PLL : LEG_REF;
@@ -3098,9 +3109,10 @@
           @(posedge pll_clk or negedge pll_clk);
         level = pll_clk;
         stop_pll(level);
+        stop_time = $realtime;
         what = $sformatf("pll_clk stopped %s at edge %0d of a switch to %s, held %s, restarted at %.2f ns",
                          level ? "high" : "low", edge_count, to_pll ? "pll_clk" : "ref_clk",
-                         long_hold ? "long" : "briefly", phase);
+                         hold_name(hold), phase);
 `ifdef RATE_MUX_PROBES
         close_edge = to_pll ? ref_enable_edge : pll_enable_edge;
         if (edge_count > switch_close_edge[to_pll] && close_edge != switch_close_edge[to_pll])
@@ -3112,12 +3124,16 @@
         if (edge_count > switch_leg_edge[to_pll] && leg_change_edge != switch_leg_edge[to_pll])
           fail($sformatf("%s: sweep out of step, l2_clk moved leg at edge %0d of the write, not %0d", what,
                          leg_change_edge, switch_leg_edge[to_pll]));
-        if (long_hold) begin
+        if (hold == HOLD_LONG) begin
           l2_target_period = REF_PERIOD_NS;
           l2_target_run = 0;
           #(SWITCH_STOP_HOLD_NS - 1.0);
           if (leg_now != LEG_REF || l2_target_run < 3)
             fail($sformatf("%s: l2_clk not on ref_clk at the end of the hold", what));
+        end else if (hold == HOLD_FLAG) begin
+          // the 4th ref_clk rise after the stop edge is left to restart_pll
+          repeat (PLL_IDLE_REF_CYCLES - 1 - (ref_rise_time > stop_time ? 1 : 0))
+            @(posedge ref_clk);
         end else begin
           // no phase of pll_clk shorter than its own
           #(pll_period / 2.0);
@@ -3133,12 +3149,17 @@
       expect_core_period(REF_PERIOD_NS, 20, what);
     if (leg_now != target)
       fail($sformatf("%s: l2_clk ended on %s", what, leg_now == LEG_PLL ? "pll_clk" : "ref_clk"));
-    check_handovers(handovers_before, to_pll && long_hold && was_on_pll ? 3 : 1, what);
+    // A hold to the flag early in a switch to ref_clk can end before the RATE write reaches the rate mux,
+    // which then goes back to pll_clk after the forced switch and leaves it again once RATE arrives.
+    expected_handovers = to_pll && hold != HOLD_BRIEF && was_on_pll ? 3 : 1;
+    if (!to_pll && hold == HOLD_FLAG && was_on_pll && leg_handovers - handovers_before == 3)
+      expected_handovers = 3;
+    check_handovers(handovers_before, expected_handovers, what);
 
     switch_stop_restarts++;
     switch_stop_level[to_pll][edge_count] = level;
     if (errors != errors_before)
-      switch_stop_failures[to_pll][long_hold][edge_count]++;
+      switch_stop_failures[to_pll][hold][edge_count]++;
   endtask
 
   task automatic test_switch_stop();
@@ -3165,26 +3186,26 @@
     if (last_edge > SWITCH_STOP_MAX_EDGES || last_edge <= SWITCH_STOP_EXTRA_EDGES)
       last_edge = SWITCH_STOP_MAX_EDGES;
 
-    // every edge of both switches, held long and briefly, restarted across a ref_clk period
+    // every edge of both switches, held long, to the stop flag and briefly, restarted across a ref_clk period
     for (int e = 1; e <= last_edge; e++) begin
-      for (int hold = 1; hold >= 0; hold--)
+      for (int hold = HOLD_LONG; hold >= HOLD_BRIEF; hold--)
         foreach (phases[i]) begin
-          switch_stop_point(1'b1, e, 1'(hold), phases[i]);
-          switch_stop_point(1'b0, e, 1'(hold), phases[i]);
+          switch_stop_point(1'b1, e, hold, phases[i]);
+          switch_stop_point(1'b0, e, hold, phases[i]);
         end
       stops += 2;
     end
 
     // failing stop points
     for (int to_pll = 1; to_pll >= 0; to_pll--)
-      for (int hold = 1; hold >= 0; hold--)
+      for (int hold = HOLD_LONG; hold >= HOLD_BRIEF; hold--)
         for (int e = 1; e <= last_edge; e++) begin
           failed = switch_stop_failures[to_pll][hold][e];
           failed_restarts += failed;
           if (failed > 0)
             $display("switch to %s, stopped %s at edge %0d, held %s: %0d of %0d restarts failed",
                      to_pll ? "pll_clk" : "ref_clk", switch_stop_level[to_pll][e] ? "high" : "low", e,
-                     hold ? "long" : "briefly", failed, phases.size());
+                     hold_name(hold), failed, phases.size());
         end
     quiesce();
     $display("%0d of %0d restarts failed, shortest l2_clk phase %.3f ns", failed_restarts, switch_stop_restarts,
