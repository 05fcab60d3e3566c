--- a/constraints/l2_data_tile/tile.sdc
+++ b/constraints/l2_data_tile/tile.sdc
@@ -209,9 +209,22 @@
 # only with a pll_clk edge, where those flops' D equals their reset value or either value
 # is safe.
 set stop_flag [get_cells {u_rate_mux.high_seen[3]* u_rate_mux.low_seen[3]*}]
-set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to [get_clocks pll_clk]
+set leg_clears [get_cells {u_rate_mux.pll_free* u_rate_mux.pll_enable*}]
+set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $leg_clears
 # Same reason as above.
-set_false_path -hold -from $stop_flag -to [get_clocks pll_clk]
+set_false_path -hold -from $stop_flag -to $leg_clears
+# The stop flag also sets the pll_clk leg's synchronizer of the ref_clk leg's state to "off".
+# The reason above does not hold there, because the first stage's D is ref_enable. The
+# release follows a pll_clk edge all the same. After a low stop the same rising edge clocks
+# the synchronizer and starts the release, and at that edge the second stage's D equals its
+# clear value, so only the first stage can take a new value, and it has a period to settle
+# before the second samples it. The timer does not follow the detector's clear arc, so
+# removal and recovery at these pins are worked out from the layout by
+# make eco2_rate_mux_window.
+set sync_clears [get_cells {u_rate_mux.u_ref_off_pll_sync.*}]
+set_max_delay 8.0 -ignore_clock_latency -from $stop_flag -to $sync_clears
+# Same reason as above.
+set_false_path -hold -from $stop_flag -to $sync_clears
 
 # capture settings
 # CAPTURE is held on the ring side and read by the burst counter on pll_clk. Writes to it
