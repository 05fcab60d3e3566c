// Self-checking testbench of the bank partition at its own ports
`timescale 1ns/1ps

module tb_l2_bank;

  import l2_tile_spec_pkg::*;
  import l2_ecc_pkg::*;
  import l2_bank_model_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int TAKEOVERS = 40;
  localparam int RESET_CYCLES = 10;
  localparam int READY_AFTER_RESET_CYCLES = 4;
  localparam real WATCHDOG_NS = 1_000_000.0;

  localparam logic [1:0] OP_R0 = 2'b00;
  localparam logic [1:0] OP_R1 = 2'b01;
  localparam logic [1:0] OP_W0 = 2'b10;
  localparam logic [1:0] OP_W1 = 2'b11;

  typedef struct {
    int due;
    int row;
    decoded_row_t response;
  } expected_t;

  l2_bank_model model;
  int errors;

  // Clock
  logic clk = 1'b0;
  real period = PLL_PERIOD_NS;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period = period_ns;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // Design ports
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [8:0]   req_row = '0;
  logic         req_write = 1'b0;
  logic [255:0] req_data = '0;
  logic         bist_request = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_start = 1'b0;
  logic [3:0]   bist_element = '0;
  logic         bist_down = 1'b0;
  logic [1:0]   bist_background = '0;
  logic [1:0]   bist_op_count = '0;
  logic [7:0]   bist_ops = '0;
  logic         inject_load = 1'b0;
  logic         inject_enable = 1'b0;
  logic [8:0]   inject_first = '0;
  logic [8:0]   inject_second = '0;
  logic         inject_double = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [1:0]   cfg_clear = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [13:0]  chain_in = '0;

  wire          req_ready;
  wire          rsp_valid;
  wire [255:0]  rsp_data;
  wire [3:0]    rsp_corrected;
  wire [3:0]    rsp_uncorrectable;
  wire          bist_owned;
  wire          bist_done;
  wire          bist_fail;
  wire          inject_armed;
  wire [15:0]   cfg_rdata;
  wire [13:0]   chain_out;

  l2_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_row           (req_row),
    .req_write         (req_write),
    .req_data          (req_data),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .bist_request      (bist_request),
    .bist_owned        (bist_owned),
    .bist_clear        (bist_clear),
    .bist_start        (bist_start),
    .bist_element      (bist_element),
    .bist_down         (bist_down),
    .bist_background   (bist_background),
    .bist_op_count     (bist_op_count),
    .bist_ops          (bist_ops),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .inject_load       (inject_load),
    .inject_enable     (inject_enable),
    .inject_first      (inject_first),
    .inject_second     (inject_second),
    .inject_double     (inject_double),
    .inject_armed      (inject_armed),
    .cfg_addr          (cfg_addr),
    .cfg_rdata         (cfg_rdata),
    .cfg_clear         (cfg_clear),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .chain_in          (chain_in),
    .chain_out         (chain_out)
  );

  // Error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%t ERROR %s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("%t too many errors, run stopped", $realtime);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not end");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------
  // Edge by edge
  // Outputs are read as they stood before an edge, and inputs are driven just after it, so an input
  // driven at edge n is sampled at n + 1 and an output seen at edge n was set at n - 1.

  int cycle;
  bit checking;
  event tick;

  // mission traffic
  bit traffic_on;
  int density = 70;
  int write_percent = 40;
  expected_t expected [$];
  int last_accept_edge = -100;
  int last_read_edge = -100;
  int reads_answered;
  int reads_lost;
  int writes_lost;

  // ownership
  bit request_held;
  int request_edge = -1;
  int release_edge = -1;
  int ready_fall_edge;
  int taken_edge = -1;
  int longest_take;

  // element
  bit element_running;
  int element_start_edge = -1;
  int element_done_edge = -1;
  int element_lost_last = -1;
  int clear_edge = -1;
  bit scramble;
  int elements_run;

  function automatic bit in_element(int accept_edge);
    return element_start_edge >= 0 && accept_edge > element_start_edge && accept_edge <= element_lost_last;
  endfunction

  function automatic void accept();
    expected_t entry;
    last_accept_edge = cycle;
    if (req_write) begin
      if (in_element(cycle))
        writes_lost++;
      else
        model.store(int'(req_row), encode_row(req_data));
    end else begin
      last_read_edge = cycle;
      if (in_element(cycle)) begin
        reads_lost++;
      end else begin
        entry.due = cycle + READ_LATENCY + 1;
        entry.row = int'(req_row);
        if (!model.read(int'(req_row), entry.response))
          fail($sformatf("testbench read row %0d before writing it", req_row));
        expected.push_back(entry);
      end
    end
  endfunction

  function automatic void check_response();
    expected_t head;
    if (rsp_valid !== 1'b1) begin
      if (rsp_valid !== 1'b0)
        fail("rsp_valid unknown");
      if (expected.size() > 0 && expected[0].due <= cycle) begin
        fail($sformatf("no response to the read of row %0d", expected[0].row));
        void'(expected.pop_front());
      end
      return;
    end
    if (expected.size() == 0 || expected[0].due != cycle) begin
      fail("rsp_valid with no read due");
      return;
    end
    head = expected.pop_front();
    reads_answered++;
    if (rsp_data !== head.response.data)
      fail($sformatf("row %0d: rsp_data %h, expected %h", head.row, rsp_data, head.response.data));
    if (rsp_corrected !== head.response.corrected || rsp_uncorrectable !== head.response.uncorrectable)
      fail($sformatf("row %0d: flags corrected %b uncorrectable %b, expected %b %b", head.row, rsp_corrected,
                     rsp_uncorrectable, head.response.corrected, head.response.uncorrectable));
  endfunction

  // req_ready and bist_owned against the edges of the last request and release
  function automatic void check_ownership();
    int set_edge;
    logic ready_expected;
    logic owned_expected;
    set_edge = cycle - 1;
    ready_expected = 1'b1;
    owned_expected = 1'b0;
    if (request_edge >= 0) begin
      ready_fall_edge = request_edge + 1;
      if (set_edge >= ready_fall_edge && taken_edge < 0) begin
        taken_edge = l2_bank_model::take_edge(ready_fall_edge, last_accept_edge, last_read_edge);
        if (taken_edge - ready_fall_edge > longest_take)
          longest_take = taken_edge - ready_fall_edge;
      end
      ready_expected = set_edge < ready_fall_edge;
      owned_expected = taken_edge >= 0 && set_edge >= taken_edge;
      if (release_edge >= 0 && set_edge > release_edge) begin
        owned_expected = 1'b0;
        ready_expected = set_edge > release_edge + 1;
      end
    end
    if (req_ready !== ready_expected)
      fail($sformatf("req_ready %b at edge %0d, expected %b (bist_request sampled at %0d, released at %0d, taken at %0d)",
                     req_ready, set_edge, ready_expected, request_edge, release_edge, taken_edge));
    if (bist_owned !== owned_expected)
      fail($sformatf("bist_owned %b at edge %0d, expected %b (bist_request sampled at %0d, released at %0d, taken at %0d)",
                     bist_owned, set_edge, owned_expected, request_edge, release_edge, taken_edge));
    if (release_edge >= 0 && set_edge > release_edge + 1) begin
      request_edge = -1;
      release_edge = -1;
      taken_edge = -1;
    end
  endfunction

  function automatic void check_element();
    int set_edge;
    set_edge = cycle - 1;
    if (bist_done !== (element_running && set_edge == element_done_edge))
      fail($sformatf("bist_done %b at edge %0d, element started at %0d and due to end at %0d", bist_done, set_edge,
                     element_start_edge, element_done_edge));
    if (element_running && set_edge == element_done_edge) begin
      element_running = 1'b0;
      if (bist_fail !== model.fail)
        fail($sformatf("bist_fail %b at the end of the element, expected %b", bist_fail, model.fail));
    end
    if (clear_edge >= 0 && set_edge == clear_edge + 1) begin
      if (bist_fail !== 1'b0)
        fail("bist_fail not cleared by bist_clear");
      clear_edge = -1;
    end
  endfunction

  // Inputs as the design samples them at this edge
  function automatic void sample_inputs();
    logic [12:0] setting;
    if (bist_request && !request_held) begin
      request_held = 1'b1;
      request_edge = cycle;
    end else if (!bist_request && request_held) begin
      request_held = 1'b0;
      release_edge = cycle;
    end
    if (req_valid && req_ready)
      accept();
    if (bist_clear) begin
      model.clear_bist();
      clear_edge = cycle;
    end
    if (bist_start) begin
      setting = {bist_ops, bist_op_count, bist_background, bist_down};
      model.run_element(int'(bist_element), setting);
      element_running = 1'b1;
      element_start_edge = cycle;
      element_lost_last = cycle + l2_bank_model::element_cycles(setting);
      element_done_edge = element_lost_last + ELEMENT_DONE_CYCLES;
      elements_run++;
    end
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // Idle cycles carry junk, so that a bank which ignores valid shows it
  function automatic void drive_request();
    if (req_valid && !req_ready)
      return;
    req_valid <= traffic_on && $urandom_range(99) < density;
    req_row <= 9'($urandom);
    req_write <= $urandom_range(99) < write_percent;
    req_data <= random_data();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      check_response();
      check_ownership();
      check_element();
    end
    sample_inputs();
    drive_request();
    if (scramble) begin
      bist_element <= 4'($urandom);
      bist_down <= 1'($urandom);
      bist_background <= 2'($urandom);
      bist_op_count <= 2'($urandom);
      bist_ops <= 8'($urandom);
    end
    -> tick;
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(tick);
  endtask

  // ---------------------------------------------------------------------
  // Steps

  task automatic reset_partition();
    rst_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    for (int i = 0; i <= READY_AFTER_RESET_CYCLES + 1 && req_ready !== 1'b1; i++)
      @(tick);
    if (req_ready !== 1'b1)
      fail($sformatf("req_ready not high %0d cycles after rst_n rose", READY_AFTER_RESET_CYCLES));
    checking = 1'b1;
  endtask

  task automatic take();
    bist_request <= 1'b1;
    while (!(request_held && taken_edge >= 0 && cycle - 1 > taken_edge))
      @(tick);
  endtask

  task automatic release_bank();
    bist_request <= 1'b0;
    while (request_edge >= 0)
      @(tick);
  endtask

  task automatic clear_results();
    bist_clear <= 1'b1;
    @(tick);
    bist_clear <= 1'b0;
    wait_cycles(2);
  endtask

  // Element settings are held only for the start edge; with shuffle they change at every edge after it
  task automatic run_element(int element, bit down, int code, logic [1:0] ops [$], bit shuffle);
    logic [7:0] op_bits;
    op_bits = '0;
    for (int i = 0; i < ops.size(); i++)
      op_bits[2*i +: 2] = ops[i];
    bist_start <= 1'b1;
    bist_element <= 4'(element);
    bist_down <= down;
    bist_background <= 2'(code);
    bist_op_count <= 2'(ops.size() - 1);
    bist_ops <= op_bits;
    @(tick);
    bist_start <= 1'b0;
    if (shuffle) begin
      bist_element <= 4'($urandom);
      bist_down <= 1'($urandom);
      bist_background <= 2'($urandom);
      bist_op_count <= 2'($urandom);
      bist_ops <= 8'($urandom);
    end
    scramble = shuffle;
    while (element_running)
      @(tick);
    scramble = 1'b0;
  endtask

  task automatic cfg_read(logic [6:0] offset, output logic [31:0] value);
    cfg_addr <= {offset, 1'b0};
    @(tick);
    cfg_addr <= {offset, 1'b1};
    wait_cycles(2);
    value[15:0] = cfg_rdata;
    @(tick);
    value[31:16] = cfg_rdata;
  endtask

  task automatic cfg_check(logic [6:0] offset, logic [31:0] expected_value, string name);
    logic [31:0] value;
    cfg_read(offset, value);
    if (value !== expected_value)
      fail($sformatf("%s reads %h, expected %h", name, value, expected_value));
  endtask

  task automatic check_results();
    int entry;
    cfg_check(WIN_STATUS, {26'b0, model.status_bits(bist_owned === 1'b1)}, "STATUS");
    cfg_check(WIN_MISR_LOW, model.misr[31:0], "MISR_LOW");
    cfg_check(WIN_MISR_HIGH, model.misr[63:32], "MISR_HIGH");
    for (entry = 0; entry < FAIL_LOG_DEPTH; entry++) begin
      cfg_check(WIN_LOG + 7'(entry * WIN_LOG_STRIDE),
                entry < model.log_count ? {12'b0, model.log_element[entry], 7'b0, model.log_row[entry]} : 32'h0,
                $sformatf("LOG[%0d]", entry));
      for (int k = 0; k < LOG_BIT_WORDS && entry < model.log_count; k++)
        cfg_check(WIN_LOG + 7'(entry * WIN_LOG_STRIDE + 1 + k), model.log_bits[entry][32*k +: 32],
                  $sformatf("LOG[%0d].BITS[%0d]", entry, k));
    end
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    while (req_valid || expected.size() > 0)
      @(tick);
    wait_cycles(2);
  endtask

  task automatic read_back(int count);
    bit saved;
    saved = traffic_on;
    write_percent = 0;
    traffic_on = 1'b1;
    wait_cycles(count);
    traffic_on = saved;
    write_percent = 40;
  endtask

  // ---------------------------------------------------------------------
  // Run

  initial begin
    int seed;
    int planted;
    $timeformat(-9, 3, " ns", 14);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new();

    reset_partition();

    // every row written by a first element, with the settings changing under it
    take();
    clear_results();
    run_element(3, 1'b0, BACKGROUND_SOLID, '{OP_W0}, 1'b1);
    check_results();
    release_bank();

    // takeover with requests in flight, from gaps of every length
    for (int i = 0; i < TAKEOVERS; i++) begin
      density = $urandom_range(20, 100);
      write_percent = $urandom_range(0, 60);
      traffic_on = 1'b1;
      wait_cycles($urandom_range(4, 12));
      take();
      wait_cycles($urandom_range(0, 3));
      release_bank();
    end
    drain();
    density = 70;
    write_percent = 40;

    // rows planted by mission writes, then March elements that change their inputs at every edge
    planted = 0;
    while (planted < 4) begin
      req_valid <= 1'b1;
      req_write <= 1'b1;
      req_row <= 9'($urandom);
      req_data <= random_data();
      @(tick);
      if (req_ready)
        planted++;
    end
    req_valid <= 1'b0;
    traffic_on = 1'b1;
    take();
    clear_results();
    run_element(9, 1'b1, BACKGROUND_SOLID, '{OP_R0, OP_W1, OP_R1, OP_W0}, 1'b1);
    check_results();
    run_element(14, 1'b0, BACKGROUND_COLUMN_STRIPES, '{OP_W1, OP_R1}, 1'b1);
    check_results();
    clear_results();
    run_element(5, 1'b0, BACKGROUND_CHECKERBOARD, '{OP_R0, OP_W0, OP_R0}, 1'b1);
    check_results();
    release_bank();
    read_back(200);

    // an element without ownership, under mission traffic: its requests are lost
    drain();
    traffic_on = 1'b1;
    density = 90;
    write_percent = 30;
    wait_cycles(10);
    clear_results();
    run_element(6, 1'b0, BACKGROUND_ROW_STRIPES, '{OP_W1, OP_R1}, 1'b1);
    wait_cycles(20);
    read_back(300);
    drain();
    check_results();
    cfg_check(WIN_CORRECTED, model.corrected_count, "CORRECTED");
    cfg_check(WIN_UNCORRECTABLE, model.uncorrectable_count, "UNCORRECTABLE");

    if (reads_lost == 0 || writes_lost == 0)
      fail("no request met the element without ownership");
    $display("%0d elements, %0d takeovers (longest %0d cycles after req_ready fell), %0d reads answered, %0d reads and %0d writes lost to an element, %0d errors",
             elements_run, TAKEOVERS + 2, longest_take, reads_answered, reads_lost, writes_lost, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
