diff -ruN a/rtl/cells/scan_and2.sv b/rtl/cells/scan_and2.sv
--- a/rtl/cells/scan_and2.sv
+++ b/rtl/cells/scan_and2.sv
@@ -0,0 +1,15 @@
+// AND gate on the scan enable, kept whole so that layout can find its output
+module scan_and2 (
+  input  logic a,
+  input  logic b,
+  output logic y
+);
+
+  (* dont_touch = "true" *)
+  sg13g2_and2_2 u_cell (
+    .A (a),
+    .B (b),
+    .X (y)
+  );
+
+endmodule
diff -ruN a/rtl/top/l2_data_tile.sv b/rtl/top/l2_data_tile.sv
--- a/rtl/top/l2_data_tile.sv
+++ b/rtl/top/l2_data_tile.sv
@@ -70,7 +70,9 @@
   logic          bank_reset_n;
   logic          ring_reset_n;
   logic          ring_core_reset_n;
+  logic          ring_output_reset_n;
   logic          core_ready;
+  logic          scan_enable;
   logic          core_ready_on_ring;
 
   logic          rate_select;
@@ -140,7 +142,7 @@
     .pll_clk        (pll_clk),
     .shift_clk      (shift_clk),
     .test_mode      (test_mode),
-    .scan_en        (scan_en),
+    .scan_en        (scan_enable),
     .capture_pulses (capture_pulses),
     .capture_settle (capture_settle),
     .core_clk       (core_clk)
@@ -159,7 +161,13 @@
   );
 
   // Resets
