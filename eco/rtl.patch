--- a/rtl/bank/bank_readout.sv
+++ b/rtl/bank/bank_readout.sv
@@ -15,6 +15,9 @@
   input  logic [2:0]           log_count,
   input  logic [15:0]          corrected_count,
   input  logic [15:0]          uncorrectable_count,
+  input  logic [8:0]           error_row,
+  input  logic                 error_corrected,
+  input  logic                 error_uncorrectable,
   input  logic [63:0]          signature,
   input  logic [DEPTH*9-1:0]   log_row,
   input  logic [DEPTH*4-1:0]   log_element,
@@ -64,6 +67,7 @@
       7'h00:   register_word = {26'd0, log_count, overflow, fail, owned};
       7'h01:   register_word = {16'd0, corrected_count};
       7'h02:   register_word = {16'd0, uncorrectable_count};
+      7'h03:   register_word = {14'd0, error_uncorrectable, error_corrected, 7'd0, error_row};
       7'h04:   register_word = signature[31:0];
       7'h05:   register_word = signature[63:32];
       default: register_word = log_word;
--- a/rtl/bank/l2_bank.sv
+++ b/rtl/bank/l2_bank.sv
@@ -455,6 +455,33 @@
     .count       (uncorrectable_count)
   );
 
+  // Error row
+  // ROW and the flags are taken from stage D at the edge that presents the
+  // response, one edge before the counters count it. A clear at that same
+  // edge leaves the flag set.
+  logic       corrected_event;
+  logic       uncorrectable_event;
+  logic [8:0] error_row;
+  logic       error_corrected;
+  logic       error_uncorrectable;
+
+  assign corrected_event = (|d_corrected) & ~(|d_uncorrectable);
+  assign uncorrectable_event = |d_uncorrectable;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      error_row <= 9'd0;
+      error_corrected <= 1'b0;
+      error_uncorrectable <= 1'b0;
+    end else begin
+      if (corrected_event | uncorrectable_event) begin
+        error_row <= d_row;
+      end
+      error_corrected <= corrected_event | (error_corrected & ~cfg_clear[0]);
+      error_uncorrectable <= uncorrectable_event | (error_uncorrectable & ~cfg_clear[1]);
+    end
+  end
+
   // Window readout
   bank_readout #(
     .DEPTH (FAIL_LOG_DEPTH)
@@ -469,6 +496,9 @@
     .log_count           (log_count),
     .corrected_count     (corrected_count),
     .uncorrectable_count (uncorrectable_count),
+    .error_row           (error_row),
+    .error_corrected     (error_corrected),
+    .error_uncorrectable (error_uncorrectable),
     .signature           (misr),
     .log_row             (log_row),
     .log_element         (log_element),
--- a/rtl/top/tile_registers.sv
+++ b/rtl/top/tile_registers.sv
@@ -85,7 +85,8 @@
   assign element_index   = address[3:0];
 
   always_comb begin
-    window_listed = (offset == 7'h00) || (offset == 7'h01) || (offset == 7'h02) || (offset == 7'h04) || (offset == 7'h05);
+    window_listed = (offset == 7'h00) || (offset == 7'h01) || (offset == 7'h02) || (offset == 7'h03) || (offset == 7'h04) ||
+                    (offset == 7'h05);
     for (int entry = 0; entry < LOG_DEPTH; entry++) begin
       if ((offset >= 7'(16 + 16 * entry)) && (offset <= 7'(25 + 16 * entry))) begin
         window_listed = 1'b1;
