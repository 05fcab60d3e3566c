--- a/tb/tb_l2_data_tile.sv
+++ b/tb/tb_l2_data_tile.sv
@@ -499,7 +499,7 @@
     end else begin
       entry.accept_edge = l2_edge;
       entry.row = int'(req_row[b]);
-      entry.known = model.mission_read(b, int'(req_row[b]), entry.response);
+      entry.known = model.mission_read(b, int'(req_row[b]), entry.response, l2_edge);
       entry.late_reported = 1'b0;
       expected[b].push_back(entry);
       last_read_edge[b] = l2_edge;
@@ -782,6 +782,8 @@
   event ring_packet_ends;
 
   logic [31:0] alternative [logic [9:0]];
+  bit clear_deferred;
+  bit read_unchecked;
   real core_fall_times [$];
   real core_rise_times [$];
 
@@ -991,7 +993,9 @@
     real last_time;
     int window;
     bit ring_side;
+    int first_edge;
     before_read = model.read_register(address);
+    first_edge = l2_edge;
     ring_transact(kind, address, data, answered, response, first_time);
     status = 2'bxx;
     value = 'x;
@@ -1028,12 +1032,15 @@
         if (core_rst_n === 1'b1)
           alternative[address] = data;
       end else begin
-        model.write_register(address, data);
+        if (!clear_deferred)
+          model.write_register(address, data);
         if (alternative.exists(address))
           alternative.delete(address);
       end
       return;
     end
+    if (read_unchecked)
+      return;
     if (alternative.exists(address)) begin
       if (value !== expect_read.value && value !== (alternative[address] & register_mask(address)))
         fail($sformatf("read of %h returned %h, expected %h or %h", address, value, expect_read.value,
@@ -1055,6 +1062,12 @@
         fail($sformatf("read of %h returned %h while a program ran", address, value));
       return;
     end
+    if (model.is_error_row(address)) begin
+      if (!model.error_row_read_ok(address, value, first_edge, l2_edge))
+        fail($sformatf("read of %h returned %h, a value ERROR_ROW did not hold during the read (now %h, mask %h)",
+                       address, value, expect_read.value, ~expect_read.unknown));
+      return;
+    end
     if ((value & ~expect_read.unknown) !== (expect_read.value & ~expect_read.unknown))
       fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, value, expect_read.value,
                      ~expect_read.unknown));
@@ -2306,6 +2319,7 @@
       ring_check_read(bank_register(b, WIN_STATUS));
       ring_check_read(bank_register(b, WIN_CORRECTED));
       ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
+      ring_check_read(bank_register(b, WIN_ERROR_ROW));
       ring_check_read(bank_register(b, WIN_MISR_LOW));
       ring_check_read(bank_register(b, WIN_MISR_HIGH));
       ring_check_read(bank_register(b, WIN_LOG + 7'(b * WIN_LOG_STRIDE + b)));
@@ -2341,16 +2355,20 @@
     ring_write(bank_register(1, WIN_STATUS), 32'hFFFF_FFFF);
     ring_write(bank_register(2, WIN_MISR_HIGH), 32'hFFFF_FFFF);
     ring_write(bank_register(3, WIN_LOG + 7'd1), 32'hFFFF_FFFF);
+    ring_write(bank_register(0, WIN_ERROR_ROW), 32'hFFFF_FFFF);
+    ring_write(bank_register(1, WIN_ERROR_ROW), $urandom);
     ring_check_read(REG_ID);
     ring_check_read(REG_BIST_STATUS);
     ring_check_read(bank_register(1, WIN_STATUS));
     ring_check_read(bank_register(2, WIN_MISR_HIGH));
     ring_check_read(bank_register(3, WIN_LOG + 7'd1));
+    ring_check_read(bank_register(0, WIN_ERROR_ROW));
+    ring_check_read(bank_register(1, WIN_ERROR_ROW));
 
     // addresses with no register
-    noreg = '{10'h003, 10'h008, 10'h00F, 10'h020, 10'h07F, 10'h080, 10'h0FF, 10'h103, 10'h106, 10'h10F,
+    noreg = '{10'h003, 10'h008, 10'h00F, 10'h020, 10'h07F, 10'h080, 10'h0FF, 10'h107, 10'h106, 10'h10F,
               10'h11A, 10'h11F, 10'h100 + 10'(WIN_LOG) + 10'(WIN_LOG_STRIDE * (FAIL_LOG_DEPTH - 1)) + 10'd10, 10'h150,
-              10'h17F, 10'h183, 10'h1FF, 10'h20E, 10'h2FF, 10'h300, 10'h3FF, 10'h255};
+              10'h17F, 10'h18E, 10'h1FF, 10'h20E, 10'h2FF, 10'h300, 10'h3FF, 10'h255};
     foreach (noreg[i]) begin
       ring_check_read(noreg[i]);
       if (i % 3 == 0)
@@ -3309,6 +3327,312 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // ERROR_ROW
+
+  localparam int CLEAR_RUN_EDGES = 64;
+
+  int clears_fixed [4];
+  int clears_swept [3];
+
+  function automatic logic [9:0] error_row_register(int b);
+    return bank_register(b, WIN_ERROR_ROW);
+  endfunction
+
+  function automatic logic [9:0] counter_register(int b, int counter);
+    return bank_register(b, counter == 0 ? WIN_CORRECTED : WIN_UNCORRECTABLE);
+  endfunction
+
+  function automatic int counter_value(int b, int counter);
+    return counter == 0 ? model.bank[b].corrected_count : model.bank[b].uncorrectable_count;
+  endfunction
+
+  // Stop one bank's random traffic and wait until its reads are answered
+  task automatic hold_bank(int b);
+    real start;
+    random_traffic[b] = 1'b0;
+    start = $realtime;
+    while (!bank_idle(b)) begin
+      @(l2_tick);
+      if ($realtime - start > 20_000.0) begin
+        fail($sformatf("bank %0d traffic did not drain", b));
+        return;
+      end
+    end
+    wait_l2(2);
+  endtask
+
+  task automatic inject_row(int b, int row, int first, int second, bit double);
+    hold_bank(b);
+    ring_write(REG_INJECT, inject_word(first, second, double, b, 1'b1));
+    bank_write(b, row, random_data());
+    bank_read(b, row);
+    hold_bank(b);
+  endtask
+
+  task automatic check_error_rows();
+    for (int b = 0; b < BANKS; b++)
+      ring_check_read(error_row_register(b));
+  endtask
+
+  task automatic check_bank_errors(int b);
+    ring_check_read(error_row_register(b));
+    ring_check_read(counter_register(b, 0));
+    ring_check_read(counter_register(b, 1));
+  endtask
+
+  // A clear of one counter against a run of reads of an erroneous row, one accepted at every edge, that ends
+  // 'stop' edges after the clearing write's last byte. The count read back gives the edge at which the clear
+  // reached the bank, the model takes the clear at that edge, and the reads that follow check the flag, ROW
+  // and the other counter for it.
+  task automatic clear_against_run(input int b, input int counter, input int row, input int stop,
+                                   output int mark, output int clear_edge, output int last_error);
+    logic [31:0] count;
+    int answered_edge;
+    hold_bank(b);
+    mark = -1;
+    clear_deferred = 1'b1;
+    fork
+      ring_write(counter_register(b, counter), $urandom);
+      begin
+        @(ring_packet_ends);
+        mark = l2_edge;
+      end
+      begin
+        wait_l2(1);
+        while (mark < 0 || l2_edge < mark + stop) begin
+          bank_read(b, row);
+          wait_l2(1);
+        end
+      end
+    join
+    clear_deferred = 1'b0;
+    answered_edge = l2_edge;
+    hold_bank(b);
+    last_error = model.bank[b].last_error_edge();
+
+    read_unchecked = 1'b1;
+    ring_read(counter_register(b, counter), count);
+    read_unchecked = 1'b0;
+    if ($isunknown(count) || count[31:16] != 0)
+      clear_edge = -1;
+    else
+      clear_edge = model.bank[b].clear_edge_for(counter, int'(count), mark + 1, answered_edge);
+    if (clear_edge < 0) begin
+      fail($sformatf("bank %0d: %h reads %h after a clear, which no edge of the clearing write gives", b,
+                     counter_register(b, counter), count));
+      model.bank[b].clear_counter(counter);
+      return;
+    end
+    model.bank[b].clear_counter(counter, clear_edge);
+    ring_check_read(error_row_register(b));
+    ring_check_read(counter_register(b, 1 - counter));
+  endtask
+
+  task automatic test_error_row();
+    int single_row [BANKS];
+    int double_row [BANKS];
+    int cross_row [BANKS];
+    int single_bit [BANKS];
+    int double_bits [BANKS][2];
+    int row;
+    int mark;
+    int clear_edge;
+    int last_error;
+    int offset;
+    int lag;
+    int expected;
+    int counted;
+    int b;
+    set_rate(1'b1);
+    traffic(1'b1, 100, 50);
+    wait_l2(200);
+    check_error_rows();
+
+    // single and double errors at chosen rows of each bank, the other banks under traffic
+    single_bit = '{13, 104, 275, 255};
+    double_bits = '{'{5, 40}, '{66, 265}, '{188, 189}, '{280, 283}};
+    for (int bank = 0; bank < BANKS; bank++) begin
+      single_row[bank] = 37 + 113 * bank;
+      double_row[bank] = single_row[bank] + 5;
+      cross_row[bank] = single_row[bank] + 11;
+      inject_row(bank, single_row[bank], single_bit[bank], 0, 1'b0);
+      check_bank_errors(bank);
+      inject_row(bank, double_row[bank], double_bits[bank][0], double_bits[bank][1], 1'b1);
+      check_bank_errors(bank);
+      inject_row(bank, cross_row[bank], 64 * bank + 9, (64 * bank + 178) % DATA_BITS, 1'b1);
+      check_bank_errors(bank);
+      random_traffic[bank] = 1'b1;
+    end
+
+    // two errors in successive cycles: the later row wins and the flags add up
+    for (int bank = 0; bank < BANKS; bank++) begin
+      hold_bank(bank);
+      ring_write(counter_register(bank, 0), 32'h0);
+      ring_write(counter_register(bank, 1), 32'h0);
+      check_bank_errors(bank);
+      bank_read(bank, single_row[bank]);
+      bank_read(bank, double_row[bank]);
+      hold_bank(bank);
+      check_bank_errors(bank);
+      bank_read(bank, double_row[bank]);
+      bank_read(bank, single_row[bank]);
+      hold_bank(bank);
+      ring_check_read(error_row_register(bank));
+      bank_read(bank, cross_row[bank]);
+      bank_read(bank, single_row[bank]);
+      bank_read(bank, double_row[bank]);
+      bank_read(bank, double_row[bank]);
+      hold_bank(bank);
+      check_bank_errors(bank);
+      random_traffic[bank] = 1'b1;
+    end
+
+    // reads of ERROR_ROW while the erroneous rows are read at random on every bank
+    traffic(1'b1, 100, 0);
+    for (int i = 0; i < 16; i++) begin
+      hot_base[i % BANKS] = single_row[i % BANKS];
+      ring_check_read(error_row_register(i % BANKS));
+    end
+    traffic(1'b1, 100, 50);
+
+    // writes to it are answered and change nothing, the counters included
+    for (int bank = 0; bank < BANKS; bank++) begin
+      hold_bank(bank);
+      ring_write(error_row_register(bank), bank % 2 ? 32'h0 : 32'hFFFF_FFFF);
+      check_bank_errors(bank);
+      random_traffic[bank] = 1'b1;
+    end
+
+    // Clears on exact edges. With the core on ref_clk, l2_clk keeps one phase against ring_clk, so a clear
+    // reaches the bank a fixed number of edges after its write's last byte. A long run measures that number
+    // on every bank and counter, and four runs then end with their last error one edge after the clear, on
+    // the clear's edge (the flag's edge), one edge before it (the counter's edge) and two edges before it.
+    set_rate(1'b0);
+    offset = -1;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      inject_row(bank, single_row[bank], single_bit[bank], 0, 1'b0);
+      inject_row(bank, double_row[bank], double_bits[bank][0], double_bits[bank][1], 1'b1);
+      for (int counter = 0; counter < 2; counter++) begin
+        row = counter == 0 ? single_row[bank] : double_row[bank];
+        clear_against_run(bank, counter, row, CLEAR_RUN_EDGES, mark, clear_edge, last_error);
+        if (counter_value(bank, counter) == 0)
+          fail($sformatf("bank %0d: the long run ended before its clear", bank));
+        if (offset < 0) begin
+          offset = clear_edge - mark;
+          lag = last_error - mark - CLEAR_RUN_EDGES;
+          $display("at ref_clk a clear reaches the bank %0d edges after its write's last byte", offset);
+        end else if (clear_edge - mark != offset) begin
+          fail($sformatf("bank %0d: clear reached the bank %0d edges after the write's last byte, %0d before",
+                         bank, clear_edge - mark, offset));
+        end
+        for (int shift = 1; shift >= -2; shift--) begin
+          clear_against_run(bank, counter, row, offset + shift - lag, mark, clear_edge, last_error);
+          expected = shift >= 0 ? shift + 1 : 0;
+          counted = counter_value(bank, counter);
+          if (last_error != mark + offset + shift) begin
+            fail($sformatf("testbench ended the run %0d edges from the clear, not %0d", last_error - mark - offset,
+                           shift));
+          end else if (counted != expected || (shift >= 0 && clear_edge != mark + offset)) begin
+            fail($sformatf("bank %0d: a clear %0d edges after the last error left the count at %0d, expected %0d",
+                           bank, -shift, counted, expected));
+          end else begin
+            clears_fixed[1 - shift]++;
+          end
+        end
+      end
+      random_traffic[bank] = 1'b1;
+    end
+
+    // the same at pll_clk, whose phase against ring_clk moves from run to run, each judged for the edge that
+    // its count gives: before the last error's flag edge, on it, or on its counter's edge or later
+    set_rate(1'b1);
+    offset = -1;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      inject_row(bank, single_row[bank], single_bit[bank], 0, 1'b0);
+      inject_row(bank, double_row[bank], double_bits[bank][0], double_bits[bank][1], 1'b1);
+      for (int counter = 0; counter < 2; counter++) begin
+        row = counter == 0 ? single_row[bank] : double_row[bank];
+        if (offset < 0) begin
+          clear_against_run(bank, counter, row, CLEAR_RUN_EDGES, mark, clear_edge, last_error);
+          if (counter_value(bank, counter) == 0)
+            fail($sformatf("bank %0d: the long run ended before its clear", bank));
+          offset = clear_edge - mark;
+          lag = last_error - mark - CLEAR_RUN_EDGES;
+          $display("at pll_clk a clear reached the bank %0d edges after its write's last byte", offset);
+        end
+        for (int shift = 1; shift >= -1; shift--) begin
+          clear_against_run(bank, counter, row, offset + shift - lag, mark, clear_edge, last_error);
+          counted = counter_value(bank, counter);
+          clears_swept[counted > 1 ? 0 : 2 - counted]++;
+        end
+      end
+      random_traffic[bank] = 1'b1;
+    end
+    $display("clears at ref_clk: %0d before the last error's flag edge, %0d on it, %0d on its counter's edge, %0d after",
+             clears_fixed[0], clears_fixed[1], clears_fixed[2], clears_fixed[3]);
+    $display("clears at pll_clk: %0d before the last error's flag edge, %0d on it, %0d on its counter's edge or after",
+             clears_swept[0], clears_swept[1], clears_swept[2]);
+
+    // An error read in flight when BIST takes the bank updates ERROR_ROW, and the program's reads of
+    // uncorrectable checkerboard codewords leave it as it is
+    b = 2;
+    bist_program('{march_element(1'b0, BACKGROUND_CHECKERBOARD, '{OP_W0}),
+                   march_element(1'b0, BACKGROUND_CHECKERBOARD, '{OP_R0}),
+                   march_element(1'b1, BACKGROUND_SOLID, '{OP_W0})});
+    inject_row(b, cross_row[b], 200, 201, 1'b0);
+    fork
+      bist_start(4'(1 << b));
+      begin
+        wait_l2(1);
+        while (!ready_fallen[b]) begin
+          bank_read(b, cross_row[b]);
+          wait_l2(1);
+        end
+      end
+    join
+    if (model.bank[b].last_error_edge() <= ready_fall_edge[b])
+      fail($sformatf("no error read of bank %0d was answered after req_ready fell for BIST", b));
+    ring_check_read(error_row_register(b));
+    wait_l2(model.program_cycles());
+    bist_wait_end();
+    hold_bank(b);
+    check_bank_errors(b);
+    random_traffic[b] = 1'b1;
+
+    // a ring reset alone leaves it, under traffic
+    for (int bank = 0; bank < BANKS; bank++)
+      if (bank != b)
+        inject_row(bank, double_row[bank], double_bits[bank][0], double_bits[bank][1], 1'b1);
+    for (int bank = 0; bank < BANKS; bank++)
+      random_traffic[bank] = 1'b1;
+    wait_l2(100);
+    ring_reset_pulse(RESET_MIN_NS);
+    wait_core_period(REF_PERIOD_NS, "ring reset");
+    for (int bank = 0; bank < BANKS; bank++)
+      check_bank_errors(bank);
+
+    // a core reset clears it
+    set_rate(1'b1);
+    wait_l2(50);
+    core_reset_begin();
+    for (int bank = 0; bank < BANKS; bank++)
+      random_traffic[bank] = 1'b0;
+    #(RESET_MIN_NS);
+    core_reset_end();
+    wait_core_served();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      if (model.bank[bank].error_row !== 32'h0)
+        fail($sformatf("model keeps ERROR_ROW %h of bank %0d through a core reset", model.bank[bank].error_row,
+                       bank));
+      check_bank_errors(bank);
+    end
+    traffic(1'b1, 100, 50);
+    wait_l2(100);
+    quiesce();
+    check_error_rows();
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run selection and verdict
 
   task automatic finish_run();
@@ -3387,8 +3711,12 @@
       "pll_restart": test_pll_restart();
       "switch_stop": test_switch_stop();
       "ring_reset_fifo": test_ring_reset_fifo();
+      "error_row": test_error_row();
       default: fail($sformatf("no run named %s", test_name));
     endcase
+    // Sign-off allows twelve runs, so a run may take the ERROR_ROW test after its own
+    if (test_name != "error_row" && $test$plusargs("error_row"))
+      test_error_row();
     finish_run();
   end
 
--- a/tb/tb_l2_bank.sv
+++ b/tb/tb_l2_bank.sv
@@ -174,6 +174,16 @@
   bit scramble;
   int elements_run;
 
+  // directed requests, error injection and counter clears
+  typedef struct {
+    bit write;
+    int row;
+  } request_t;
+
+  request_t directed [$];
+  logic [287:0] inject_flip = '0;
+  int clears_checked;
+
   function automatic bit in_element(int accept_edge);
     return element_start_edge >= 0 && accept_edge > element_start_edge && accept_edge <= element_lost_last;
   endfunction
@@ -182,10 +192,12 @@
     expected_t entry;
     last_accept_edge = cycle;
     if (req_write) begin
-      if (in_element(cycle))
+      if (in_element(cycle)) begin
         writes_lost++;
-      else
-        model.store(int'(req_row), encode_row(req_data));
+      end else begin
+        model.store(int'(req_row), encode_row(req_data) ^ inject_flip);
+        inject_flip = '0;
+      end
     end else begin
       last_read_edge = cycle;
       if (in_element(cycle)) begin
@@ -193,7 +205,7 @@
       end else begin
         entry.due = cycle + READ_LATENCY + 1;
         entry.row = int'(req_row);
-        if (!model.read(int'(req_row), entry.response))
+        if (!model.read(int'(req_row), entry.response, cycle))
           fail($sformatf("testbench read row %0d before writing it", req_row));
         expected.push_back(entry);
       end
@@ -293,6 +305,9 @@
       model.clear_bist();
       clear_edge = cycle;
     end
+    for (int counter = 0; counter < 2; counter++)
+      if (cfg_clear[counter])
+        model.clear_counter(counter, cycle);
     if (bist_start) begin
       setting = {bist_ops, bist_op_count, bist_background, bist_down};
       model.run_element(int'(bist_element), setting);
@@ -313,8 +328,17 @@
 
   // Idle cycles carry junk, so that a bank which ignores valid shows it
   function automatic void drive_request();
+    request_t request;
     if (req_valid && !req_ready)
       return;
+    if (directed.size() > 0) begin
+      request = directed.pop_front();
+      req_valid <= 1'b1;
+      req_row <= 9'(request.row);
+      req_write <= request.write;
+      req_data <= random_data();
+      return;
+    end
     req_valid <= traffic_on && $urandom_range(99) < density;
     req_row <= 9'($urandom);
     req_write <= $urandom_range(99) < write_percent;
@@ -454,6 +478,104 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // ERROR_ROW
+
+  task automatic check_errors(string what);
+    cfg_check(WIN_CORRECTED, model.corrected_count, {what, ": CORRECTED"});
+    cfg_check(WIN_UNCORRECTABLE, model.uncorrectable_count, {what, ": UNCORRECTABLE"});
+    cfg_check(WIN_ERROR_ROW, model.error_row, {what, ": ERROR_ROW"});
+  endtask
+
+  // A write of the row whose codeword then holds one or two inverted bits
+  task automatic write_error(int row, int first, int second, bit double);
+    inject_load <= 1'b1;
+    inject_enable <= 1'b1;
+    inject_first <= 9'(first);
+    inject_second <= 9'(second);
+    inject_double <= double;
+    @(tick);
+    inject_load <= 1'b0;
+    wait_cycles(3);
+    if (inject_armed !== 1'b1)
+      fail("inject_armed low after an injection was loaded");
+    inject_flip = '0;
+    inject_flip[first] = 1'b1;
+    if (double)
+      inject_flip[second] = ~inject_flip[second];
+    directed.push_back('{1'b1, row});
+    wait_cycles(2);
+    if (last_accept_edge != cycle)
+      fail($sformatf("write of row %0d not accepted", row));
+    wait_cycles(3);
+  endtask
+
+  // Reads accepted at successive edges, and a clear at 'offset' edges after the last read's response edge
+  task automatic reads_and_clear(int rows [$], int counter, int offset);
+    int first_edge;
+    int response_edge;
+    first_edge = cycle + 2;
+    foreach (rows[i])
+      directed.push_back('{1'b0, rows[i]});
+    wait_cycles(rows.size() + 1);
+    if (last_read_edge != first_edge + rows.size() - 1)
+      fail($sformatf("reads from edge %0d not accepted at successive edges (last at %0d)", first_edge, last_read_edge));
+    response_edge = last_read_edge + READ_LATENCY;
+    while (cycle < response_edge + offset - 1)
+      @(tick);
+    cfg_clear <= 2'(1 << counter);
+    @(tick);
+    cfg_clear <= 2'b00;
+    clears_checked++;
+    wait_cycles(READ_LATENCY + 4);
+  endtask
+
+  // Each clear is placed on an edge relative to the response of the last read: the count and flag are
+  // checked against the model, and against the outcome the interface gives for the flag's edge (count 1,
+  // flag 1) and the counter's edge (count 0, flag 0)
+  task automatic error_row_checks();
+    int rows [2][2];
+    int count;
+    logic [31:0] value;
+    rows = '{'{21, 22}, '{300, 301}};
+    write_error(rows[0][0], 13, 0, 1'b0);
+    write_error(rows[0][1], 256 + 8 * 2 + 5, 0, 1'b0);
+    write_error(rows[1][0], 70, 71, 1'b1);
+    write_error(rows[1][1], 256 + 1, 256 + 6, 1'b1);
+    check_errors("after the injected writes");
+
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        reads_and_clear('{rows[counter][0], rows[counter][1], rows[counter][offset & 1]}, counter, offset);
+        check_errors($sformatf("clear %0d edges after the response edge", offset));
+        count = counter == 0 ? model.corrected_count : model.uncorrectable_count;
+        if (offset == 0 && (count != 1 || model.error_row[ERROR_ROW_FLAG_BIT + counter] !== 1'b1))
+          fail("model: a clear on the flag's edge must leave the count at 1 and the flag set");
+        if (offset == 1 && (count != 0 || model.error_row[ERROR_ROW_FLAG_BIT + counter] !== 1'b0))
+          fail("model: a clear on the counter's edge must leave the count at 0 and the flag clear");
+        if (model.error_row[8:0] !== 9'(rows[counter][offset & 1]))
+          fail("model: a clear changed ROW");
+      end
+    end
+
+    // errors in successive cycles of both kinds: the later row wins and both flags stay
+    reads_and_clear('{rows[0][0], rows[1][0]}, 0, 3);
+    check_errors("corrected then uncorrectable");
+    reads_and_clear('{rows[1][1], rows[0][1]}, 1, 3);
+    check_errors("uncorrectable then corrected");
+    reads_and_clear('{rows[1][0], rows[0][0], rows[1][1]}, 0, -1);
+    cfg_read(WIN_ERROR_ROW, value);
+    if (value !== {14'b0, 2'b11, 7'b0, 9'(rows[1][1])})
+      fail($sformatf("ERROR_ROW reads %h after errors of both kinds, expected row %0d with both flags", value,
+                     rows[1][1]));
+
+    // the partition's own reset clears it
+    checking = 1'b0;
+    reset_partition();
+    model.core_reset();
+    check_errors("after rst_n");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run
 
   initial begin
@@ -526,9 +648,12 @@
     check_results();
     cfg_check(WIN_CORRECTED, model.corrected_count, "CORRECTED");
     cfg_check(WIN_UNCORRECTABLE, model.uncorrectable_count, "UNCORRECTABLE");
+    cfg_check(WIN_ERROR_ROW, model.error_row, "ERROR_ROW");
+    error_row_checks();
 
     if (reads_lost == 0 || writes_lost == 0)
       fail("no request met the element without ownership");
+    $display("%0d counter clears placed on an edge", clears_checked);
     $display("%0d elements, %0d takeovers (longest %0d cycles after req_ready fell), %0d reads answered, %0d reads and %0d writes lost to an element, %0d errors",
              elements_run, TAKEOVERS + 2, longest_take, reads_answered, reads_lost, writes_lost, errors);
     if (errors == 0) begin