-  reset_sync u_core_reset_sync (
+  // Every reset but the ring output's is asserted at a clock edge, because
+  // registers of another reset domain sample the registers that it clears:
+  // the partitions sample the core registers, and each side of the ring
+  // crossing samples the other.
+  reset_sync #(
+    .ASYNC_ASSERT (1'b0)
+  ) u_core_reset_sync (
     .clk         (core_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
@@ -175,14 +183,27 @@
     .reset_out_n (bank_reset_n)
   );
 
-  reset_sync u_ring_reset_sync (
+  // Only the ring node's output register clears at once, so that the ring
+  // goes quiet as ring_rst_n falls.
+  reset_sync #(
+    .ASYNC_ASSERT (1'b0)
+  ) u_ring_reset_sync (
     .clk         (ring_side_clk),
     .reset_in_n  (ring_rst_n),
     .test_mode   (test_mode),
     .reset_out_n (ring_reset_n)
   );
 
-  reset_sync u_ring_core_reset_sync (
+  reset_sync u_ring_output_reset_sync (
+    .clk         (ring_side_clk),
+    .reset_in_n  (ring_rst_n),
+    .test_mode   (test_mode),
+    .reset_out_n (ring_output_reset_n)
+  );
+
+  reset_sync #(
+    .ASYNC_ASSERT (1'b0)
+  ) u_ring_core_reset_sync (
     .clk         (ring_side_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
@@ -202,6 +223,7 @@
   ring_node u_ring_node (
     .clk              (ring_side_clk),
     .reset_n          (ring_reset_n),
+    .output_reset_n   (ring_output_reset_n),
     .ring_in_valid    (ring_in_valid),
     .ring_in_data     (ring_in_data),
     .ring_out_valid   (ring_out_valid),
@@ -317,6 +339,14 @@
   );
 
   // Scan
+  // The enable is qualified with test_mode once, ahead of every clock gate
+  // and scan flop, so that scan_en high in mission use changes nothing.
+  scan_and2 u_scan_enable_gate (
+    .a (scan_en),
+    .b (test_mode),
+    .y (scan_enable)
+  );
+
   scan_codec u_scan_codec (
     .test_mode      (test_mode),
     .scan_in        (scan_in),
@@ -358,7 +388,7 @@
     .cfg_addr          (cfg_addr),
     .cfg_rdata         (cfg_rdata[15:0]),
     .cfg_clear         (cfg_clear[1:0]),
-    .scan_en           (scan_en),
+    .scan_en           (scan_enable),
     .test_mode         (test_mode),
     .chain_in          (bank_chain_in[13:0]),
     .chain_out         (bank_chain_out[13:0])
@@ -397,7 +427,7 @@
     .cfg_addr          (cfg_addr),
     .cfg_rdata         (cfg_rdata[31:16]),
     .cfg_clear         (cfg_clear[3:2]),
-    .scan_en           (scan_en),
+    .scan_en           (scan_enable),
     .test_mode         (test_mode),
     .chain_in          (bank_chain_in[27:14]),
     .chain_out         (bank_chain_out[27:14])
@@ -436,7 +466,7 @@
     .cfg_addr          (cfg_addr),
     .cfg_rdata         (cfg_rdata[47:32]),
     .cfg_clear         (cfg_clear[5:4]),
-    .scan_en           (scan_en),
+    .scan_en           (scan_enable),
     .test_mode         (test_mode),
     .chain_in          (bank_chain_in[41:28]),
     .chain_out         (bank_chain_out[41:28])
@@ -475,7 +505,7 @@
     .cfg_addr          (cfg_addr),
     .cfg_rdata         (cfg_rdata[63:48]),
     .cfg_clear         (cfg_clear[7:6]),
-    .scan_en           (scan_en),
+    .scan_en           (scan_enable),
     .test_mode         (test_mode),
     .chain_in          (bank_chain_in[55:42]),
     .chain_out         (bank_chain_out[55:42])
diff -ruN a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -9,6 +9,7 @@
 module ring_node (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        output_reset_n,
 
   input  logic        ring_in_valid,
   input  logic [7:0]  ring_in_data,
@@ -164,17 +165,16 @@
   // Response unload
   // A response is two words: the header byte and the echoed sequence
   // number, then the data. It is taken only when complete, and bytes left
-  // from a response cut by a ring reset are read out and discarded.
+  // from a response cut by a ring reset are read out and discarded. The
+  // holding registers have no reset, so that they take every byte that
+  // leaves the FIFO, during a ring reset too, and a cut response keeps its
+  // own sequence number.
   assign unload_pop  = (response_offset != 3'd0) ? (response_count != 5'd0) : (response_count >= 5'd8);
   assign unload_last = unload_pop && (response_offset == 3'd7);
   assign abandon     = outstanding && !core_ready;
 
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      unload_header <= 8'd0;
-      unload_tag    <= 2'd0;
-      unload_data   <= 32'd0;
-    end else if (unload_pop) begin
+  always_ff @(posedge clk) begin
+    if (unload_pop) begin
       case (response_offset)
         3'd0:    unload_header       <= response_byte;
         3'd1:    unload_tag          <= response_byte[1:0];
@@ -219,38 +219,45 @@
     end
   end
 
-  // Holding register and output
-  // Forwarded bytes take the output first. The ring master keeps one
-  // transaction outstanding, so within the protocol they never meet a
-  // response.
+  // Holding register
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      sending        <= 1'b0;
-      response       <= 40'd0;
-      send_count     <= 3'd0;
-      ring_out_valid <= 1'b0;
-      ring_out_data  <= 8'd0;
+      sending    <= 1'b0;
+      response   <= 40'd0;
+      send_count <= 3'd0;
     end else begin
       if (send_request && !sending) begin
         sending    <= 1'b1;
         response   <= send_response;
         send_count <= 3'd0;
       end
-      if (forward) begin
-        ring_out_valid <= 1'b1;
-        ring_out_data  <= in_data;
-      end else if (sending) begin
-        ring_out_valid <= 1'b1;
-        ring_out_data  <= response[7:0];
-        response       <= {8'd0, response[39:8]};
-        send_count     <= send_count + 3'd1;
+      if (!forward && sending) begin
+        response   <= {8'd0, response[39:8]};
+        send_count <= send_count + 3'd1;
         if (send_count == 3'd4) begin
           sending <= 1'b0;
         end
-      end else begin
-        ring_out_valid <= 1'b0;
       end
     end
   end
 
+  // Output register
+  // Forwarded bytes take the output first. The ring master keeps one
+  // transaction outstanding, so within the protocol they never meet a
+  // response.
+  always_ff @(posedge clk or negedge output_reset_n) begin
+    if (!output_reset_n) begin
+      ring_out_valid <= 1'b0;
+      ring_out_data  <= 8'd0;
+    end else if (forward) begin
+      ring_out_valid <= 1'b1;
+      ring_out_data  <= in_data;
+    end else if (sending) begin
+      ring_out_valid <= 1'b1;
+      ring_out_data  <= response[7:0];
+    end else begin
+      ring_out_valid <= 1'b0;
+    end
+  end
+
 endmodule
