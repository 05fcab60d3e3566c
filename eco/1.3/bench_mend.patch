--- a/tb/tb_l2_data_tile.sv
+++ b/tb/tb_l2_data_tile.sv
@@ -1158,6 +1158,7 @@
 
   bit bist_active;
   logic [3:0] bist_selected;
+  bit scan_en_held;
 
   task automatic core_reset_begin();
     core_rst_n = 1'b0;
@@ -1247,7 +1248,7 @@
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     test_mode = 1'b0;
-    scan_en = 1'b0;
+    scan_en = scan_en_held;
     scan_in = 8'h00;
     ring_in_valid = 1'b0;
     ring_in_data = 8'h00;
@@ -3654,6 +3655,231 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // scan_en high in mission use
+
+  localparam int MISR_HOLD_CYCLES = 50;
+  localparam int HELD_REQUEST_ROW = 'h0A8;
+
+  // MISR of a bank after a read of every row of one background, upward
+  function automatic logic [63:0] background_misr(int code, bit polarity);
+    logic [63:0] misr;
+    misr = '0;
+    for (int row = 0; row < ROWS; row++)
+      misr = l2_bank_model::misr_step(misr, l2_bank_model::background(row, code, polarity));
+    return misr;
+  endfunction
+
+  task automatic read_misr(int b, output logic [63:0] misr);
+    logic [31:0] high;
+    logic [31:0] low;
+    ring_read(bank_register(b, WIN_MISR_HIGH), high);
+    ring_read(bank_register(b, WIN_MISR_LOW), low);
+    misr = {high, low};
+  endtask
+
+  task automatic expect_register(logic [9:0] address, logic [31:0] expected_value, string what);
+    logic [31:0] value;
+    ring_read(address, value);
+    if (value !== expected_value)
+      fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected_value));
+  endtask
+
+  // Idle requests with one row on the port, so that a register which follows the port shows it
+  task automatic hold_request_row(int b, int row);
+    hold_bank(b);
+    @(negedge l2_clk);
+    bank_hold[b] = 1'b1;
+    req_valid[b] = 1'b0;
+    req_row[b] = 9'(row);
+  endtask
+
+  task automatic test_scan_en_mission();
+    logic [63:0] expected_misr;
+    logic [63:0] first;
+    logic [63:0] again;
+    logic [255:0] data [2];
+    logic [287:0] bits;
+    int rows [2];
+    set_rate(1'b1);
+
+    // w1 then r1 over solid on bank 0
+    expected_misr = background_misr(BACKGROUND_SOLID, 1'b1);
+    $display("MISR of r1 over solid on %0d rows: %h", ROWS, expected_misr);
+    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W1}),
+                   march_element(1'b0, BACKGROUND_SOLID, '{OP_R1})});
+    bist_run(4'b0001);
+    if (model.bank[0].misr !== expected_misr)
+      fail($sformatf("model MISR %h after r1 over solid, expected %h", model.bank[0].misr, expected_misr));
+
+    // MISRs read twice, 50 cycles apart
+    for (int b = 0; b < 2; b++) begin
+      read_misr(b, first);
+      wait_l2(MISR_HOLD_CYCLES);
+      read_misr(b, again);
+      if (b == 0 && first !== expected_misr)
+        fail($sformatf("bank 0: MISR reads %h after the program, expected %h", first, expected_misr));
+      if ($isunknown(first) || first !== again)
+        fail($sformatf("bank %0d: MISR reads %h, then %h %0d cycles later", b, first, again, MISR_HOLD_CYCLES));
+    end
+
+    // w0, two rows planted by mission writes, then r0
+    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W0})});
+    bist_run(4'b0001);
+    rows = '{77, 300};
+    data[0] = {64'd8, 64'd4, 64'd2, 64'd1};
+    data[1] = random_data();
+    for (int i = 0; i < 2; i++)
+      bank_write(0, rows[i], data[i]);
+    quiesce();
+    ring_write(REG_ELEMENT, {19'b0, march_element(1'b0, BACKGROUND_SOLID, '{OP_R0})});
+    bist_run(4'b0001);
+
+    // fail log of bank 0
+    hold_request_row(0, HELD_REQUEST_ROW);
+    expect_register(bank_register(0, WIN_STATUS), 32'h0000_0012, "bank 0 STATUS after r0");
+    for (int e = 0; e < 2; e++) begin
+      expect_register(bank_register(0, WIN_LOG + 7'(e * WIN_LOG_STRIDE)), {12'b0, 4'd0, 16'(rows[e])},
+                      $sformatf("bank 0 LOG[%0d]", e));
+      bits = encode_row(data[e]) ^ l2_bank_model::background(rows[e], BACKGROUND_SOLID, 1'b0);
+      for (int k = 0; k < LOG_BIT_WORDS; k++) begin
+        expect_register(bank_register(0, WIN_LOG + 7'(e * WIN_LOG_STRIDE + 1 + k)), bits[32*k +: 32],
+                        $sformatf("bank 0 LOG[%0d].BITS[%0d]", e, k));
+      end
+    end
+    expect_register(bank_register(0, WIN_LOG + 7'(2 * WIN_LOG_STRIDE)), 32'h0, "bank 0 LOG[2]");
+    bank_hold[0] = 1'b0;
+
+    for (int i = 0; i < 2; i++)
+      bank_read(0, rows[i]);
+    quiesce();
+    if (scan_en !== 1'b1 || test_mode !== 1'b0)
+      fail($sformatf("scan_en %b and test_mode %b at the end, expected 1 and 0", scan_en, test_mode));
+    $display("scan_en held at 1 in mission use: bank 0 MISR %h read twice, 2 log entries read with row %h on the port",
+             expected_misr, 9'(HELD_REQUEST_ROW));
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Responses after a ring reset that cuts a read
+
+  localparam int CUT_ROUNDS = 16;
+  localparam int CUT_RESET_CYCLES = 4;
+  localparam int CUT_QUIET_CYCLES = 150;
+  localparam logic [31:0] CUT_ELEMENT_VALUE = 32'h0000_0133;
+
+  bit ring_out_capture;
+  logic [7:0] ring_out_bytes [$];
+  int ring_out_edges [$];
+  int cut_reads;
+  int cut_answers;
+
+  // Bytes as the next node takes them, sampled in mid-cycle, with the edge that takes each
+  task automatic capture_ring_out();
+    while (ring_out_capture) begin
+      @(negedge ring_clk);
+      if (ring_rst_n === 1'b1 && ring_out_valid !== 1'b0) begin
+        ring_out_bytes.push_back(ring_out_data);
+        ring_out_edges.push_back(ring_edge + 1);
+      end
+    end
+  endtask
+
+  // ID reads, a read of bank 2's CORRECTED cut by a ring reset 4 cycles after its last byte, and a read of
+  // ELEMENT[3] at the first edge that takes bytes again, whose answer must be the only bytes that follow
+  task automatic reset_cut_round(int round, real hold);
+    logic [7:0] expected_bytes [$];
+    bit answered;
+    logic [1:0] status;
+    logic [31:0] value;
+    int fall_edge;
+    int first;
+    real rise_time;
+    real header_delay;
+    string wanted;
+    string seen;
+
+    repeat (round % 4)
+      ring_check_read(REG_ID);
+
+    fork
+      ring_access(KIND_READ, bank_register(2, WIN_CORRECTED), 32'h0, answered, status, value);
+      begin
+        @(ring_packet_ends);
+        wait_ring(1 + CUT_RESET_CYCLES);
+        fall_edge = ring_edge;
+        ring_reset_begin();
+        #(hold);
+        ring_reset_end();
+        rise_time = $realtime;
+      end
+    join
+    if (fall_edge != ring_last_edge + CUT_RESET_CYCLES)
+      fail($sformatf("round %0d: ring reset fell %0d edges after the last byte, not %0d", round,
+                     fall_edge - ring_last_edge, CUT_RESET_CYCLES));
+    if (!answered)
+      cut_reads++;
+
+    first = ring_out_bytes.size();
+    ring_read(REG_ELEMENT + 10'd3, value);
+    header_delay = ring_first_time - rise_time;
+    if (header_delay <= 2.0 * RING_PERIOD_NS || header_delay > 3.0 * RING_PERIOD_NS)
+      fail($sformatf("round %0d: ELEMENT[3] read taken %.1f ns after ring_rst_n rose, not at the third edge", round,
+                     header_delay));
+    wait_ring(CUT_QUIET_CYCLES);
+
+    expected_bytes.push_back({NODE_ADDRESS, KIND_RESPONSE, STATUS_OK});
+    for (int i = 0; i < 4; i++)
+      expected_bytes.push_back(CUT_ELEMENT_VALUE[8*i +: 8]);
+    wanted = "";
+    foreach (expected_bytes[i])
+      wanted = i == 0 ? $sformatf("%h", expected_bytes[i]) : $sformatf("%s %h", wanted, expected_bytes[i]);
+    seen = "";
+    for (int i = first; i < ring_out_bytes.size(); i++)
+      seen = {seen, $sformatf(" %h@%0d", ring_out_bytes[i], ring_out_edges[i] - ring_out_edges[first])};
+    if (ring_out_bytes.size() - first != expected_bytes.size()) begin
+      fail($sformatf("round %0d, reset held %.0f ns: %0d bytes on ring_out after the ELEMENT[3] read, expected %s:%s",
+                     round, hold, ring_out_bytes.size() - first, wanted, seen));
+      return;
+    end
+    for (int i = 0; i < expected_bytes.size(); i++)
+      if (ring_out_bytes[first + i] !== expected_bytes[i] ||
+          ring_out_edges[first + i] != ring_out_edges[first] + i) begin
+        fail($sformatf("round %0d, reset held %.0f ns: ELEMENT[3] answered%s, expected %s on consecutive edges",
+                       round, hold, seen, wanted));
+        return;
+      end
+    cut_answers++;
+  endtask
+
+  task automatic test_ring_reset_cut();
+    real holds [2];
+    wait_core_period(REF_PERIOD_NS, "RATE 0 after power-up");
+    bank_write(2, 5, random_data());
+    bank_read(2, 5);
+    quiesce();
+    ring_write(REG_ELEMENT + 10'd3, CUT_ELEMENT_VALUE);
+
+    ring_out_capture = 1'b1;
+    fork
+      capture_ring_out();
+    join_none
+    holds = '{RESET_MIN_NS, 4 * RESET_MIN_NS};
+    foreach (holds[h]) begin
+      cut_reads = 0;
+      cut_answers = 0;
+      for (int round = 0; round < CUT_ROUNDS; round++)
+        reset_cut_round(round, holds[h]);
+      $display("ring reset held %.0f ns after a read: %0d rounds, %0d reads cut before their answer, %0d answers exact",
+               holds[h], CUT_ROUNDS, cut_reads, cut_answers);
+      if (cut_reads == 0)
+        fail($sformatf("no read of CORRECTED was cut by a ring reset held %.0f ns", holds[h]));
+    end
+    ring_out_capture = 1'b0;
+    wait_ring(2);
+    ring_check_read(REG_RATE);
+    wait_core_period(REF_PERIOD_NS, "RATE 0 after the ring resets");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run selection and verdict
 
   task automatic finish_run();
@@ -3708,6 +3934,7 @@
       phase_unknown_allowed = 1'b1;
       phase_check = 1'b1;
     end
+    scan_en_held = test_name == "scan_en_mission";
     power_up();
     case (test_name)
       "workload": test_workload();
@@ -3733,6 +3960,8 @@
       "switch_stop": test_switch_stop();
       "ring_reset_fifo": test_ring_reset_fifo();
       "error_row": test_error_row();
+      "scan_en_mission": test_scan_en_mission();
+      "ring_reset_cut": test_ring_reset_cut();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     // Sign-off allows twelve runs, so a run may take the ERROR_ROW test after its own
