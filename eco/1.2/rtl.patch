--- a/rtl/top/rate_mux.sv
+++ b/rtl/top/rate_mux.sv
@@ -60,7 +60,10 @@
   // PLL leg
   // A stop clears the enable at once and holds the leg until it has seen the
   // ref_clk leg on through its synchronizer, so a pll_clk that restarts before
-  // the ref_clk leg has taken over cannot open the leg beside it.
+  // the ref_clk leg has taken over cannot open the leg beside it. The stop also
+  // sets that synchronizer to "the ref_clk leg is off": a pll_clk stopped inside
+  // a switch then leaves no stale "on, then just off" in it, and after the
+  // restart the leg must see the ref_clk leg on and then off again.
   sync_bit u_rate_pll_sync (
     .clk     (pll_clk),
     .reset_n (1'b1),
@@ -70,9 +73,11 @@
 
   assign ref_off = ~ref_enable;
 
-  sync_bit u_ref_off_pll_sync (
+  sync_bit #(
+    .RESET_VALUE (1'b1)
+  ) u_ref_off_pll_sync (
     .clk     (pll_clk),
-    .reset_n (1'b1),
+    .reset_n (pll_running),
     .d       (ref_off),
     .q       (ref_off_on_pll)
   );
