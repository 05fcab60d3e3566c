--- a/tb/tb_l2_bank.sv
+++ b/tb/tb_l2_bank.sv
@@ -575,6 +575,328 @@
     check_errors("after rst_n");
   endtask
 
+`ifdef ERROR_ROW_PROBES
+  // ---------------------------------------------------------------------
+  // ERROR_ROW after mixed responses and after scan
+  // These tests write the kit's behavioural SRAM arrays and the partition's flops by hierarchical
+  // reference, which the sign-off bench may not do, so they are compiled only with ERROR_ROW_PROBES.
+
+  localparam int SHIFT_CYCLES = 24;
+  localparam real RESET_HOLD_NS = 640.0;
+
+  typedef struct {
+    int row;
+    logic [255:0] data;
+    logic [287:0] flip;
+    logic [3:0] single;
+    logic [3:0] double;
+  } planted_t;
+
+  int planted_reads;
+  int interface_checks;
+  int stale_seen;
+  int scan_resets;
+  int corrected_expected;
+  int uncorrectable_expected;
+  logic [31:0] error_row_expected = '0;
+  logic [10:0] chain_error_state;
+  logic [16:0] chain_stage_d_state;
+
+  // A row whose codeword has the given bits inverted. A word with one inverted bit, data or check, must come
+  // back corrected, and a word with two must come back uncorrectable.
+  function automatic planted_t planted_row(int row, int bits [$]);
+    planted_t entry;
+    int count [4];
+    entry.row = row;
+    entry.data = random_data();
+    entry.flip = '0;
+    count = '{0, 0, 0, 0};
+    foreach (bits[i]) begin
+      entry.flip[bits[i]] = 1'b1;
+      count[bits[i] < DATA_BITS ? bits[i] / 64 : (bits[i] - DATA_BITS) / 8]++;
+    end
+    for (int w = 0; w < WORDS; w++) begin
+      entry.single[w] = count[w] == 1;
+      entry.double[w] = count[w] == 2;
+    end
+    return entry;
+  endfunction
+
+  // Written between edges, with no access to the row in flight
+  task automatic plant(planted_t entry);
+    logic [287:0] codeword;
+    codeword = encode_row(entry.data) ^ entry.flip;
+    dut.g_data_sram[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry.row] = codeword[63:0];
+    dut.g_data_sram[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry.row] = codeword[127:64];
+    dut.g_data_sram[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry.row] = codeword[191:128];
+    dut.g_data_sram[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry.row] = codeword[255:192];
+    dut.u_check_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry.row] = codeword[287:256];
+    model.store(entry.row, codeword);
+  endtask
+
+  // Reads at successive edges, each response checked against the code's table and then taken into the
+  // expected counters and ERROR_ROW as the interface counts it
+  task automatic read_planted(planted_t entries [$], string what);
+    logic [255:0] expected_data;
+    int answered;
+    int waited;
+    int previous;
+    foreach (entries[i])
+      directed.push_back('{1'b0, entries[i].row});
+    answered = 0;
+    waited = 0;
+    while (answered < entries.size() && waited < entries.size() + READ_LATENCY + 4) begin
+      @(negedge clk);
+      waited++;
+      if (rsp_valid !== 1'b1)
+        continue;
+      if (answered > 0 && waited != previous + 1)
+        fail($sformatf("%s: responses %0d cycles apart, not in successive cycles", what, waited - previous));
+      previous = waited;
+      expected_data = entries[answered].data;
+      for (int w = 0; w < WORDS; w++)
+        if (entries[answered].double[w])
+          expected_data[64*w +: 64] ^= entries[answered].flip[64*w +: 64];
+      if (rsp_corrected !== entries[answered].single || rsp_uncorrectable !== entries[answered].double)
+        fail($sformatf("%s: row %0d answered corrected %b uncorrectable %b, expected %b %b", what,
+                       entries[answered].row, rsp_corrected, rsp_uncorrectable, entries[answered].single,
+                       entries[answered].double));
+      if (rsp_data !== expected_data)
+        fail($sformatf("%s: row %0d answered data %h, expected %h", what, entries[answered].row, rsp_data,
+                       expected_data));
+      if (entries[answered].double != 0) begin
+        uncorrectable_expected++;
+        error_row_expected[ERROR_ROW_FLAG_BIT + 1] = 1'b1;
+        error_row_expected[8:0] = 9'(entries[answered].row);
+      end else if (entries[answered].single != 0) begin
+        corrected_expected++;
+        error_row_expected[ERROR_ROW_FLAG_BIT] = 1'b1;
+        error_row_expected[8:0] = 9'(entries[answered].row);
+      end
+      answered++;
+      planted_reads++;
+    end
+    if (answered != entries.size())
+      fail($sformatf("%s: %0d of %0d reads answered", what, answered, entries.size()));
+    wait_cycles(3);
+  endtask
+
+  task automatic clear_counters(logic [1:0] counters);
+    cfg_clear <= counters;
+    @(tick);
+    cfg_clear <= 2'b00;
+    wait_cycles(2);
+    if (counters[0]) begin
+      corrected_expected = 0;
+      error_row_expected[ERROR_ROW_FLAG_BIT] = 1'b0;
+    end
+    if (counters[1]) begin
+      uncorrectable_expected = 0;
+      error_row_expected[ERROR_ROW_FLAG_BIT + 1] = 1'b0;
+    end
+  endtask
+
+  // ERROR_ROW and both counters against the values the interface gives, then against the model
+  task automatic check_interface(string what);
+    logic [31:0] value;
+    cfg_read(WIN_ERROR_ROW, value);
+    if (value !== error_row_expected)
+      fail($sformatf("%s: ERROR_ROW reads %h, expected %h", what, value, error_row_expected));
+    cfg_read(WIN_CORRECTED, value);
+    if (value !== 32'(corrected_expected))
+      fail($sformatf("%s: CORRECTED reads %0d, expected %0d", what, value, corrected_expected));
+    cfg_read(WIN_UNCORRECTABLE, value);
+    if (value !== 32'(uncorrectable_expected))
+      fail($sformatf("%s: UNCORRECTABLE reads %0d, expected %0d", what, value, uncorrectable_expected));
+    check_errors(what);
+    interface_checks++;
+  endtask
+
+  // A response that carries a corrected word and an uncorrectable word is counted by UNCORRECTABLE alone,
+  // so it sets ROW and the UNCORRECTABLE flag and leaves the CORRECTED flag as it was
+  task automatic mixed_response_checks();
+    planted_t mixed [$];
+    planted_t single;
+    mixed = '{planted_row(77, '{13, 192 + 5, 192 + 40}),
+              planted_row(78, '{256 + 16 + 3, 64 + 7, 256 + 8 + 1}),
+              planted_row(79, '{63, 64 + 56, 192 + 30, 128 + 1, 128 + 2}),
+              planted_row(80, '{64 + 33, 1, 256 + 7, 128 + 9, 256 + 16, 256 + 24 + 4, 256 + 24 + 5})};
+    single = planted_row(90, '{128 + 45});
+    foreach (mixed[i])
+      plant(mixed[i]);
+    plant(single);
+    error_row_expected = '0;
+    corrected_expected = 0;
+    uncorrectable_expected = 0;
+    check_interface("mixed: after reset");
+
+    // each alone, from both flags clear
+    foreach (mixed[i]) begin
+      read_planted('{mixed[i]}, $sformatf("mixed: row %0d alone", mixed[i].row));
+      check_interface($sformatf("mixed: row %0d alone", mixed[i].row));
+    end
+
+    // after a corrected response, and the flags' clears after it
+    read_planted('{single}, "mixed: corrected row");
+    check_interface("mixed: corrected row");
+    read_planted('{mixed[0]}, "mixed: after a corrected response");
+    check_interface("mixed: after a corrected response");
+    clear_counters(2'b10);
+    check_interface("mixed: UNCORRECTABLE cleared");
+    clear_counters(2'b01);
+    read_planted('{mixed[2]}, "mixed: after CORRECTED cleared");
+    check_interface("mixed: after CORRECTED cleared");
+
+    // in successive cycles with a corrected response, either one last
+    clear_counters(2'b11);
+    read_planted('{mixed[3], single, mixed[1]}, "mixed: successive, mixed last");
+    check_interface("mixed: successive, mixed last");
+    clear_counters(2'b11);
+    read_planted('{mixed[1], mixed[0], single}, "mixed: successive, corrected last");
+    check_interface("mixed: successive, corrected last");
+    clear_counters(2'b01);
+    read_planted('{mixed[2], mixed[3]}, "mixed: successive, both mixed");
+    check_interface("mixed: successive, both mixed");
+    $display("mixed responses: %0d planted reads, %0d checks of ERROR_ROW and both counters", planted_reads,
+             interface_checks);
+  endtask
+
+  // Shifting loads every flop on a chain. The RTL has no chains, so the bench loads chain data into the
+  // flops of ERROR_ROW and into the stage D row and flags that feed them, after every shift edge.
+  task automatic load_chain_data(logic [10:0] error_state, logic [16:0] stage_d_state);
+    chain_error_state = error_state;
+    chain_stage_d_state = stage_d_state;
+    force dut.error_row = chain_error_state[8:0];
+    force dut.error_corrected = chain_error_state[9];
+    force dut.error_uncorrectable = chain_error_state[10];
+    force dut.d_row = chain_stage_d_state[8:0];
+    force dut.d_corrected = chain_stage_d_state[12:9];
+    force dut.d_uncorrectable = chain_stage_d_state[16:13];
+    #(0.1);
+    release dut.error_row;
+    release dut.error_corrected;
+    release dut.error_uncorrectable;
+    release dut.d_row;
+    release dut.d_corrected;
+    release dut.d_uncorrectable;
+  endtask
+
+  task automatic shift(int cycles);
+    scan_en = 1'b1;
+    repeat (cycles) begin
+      @(negedge clk);
+      chain_in = 14'($urandom);
+      load_chain_data(11'($urandom), 17'($urandom));
+    end
+  endtask
+
+  // Scan test from an ERROR_ROW that holds a row and both flags, then the core reset, after which ERROR_ROW
+  // and both counters must read their reset value of 0. With reset_in_test_mode the reset is applied while
+  // test_mode is still 1, where rst_n acts directly.
+  task automatic scan_and_reset(bit reset_in_test_mode, string what);
+    logic [31:0] value;
+    int edge_count;
+    planted_t uncorrectable;
+    planted_t corrected;
+    uncorrectable = planted_row(300 + scan_resets, '{64 + 3, 64 + 4});
+    corrected = planted_row(400 + scan_resets, '{256 + 24 + 2});
+    plant(uncorrectable);
+    plant(corrected);
+    read_planted('{corrected, uncorrectable}, {what, ": before scan"});
+    check_interface({what, ": before scan"});
+
+    // shift, capture two pulses, shift again, and leave a fixed non-zero state
+    drain();
+    checking = 1'b0;
+    @(negedge clk);
+    period = SHIFT_PERIOD_NS;
+    test_mode = 1'b1;
+    shift(SHIFT_CYCLES);
+    @(negedge clk);
+    scan_en = 1'b0;
+    repeat (2) @(negedge clk);
+    shift(SHIFT_CYCLES);
+    @(negedge clk);
+    load_chain_data({2'b11, 9'h1A5}, {4'b1001, 4'b0110, 9'h0C3});
+
+    if (reset_in_test_mode) begin
+      scan_en = 1'b0;
+      value = {14'b0, dut.error_uncorrectable, dut.error_corrected, 7'b0, dut.error_row};
+      $display("%s: ERROR_ROW holds %h after scan, before the core reset", what, value);
+      if (value === 32'h0)
+        fail($sformatf("%s: ERROR_ROW holds 0 after scan before any reset, so the scan left nothing to clear", what));
+      else
+        stale_seen++;
+
+      // The tile holds the core clock after the capture burst, so here the reset rises and falls inside
+      // one long high phase of clk, and only the direct reset path can clear ERROR_ROW.
+      @(negedge clk);
+      #(1.0);
+      period = 2.0 * (RESET_HOLD_NS + 20.0);
+      @(posedge clk);
+      #(1.0);
+      edge_count = cycle;
+      rst_n = 1'b0;
+      #(RESET_HOLD_NS);
+      rst_n = 1'b1;
+      period = PLL_PERIOD_NS;
+      if (cycle != edge_count)
+        fail($sformatf("%s: clk rose during the reset in test mode", what));
+      @(negedge clk);
+      test_mode = 1'b0;
+      wait_cycles(READY_AFTER_RESET_CYCLES + 2);
+      if (req_ready !== 1'b1)
+        fail($sformatf("%s: req_ready %b after the reset in test mode", what, req_ready));
+      checking = 1'b1;
+    end else begin
+      scan_en = 1'b0;
+      test_mode = 1'b0;
+      period = PLL_PERIOD_NS;
+      @(tick);
+      cfg_read(WIN_ERROR_ROW, value);
+      $display("%s: ERROR_ROW reads %h after scan, before the core reset", what, value);
+      if (value === 32'h0)
+        fail($sformatf("%s: ERROR_ROW reads 0 after scan before any reset, so the scan left nothing to clear", what));
+      else
+        stale_seen++;
+      reset_partition();
+    end
+    model.core_reset();
+    error_row_expected = '0;
+    corrected_expected = 0;
+    uncorrectable_expected = 0;
+    check_interface({what, ": after scan and the core reset"});
+
+    // a fresh mission read then sets ROW and its own flag alone
+    plant(uncorrectable);
+    read_planted('{uncorrectable}, {what, ": first error after the reset"});
+    check_interface({what, ": first error after the reset"});
+    scan_resets++;
+  endtask
+
+  task automatic scan_reset_checks();
+    scan_and_reset(1'b0, "scan: reset after test mode");
+    scan_and_reset(1'b1, "scan: reset in test mode");
+    $display("scan and reset: %0d scan visits, ERROR_ROW stale after %0d of them before the reset, %0d checks of ERROR_ROW and both counters",
+             scan_resets, stale_seen, interface_checks);
+  endtask
+
+  task automatic error_row_probe_run();
+    if ($test$plusargs("error_row_mixed"))
+      mixed_response_checks();
+    if ($test$plusargs("error_row_scan"))
+      scan_reset_checks();
+    $display("%0d reads answered, %0d errors", reads_answered, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%0d errors", errors);
+    end
+    $finish;
+  endtask
+`endif
+
   // ---------------------------------------------------------------------
   // Run
 
@@ -587,6 +909,10 @@
     model = new();
 
     reset_partition();
+`ifdef ERROR_ROW_PROBES
+    if ($test$plusargs("error_row_mixed") || $test$plusargs("error_row_scan"))
+      error_row_probe_run();
+`endif
 
     // every row written by a first element, with the settings changing under it
     take();
