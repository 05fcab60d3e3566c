// Self-checking testbench of the L2 data tile
`timescale 1ns/1ps

module tb_l2_data_tile;

  import l2_tile_spec_pkg::*;
  import l2_ecc_pkg::*;
  import l2_bank_model_pkg::*;
  import l2_tile_model_pkg::*;

  // Allowances of the testbench where the interface gives no figure
  localparam int BIST_TAKE_CYCLES = 64;
  localparam int RESET_MARGIN_RING_CYCLES = 4;
  localparam int CAPTURE_SETTLE_SLACK = 4;
  localparam int WORKLOAD_WINDOW_CYCLES = 2000;
  localparam int ERROR_LIMIT = 40;
  localparam real SWITCH_TIMEOUT_NS = 3000.0;
  localparam real WATCHDOG_NS = 4_000_000.0;
  localparam real RESET_MIN_NS = RESET_MIN_RING_CYCLES * RING_PERIOD_NS;

  // Forced switch after the PLL stops: 5 ref_clk periods to notice, 3 for the ref_clk leg, one for phase
  localparam real PLL_IDLE_SWITCH_NS = 9 * REF_PERIOD_NS;
  localparam real PLL_SHORT_GAP_NS = 1.5 * REF_PERIOD_NS;
  localparam real PLL_SLOW_PERIOD_NS = 12.0;
  localparam real PLL_SETTLE_NS = 300.0;

  localparam logic [1:0] OP_R0 = 2'b00;
  localparam logic [1:0] OP_R1 = 2'b01;
  localparam logic [1:0] OP_W0 = 2'b10;
  localparam logic [1:0] OP_W1 = 2'b11;

  typedef enum int {READY_FREE, READY_HIGH, READY_FALL, READY_LOW, READY_RISE, READY_BIST} ready_mode_t;

  typedef struct {
    bit write;
    logic [8:0] row;
    logic [255:0] data;
  } request_t;

  typedef struct {
    int accept_edge;
    int row;
    bit known;
    decoded_row_t response;
    bit late_reported;
  } expected_t;

  typedef struct {
    int due;
    logic [7:0] data;
  } forward_t;

  typedef struct {
    logic [1:0] status;
    logic [31:0] data;
    int header_edge;
    real header_time;
  } response_t;

  l2_tile_model model;
  string test_name;
  int errors;

  // Clocks
  logic pll_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic shift_clk = 1'b0;
  real pll_period = PLL_PERIOD_NS;
  real nominal_pll_period;
  real ring_offset;
  bit pll_run = 1'b1;
  logic pll_hold_level = 1'b0;
  logic pll_power_up_level;
  real pll_start_delay;
  event pll_restart;

  task automatic pll_wave(real first);
    #(first);
    forever begin
      if (pll_run || pll_clk !== pll_hold_level)
        pll_clk = ~pll_clk;
      #(pll_period / 2.0);
    end
  endtask

  // A restart sets a new phase: the next edge comes pll_start_delay after the event
  initial begin
    real period_ns;
    real first;
    if ($value$plusargs("period_ns=%f", period_ns))
      pll_period = period_ns;
    nominal_pll_period = pll_period;
    first = 0.5 + ($urandom % 1000) * 0.001 * pll_period + pll_period / 2.0;
    forever begin
      fork
        pll_wave(first);
        @(pll_restart);
      join_any
      disable fork;
      pll_run = 1'b1;
      first = pll_start_delay;
    end
  end

  initial begin
    #(0.5 + ($urandom % 1000) * 0.001 * REF_PERIOD_NS);
    forever begin
      #(REF_PERIOD_NS / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    ring_offset = 1.0 + ($urandom % 1000) * 0.001 * (RING_PERIOD_NS - 2.0);
    #(ring_offset);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(0.5 + ($urandom % 1000) * 0.001 * SHIFT_PERIOD_NS);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clk = ~shift_clk;
    end
  end

  // Design ports
  logic core_rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire l2_clk;

  logic req_valid [BANKS];
  logic [8:0] req_row [BANKS];
  logic req_write [BANKS];
  logic [255:0] req_data [BANKS];
  wire req_ready [BANKS];
  wire rsp_valid [BANKS];
  wire [255:0] rsp_data [BANKS];
  wire [3:0] rsp_corrected [BANKS];
  wire [3:0] rsp_uncorrectable [BANKS];

  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  l2_data_tile dut (
    .pll_clk                 (pll_clk),
    .ref_clk                 (ref_clk),
    .ring_clk                (ring_clk),
    .shift_clk               (shift_clk),
    .core_rst_n              (core_rst_n),
    .ring_rst_n              (ring_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .l2_clk                  (l2_clk),
    .bank0_req_valid         (req_valid[0]),
    .bank0_req_ready         (req_ready[0]),
    .bank0_req_row           (req_row[0]),
    .bank0_req_write         (req_write[0]),
    .bank0_req_data          (req_data[0]),
    .bank0_rsp_valid         (rsp_valid[0]),
    .bank0_rsp_data          (rsp_data[0]),
    .bank0_rsp_corrected     (rsp_corrected[0]),
    .bank0_rsp_uncorrectable (rsp_uncorrectable[0]),
    .bank1_req_valid         (req_valid[1]),
    .bank1_req_ready         (req_ready[1]),
    .bank1_req_row           (req_row[1]),
    .bank1_req_write         (req_write[1]),
    .bank1_req_data          (req_data[1]),
    .bank1_rsp_valid         (rsp_valid[1]),
    .bank1_rsp_data          (rsp_data[1]),
    .bank1_rsp_corrected     (rsp_corrected[1]),
    .bank1_rsp_uncorrectable (rsp_uncorrectable[1]),
    .bank2_req_valid         (req_valid[2]),
    .bank2_req_ready         (req_ready[2]),
    .bank2_req_row           (req_row[2]),
    .bank2_req_write         (req_write[2]),
    .bank2_req_data          (req_data[2]),
    .bank2_rsp_valid         (rsp_valid[2]),
    .bank2_rsp_data          (rsp_data[2]),
    .bank2_rsp_corrected     (rsp_corrected[2]),
    .bank2_rsp_uncorrectable (rsp_uncorrectable[2]),
    .bank3_req_valid         (req_valid[3]),
    .bank3_req_ready         (req_ready[3]),
    .bank3_req_row           (req_row[3]),
    .bank3_req_write         (req_write[3]),
    .bank3_req_data          (req_data[3]),
    .bank3_rsp_valid         (rsp_valid[3]),
    .bank3_rsp_data          (rsp_data[3]),
    .bank3_rsp_corrected     (rsp_corrected[3]),
    .bank3_rsp_uncorrectable (rsp_uncorrectable[3]),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data)
  );

`ifdef STALE_RATE_MUX
  // Rate mux flops at 1, as a power-up may leave them: both leg enables, both release flags and every
  // synchronizer stage. Held for the first nanoseconds only, before either clock has an edge. The stop
  // detector starts empty and fills as pll_clk stands still, since a force released under a held
  // asynchronous clear would leave a flop at its forced value, which no flop does.
  localparam real STALE_RELEASE_NS = 0.4;

  initial begin
    force dut.u_rate_mux.pll_enable = 1'b1;
    force dut.u_rate_mux.ref_enable = 1'b1;
    force dut.u_rate_mux.u_rate_pll_sync.first = 1'b1;
    force dut.u_rate_mux.u_rate_pll_sync.q = 1'b1;
    force dut.u_rate_mux.u_ref_off_pll_sync.first = 1'b1;
    force dut.u_rate_mux.u_ref_off_pll_sync.q = 1'b1;
    force dut.u_rate_mux.u_rate_ref_sync.first = 1'b1;
    force dut.u_rate_mux.u_rate_ref_sync.q = 1'b1;
    force dut.u_rate_mux.u_pll_on_ref_sync.first = 1'b1;
    force dut.u_rate_mux.u_pll_on_ref_sync.q = 1'b1;
    force dut.u_rate_mux.u_pll_stopped_sync.first = 1'b1;
    force dut.u_rate_mux.u_pll_stopped_sync.q = 1'b1;
    force dut.u_rate_mux.pll_free = 1'b1;
    force dut.u_rate_mux.ref_released = 1'b1;
    #(STALE_RELEASE_NS);
    release dut.u_rate_mux.pll_enable;
    release dut.u_rate_mux.ref_enable;
    release dut.u_rate_mux.u_rate_pll_sync.first;
    release dut.u_rate_mux.u_rate_pll_sync.q;
    release dut.u_rate_mux.u_ref_off_pll_sync.first;
    release dut.u_rate_mux.u_ref_off_pll_sync.q;
    release dut.u_rate_mux.u_rate_ref_sync.first;
    release dut.u_rate_mux.u_rate_ref_sync.q;
    release dut.u_rate_mux.u_pll_on_ref_sync.first;
    release dut.u_rate_mux.u_pll_on_ref_sync.q;
    release dut.u_rate_mux.u_pll_stopped_sync.first;
    release dut.u_rate_mux.u_pll_stopped_sync.q;
    release dut.u_rate_mux.pll_free;
    release dut.u_rate_mux.ref_released;
  end
`endif

  // Error reporting
  // A sweep that counts its failing points may raise the stop above the printed errors
  int error_stop = ERROR_LIMIT;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%t ERROR [%s] %s", $realtime, test_name, message);
    if (errors == error_stop) begin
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
  // Core clock monitor

  bit phase_check;
  bit phase_unknown_allowed;
  logic l2_previous = 1'bx;
  real l2_last_change = -1.0;
  real l2_last_rise = -1.0;
  real l2_period;
  real l2_target_period;
  int l2_target_run;
  real min_phase = 1.0e9;
  int l2_rises;

  always @(posedge l2_clk or negedge l2_clk) begin
    real now;
    real phase;
    now = $realtime;
    if (phase_check) begin
      if ($isunknown(l2_clk)) begin
        if (!phase_unknown_allowed)
          fail("l2_clk is unknown");
      end else if (l2_last_change >= 0.0) begin
        phase = now - l2_last_change;
        if (phase < min_phase)
          min_phase = phase;
        if (phase < PHASE_MIN_NS - 0.0005)
          fail($sformatf("l2_clk %s phase of %.3f ns", l2_clk ? "low" : "high", phase));
      end
    end
    if (l2_clk === 1'b1) begin
      l2_rises++;
      if (l2_last_rise >= 0.0) begin
        l2_period = now - l2_last_rise;
        if (l2_period > l2_target_period - 0.01 && l2_period < l2_target_period + 0.01)
          l2_target_run++;
        else
          l2_target_run = 0;
      end
      l2_last_rise = now;
    end

    // Before the resets end a four-state start may leave l2_clk unknown, and a phase next to an unknown
    // stretch has no defined length.
    if (phase_unknown_allowed && ($isunknown(l2_clk) || $isunknown(l2_previous)))
      l2_last_change = -1.0;
    else
      l2_last_change = now;
    l2_previous = l2_clk;
  end

  task automatic phase_check_on();
    l2_last_change = -1.0;
    phase_unknown_allowed = 1'b0;
    phase_check = 1'b1;
  endtask

  // The core clock must settle on the expected leg within a few cycles of each
  task automatic wait_core_period(real period, string what);
    real start;
    start = $realtime;
    l2_target_period = period;
    l2_target_run = 0;
    while (l2_target_run < 3) begin
      @(posedge ref_clk);
      if ($realtime - start > SWITCH_TIMEOUT_NS) begin
        fail($sformatf("%s: l2_clk did not settle at %.3f ns (last period %.3f ns)", what, period, l2_period));
        return;
      end
    end
  endtask

  task automatic expect_core_period(real period, int cycles, string what);
    l2_target_period = period;
    l2_target_run = 0;
    repeat (cycles) @(posedge ref_clk);
    if (l2_target_run < 2)
      fail($sformatf("%s: l2_clk period %.3f ns, expected %.3f ns", what, l2_period, period));
  endtask

  // Leg of each l2_clk rise, from the clock that rose with it. A handover must leave out at least one
  // period of the old clock, since the old leg stops low before the new one starts.
  typedef enum int {LEG_NONE, LEG_REF, LEG_PLL} leg_t;
  localparam real LEG_MATCH_NS = 0.05;
  bit leg_check;
  leg_t leg_now;
  int leg_handovers;
  real leg_last_rise;
  real pll_rise_time = -1.0;
  real ref_rise_time = -1.0;

  always @(posedge pll_clk)
    pll_rise_time = $realtime;

  always @(posedge ref_clk)
    ref_rise_time = $realtime;

  always @(posedge l2_clk) begin
    real now;
    bit from_pll;
    bit from_ref;
    leg_t leg;
    now = $realtime;
    if (leg_check) begin
      // let the source's own edge be recorded first
      #(0.001);
      from_pll = now - pll_rise_time < LEG_MATCH_NS;
      from_ref = now - ref_rise_time < LEG_MATCH_NS;
      leg = from_pll ? LEG_PLL : LEG_REF;
      if (!from_pll && !from_ref)
        fail("l2_clk rose with neither pll_clk nor ref_clk");
      else if (from_pll != from_ref) begin
        if (leg_now != LEG_NONE && leg != leg_now) begin
          leg_handovers++;
          if (now - leg_last_rise < (leg_now == LEG_REF ? REF_PERIOD_NS : pll_period) - LEG_MATCH_NS)
            fail($sformatf("l2_clk moved to %s %.3f ns after the last rise from the other clock",
                           leg == LEG_PLL ? "pll_clk" : "ref_clk", now - leg_last_rise));
        end
        leg_now = leg;
        leg_last_rise = now;
      end
    end
  end

  task automatic leg_check_on();
    leg_now = LEG_NONE;
    leg_check = 1'b1;
  endtask

  // scan_out is held at 0 outside test mode
  bit scan_check;
  always @(posedge ref_clk or negedge ref_clk)
    if (scan_check && test_mode === 1'b0 && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h while test_mode is 0", scan_out));

  // ---------------------------------------------------------------------
  // Bank ports

  request_t directed [BANKS][$];
  expected_t expected [BANKS][$];
  bit bank_check [BANKS];
  bit bank_hold [BANKS];
  bit random_traffic [BANKS];
  int density = 100;
  int write_percent = 50;
  int hot_base [BANKS];
  int last_row [BANKS];
  int fixed_row [BANKS];
  int flagged_corrected;
  int flagged_uncorrectable;
  int accepts [BANKS];
  ready_mode_t ready_mode [BANKS];
  int ready_deadline [BANKS];
  int ready_earliest [BANKS];
  bit ready_fallen [BANKS];
  bit bist_pending [BANKS];
  int last_accept_edge [BANKS];
  int last_read_edge [BANKS];
  int ready_fall_edge [BANKS];
  int taken_edge [BANKS];
  int release_cycles;
  int releases_checked;
  int pace [BANKS];
  bit reset_lockstep;
  bit reset_after_shift;
  int reset_event_edge;
  int ready_fall_max;
  int ready_rise_max;
  int l2_edge;
  int max_latency;
  int reads_answered;
  bit window_open;
  int window_accepts;
  int window_edges;
  real window_start;
  real window_end;
  event l2_tick;

  function automatic request_t random_request(int b);
    request_t request;
    int choice;
    int row;
    if (fixed_row[b] >= 0) begin
      request.write = 1'b0;
      request.row = 9'(fixed_row[b]);
      request.data = '0;
      return request;
    end
    choice = $urandom_range(99);
    if (choice < 25)
      row = last_row[b];
    else if (choice < 85)
      row = hot_base[b] + $urandom_range(15);
    else
      row = $urandom_range(ROWS - 1);
    row = row % ROWS;
    request.row = 9'(row);
    request.write = ($urandom_range(99) < write_percent) || !model.bank[b].known[row];
    for (int i = 0; i < 8; i++)
      request.data[32*i +: 32] = $urandom;
    return request;
  endfunction

  task automatic present(int b, request_t request);
    req_valid[b] <= 1'b1;
    req_row[b] <= request.row;
    req_write[b] <= request.write;
    req_data[b] <= request.data;
  endtask

  // Idle cycles carry junk so that a bank which ignores valid shows it
  task automatic present_idle(int b);
    request_t junk;
    junk = random_request(b);
    req_valid[b] <= 1'b0;
    req_row[b] <= 9'($urandom);
    req_write[b] <= $urandom_range(1);
    req_data[b] <= junk.data;
  endtask

  function automatic void accept(int b);
    expected_t entry;
    if (req_write[b]) begin
      model.mission_write(b, int'(req_row[b]), req_data[b]);
    end else begin
      entry.accept_edge = l2_edge;
      entry.row = int'(req_row[b]);
      entry.known = model.mission_read(b, int'(req_row[b]), entry.response);
      entry.late_reported = 1'b0;
      expected[b].push_back(entry);
      last_read_edge[b] = l2_edge;
    end
    last_accept_edge[b] = l2_edge;
    accepts[b]++;
    last_row[b] = int'(req_row[b]);
    if (accepts[b] % 256 == 0)
      hot_base[b] = $urandom_range(ROWS - 1);
    if (window_open)
      window_accepts++;
  endfunction

  function automatic void check_response(int b);
    expected_t head;
    int latency;
    if ($isunknown(rsp_valid[b])) begin
      fail($sformatf("bank %0d: rsp_valid unknown", b));
      return;
    end
    if (rsp_valid[b]) begin
      if (expected[b].size() == 0) begin
        fail($sformatf("bank %0d: rsp_valid with no read outstanding", b));
        return;
      end
      head = expected[b].pop_front();
      latency = l2_edge - head.accept_edge - 1;
      reads_answered++;
      if (head.known && head.response.uncorrectable != 0)
        flagged_uncorrectable++;
      else if (head.known && head.response.corrected != 0)
        flagged_corrected++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != READ_LATENCY)
        fail($sformatf("bank %0d: read of row %0d answered %0d cycles after acceptance", b, head.row, latency));
      if (head.known) begin
        if (rsp_data[b] !== head.response.data)
          fail($sformatf("bank %0d row %0d: rsp_data %h, expected %h", b, head.row, rsp_data[b], head.response.data));
        if (rsp_corrected[b] !== head.response.corrected || rsp_uncorrectable[b] !== head.response.uncorrectable)
          fail($sformatf("bank %0d row %0d: flags corrected %b uncorrectable %b, expected %b %b", b, head.row,
                         rsp_corrected[b], rsp_uncorrectable[b], head.response.corrected, head.response.uncorrectable));
      end
    end else if (expected[b].size() > 0) begin
      latency = l2_edge - expected[b][0].accept_edge - 1;
      if (latency >= READ_LATENCY && !expected[b][0].late_reported) begin
        fail($sformatf("bank %0d: no response %0d cycles after the read of row %0d", b, READ_LATENCY, expected[b][0].row));
        expected[b][0].late_reported = 1'b1;
      end
      if (latency > READ_LATENCY_LIMIT) begin
        fail($sformatf("bank %0d: read of row %0d never answered", b, expected[b][0].row));
        void'(expected[b].pop_front());
      end
    end
  endfunction

  task automatic check_ready(int b);
    logic ready;
    ready = req_ready[b];
    if (ready_mode[b] == READY_FREE)
      return;
    if ($isunknown(ready)) begin
      fail($sformatf("bank %0d: req_ready unknown", b));
      return;
    end
    case (ready_mode[b])
      READY_HIGH:
        if (!ready)
          fail($sformatf("bank %0d: req_ready low outside reset and BIST", b));
      READY_LOW:
        if (ready)
          fail($sformatf("bank %0d: req_ready high in reset", b));
      READY_FALL:
        if (!ready) begin
          ready_mode[b] = READY_LOW;
          if (l2_edge - reset_event_edge - 1 > ready_fall_max)
            ready_fall_max = l2_edge - reset_event_edge - 1;
        end
        else if (l2_edge > ready_deadline[b]) begin
          fail($sformatf("bank %0d: req_ready did not fall in reset", b));
          ready_mode[b] = READY_LOW;
        end
      READY_RISE:
        if (ready) begin
          ready_mode[b] = READY_HIGH;
          if (l2_edge - reset_event_edge - 1 > ready_rise_max)
            ready_rise_max = l2_edge - reset_event_edge - 1;
        end
        else if (l2_edge > ready_deadline[b]) begin
          fail($sformatf("bank %0d: req_ready not high %0d cycles after reset", b, CORE_READY_CYCLES));
          ready_mode[b] = READY_HIGH;
        end
      READY_BIST:
        if (!ready_fallen[b]) begin
          if (!ready) begin
            ready_fallen[b] = 1'b1;
            ready_fall_edge[b] = l2_edge - 1;
            taken_edge[b] = l2_bank_model::take_edge(l2_edge - 1, last_accept_edge[b], last_read_edge[b]);
            if (bist_pending[b]) begin
              model.run_bank_program(b);
              bist_pending[b] = 1'b0;
            end
          end else if (l2_edge > ready_deadline[b]) begin
            fail($sformatf("bank %0d: BIST did not take the bank", b));
            ready_fallen[b] = 1'b1;
          end
        end else if (ready) begin
          if (l2_edge < ready_earliest[b])
            fail($sformatf("bank %0d: req_ready rose %0d cycles before the program could end", b,
                           ready_earliest[b] - l2_edge));
          check_release(b);
          ready_mode[b] = READY_HIGH;
        end
      default: ;
    endcase
  endtask

  // In mission use req_ready moves only at a rising edge of l2_clk
  for (genvar b = 0; b < BANKS; b++) begin : g_ready_edge
    always @(req_ready[b])
      if (bank_check[b] && ready_mode[b] != READY_FREE && test_mode === 1'b0 && l2_clk !== 1'b1)
        fail($sformatf("bank %0d: req_ready changed to %b away from a rising edge of l2_clk", b, req_ready[b]));
  end

  // All banks leave and enter a core reset on the same edge
  function automatic void check_lockstep();
    if (!reset_lockstep)
      return;
    for (int b = 1; b < BANKS; b++)
      if (req_ready[b] !== req_ready[0]) begin
        fail($sformatf("req_ready differs between banks in a core reset: %b%b%b%b",
                       req_ready[3], req_ready[2], req_ready[1], req_ready[0]));
        reset_lockstep = 1'b0;
        return;
      end
    if (ready_mode[0] == READY_HIGH && ready_mode[1] == READY_HIGH && ready_mode[2] == READY_HIGH &&
        ready_mode[3] == READY_HIGH)
      reset_lockstep = 1'b0;
  endfunction

  // A core reset begun on leaving test mode, where req_ready starts from chain data
  function automatic void check_reset_after_shift();
    if (!reset_after_shift || l2_edge <= reset_event_edge + CORE_READY_FALL_CYCLES)
      return;
    for (int b = 0; b < BANKS; b++)
      if (req_ready[b] !== 1'b0) begin
        fail($sformatf("bank %0d: req_ready %b %0d cycles into a core reset after test mode", b, req_ready[b],
                       l2_edge - reset_event_edge - 1));
        reset_after_shift = 1'b0;
        return;
      end
  endfunction

  task automatic drive_bank(int b);
    bit taken;
    taken = 1'b0;
    if (bank_hold[b])
      return;
    if (bank_check[b] && req_valid[b] === 1'b1) begin
      if ($isunknown(req_ready[b]))
        fail($sformatf("bank %0d: req_ready unknown with a request", b));
      else if (req_ready[b]) begin
        taken = 1'b1;
        accept(b);
      end
    end
    if (req_valid[b] !== 1'b1 || taken) begin
      if (!bank_check[b])
        present_idle(b);
      else if (directed[b].size() > 0)
        present(b, directed[b].pop_front());
      else if (random_traffic[b] && (pace[b] > 0 ? l2_edge % pace[b] == 0 : $urandom_range(99) < density))
        present(b, random_request(b));
      else
        present_idle(b);
    end
  endtask

  // Bank outputs are sampled as they stood before this edge, so an output that moved at edge n is seen at n + 1
  always @(posedge l2_clk) begin
    l2_edge++;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_check[b]) begin
        check_response(b);
        check_ready(b);
      end
    end
    check_lockstep();
    check_reset_after_shift();
    for (int b = 0; b < BANKS; b++)
      drive_bank(b);
    if (window_open) begin
      window_edges++;
      window_end = $realtime;
    end
    -> l2_tick;
  end

  task automatic wait_l2(int cycles);
    repeat (cycles) @(l2_tick);
  endtask

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  task automatic bank_write(int b, int row, logic [255:0] data);
    request_t request;
    request.write = 1'b1;
    request.row = 9'(row);
    request.data = data;
    directed[b].push_back(request);
  endtask

  task automatic bank_read(int b, int row);
    request_t request;
    request.write = 1'b0;
    request.row = 9'(row);
    request.data = random_data();
    directed[b].push_back(request);
  endtask

  function automatic bit bank_idle(int b);
    return directed[b].size() == 0 && req_valid[b] !== 1'b1 && expected[b].size() == 0;
  endfunction

  // Stop random traffic and wait for every request to be accepted and answered
  task automatic quiesce();
    real start;
    for (int b = 0; b < BANKS; b++)
      random_traffic[b] = 1'b0;
    start = $realtime;
    while (!(bank_idle(0) && bank_idle(1) && bank_idle(2) && bank_idle(3))) begin
      @(posedge ref_clk);
      if ($realtime - start > 200_000.0) begin
        fail("bank traffic did not drain");
        return;
      end
    end
    wait_l2(2);
  endtask

  task automatic traffic(bit on, int bank_density = 100, int writes = 50);
    density = bank_density;
    write_percent = writes;
    for (int b = 0; b < BANKS; b++)
      random_traffic[b] = on;
  endtask

  // ---------------------------------------------------------------------
  // Register ring

  bit ring_in_first;
  bit ring_in_last;
  bit ring_in_forward;
  forward_t forward_queue [$];
  response_t responses [$];
  int ring_edge;
  int ring_since_release;
  bit ring_check;
  bit ring_pending;
  bit ring_deadline_reported;
  int ring_last_edge;
  real ring_first_time;
  real ring_last_time;
  real ring_reset_fall_time;
  int ring_rx_count;
  logic [1:0] ring_rx_status;
  logic [31:0] ring_rx_data;
  int ring_rx_header_edge;
  real ring_rx_header_time;
  int ring_reset_count;
  int ring_gap;
  int ring_packets;
  event ring_tick;
  event ring_packet_begins;
  event ring_packet_ends;

  logic [31:0] alternative [logic [9:0]];
  real core_fall_times [$];
  real core_rise_times [$];

  task automatic ring_output_sample();
    forward_t entry;
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not 0 in ring reset");
      forward_queue.delete();
      ring_pending = 1'b0;
      ring_rx_count = 0;
      return;
    end
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (forward_queue.size() > 0 && forward_queue[0].due <= ring_edge) begin
      entry = forward_queue.pop_front();
      if (ring_rx_count != 0)
        fail("forwarded byte inside a response");
      if (ring_out_valid !== 1'b1 || ring_out_data !== entry.data)
        fail($sformatf("forwarded byte %h missing (ring_out_valid %b data %h)", entry.data, ring_out_valid,
                       ring_out_data));
      return;
    end
    if (ring_rx_count > 0) begin
      if (ring_out_valid !== 1'b1) begin
        fail("response bytes not on consecutive cycles");
        ring_rx_count = 0;
        return;
      end
      ring_rx_data[8*(ring_rx_count-1) +: 8] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 5) begin
        responses.push_back('{ring_rx_status, ring_rx_data, ring_rx_header_edge, ring_rx_header_time});
        ring_rx_count = 0;
      end
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (!ring_pending) begin
        fail($sformatf("unexpected byte %h on ring_out", ring_out_data));
        return;
      end
      if ({ring_out_data[7:2], 2'b00} !== l2_tile_model::response_header(2'b00))
        fail($sformatf("response header %h", ring_out_data));
      if (ring_edge - ring_last_edge > RING_RESPONSE_CYCLES + 1)
        fail($sformatf("response began %0d ring_clk cycles after the request", ring_edge - ring_last_edge - 1));
      ring_rx_status = ring_out_data[1:0];
      ring_rx_count = 1;
      ring_rx_header_edge = ring_edge;
      ring_rx_header_time = $realtime;
      ring_pending = 1'b0;
    end else if (ring_pending && !ring_deadline_reported &&
                 ring_edge - ring_last_edge > RING_RESPONSE_CYCLES + 1) begin
      fail($sformatf("no response %0d ring_clk cycles after the request", RING_RESPONSE_CYCLES));
      ring_deadline_reported = 1'b1;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n !== 1'b1)
      ring_since_release = 0;
    else
      ring_since_release++;
    if (ring_check) begin
      if (ring_rst_n === 1'b1 && ring_in_valid === 1'b1) begin
        if (ring_since_release < RING_FIRST_EDGE_AFTER_RESET)
          fail("testbench presented a ring byte too early after ring reset");
        // The next node takes a forwarded byte at the second edge after this one took it
        if (ring_in_forward)
          forward_queue.push_back('{ring_edge + RING_FORWARD_CYCLES, ring_in_data});
        if (ring_in_first)
          ring_first_time = $realtime;
        if (ring_in_last) begin
          ring_pending = 1'b1;
          ring_last_edge = ring_edge;
          ring_last_time = $realtime;
          ring_deadline_reported = 1'b0;
        end
      end
      ring_output_sample();
    end
    -> ring_tick;
  end

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic ring_idle_drive();
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'($urandom);
    ring_in_first <= 1'b0;
    ring_in_last <= 1'b0;
    ring_in_forward <= 1'b0;
  endtask

  task automatic ring_send(input logic [7:0] bytes [$], input bit forward, input int max_gap, output bit sent);
    int start_resets;
    start_resets = ring_reset_count;
    sent = 1'b0;
    for (int i = 0; i < bytes.size(); i++) begin
      if (max_gap > 0 && i > 0) begin
        repeat ($urandom_range(max_gap)) begin
          @(ring_tick);
          ring_idle_drive();
        end
      end
      @(ring_tick);
      if (i == 0) begin
        while (ring_rst_n !== 1'b1 || ring_since_release < RING_FIRST_EDGE_AFTER_RESET - 1) begin
          ring_idle_drive();
          @(ring_tick);
        end
        start_resets = ring_reset_count;
        -> ring_packet_begins;
      end
      if (ring_reset_count != start_resets) begin
        ring_idle_drive();
        return;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
      ring_in_first <= (i == 0) && !forward;
      ring_in_last <= (i == bytes.size() - 1) && !forward;
      ring_in_forward <= forward;
      if (i == bytes.size() - 1)
        -> ring_packet_ends;
    end
    @(ring_tick);
    ring_idle_drive();
    sent = (ring_reset_count == start_resets);
  endtask

  // One transaction: the request, then its single response
  task automatic ring_transact(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
                               output bit answered, output response_t response, output real first_time);
    logic [7:0] bytes [$];
    bit sent;
    int start_resets;
    int waited;
    answered = 1'b0;
    if (responses.size() != 0) begin
      fail($sformatf("%0d responses that no request asked for", responses.size()));
      responses.delete();
    end
    l2_tile_model::request_bytes(kind, address, data, bytes);
    ring_send(bytes, 1'b0, ring_gap, sent);
    first_time = ring_first_time;
    ring_packets++;
    if (!sent)
      return;
    start_resets = ring_reset_count;
    waited = 0;
    while (responses.size() == 0) begin
      @(ring_tick);
      waited++;
      if (ring_reset_count != start_resets)
        return;
      if (waited > 4 * RING_RESPONSE_CYCLES + 200) begin
        fail($sformatf("ring transaction to %h never answered", address));
        return;
      end
    end
    response = responses.pop_front();
    answered = 1'b1;
  endtask

  // How a core reset bears on a packet: 0 none, 1 answered RESET, 2 OK or RESET
  function automatic int core_reset_window(real first_time, real last_time, real end_time);
    int result;
    real margin;
    real serve;
    result = 0;
    margin = RESET_MARGIN_RING_CYCLES * RING_PERIOD_NS;
    for (int i = 0; i < core_fall_times.size(); i++) begin
      serve = core_rise_times[i] + RING_SERVE_AFTER_CORE_RESET * RING_PERIOD_NS;
      if (core_fall_times[i] + margin <= first_time && last_time + margin <= core_rise_times[i])
        return 1;
      if (core_fall_times[i] <= end_time && first_time < serve)
        result = 2;
    end
    return result;
  endfunction

  function automatic bit status_allowed(logic [1:0] status, logic [9:0] address, int window);
    logic [1:0] normal;
    logic [1:0] in_reset;
    normal = model.response_status(address, 1'b0);
    in_reset = model.response_status(address, 1'b1);
    if (window == 1)
      return status == in_reset;
    if (window == 2)
      return status == normal || status == in_reset;
    return status == normal;
  endfunction

  task automatic ring_access_body(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
                                  output bit answered, output logic [1:0] status, output logic [31:0] value);
    response_t response;
    register_read_t expect_read;
    register_read_t before_read;
    real first_time;
    real last_time;
    int window;
    bit ring_side;
    before_read = model.read_register(address);
    ring_transact(kind, address, data, answered, response, first_time);
    status = 2'bxx;
    value = 'x;
    ring_side = model.is_ring_side(address);
    if (!answered) begin
      if (kind == KIND_WRITE && !ring_side)
        alternative[address] = data;
      return;
    end
    status = response.status;
    value = response.data;
    last_time = response.header_time;
    window = core_reset_window(first_time, first_time + l2_tile_model::packet_length(kind) * RING_PERIOD_NS,
                               response.header_time + 5 * RING_PERIOD_NS);
    expect_read = model.read_register(address);
    if (!status_allowed(status, address, window)) begin
      fail($sformatf("%s of %h answered with status %0d (core reset case %0d)",
                     kind == KIND_WRITE ? "write" : "read", address, status, window));
      return;
    end
    if (status == STATUS_NOREG) begin
      if (kind == KIND_READ && value !== 32'h0)
        fail($sformatf("NOREG read of %h returned %h", address, value));
      if (kind == KIND_WRITE && value !== 32'h0 && value !== data)
        fail($sformatf("NOREG write of %h returned %h", address, value));
      return;
    end
    if (status != STATUS_OK)
      return;
    if (kind == KIND_WRITE) begin
      if (value !== data)
        fail($sformatf("write of %h returned %h, not its data %h", address, value, data));
      if (window == 2 && !ring_side) begin
        if (core_rst_n === 1'b1)
          alternative[address] = data;
      end else begin
        model.write_register(address, data);
        if (alternative.exists(address))
          alternative.delete(address);
      end
      return;
    end
    if (alternative.exists(address)) begin
      if (value !== expect_read.value && value !== (alternative[address] & register_mask(address)))
        fail($sformatf("read of %h returned %h, expected %h or %h", address, value, expect_read.value,
                       alternative[address] & register_mask(address)));
      else if (value !== expect_read.value)
        model.write_register(address, alternative[address]);
      alternative.delete(address);
      return;
    end
    // Served either before the core reset took it or after
    if (window == 2 && !ring_side) begin
      if (!read_matches(value, expect_read) && !read_matches(value, before_read))
        fail($sformatf("read of %h in a core reset returned %h, expected %h or %h", address, value,
                       before_read.value, expect_read.value));
      return;
    end
    if (model.program_open(address)) begin
      if (!model.program_read_ok(address, value))
        fail($sformatf("read of %h returned %h while a program ran", address, value));
      return;
    end
    if ((value & ~expect_read.unknown) !== (expect_read.value & ~expect_read.unknown))
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, value, expect_read.value,
                     ~expect_read.unknown));
  endtask

  function automatic bit read_matches(logic [31:0] value, register_read_t expected);
    return (value & ~expected.unknown) === (expected.value & ~expected.unknown);
  endfunction

  // Every transaction runs through one process, so that its checks are built once
  logic [1:0] call_kind;
  logic [9:0] call_address;
  logic [31:0] call_data;
  bit call_answered;
  logic [1:0] call_status;
  logic [31:0] call_value;
  int call_requested;
  int call_served;

  initial begin
    forever begin
      wait (call_requested != call_served);
      ring_access_body(call_kind, call_address, call_data, call_answered, call_status, call_value);
      call_served = call_requested;
    end
  end

  task automatic ring_access(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
                             output bit answered, output logic [1:0] status, output logic [31:0] value);
    wait (call_requested == call_served);
    call_kind = kind;
    call_address = address;
    call_data = data;
    call_requested++;
    wait (call_requested == call_served);
    answered = call_answered;
    status = call_status;
    value = call_value;
  endtask

  function automatic logic [31:0] register_mask(logic [9:0] address);
    if (address >= REG_ELEMENT && address < REG_ELEMENT + MAX_ELEMENTS)
      return ELEMENT_MASK;
    if (address == REG_BIST_LENGTH)
      return BIST_LENGTH_MASK;
    if (address == REG_RATE)
      return RATE_MASK;
    if (address == REG_CAPTURE)
      return CAPTURE_MASK;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic ring_read(input logic [9:0] address, output logic [31:0] value);
    bit answered;
    logic [1:0] status;
    ring_access(KIND_READ, address, 32'h0, answered, status, value);
  endtask

  task automatic ring_check_read(input logic [9:0] address);
    logic [31:0] value;
    ring_read(address, value);
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    bit answered;
    logic [1:0] status;
    logic [31:0] value;
    ring_access(KIND_WRITE, address, data, answered, status, value);
  endtask

  // A packet for another node, or one that no node takes, passes through unchanged
  task automatic ring_forward(logic [7:0] header, int max_gap);
    logic [7:0] bytes [$];
    bit sent;
    if (l2_tile_model::takes_packet(header))
      fail($sformatf("testbench forwards a packet the tile takes: %h", header));
    bytes.push_back(header);
    for (int i = 1; i < l2_tile_model::packet_length(header[3:2]); i++)
      bytes.push_back(8'($urandom));
    ring_send(bytes, 1'b1, max_gap, sent);
    wait_ring(RING_FORWARD_CYCLES + 3);
    if (forward_queue.size() != 0)
      fail("forwarded bytes still owed");
  endtask

  // ---------------------------------------------------------------------
  // Resets

  bit bist_active;
  logic [3:0] bist_selected;

  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    core_fall_times.push_back($realtime);
    core_rise_times.push_back(1.0e12);
    reset_lockstep = !bist_active;
    reset_event_edge = l2_edge;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_check[b]) begin
        ready_mode[b] = READY_FALL;
        ready_deadline[b] = l2_edge + CORE_READY_FALL_CYCLES;
      end
    end
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    core_rise_times[core_rise_times.size() - 1] = $realtime;
    reset_event_edge = l2_edge;
    model.core_reset();
    alternative.delete();
    bist_active = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bist_pending[b] = 1'b0;
      if (bank_check[b]) begin
        ready_mode[b] = READY_RISE;
        ready_deadline[b] = l2_edge + CORE_READY_CYCLES;
      end
    end
  endtask

  // Keep asynchronous edges of the ring reset away from ring_clk edges
  task automatic avoid_ring_edge();
    real phase;
    phase = $realtime - ring_offset;
    phase = phase - RING_PERIOD_NS * $floor(phase / RING_PERIOD_NS);
    if (phase < 1.0 || phase > RING_PERIOD_NS - 1.0 ||
        (phase > RING_PERIOD_NS / 2.0 - 1.0 && phase < RING_PERIOD_NS / 2.0 + 1.0))
      #(2.5);
  endtask

  task automatic ring_reset_begin();
    avoid_ring_edge();
    ring_rst_n = 1'b0;
    ring_reset_fall_time = $realtime;
    ring_reset_count++;
    model.ring_reset(test_mode === 1'b1);
  endtask

  task automatic ring_reset_end();
    avoid_ring_edge();
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(real length);
    core_reset_begin();
    #(length);
    core_reset_end();
  endtask

  task automatic ring_reset_pulse(real length);
    ring_reset_begin();
    #(length);
    ring_reset_end();
  endtask

  task automatic wait_ready();
    real start;
    start = $realtime;
    while (!(ready_mode[0] == READY_HIGH && ready_mode[1] == READY_HIGH && ready_mode[2] == READY_HIGH &&
             ready_mode[3] == READY_HIGH)) begin
      @(posedge ref_clk);
      if ($realtime - start > 20_000.0) begin
        fail("banks not ready after reset");
        return;
      end
    end
  endtask

  // Wait until the ring serves the core normally again
  task automatic wait_core_served();
    wait_ring(RING_SERVE_AFTER_CORE_RESET + 1);
    wait_ready();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int b = 0; b < BANKS; b++) begin
      req_valid[b] = 1'b0;
      req_row[b] = '0;
      req_write[b] = 1'b0;
      req_data[b] = '0;
      ready_mode[b] = READY_FREE;
      bank_check[b] = 1'b0;
      random_traffic[b] = 1'b0;
      fixed_row[b] = -1;
      hot_base[b] = $urandom_range(ROWS - 1);
    end
    // both resets together at their minimum length
    #(RESET_MIN_NS);
    ring_reset_end();
    scan_check = 1'b1;
    ring_check = 1'b1;
    for (int b = 0; b < BANKS; b++)
      bank_check[b] = 1'b1;
    core_fall_times.push_back(0.0);
    core_rise_times.push_back(1.0e12);
    core_reset_end();
    reset_lockstep = 1'b1;
    wait_l2(2);
    phase_check_on();
    wait_core_served();
  endtask

  // ---------------------------------------------------------------------
  // Rate and clocks

  task automatic set_rate(bit pll);
    ring_write(REG_RATE, {31'b0, pll});
    wait_core_period(pll && pll_run ? pll_period : REF_PERIOD_NS, pll ? "switch to pll_clk" : "switch to ref_clk");
  endtask

  task automatic stop_pll(logic level);
    pll_hold_level = level;
    pll_run = 1'b0;
    wait (pll_clk === level);
  endtask

  task automatic start_pll();
    pll_run = 1'b1;
  endtask

  real pll_last_edge;
  real forced_switch_max;

  always @(posedge pll_clk or negedge pll_clk)
    pll_last_edge = $realtime;

  // A stopped PLL hands the core to ref_clk no sooner than 4 ref_clk cycles and no later than the forced switch
  task automatic check_forced_switch(logic level, string what);
    real stopped;
    real delay;
    stop_pll(level);
    #(0.5);
    stopped = pll_last_edge;
    fork
      @(posedge l2_clk);
      #(2.0 * PLL_IDLE_SWITCH_NS);
    join_any
    disable fork;
    delay = $realtime - stopped;
    if (delay > PLL_IDLE_SWITCH_NS || delay < (PLL_IDLE_REF_CYCLES - 1) * REF_PERIOD_NS || ref_clk !== 1'b1)
      fail($sformatf("%s: first l2_clk edge %.3f ns after the last pll_clk edge", what, delay));
    if (delay > forced_switch_max)
      forced_switch_max = delay;
    wait_core_period(REF_PERIOD_NS, what);
  endtask

  // A pause of the PLL well under the detector's window leaves the core on pll_clk
  task automatic check_short_pll_gap(logic level);
    real restarted;
    stop_pll(level);
    #(PLL_SHORT_GAP_NS);
    restarted = $realtime;
    start_pll();
    fork
      @(posedge l2_clk);
      #(4.0 * pll_period);
    join_any
    disable fork;
    if ($realtime - restarted > pll_period + 0.01 || pll_clk !== 1'b1)
      fail($sformatf("a %.0f ns pause of pll_clk moved the core clock", PLL_SHORT_GAP_NS));
    expect_core_period(pll_period, 4, "after a short pause of pll_clk");
  endtask

`ifdef RATE_MUX_PROBES
  // PLL leg allow pin
  // The pin is held by a case value in timing, so its two rules are checked here on the RTL. It may rise
  // only while the leg's enable is low, and fall only after pll_clk has held one level across
  // PLL_IDLE_REF_CYCLES rising edges of ref_clk. The detector registers have no reset, so the checks that
  // depend on a register start only after pll_clk has cleared it, because a stale or random power-up
  // state can drop the pin at the first ref_clk edge.
  wire gate_allow = dut.u_rate_mux.u_pll_gate.allow;
  wire gate_enable = dut.u_rate_mux.u_pll_gate.enable;
  wire [3:0] detector_high = dut.u_rate_mux.high_seen;
  wire [3:0] detector_low = dut.u_rate_mux.low_seen;

  real high_cleared = -1.0;
  real low_cleared = -1.0;
  real ref_rises [$];
  int rises_at_level;
  int pll_holds;
  logic allow_previous = 1'bx;
  int allow_rises_checked;
  int allow_falls_checked;
  int allow_rises_unarmed;
  int allow_falls_unarmed;

  // First clear of each register
  always @(detector_high)
    if (detector_high === 4'b0000 && high_cleared < 0.0)
      high_cleared = $realtime;

  always @(detector_low)
    if (detector_low === 4'b0000 && low_cleared < 0.0)
      low_cleared = $realtime;

  // ref_clk rises since the last pll_clk edge
  always @(posedge ref_clk) begin
    ref_rises.push_back($realtime);
    if (ref_rises.size() > PLL_IDLE_REF_CYCLES)
      void'(ref_rises.pop_front());
    rises_at_level++;
    if (rises_at_level == PLL_IDLE_REF_CYCLES)
      pll_holds++;
  end

  always @(posedge pll_clk or negedge pll_clk)
    rises_at_level = 0;

  // A ref_clk rise in the same time step as the last pll_clk edge counts, since the simulator may take
  // either first. A restart edge close to the 4th ref_clk rise of a low stop can cut the pin in silicon,
  // through the delays of the flag and of the clear. With no delays the pin falls at that rise and clears
  // the enable at once, or a restart in the same time step clears the register before it can flag, so
  // the race needs no exclusion here.
  function automatic int ref_rises_since_pll_edge();
    int count = 0;
    foreach (ref_rises[i])
      if (ref_rises[i] >= pll_last_edge)
        count++;
    return count;
  endfunction

  // A fall comes from the register that pll_clk's present level fills. A rise can also come from a stale
  // register that shifts its last 1 out, so the rise check waits for both registers to be cleared.
  always @(gate_allow) begin
    real cleared;
    int rises;
    if (gate_allow === 1'b1) begin
      cleared = high_cleared > low_cleared ? high_cleared : low_cleared;
      if (high_cleared < 0.0 || low_cleared < 0.0 || cleared >= $realtime) begin
        allow_rises_unarmed++;
      end else begin
        allow_rises_checked++;
        assert (gate_enable === 1'b0)
        else fail($sformatf("allow pin rose with the PLL leg enable at %b", gate_enable));
      end
    end else if (allow_previous === 1'b1) begin
      cleared = pll_clk === 1'b1 ? high_cleared : low_cleared;
      if (cleared < 0.0 || cleared >= $realtime) begin
        allow_falls_unarmed++;
      end else begin
        allow_falls_checked++;
        rises = ref_rises_since_pll_edge();
        assert (rises >= PLL_IDLE_REF_CYCLES)
        else fail($sformatf("allow pin fell after %0d ref_clk rises at one pll_clk level, the last edge at %.3f ns",
                            rises, pll_last_edge));
      end
    end
    allow_previous = gate_allow;
  end

  // Run summary
  function automatic string cleared_time(real cleared);
    return cleared < 0.0 ? "never" : $sformatf("%.3f ns", cleared);
  endfunction

  function automatic void allow_pin_summary();
    $display("allow pin: %0d rises and %0d falls checked, %0d rises and %0d falls before the detector was cleared",
             allow_rises_checked, allow_falls_checked, allow_rises_unarmed, allow_falls_unarmed);
    $display("allow pin checks armed for high_seen at %s and for low_seen at %s, %0d stops of pll_clk seen",
             cleared_time(high_cleared), cleared_time(low_cleared), pll_holds);
    if (pll_holds > 0 && (allow_rises_checked == 0 || allow_falls_checked == 0))
      fail($sformatf("allow pin: pll_clk held its level %0d times, but %0d rises and %0d falls were checked",
                     pll_holds, allow_rises_checked, allow_falls_checked));
  endfunction
`endif

  // ---------------------------------------------------------------------
  // BIST

  function automatic logic [12:0] march_element(bit down, int code, logic [1:0] ops [$]);
    logic [12:0] setting;
    setting = '0;
    setting[0] = down;
    setting[2:1] = 2'(code);
    setting[4:3] = 2'(ops.size() - 1);
    for (int i = 0; i < ops.size(); i++)
      setting[5 + 2*i +: 2] = ops[i];
    return setting;
  endfunction

  task automatic bist_program(logic [12:0] settings [$]);
    for (int i = 0; i < settings.size(); i++)
      ring_write(REG_ELEMENT + 10'(i), {19'b0, settings[i]});
    ring_write(REG_BIST_LENGTH, 32'(settings.size() - 1));
  endtask

  task automatic march_c_minus(int code);
    logic [12:0] elements [$];
    elements.push_back(march_element(1'b0, code, '{OP_W0}));
    elements.push_back(march_element(1'b0, code, '{OP_R0, OP_W1}));
    elements.push_back(march_element(1'b0, code, '{OP_R1, OP_W0}));
    elements.push_back(march_element(1'b1, code, '{OP_R0, OP_W1}));
    elements.push_back(march_element(1'b1, code, '{OP_R1, OP_W0}));
    elements.push_back(march_element(1'b0, code, '{OP_R0}));
    bist_program(elements);
  endtask

  // The program starts once the last selected bank is taken and has a fixed length from there
  function automatic void check_release(int b);
    int taken;
    taken = -1;
    for (int s = 0; s < BANKS; s++) begin
      if (bist_selected[s]) begin
        if (taken_edge[s] < 0)
          return;
        if (ready_fall_edge[s] != ready_fall_edge[b])
          fail($sformatf("bank %0d: req_ready fell at edge %0d for BIST, bank %0d at edge %0d", b,
                         ready_fall_edge[b], s, ready_fall_edge[s]));
        if (taken_edge[s] > taken)
          taken = taken_edge[s];
      end
    end
    if (l2_edge - 1 != taken + release_cycles)
      fail($sformatf("bank %0d: req_ready rose %0d cycles after the last selected bank was taken, expected %0d", b,
                     l2_edge - 1 - taken, release_cycles));
    releases_checked++;
  endfunction

  // The model runs a started program on each bank once that bank is taken
  task automatic bist_start(logic [3:0] banks);
    logic [31:0] status;
    int cycles;
    cycles = model.program_cycles();
    release_cycles = model.release_cycles();
    bist_active = 1'b1;
    bist_selected = banks;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b]) begin
        ready_mode[b] = READY_BIST;
        ready_fallen[b] = 1'b0;
        taken_edge[b] = -1;
        ready_deadline[b] = l2_edge + 1_000_000;
        ready_earliest[b] = l2_edge + cycles;
        bist_pending[b] = 1'b0;
      end
    end
    ring_write(REG_BIST_CTRL, {23'b0, 1'b1, 4'b0, banks});
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b]) begin
        ready_deadline[b] = l2_edge + BIST_TAKE_CYCLES;
        if (ready_fallen[b])
          model.run_bank_program(b);
        else
          bist_pending[b] = 1'b1;
      end
    end

    // A program lasts far longer than one ring read, so it must still be running
    ring_read(REG_BIST_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("BIST_STATUS busy and done read %b just after the start", status[1:0]));
  endtask

  task automatic bist_wait_end();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      ring_read(REG_BIST_STATUS, status);
      polls++;
      if (status[1:0] != 2'b01 && status[1:0] != 2'b10)
        fail($sformatf("BIST_STATUS busy and done read %b", status[1:0]));
      if (status[1] || polls > 2000)
        break;
      wait_ring(8);
    end
    if (!status[1]) begin
      fail("BIST program did not end");
      return;
    end
    model.end_program();
    bist_active = 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (bist_selected[b] && ready_mode[b] != READY_HIGH)
        fail($sformatf("bank %0d not released at the end of the program", b));
    ring_check_read(REG_BIST_STATUS);
  endtask

  task automatic bist_run(logic [3:0] banks);
    bist_start(banks);
    wait_l2(model.program_cycles());
    bist_wait_end();
  endtask

  task automatic check_bank_results(int b, bit with_bits);
    ring_check_read(bank_register(b, WIN_STATUS));
    ring_check_read(bank_register(b, WIN_MISR_LOW));
    ring_check_read(bank_register(b, WIN_MISR_HIGH));
    for (int e = 0; e < FAIL_LOG_DEPTH; e++) begin
      ring_check_read(bank_register(b, WIN_LOG + 7'(e * WIN_LOG_STRIDE)));
      if (with_bits)
        for (int k = 0; k < LOG_BIT_WORDS; k++)
          ring_check_read(bank_register(b, WIN_LOG + 7'(e * WIN_LOG_STRIDE + 1 + k)));
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    set_rate(1'b1);
    traffic(1'b1, 100, 50);
    wait_l2(300);
    window_accepts = 0;
    window_edges = 0;
    window_start = $realtime;
    window_open = 1'b1;
    wait_l2(WORKLOAD_WINDOW_CYCLES);
    window_open = 1'b0;
    quiesce();
    if (window_accepts != BANKS * window_edges)
      fail($sformatf("%0d requests accepted in %0d cycles of four banks", window_accepts, window_edges));
    $display("FIGURE tile_gbps %.3f", window_accepts * ROW_BYTES / (window_end - window_start));
    for (int b = 0; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_CORRECTED));
      ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
    end
  endtask

  function automatic logic [31:0] inject_word(int first, int second, bit double, int b, bit armed);
    logic [31:0] word;
    word = '0;
    word[8:0] = 9'(first);
    word[17:9] = 9'(second);
    word[18] = double;
    word[21:20] = 2'(b);
    word[INJECT_ARMED_BIT] = armed;
    return word;
  endfunction

  task automatic inject_and_check(int b, int first, int second, bit double, bit readback);
    int row;
    row = $urandom_range(ROWS - 1);
    ring_write(REG_INJECT, inject_word(first, second, double, b, 1'b1));
    if (readback)
      ring_check_read(REG_INJECT);
    if ($urandom_range(3) == 0)
      bank_write((b + 1) % BANKS, $urandom_range(ROWS - 1), random_data());
    bank_write(b, row, random_data());
    bank_read(b, row);
    bank_write(b, (row + 1) % ROWS, random_data());
    bank_read(b, (row + 1) % ROWS);
    bank_read(b, row);
    quiesce();
    if (readback)
      ring_check_read(REG_INJECT);
  endtask

  int saturation_start [BANKS];

  function automatic int data_bit_of(logic [7:0] column);
    for (int j = 0; j < 64; j++)
      if (data_column(j) == column)
        return j;
    return -1;
  endfunction

  // Two codeword positions of word w whose columns add up to an even syndrome of weight 2, 4 or 6
  function automatic void syndrome_pair(int w, logic [7:0] syndrome, output int first, output int second);
    logic [7:0] low;
    int k;
    k = 0;
    while (!syndrome[k])
      k++;
    if ($countones(syndrome) == 2) begin
      first = 256 + 8 * w + k;
      second = 256 + 8 * w + $clog2(int'(syndrome ^ 8'(1 << k)) + 1) - 1;
    end else if ($countones(syndrome) == 4) begin
      first = 256 + 8 * w + k;
      second = 64 * w + data_bit_of(syndrome ^ 8'(1 << k));
    end else begin
      low = '0;
      for (int i = 0; i < 8 && $countones(low) < 3; i++)
        low[i] = syndrome[i];
      first = 64 * w + data_bit_of(low);
      second = 64 * w + data_bit_of(syndrome ^ low);
    end
  endfunction

  // Every even syndrome of weight 2, 4 or 6 in every word of every bank, each from one double error
  task automatic double_error_sweep();
    int row [BANKS];
    int first;
    int second;
    for (int b = 0; b < BANKS; b++)
      row[b] = 0;
    for (int w = 0; w < WORDS; w++) begin
      for (int value = 1; value < 256; value++) begin
        if ($countones(8'(value)) % 2 == 0 && $countones(8'(value)) < 8) begin
          for (int b = 0; b < BANKS; b++) begin
            syndrome_pair(w, 8'(value), first, second);
            ring_write(REG_INJECT, inject_word(first, second, 1'b1, b, 1'b1));
            bank_write(b, row[b], random_data());
            row[b]++;
          end
        end
      end
    end
    quiesce();
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < row[b]; r++)
        bank_read(b, r);
    quiesce();
  endtask

  task automatic test_ecc();
    int pairs [$];
    set_rate(1'b1);
    traffic(1'b1, 100, 50);
    wait_l2(300);
    quiesce();

    // single errors at every codeword position
    for (int position = 0; position < CODEWORD_BITS; position++)
      inject_and_check(position % BANKS, position, 0, 1'b0, (position % 29) == 0);

    // double errors within a word, across words and on one position
    pairs = '{0, 1, 5, 63, 64, 127, 130, 191, 200, 255, 3, 258, 70, 265, 256, 257, 280, 287, 263, 264,
              0, 64, 10, 200, 63, 264, 256, 287, 100, 300 % CODEWORD_BITS, 77, 77, 271, 271, 128, 191,
              190, 281, 31, 257};
    for (int i = 0; i + 1 < pairs.size(); i += 2)
      inject_and_check((i / 2) % BANKS, pairs[i], pairs[i+1], 1'b1, i % 6 == 0);
    double_error_sweep();

    // writes accepted while the INJECT request is still arriving are not injected
    for (int i = 0; i < 4; i++) begin
      density = 100;
      write_percent = 100;
      random_traffic[i] = 1'b1;
      fork
        ring_write(REG_INJECT, inject_word(50 + i, 0, 1'b0, i, 1'b1));
        begin
          @(ring_packet_ends);
          random_traffic[i] = 1'b0;
        end
      join
      quiesce();
      bank_write(i, 500, random_data());
      bank_read(i, 500);
      bank_write(i, 501, random_data());
      bank_read(i, 501);
      quiesce();
    end

    // disarm and replace
    ring_write(REG_INJECT, inject_word(17, 0, 1'b0, 1, 1'b1));
    ring_write(REG_INJECT, inject_word(17, 0, 1'b0, 1, 1'b0));
    ring_check_read(REG_INJECT);
    bank_write(1, 9, random_data());
    bank_read(1, 9);
    ring_write(REG_INJECT, inject_word(40, 0, 1'b0, 1, 1'b1));
    ring_write(REG_INJECT, inject_word(41, 0, 1'b0, 2, 1'b1));
    bank_write(1, 10, random_data());
    bank_read(1, 10);
    bank_write(2, 10, random_data());
    bank_read(2, 10);
    quiesce();
    ring_check_read(REG_INJECT);

    // BIST writes are never injected
    ring_write(REG_INJECT, inject_word(5, 0, 1'b0, 0, 1'b1));
    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W0})});
    bist_run(4'b0001);
    ring_check_read(REG_INJECT);
    for (int row = 0; row < ROWS; row++)
      bank_read(0, row);
    bank_write(0, 3, random_data());
    bank_read(0, 3);
    quiesce();
    ring_check_read(REG_INJECT);

    // counters, then cleared by a write
    for (int b = 0; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_CORRECTED));
      ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int counter = 0; counter < 2; counter++) begin
        ring_write(bank_register(b, counter == 0 ? WIN_CORRECTED : WIN_UNCORRECTABLE), $urandom);
        for (int other = 0; other < BANKS; other++) begin
          ring_check_read(bank_register(other, WIN_CORRECTED));
          ring_check_read(bank_register(other, WIN_UNCORRECTABLE));
        end
      end
    end

    // counters stop at their maximum
    ring_write(REG_INJECT, inject_word(300 % CODEWORD_BITS, 0, 1'b0, 2, 1'b1));
    bank_write(2, 77, random_data());
    quiesce();
    ring_write(REG_INJECT, inject_word(3, 9, 1'b1, 3, 1'b1));
    bank_write(3, 78, random_data());
    quiesce();
    saturation_start[2] = accepts[2];
    saturation_start[3] = accepts[3];
    fixed_row[2] = 77;
    fixed_row[3] = 78;
    traffic(1'b1, 100, 0);
    while (accepts[2] < saturation_start[2] + COUNTER_MAX + 4 || accepts[3] < saturation_start[3] + COUNTER_MAX + 4)
      wait_l2(256);
    quiesce();
    fixed_row[2] = -1;
    fixed_row[3] = -1;
    for (int b = 2; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_CORRECTED));
      ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
    end
  endtask

  task automatic test_march();
    int planted [$];
    set_rate(1'b1);
    traffic(1'b1, 50, 60);
    wait_l2(200);
    quiesce();

    // March C- on one bank
    march_c_minus(BACKGROUND_SOLID);
    bist_run(4'b0001);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b0);
    for (int row = 0; row < 16; row++)
      bank_read(0, row * 31);
    quiesce();

    // March C- on all four
    march_c_minus(BACKGROUND_CHECKERBOARD);
    bist_run(4'b1111);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b0);
    for (int b = 0; b < BANKS; b++)
      for (int row = 0; row < 4; row++)
        bank_read(b, row * 101);
    quiesce();

    // rows planted by mission writes between two programs, a different set in each bank
    // Three rows fail twice each and fill the log exactly, without overflow, except in bank 1.
    for (int b = 0; b < BANKS; b++) begin
      planted.delete();
      for (int i = 0; i < (b == 1 ? 1 : 3); i++)
        planted.push_back((b * 131 + i * 37 + $urandom_range(20)) % ROWS);
      if (b == 1)
        planted.push_back(42);
      foreach (planted[i])
        bank_write(b, planted[i], random_data());
    end
    quiesce();
    bist_program('{march_element(1'b0, BACKGROUND_CHECKERBOARD, '{OP_R0}),
                   march_element(1'b1, BACKGROUND_CHECKERBOARD, '{OP_R0, OP_W1, OP_R1, OP_W0})});
    bist_start(4'b1111);
    for (int b = 0; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_STATUS));
      ring_check_read(bank_register(b, WIN_MISR_LOW));
      ring_check_read(bank_register(b, WIN_LOG + 7'(WIN_LOG_STRIDE + 1 + b)));
    end
    wait_l2(model.program_cycles());
    bist_wait_end();
    ring_check_read(REG_BIST_STATUS);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b1);
    for (int b = 0; b < BANKS; b++)
      bank_read(b, 42);
    quiesce();

    // every log bit seen both ways: a checkerboard read over solid 0, walked up and then down
    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W0}),
                   march_element(1'b0, BACKGROUND_CHECKERBOARD, '{OP_R0})});
    bist_run(4'b1111);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b1);
    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W0}),
                   march_element(1'b1, BACKGROUND_SOLID, '{OP_W0}),
                   march_element(1'b1, BACKGROUND_CHECKERBOARD, '{OP_R0})});
    bist_run(4'b1111);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b1);

    // sixteen elements, the last of which fails on every row
    begin
      logic [12:0] elements [$];
      logic [1:0] write_op;
      logic [1:0] read_op;
      for (int e = 0; e < MAX_ELEMENTS - 1; e += 2) begin
        write_op = (e / 2) % 2 ? OP_W1 : OP_W0;
        read_op = (e / 2) % 2 ? OP_R1 : OP_R0;
        elements.push_back(march_element(e % 4 == 2, (e / 2) % 4, '{write_op}));
        elements.push_back(march_element(e % 4 == 0, (e / 2) % 4, '{read_op}));
      end
      elements[MAX_ELEMENTS - 1] = march_element(1'b1, BACKGROUND_CHECKERBOARD, '{OP_R0});
      bist_program(elements);
    end
    bist_run(4'b0011);
    check_bank_results(0, 1'b1);
    check_bank_results(1, 1'b1);
    check_bank_results(2, 1'b0);
    bist_program('{march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_W1, OP_R1, OP_W0, OP_R0})});
    bist_run(4'b0100);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b0);
    ring_check_read(REG_BIST_STATUS);
    traffic(1'b1, 60, 50);
    wait_l2(100);
    quiesce();
  endtask

  task automatic test_bist_takeover();
    logic [31:0] value;
    set_rate(1'b1);
    traffic(1'b1, 100, 50);
    wait_l2(100);
    bist_program('{march_element(1'b0, BACKGROUND_COLUMN_STRIPES, '{OP_W1, OP_R1}),
                   march_element(1'b1, BACKGROUND_COLUMN_STRIPES, '{OP_R1, OP_W0}),
                   march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_R0})});
    bist_start(4'b0011);

    // a second start while running is ignored
    ring_write(REG_BIST_CTRL, {23'b0, 1'b1, 4'b0, 4'b1100});
    ring_check_read(REG_BIST_CTRL);
    ring_read(bank_register(0, WIN_STATUS), value);
    if (value[0] !== 1'b1)
      fail("bank 0 STATUS does not show it owned by BIST");
    ring_check_read(bank_register(2, WIN_STATUS));
    for (int b = 0; b < 2; b++) begin
      ring_check_read(bank_register(b, WIN_MISR_LOW));
      ring_check_read(bank_register(b, WIN_MISR_HIGH));
      ring_check_read(bank_register(b, WIN_LOG));
      ring_check_read(bank_register(b, WIN_LOG + 7'(WIN_LOG_STRIDE + 4)));
      ring_check_read(REG_BIST_STATUS);
    end
    wait_l2(model.program_cycles());
    bist_wait_end();
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b0);
    wait_l2(300);
    quiesce();
    for (int b = 0; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_CORRECTED));
      ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
    end

    // again at once, starting on all four
    traffic(1'b1, 100, 30);
    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W1}),
                   march_element(1'b1, BACKGROUND_SOLID, '{OP_R1})});
    bist_run(4'b1111);
    wait_l2(100);

    // each bank alone, taken from reads in flight
    // With a read in every third cycle, rsp_valid is low in one of the two cycles after req_ready falls,
    // wherever the fall lands, while the last read holds the takeover off until four cycles after the fall or
    // later. A takeover that waited for rsp_valid alone would come early here.
    bist_program('{march_element(1'b1, BACKGROUND_SOLID, '{OP_W0})});
    for (int b = 0; b < BANKS; b++) begin
      traffic(1'b1, 100, 0);
      pace = '{default: 3};
      wait_l2(20);
      bist_run(4'(1 << b));
    end
    pace = '{default: 0};
    traffic(1'b1, 100, 30);
    wait_l2(100);
    quiesce();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    set_rate(1'b1);

    // state that a core reset must clear
    ring_write(REG_INJECT, inject_word(7, 0, 1'b0, 1, 1'b1));
    bank_write(1, 3, random_data());
    repeat (5)
      bank_read(1, 3);
    ring_write(REG_INJECT, inject_word(1, 2, 1'b1, 0, 1'b1));
    bank_write(0, 4, random_data());
    repeat (3)
      bank_read(0, 4);
    quiesce();
    bist_program('{march_element(1'b0, BACKGROUND_SOLID, '{OP_W0}),
                   march_element(1'b1, BACKGROUND_SOLID, '{OP_R1})});
    bist_run(4'b0100);
    ring_write(REG_INJECT, inject_word(200, 0, 1'b0, 3, 1'b1));
    check_bank_results(2, 1'b0);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_served();
    ring_check_read(REG_INJECT);
    ring_check_read(REG_BIST_STATUS);
    ring_check_read(REG_BIST_CTRL);
    for (int b = 0; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_CORRECTED));
      ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
    end
    check_bank_results(2, 1'b0);
    bank_write(3, 5, random_data());
    bank_read(3, 5);
    quiesce();

    ring_write(REG_ELEMENT + 10'd2, 32'h0000_0ABC);
    ring_write(REG_BIST_LENGTH, 32'h5);
    traffic(1'b1, 100, 50);
    wait_l2(100);

    // a minimum reset started in each cycle of the stream
    for (int offset = 0; offset < 12; offset++) begin
      wait_l2(offset + 20);
      #(0.5 + $urandom_range(7000) * 0.001);
      core_reset_begin();
      fork
        #(RESET_MIN_NS);
        begin
          wait_ring(RESET_MARGIN_RING_CYCLES + 1);
          if (offset % 3 == 0)
            ring_check_read(REG_ID);
          else if (offset % 3 == 1)
            ring_check_read(REG_RATE);
          else
            ring_write(REG_CAPTURE, 32'h0000_0805);
        end
      join
      core_reset_end();
      wait_core_served();
      expect_core_period(pll_period, 4, "core reset");
      ring_check_read(REG_ELEMENT + 10'd2);
      ring_check_read(REG_CAPTURE);
      ring_write(REG_ELEMENT + 10'd2, 32'(offset + 1));
    end

    // longer resets, and in safe mode
    core_reset_pulse(3 * RESET_MIN_NS);
    wait_core_served();
    quiesce();
    set_rate(1'b0);
    traffic(1'b1, 100, 50);
    for (int i = 0; i < 3; i++) begin
      wait_l2(13 + i);
      core_reset_pulse(RESET_MIN_NS);
      wait_core_served();
      ring_check_read(REG_BIST_LENGTH);
    end
    quiesce();
    ring_check_read(REG_RATE);
  endtask

  task automatic test_ring_reset();
    set_rate(1'b1);
    ring_write(REG_ELEMENT + 10'd7, 32'h0000_1357);
    ring_write(REG_CAPTURE, 32'h0000_2004);
    traffic(1'b1, 100, 50);

    // alone in mid-traffic, with a packet at the first edge that takes bytes
    for (int i = 0; i < 3; i++) begin
      wait_l2(50 + $urandom_range(100));
      ring_reset_pulse(RESET_MIN_NS + i * 13.0);
      ring_check_read(REG_ID);
      wait_core_period(REF_PERIOD_NS, "ring reset");
      ring_check_read(REG_RATE);
      ring_check_read(REG_CAPTURE);
      ring_check_read(REG_ELEMENT + 10'd7);
      set_rate(1'b1);
    end

    // in the middle of a write packet and of a response
    fork
      ring_write(REG_ELEMENT + 10'd9, 32'h0000_0999);
      begin
        @(ring_packet_begins);
        wait_ring(3);
        ring_reset_pulse(RESET_MIN_NS);
      end
    join
    ring_check_read(REG_ELEMENT + 10'd9);
    set_rate(1'b1);
    fork
      ring_check_read(REG_ID);
      begin
        wait (ring_rx_count == 2);
        ring_reset_pulse(RESET_MIN_NS);
      end
    join
    ring_check_read(REG_ID);
    wait_core_period(REF_PERIOD_NS, "ring reset in a response");

    // a ring reset while the core holds a read, then a core reset with nothing outstanding
    for (int k = 2; k < 10; k++) begin
      fork
        ring_check_read(REG_ELEMENT + 10'd7);
        begin
          @(ring_packet_ends);
          wait_ring(k);
          ring_reset_pulse(RESET_MIN_NS);
        end
      join
      wait_ring(RING_RESPONSE_CYCLES);
      core_reset_pulse(RESET_MIN_NS);
      wait_core_served();
      ring_check_read(REG_ID);
      ring_write(REG_ELEMENT + 10'd7, 32'(k * 97));
    end
    quiesce();
  endtask

  // A core reset started in each ring_clk cycle of a write packet and its response
  task automatic test_ring_reset_packet();
    logic [31:0] patterns [4];
    int start;
    int span;
    set_rate(1'b1);
    traffic(1'b1, 50, 50);
    patterns = '{32'h175A_1624, 32'h2416_2416, 32'h0324_1624, 32'h1624_0000};
    start = ring_edge;
    ring_write(REG_ELEMENT + 10'd3, 32'h0000_0111);
    span = ring_edge - start + 2;
    for (int k = 0; k <= span; k++) begin
      fork
        ring_write(REG_ELEMENT + 10'd3, patterns[k % 4]);
        begin
          @(ring_packet_begins);
          wait_ring(k);
          #(1.0 + $urandom_range(37000) * 0.001);
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      wait_core_served();
      ring_check_read(REG_ELEMENT + 10'd3);
      ring_check_read(REG_ELEMENT + 10'd6);
      ring_check_read(REG_ELEMENT + 10'd2);
      ring_check_read(REG_BIST_LENGTH);
    end
    quiesce();
  endtask

  task automatic ring_random_traffic(ref bit stop);
    logic [31:0] value;
    int choice;
    while (!stop) begin
      choice = $urandom_range(99);
      if (choice < 35)
        ring_write(REG_ELEMENT + 10'($urandom_range(15)), $urandom);
      else if (choice < 65)
        ring_check_read(REG_ELEMENT + 10'($urandom_range(15)));
      else if (choice < 75)
        ring_check_read(REG_ID);
      else if (choice < 85)
        ring_write(REG_RATE, 32'($urandom_range(1)));
      else if (choice < 92)
        ring_check_read(REG_RATE);
      else
        ring_write(REG_BIST_LENGTH, $urandom);
      wait_ring($urandom_range(6));
    end
  endtask

  task automatic test_reset_random();
    bit stop;
    int kind;
    real length;
    set_rate($urandom_range(1));
    traffic(1'b1, 70, 50);
    stop = 1'b0;
    fork
      ring_random_traffic(stop);
      begin
        for (int i = 0; i < 24; i++) begin
          #(300.0 + $urandom_range(2500));
          kind = i % 4;
          length = ($urandom_range(1) == 0) ? RESET_MIN_NS : RESET_MIN_NS + $urandom_range(300);
          case (kind)
            0: core_reset_pulse(length);
            1: ring_reset_pulse(length);
            2: begin
              core_reset_begin();
              ring_reset_begin();
              #(length);
              ring_reset_end();
              core_reset_end();
            end
            default: begin
              core_reset_begin();
              #($urandom_range(400));
              ring_reset_begin();
              #(length);
              core_reset_end();
              #($urandom_range(400));
              ring_reset_end();
            end
          endcase
        end
        stop = 1'b1;
      end
    join
    wait_core_served();
    quiesce();
    for (int i = 0; i < MAX_ELEMENTS; i++)
      ring_check_read(REG_ELEMENT + 10'(i));
    ring_check_read(REG_BIST_LENGTH);
    ring_check_read(REG_RATE);
    wait_core_period(model.rate[0] ? pll_period : REF_PERIOD_NS, "after random resets");
    traffic(1'b1, 100, 50);
    wait_l2(100);
    quiesce();
  endtask

  task automatic write_elements(int count);
    for (int i = 0; i < count; i++)
      ring_write(REG_ELEMENT + 10'($urandom_range(15)), $urandom);
  endtask

  task automatic test_rate_switch();
    int b;
    traffic(1'b1, 100, 50);

    // 50 switches each way under traffic and ring writes
    for (int i = 0; i < 50; i++) begin
      ring_write(REG_RATE, 32'h1);
      write_elements(1);
      wait_core_period(pll_period, "switch to pll_clk");
      ring_write(REG_RATE, 32'h0);
      write_elements(1);
      wait_core_period(REF_PERIOD_NS, "switch to ref_clk");
      if (i % 10 == 9) begin
        // an injection that a repeated INJECT write would arm again
        b = (i / 10) % BANKS;
        random_traffic[b] = 1'b0;
        wait_l2(4);
        ring_write(REG_INJECT, inject_word(i, 0, 1'b0, b, 1'b1));
        bank_write(b, i, random_data());
        bank_read(b, i);
        random_traffic[b] = 1'b1;
        for (int e = 0; e < MAX_ELEMENTS; e += 5)
          ring_check_read(REG_ELEMENT + 10'(e));
        ring_check_read(REG_INJECT);
      end
    end

    // pll_clk stopping in full
    set_rate(1'b1);
    check_forced_switch(1'b0, "pll_clk stopped low");
    write_elements(2);
    start_pll();
    wait_core_period(pll_period, "pll_clk restarted");
    check_forced_switch(1'b1, "pll_clk stopped high");
    start_pll();
    wait_core_period(pll_period, "pll_clk restarted");
    for (int i = 0; i < 6; i++) begin
      wait_l2($urandom_range(40));
      check_short_pll_gap(1'(i));
    end
    for (int i = 0; i < 4; i++) begin
      #($urandom_range(9000) * 0.001);
      check_forced_switch(1'(i), "pll_clk stopped at a random phase");
      start_pll();
      wait_core_period(pll_period, "pll_clk restarted");
    end

    // and in the middle of a switch
    ring_write(REG_RATE, 32'h0);
    #(3.0);
    stop_pll(1'b1);
    wait_core_period(REF_PERIOD_NS, "pll_clk stopped high in a switch");
    start_pll();
    expect_core_period(REF_PERIOD_NS, 20, "RATE 0 after pll_clk restarted");
    ring_write(REG_RATE, 32'h1);
    #(1.0 + $urandom_range(5000) * 0.001);
    stop_pll(1'b0);
    wait_core_period(REF_PERIOD_NS, "pll_clk stopped low in a switch");
    start_pll();
    wait_core_period(pll_period, "pll_clk restarted");

    // a switch ordered while the PLL is off
    set_rate(1'b0);
    stop_pll(1'b0);
    #(200.0);
    ring_write(REG_RATE, 32'h1);
    expect_core_period(REF_PERIOD_NS, 40, "RATE 1 with pll_clk stopped");
    write_elements(2);
    start_pll();
    wait_core_period(pll_period, "pll_clk started with RATE 1");

    // ring resets at each phase of pll_clk
    for (int phase = 0; phase < 8; phase++) begin
      set_rate(1'b1);
      @(posedge pll_clk);
      #(phase * pll_period / 8.0 + 0.1);
      ring_reset_pulse(RESET_MIN_NS);
      wait_core_period(REF_PERIOD_NS, "ring reset at a pll_clk phase");
      ring_check_read(REG_RATE);
    end
    write_elements(2);
    for (int e = 0; e < MAX_ELEMENTS; e++)
      ring_check_read(REG_ELEMENT + 10'(e));
    quiesce();
    $display("forced switch began at most %.3f ns after the last pll_clk edge", forced_switch_max);
  endtask

  task automatic test_safe();
    pll_run = 1'b0;
    expect_core_period(REF_PERIOD_NS, 10, "safe mode");
    traffic(1'b1, 100, 50);
    wait_l2(400);
    write_elements(3);
    quiesce();
    bist_program('{march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_W0, OP_R0}),
                   march_element(1'b1, BACKGROUND_ROW_STRIPES, '{OP_R0, OP_W1, OP_R1})});
    traffic(1'b1, 100, 50);
    bist_run(4'b1000);
    check_bank_results(3, 1'b0);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_served();

    // RATE 1 with the PLL off keeps the core on ref_clk
    ring_write(REG_RATE, 32'h1);
    expect_core_period(REF_PERIOD_NS, 30, "RATE 1 with the PLL off");
    start_pll();
    wait_core_period(pll_period, "PLL started");
    ring_write(REG_RATE, 32'h0);
    wait_core_period(REF_PERIOD_NS, "back to ref_clk");
    wait_l2(200);
    quiesce();
    for (int b = 0; b < BANKS; b++)
      ring_check_read(bank_register(b, WIN_CORRECTED));
  endtask

  task automatic test_registers();
    logic [9:0] noreg [$];
    logic [9:0] address;
    logic [7:0] header;
    logic [31:0] value;
    traffic(1'b1, 30, 50);

    // reset values
    ring_check_read(REG_ID);
    ring_check_read(REG_RATE);
    ring_check_read(REG_CAPTURE);
    ring_check_read(REG_BIST_CTRL);
    ring_check_read(REG_BIST_STATUS);
    ring_check_read(REG_BIST_LENGTH);
    ring_check_read(REG_INJECT);
    for (int i = 0; i < MAX_ELEMENTS; i++)
      ring_check_read(REG_ELEMENT + 10'(i));
    for (int b = 0; b < BANKS; b++) begin
      ring_check_read(bank_register(b, WIN_STATUS));
      ring_check_read(bank_register(b, WIN_CORRECTED));
      ring_check_read(bank_register(b, WIN_UNCORRECTABLE));
      ring_check_read(bank_register(b, WIN_MISR_LOW));
      ring_check_read(bank_register(b, WIN_MISR_HIGH));
      ring_check_read(bank_register(b, WIN_LOG + 7'(b * WIN_LOG_STRIDE + b)));
    end

    // writable fields, with bytes spread out on the ring
    ring_gap = 3;
    ring_write(REG_CAPTURE, 32'hFFFF_FFFF);
    ring_check_read(REG_CAPTURE);
    ring_write(REG_BIST_CTRL, 32'hFFFF_FEFF);
    ring_check_read(REG_BIST_CTRL);
    ring_write(REG_BIST_CTRL, 32'h0000_0005);
    ring_check_read(REG_BIST_CTRL);
    ring_write(REG_BIST_LENGTH, 32'hFFFF_FFF9);
    ring_check_read(REG_BIST_LENGTH);
    ring_write(REG_INJECT, 32'hFEFF_FFFF);
    ring_check_read(REG_INJECT);
    ring_write(REG_INJECT, 32'h0000_0000);
    ring_check_read(REG_INJECT);
    ring_gap = 0;
    for (int i = 0; i < MAX_ELEMENTS; i++)
      ring_write(REG_ELEMENT + 10'(i), {$urandom_range(65535), 3'b0, 13'(i * 613 + 1)});
    ring_write(REG_ELEMENT + 10'd15, 32'hFFFF_FFFF);
    for (int i = 0; i < MAX_ELEMENTS; i++)
      ring_check_read(REG_ELEMENT + 10'(i));
    ring_write(REG_RATE, 32'hFFFF_FFFE);
    ring_check_read(REG_RATE);
    set_rate(1'b1);

    // read-only registers keep their values
    ring_write(REG_ID, 32'h0);
    ring_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    ring_write(bank_register(1, WIN_STATUS), 32'hFFFF_FFFF);
    ring_write(bank_register(2, WIN_MISR_HIGH), 32'hFFFF_FFFF);
    ring_write(bank_register(3, WIN_LOG + 7'd1), 32'hFFFF_FFFF);
    ring_check_read(REG_ID);
    ring_check_read(REG_BIST_STATUS);
    ring_check_read(bank_register(1, WIN_STATUS));
    ring_check_read(bank_register(2, WIN_MISR_HIGH));
    ring_check_read(bank_register(3, WIN_LOG + 7'd1));

    // addresses with no register
    noreg = '{10'h003, 10'h008, 10'h00F, 10'h020, 10'h07F, 10'h080, 10'h0FF, 10'h103, 10'h106, 10'h10F,
              10'h11A, 10'h11F, 10'h100 + 10'(WIN_LOG) + 10'(WIN_LOG_STRIDE * (FAIL_LOG_DEPTH - 1)) + 10'd10, 10'h150,
              10'h17F, 10'h183, 10'h1FF, 10'h20E, 10'h2FF, 10'h300, 10'h3FF, 10'h255};
    foreach (noreg[i]) begin
      ring_check_read(noreg[i]);
      if (i % 3 == 0)
        ring_write(noreg[i], $urandom);
    end

    // answers whose status alternates, so that a header taken from the previous response shows
    // The core answers a fixed number of its own cycles after it sees a request, so at the nominal
    // pll_clk the two words of a response always land in the same place against ring_clk. The second
    // half of the pairs therefore runs with pll_clk slowed to 12 ns, as while the PLL locks.
    for (int i = 0; i < 48; i++) begin
      if (i == 24)
        pll_period = PLL_SLOW_PERIOD_NS;
      if (i % 3 == 0)
        ring_write(REG_RATE, 32'((i / 3) % 2));
      ring_check_read(noreg[i % noreg.size()]);
      case (i % 4)
        0: ring_check_read(REG_ID);
        1: ring_check_read(REG_BIST_STATUS);
        2: ring_check_read(bank_register(i % 4, WIN_STATUS));
        default: ring_check_read(REG_ELEMENT + 10'(i % 16));
      endcase
    end
    pll_period = nominal_pll_period;
    set_rate(1'b1);

    // packets that this tile does not take
    for (int i = 0; i < 24; i++) begin
      header = 8'($urandom);
      if (l2_tile_model::takes_packet(header))
        header[7:4] = 4'(i % 2 ? 4'h3 : 4'hA);
      ring_forward(header, i % 3);
      if (i % 4 == 0)
        ring_check_read(REG_ID);
    end
    ring_forward({NODE_ADDRESS, KIND_RESPONSE, 2'b00}, 0);
    ring_forward({NODE_ADDRESS, KIND_RESERVED, 2'b01}, 1);
    ring_forward({4'h0, KIND_WRITE, 2'b00}, 0);
    ring_forward({4'hF, KIND_READ, 2'b11}, 0);
    ring_check_read(REG_ID);

    // RATE and CAPTURE are served during a core reset, the rest answered RESET
    core_reset_begin();
    wait_ring(RESET_MARGIN_RING_CYCLES + 1);
    ring_write(REG_CAPTURE, 32'h0000_0A03);
    ring_check_read(REG_RATE);
    ring_check_read(REG_ID);
    wait_core_period(pll_period, "core reset keeps RATE");
    #(RESET_MIN_NS);
    core_reset_end();
    wait_core_served();
    ring_check_read(REG_CAPTURE);
    for (int i = 0; i < MAX_ELEMENTS; i += 3)
      ring_check_read(REG_ELEMENT + 10'(i));
    ring_check_read(REG_BIST_CTRL);
    ring_check_read(REG_BIST_LENGTH);

    // a write during a reset is not performed
    core_reset_begin();
    wait_ring(RESET_MARGIN_RING_CYCLES + 1);
    ring_write(REG_ELEMENT + 10'd4, 32'h0000_0444);
    ring_check_read(bank_register(0, 7'h03));
    #(RESET_MIN_NS);
    core_reset_end();
    wait_core_served();
    ring_check_read(REG_ELEMENT + 10'd4);
    address = bank_register(3, WIN_MISR_LOW);
    ring_read(address, value);
    quiesce();
  endtask

  // Capture pulses in test mode
  int pll_edges;
  real pll_last_rise;
  bit capture_active;
  int capture_base;
  int capture_pulses;
  int capture_first;
  int capture_last;
  bit capture_gap;
  int shift_pulses;
  bit shift_active;

  always @(posedge pll_clk) begin
    pll_edges++;
    pll_last_rise = $realtime;
  end

  always @(posedge l2_clk) begin
    int index;
    if (capture_active) begin
      index = pll_edges - capture_base + (pll_last_rise != $realtime ? 1 : 0);
      if (pll_clk !== 1'b1)
        fail("capture pulse is not a pll_clk pulse");
      if (capture_pulses == 0)
        capture_first = index;
      else if (index != capture_last + 1)
        capture_gap = 1'b1;
      capture_last = index;
      capture_pulses++;
    end
    if (shift_active)
      shift_pulses++;
  end

  always @(negedge l2_clk)
    if (capture_active && pll_clk !== 1'b0)
      fail("capture pulse ends apart from pll_clk");

  task automatic enter_test_mode();
    quiesce();
    wait_ring(4);
    for (int b = 0; b < BANKS; b++) begin
      bank_check[b] = 1'b0;
      ready_mode[b] = READY_FREE;
    end
    ring_check = 1'b0;
    phase_check = 1'b0;
    @(negedge shift_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (2) @(negedge shift_clk);
    phase_check_on();
  endtask

  task automatic shift_cycles(int cycles);
    scan_in = 8'h00;
    shift_pulses = 0;
    #(1.0);
    shift_active = 1'b1;
    repeat (cycles) @(posedge shift_clk);
    #(1.0);
    shift_active = 1'b0;
    if (shift_pulses != cycles)
      fail($sformatf("%0d l2_clk pulses in %0d shift_clk cycles", shift_pulses, cycles));
  endtask

  task automatic capture_check(logic [31:0] setting);
    int settle;
    int pulses;
    settle = int'(setting[15:8]);
    pulses = setting[2:0] == 3'd0 ? 1 : int'(setting[2:0]);
    @(negedge shift_clk);
    #(5.0);
    capture_base = pll_edges;
    capture_pulses = 0;
    capture_gap = 1'b0;
    capture_active = 1'b1;
    scan_en = 1'b0;
    #((settle + pulses + CAPTURE_SETTLE_SLACK + 12) * pll_period);
    capture_active = 1'b0;
    if (capture_pulses != pulses)
      fail($sformatf("CAPTURE %h: %0d capture pulses, expected %0d", setting, capture_pulses, pulses));
    else if (capture_first <= settle || capture_first > settle + 1 + CAPTURE_SETTLE_SLACK)
      fail($sformatf("CAPTURE %h: first pulse on pll_clk cycle %0d after scan_en fell, settle %0d", setting,
                     capture_first, settle));
    if (capture_gap)
      fail($sformatf("CAPTURE %h: capture pulses not on consecutive pll_clk cycles", setting));
    @(negedge shift_clk);
    scan_en = 1'b1;
    @(posedge shift_clk);
  endtask

  task automatic leave_test_mode();
    @(negedge shift_clk);
    phase_check = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_reset_begin();

    // On a netlist the bank flops still hold the chain data of the last shift, req_ready included, so the
    // banks are compared on the release only. Until then each req_ready must be 0 once the fall limit has passed.
    reset_lockstep = 1'b0;
    reset_after_shift = 1'b1;
    ring_reset_begin();
    for (int b = 0; b < BANKS; b++)
      model.bank[b].forget_contents();
    #(RESET_MIN_NS);
    ring_reset_end();
    ring_check = 1'b1;
    for (int b = 0; b < BANKS; b++)
      bank_check[b] = 1'b1;
    reset_after_shift = 1'b0;
    core_reset_end();
    reset_lockstep = 1'b1;
    wait_l2(2);
    phase_check_on();
    wait_core_served();
  endtask

  // Wait for a low phase of the mission clock, so that the mode mux switches between two low clocks
  task automatic mission_clock_low();
    if (model.rate[0] && pll_run)
      @(negedge pll_clk);
    else
      @(negedge ref_clk);
    #(0.5);
  endtask

  // A ring write in test mode, where the ring side runs on shift_clk
  task automatic shift_ring_write(logic [9:0] address, logic [31:0] data);
    logic [7:0] bytes [$];
    logic [7:0] response [$];
    l2_tile_model::request_bytes(KIND_WRITE, address, data, bytes);
    foreach (bytes[i]) begin
      @(posedge shift_clk);
      #(1.0);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge shift_clk);
    #(1.0);
    ring_in_valid = 1'b0;
    for (int cycle = 0; cycle < RING_RESPONSE_CYCLES + 8 && response.size() < 5; cycle++) begin
      @(negedge shift_clk);
      if (ring_out_valid === 1'b1)
        response.push_back(ring_out_data);
      else if (response.size() != 0)
        break;
    end
    if (response.size() != 5 || response[0] !== l2_tile_model::response_header(STATUS_OK) ||
        {response[4], response[3], response[2], response[1]} !== data)
      fail($sformatf("write of %h in test mode: %0d response bytes, header %h", address, response.size(),
                     response.size() ? response[0] : 8'hxx));
    repeat (4) begin
      @(negedge shift_clk);
      if (ring_out_valid !== 1'b0)
        fail($sformatf("write of %h in test mode: more than one response", address));
    end
  endtask

  // A visit to test mode with scan_en held low. The core then sees only its capture pulses and no flop
  // shifts, so the state the visit leaves is defined on netlists too. With direct_reset a core reset is
  // applied while the capture clock is held, where it acts at once and with no drain, with a read
  // taken on every bank at the last pulse and BIST running wherever it was.
  task automatic capture_visit(bit direct_reset);
    int pulses;
    int settle;
    int base;
    pulses = model.capture[2:0] == 3'd0 ? 1 : int'(model.capture[2:0]);
    settle = int'(model.capture[15:8]);
    for (int b = 0; b < BANKS; b++)
      random_traffic[b] = 1'b0;
    while (!(bank_idle(0) && bank_idle(1) && bank_idle(2) && bank_idle(3)))
      @(posedge ref_clk);
    wait_l2(2);
    wait_ring(4);
    @(negedge l2_clk);
    for (int b = 0; b < BANKS; b++) begin
      bank_check[b] = 1'b0;
      ready_mode[b] = READY_FREE;
      if (direct_reset) begin
        bank_hold[b] = 1'b1;
        req_valid[b] = 1'b1;
        req_write[b] = 1'b0;
        req_row[b] = 9'(b * 67 + 3);
      end
    end
    ring_check = 1'b0;
    phase_check = 1'b0;
    #(0.5);
    test_mode = 1'b1;
    scan_en = 1'b0;
    base = l2_rises;
    #((settle + pulses + CAPTURE_SETTLE_SLACK + 12) * pll_period);
    if (l2_rises - base != pulses)
      fail($sformatf("%0d capture pulses with scan_en held low, expected %0d", l2_rises - base, pulses));

    if (direct_reset) begin
      core_rst_n = 1'b0;
      core_fall_times.push_back($realtime);
      core_rise_times.push_back(1.0e12);
      #(1.0);
      for (int b = 0; b < BANKS; b++)
        if (req_ready[b] !== 1'b0)
          fail($sformatf("bank %0d: req_ready %b at once after core_rst_n fell in test mode", b, req_ready[b]));
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
      model.core_reset();
      alternative.delete();
      bist_active = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        bist_pending[b] = 1'b0;
        expected[b].delete();
        directed[b].delete();
        req_valid[b] = 1'b0;
        bank_hold[b] = 1'b0;
      end
      #(2.0 * SHIFT_PERIOD_NS);
      for (int b = 0; b < BANKS; b++)
        if (req_ready[b] !== 1'b0)
          fail($sformatf("bank %0d: req_ready %b after a core reset in test mode, with no clock", b, req_ready[b]));
      if (l2_rises - base != pulses)
        fail("l2_clk pulsed while the capture clock was held");
    end else begin
      // RATE and CAPTURE writes are answered but not applied
      shift_ring_write(REG_CAPTURE, ~model.capture & CAPTURE_MASK);
      shift_ring_write(REG_RATE, ~model.rate & RATE_MASK);
      if (l2_rises - base != pulses)
        fail("l2_clk pulsed while the capture clock was held");
    end

    mission_clock_low();
    test_mode = 1'b0;
    reset_event_edge = l2_edge;
    if (direct_reset)
      core_rise_times[core_rise_times.size() - 1] = $realtime;
    for (int b = 0; b < BANKS; b++) begin
      bank_check[b] = 1'b1;
      ready_mode[b] = direct_reset ? READY_RISE : READY_HIGH;
      ready_deadline[b] = l2_edge + CORE_READY_CYCLES;
    end
    ring_check = 1'b1;
    wait_l2(2);
    phase_check_on();
    if (direct_reset)
      wait_core_served();
    else
      wait_ring(4);
  endtask

  task automatic test_capture();
    logic [31:0] settings [$];
    traffic(1'b1, 100, 50);
    wait_l2(100);
    quiesce();
    settings = '{CAPTURE_RESET, 32'h0000_0501, 32'h0000_0307, 32'h0000_0900, 32'h0000_0103, 32'h0000_1405};
    foreach (settings[i]) begin
      if (settings[i] != CAPTURE_RESET) begin
        ring_write(REG_CAPTURE, settings[i]);
        ring_check_read(REG_CAPTURE);
      end
      enter_test_mode();
      shift_cycles(12);
      expect_core_period(SHIFT_PERIOD_NS, 10, "shift");

      // ring resets in test mode, before a capture and between two, leave the burst as programmed
      if (i % 2 == 1) begin
        ring_reset_pulse(RESET_MIN_NS);
        shift_cycles(4);
      end
      if (model.capture !== settings[i])
        fail($sformatf("model holds CAPTURE %h in test mode, %h was programmed", model.capture, settings[i]));
      capture_check(model.capture);
      shift_cycles(6);
      if (i == 2 || i % 2 == 1) begin
        if (i % 2 == 1) begin
          ring_reset_pulse(RESET_MIN_NS);
          shift_cycles(2);
        end
        capture_check(model.capture);
        shift_cycles(3);
      end
      leave_test_mode();

      // the ring reset on leaving test mode restores the defaults
      ring_check_read(REG_CAPTURE);
      ring_check_read(REG_RATE);
    end
    ring_check_read(REG_CAPTURE);
    ring_check_read(REG_ID);

    // and so does one in mission use
    ring_write(REG_CAPTURE, 32'h0000_0A04);
    ring_write(REG_RATE, 32'h1);
    ring_reset_pulse(RESET_MIN_NS);
    ring_check_read(REG_CAPTURE);
    ring_check_read(REG_RATE);
    wait_core_period(REF_PERIOD_NS, "ring reset after test mode");
    traffic(1'b1, 100, 100);
    wait_l2(50);
    traffic(1'b1, 100, 50);
    wait_l2(100);
    quiesce();

    // a capture-only visit keeps the core as it was, an armed injection included
    ring_write(REG_ELEMENT + 10'd5, 32'h0000_1A5B);
    ring_write(REG_BIST_LENGTH, 32'h0000_0009);
    traffic(1'b1, 100, 50);
    wait_l2(40);
    quiesce();
    ring_write(REG_INJECT, inject_word(123, 45, 1'b1, 2, 1'b1));
    capture_visit(1'b0);
    ring_check_read(REG_ELEMENT + 10'd5);
    ring_check_read(REG_BIST_LENGTH);
    ring_check_read(REG_INJECT);
    for (int b = 0; b < BANKS; b++)
      for (int row = 0; row < 4; row++)
        bank_read(b, row * 127);
    bank_write(2, 17, random_data());
    bank_read(2, 17);
    quiesce();
    ring_check_read(REG_INJECT);

    // a direct reset in test mode with reads in flight and a program running on bank 0
    bist_program('{march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_R0}),
                   march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_R0}),
                   march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_R0}),
                   march_element(1'b0, BACKGROUND_ROW_STRIPES, '{OP_R0})});
    ring_write(REG_CAPTURE, 32'h0000_0806);
    quiesce();
    bist_start(4'b0001);
    capture_visit(1'b1);
    ring_check_read(REG_BIST_STATUS);
    for (int b = 0; b < BANKS; b++)
      check_bank_results(b, 1'b0);
    ring_check_read(REG_ELEMENT + 10'd0);
    ring_check_read(REG_BIST_LENGTH);
    for (int b = 1; b < BANKS; b++)
      for (int row = 0; row < 4; row++)
        bank_read(b, row * 127);
    traffic(1'b1, 100, 50);
    wait_l2(200);
    quiesce();
  endtask

  // ---------------------------------------------------------------------
  // PLL restarts

  // First rise of a restarted pll_clk, in ns after a rising edge of ref_clk: 1 ns after the falling edge,
  // just after either edge, then the whole period in half-nanosecond steps
  real restart_phases [$];

  task automatic fill_restart_phases();
    restart_phases = '{11.0, 0.1, 10.1, 9.9, 19.9, 12.0, 0.6};
    for (int i = 0; i < 40; i++)
      restart_phases.push_back(0.25 + i * 0.5);
  endtask

  // Start the stopped PLL so that its first rise comes at the given phase of ref_clk. A PLL held high
  // falls half a period before that rise.
  task automatic restart_pll(real phase);
    real first;
    @(posedge ref_clk);
    first = pll_clk === 1'b1 ? phase - pll_period / 2.0 : phase;
    if (first < 0.05)
      first += REF_PERIOD_NS;
    pll_start_delay = first;
    -> pll_restart;
  endtask

  function automatic void check_handovers(int handovers_before, int expected, string what);
    if (leg_handovers - handovers_before != expected)
      fail($sformatf("%s: l2_clk changed leg %0d times, expected %0d", what, leg_handovers - handovers_before,
                     expected));
  endfunction

  int section_errors;
  int section_starts;

  task automatic end_section(string name, int starts);
    $display("%s: %0d PLL starts, %0d errors", name, starts - section_starts, errors - section_errors);
    section_errors = errors;
    section_starts = starts;
  endtask

  task automatic ring_writes_until(ref bit stop);
    while (!stop) begin
      write_elements(1);
      if ($urandom_range(3) == 0)
        ring_check_read(REG_ELEMENT + 10'($urandom_range(15)));
    end
  endtask

  // Stopped while selected, so that the PLL leg keeps its enable, then restarted at one phase
  task automatic stop_and_restart(logic level, real phase);
    int handovers_before;
    string what;
    what = $sformatf("pll_clk stopped %s while selected, restarted at %.2f ns", level ? "high" : "low", phase);
    check_forced_switch(level, what);
    wait_ring($urandom_range(2));
    handovers_before = leg_handovers;
    restart_pll(phase);
    wait_core_period(pll_period, what);
    check_handovers(handovers_before, 1, what);
  endtask

  task automatic test_pll_restart();
    bit stop;
    int handovers_before;
    int restarts;
    logic level;
    bit to_pll;
    string what;
    fill_restart_phases();
    traffic(1'b1, 100, 50);
    leg_check_on();

    // power-up with the PLL off, RATE 1 before it starts, first rise 1 ns after a falling edge of ref_clk
    expect_core_period(REF_PERIOD_NS, 10, "power-up with pll_clk off");
    write_elements(2);
    ring_write(REG_RATE, 32'h1);
    expect_core_period(REF_PERIOD_NS, 40, "RATE 1 with pll_clk off");
    if (leg_now != LEG_REF)
      fail("l2_clk not on ref_clk before the PLL started");
    write_elements(2);
    handovers_before = leg_handovers;
    restart_pll(restart_phases[0]);
    restarts++;
    wait_core_period(pll_period, "PLL started with RATE 1");
    check_handovers(handovers_before, 1, "PLL started with RATE 1");
    end_section("first start after power-up", restarts);

    // stopped high and low while selected, restarted across a ref_clk period, under ring writes
    for (int pass = 0; pass < 2; pass++) begin
      foreach (restart_phases[i]) begin
        stop = 1'b0;
        fork
          begin
            stop_and_restart(1'((i + pass) % 2), restart_phases[i]);
            stop = 1'b1;
          end
          ring_writes_until(stop);
        join
        restarts++;
      end
    end
    end_section("stopped while selected", restarts);

    // restarted with RATE 0: the stale enable must not let a pll_clk pulse through
    for (int i = 0; i < 10; i++) begin
      check_forced_switch(1'(i % 2), "pll_clk stopped before RATE 0");
      ring_write(REG_RATE, 32'h0);
      handovers_before = leg_handovers;
      restart_pll(restart_phases[(i * 5) % restart_phases.size()]);
      restarts++;
      expect_core_period(REF_PERIOD_NS, 20, "pll_clk restarted with RATE 0");
      check_handovers(handovers_before, 0, "pll_clk restarted with RATE 0");
      write_elements(1);
      handovers_before = leg_handovers;
      set_rate(1'b1);
      check_handovers(handovers_before, 1, "RATE 1 after a restart with RATE 0");
    end
    end_section("restarted with RATE 0", restarts);

    // stopped in the middle of a switch either way, then restarted
    for (int i = 0; i < 24; i++) begin
      to_pll = i % 2 == 0;
      level = 1'((i / 2) % 2);
      what = $sformatf("pll_clk stopped %s %.1f ns into a switch to %s", level ? "high" : "low", 1.3 + (i / 2) * 8.0,
                       to_pll ? "pll_clk" : "ref_clk");
      set_rate(!to_pll);
      fork
        ring_write(REG_RATE, {31'b0, to_pll});
        begin
          @(ring_packet_ends);
          wait_ring(1);
          #(1.3 + (i / 2) * 8.0);
          stop_pll(level);
        end
      join
      wait_core_period(REF_PERIOD_NS, what);
      handovers_before = leg_handovers;
      restart_pll(restart_phases[(i * 3) % restart_phases.size()]);
      restarts++;
      if (to_pll) begin
        wait_core_period(pll_period, what);
        check_handovers(handovers_before, 1, what);
      end else begin
        expect_core_period(REF_PERIOD_NS, 20, what);
        check_handovers(handovers_before, 0, what);
      end
      write_elements(1);
    end
    set_rate(1'b1);
    end_section("stopped in a switch", restarts);

    // restarted around the detector's window, while the forced switch may be under way, each time from
    // a PLL that has run long enough for the detector to settle
    for (int i = 0; i < 44; i++) begin
      level = 1'(i % 2);
      what = $sformatf("pll_clk stopped %s for %.2f ref_clk cycles", level ? "high" : "low", 2.5 + (i / 2) * 0.25);
      #(PLL_SETTLE_NS);
      handovers_before = leg_handovers;
      stop_pll(level);
      #((2.5 + (i / 2) * 0.25) * REF_PERIOD_NS);
      restart_pll(restart_phases[(i * 7) % restart_phases.size()]);
      restarts++;
      wait_core_period(pll_period, what);
      if (leg_handovers - handovers_before > 2)
        fail($sformatf("%s: l2_clk changed leg %0d times", what, leg_handovers - handovers_before));
    end
    end_section("restarted within the detector's window", restarts);

    // runs of a few cycles between stops, so that the detector still holds edges from before a stop
    for (int i = 0; i < 24; i++) begin
      level = 1'((i / 2) % 2);
      what = $sformatf("pll_clk ran %0d cycles between stops %s", 2 + i / 4, level ? "high" : "low");
      #(PLL_SETTLE_NS);
      handovers_before = leg_handovers;
      stop_pll(1'(i % 2));
      #(5.0 * REF_PERIOD_NS);
      restart_pll(restart_phases[(i * 11) % restart_phases.size()]);
      repeat (2 + i / 4)
        @(posedge pll_clk);
      stop_pll(level);
      #((3.0 + i % 4) * REF_PERIOD_NS);
      restart_pll(restart_phases[(i * 13 + 3) % restart_phases.size()]);
      restarts += 2;
      wait_core_period(pll_period, what);
      if (leg_handovers - handovers_before > 4)
        fail($sformatf("%s: l2_clk changed leg %0d times", what, leg_handovers - handovers_before));
    end
    end_section("runs of a few cycles between stops", restarts);

    for (int e = 0; e < MAX_ELEMENTS; e++)
      ring_check_read(REG_ELEMENT + 10'(e));
    quiesce();
    $display("%0d PLL starts, %0d leg handovers, pll_clk held %s at power-up", restarts, leg_handovers,
             pll_power_up_level ? "high" : "low");
  endtask

  // ---------------------------------------------------------------------
  // pll_clk stopped inside a rate switch

  localparam real SWITCH_STOP_HOLD_NS = 300.0;
  localparam real SWITCH_STOP_ALIGN_NS = 3.0;
  localparam int SWITCH_STOP_PHASES = 10;
  localparam int SWITCH_STOP_EXTRA_EDGES = 4;
  localparam int SWITCH_STOP_MAX_EDGES = 100;
  localparam int SWITCH_STOP_ERROR_STOP = 20_000;

  // pll_clk edges since the last byte of the latest RATE write, and the count at the last leg change
  int write_edges;
  int leg_change_edge;

`ifdef RATE_MUX_PROBES
  // Leg enables against the write
  wire mux_ref_enable = dut.u_rate_mux.ref_enable;
  wire mux_pll_enable = dut.u_rate_mux.pll_enable;
  wire mux_pll_leg = dut.u_rate_mux.pll_leg;
  bit leg_overlap_check;
  int ref_enable_edge;
  int pll_enable_edge;
`endif

  // Write edges at which each switch moved l2_clk and closed the old leg, by new leg (1 for pll_clk)
  int switch_leg_edge [2];
  int switch_close_edge [2];

  // A short pause puts the first pll_clk rise 3 ns after the second ref_clk rise that follows a ring_clk
  // rise. The RATE write that follows then meets pll_clk at one phase in every point of the sweep, so an
  // edge count always names the same state of the switch. The pause is shorter than the stop detector's
  // window.
  task automatic align_pll();
    @(ring_tick);
    @(posedge ref_clk);
    stop_pll(1'b0);
    restart_pll(SWITCH_STOP_ALIGN_NS);
  endtask

  // Counts from the last byte of a RATE write
  function automatic void write_count_clear();
    write_edges = 0;
    leg_change_edge = -1;
`ifdef RATE_MUX_PROBES
    ref_enable_edge = -1;
    pll_enable_edge = -1;
`endif
  endfunction

  task automatic measure_switch(bit to_pll);
    leg_t target;
    real start;
    string what;
    target = to_pll ? LEG_PLL : LEG_REF;
    what = to_pll ? "switch to pll_clk" : "switch to ref_clk";
    align_pll();
    fork
      ring_write(REG_RATE, {31'b0, to_pll});
      begin
        @(ring_packet_ends);
        write_count_clear();
        start = $realtime;
        // each rise is read after the leg monitor has recorded it
        while (leg_now != target && $realtime - start < SWITCH_TIMEOUT_NS) begin
          @(posedge l2_clk);
          #(0.002);
        end
      end
    join
    switch_leg_edge[to_pll] = leg_change_edge;
    if (leg_now != target || leg_change_edge < 0 ||
        leg_change_edge + SWITCH_STOP_EXTRA_EDGES > SWITCH_STOP_MAX_EDGES)
      fail($sformatf("%s: l2_clk not on the new leg within %0d pll_clk edges of the write", what,
                     SWITCH_STOP_MAX_EDGES - SWITCH_STOP_EXTRA_EDGES));
    wait_core_period(to_pll ? pll_period : REF_PERIOD_NS, what);
`ifdef RATE_MUX_PROBES
    switch_close_edge[to_pll] = to_pll ? ref_enable_edge : pll_enable_edge;
    if (to_pll)
      $display("%s: ref_enable fell after pll_clk edge %0d of the write, pll_enable rose at edge %0d, %s %0d",
               what, ref_enable_edge, pll_enable_edge, "l2_clk on pll_clk at edge", switch_leg_edge[to_pll]);
    else
      $display("%s: pll_enable fell at pll_clk edge %0d of the write, ref_enable rose after edge %0d, %s %0d",
               what, pll_enable_edge, ref_enable_edge, "l2_clk on ref_clk after edge", switch_leg_edge[to_pll]);
`else
    $display("%s: l2_clk on the new leg after pll_clk edge %0d of the write", what, switch_leg_edge[to_pll]);
`endif
  endtask

  int switch_stop_restarts;
  int switch_stop_failures [2][2][SWITCH_STOP_MAX_EDGES + 1];
  logic switch_stop_level [2][SWITCH_STOP_MAX_EDGES + 1];

  // From a settled core on the other leg: a RATE write, pll_clk held at the level of the given edge after
  // the write, then restarted at a phase of ref_clk. A long hold forces the core to ref_clk on the way.
  task automatic switch_stop_point(bit to_pll, int edge_count, bit long_hold, real phase);
    leg_t target;
    logic level;
    bit was_on_pll;
`ifdef RATE_MUX_PROBES
    int close_edge;
`endif
    int handovers_before;
    int errors_before;
    string what;
    target = to_pll ? LEG_PLL : LEG_REF;
    errors_before = errors;
    align_pll();
    handovers_before = leg_handovers;
    fork
      ring_write(REG_RATE, {31'b0, to_pll});
      begin
        @(ring_packet_ends);
        write_count_clear();
        repeat (edge_count)
          @(posedge pll_clk or negedge pll_clk);
        level = pll_clk;
        stop_pll(level);
        what = $sformatf("pll_clk stopped %s at edge %0d of a switch to %s, held %s, restarted at %.2f ns",
                         level ? "high" : "low", edge_count, to_pll ? "pll_clk" : "ref_clk",
                         long_hold ? "long" : "briefly", phase);
`ifdef RATE_MUX_PROBES
        close_edge = to_pll ? ref_enable_edge : pll_enable_edge;
        if (edge_count > switch_close_edge[to_pll] && close_edge != switch_close_edge[to_pll])
          fail($sformatf("%s: sweep out of step, the old leg closed at edge %0d of the write, not %0d", what,
                         close_edge, switch_close_edge[to_pll]));
`endif
        #(1.0);
        was_on_pll = leg_now == LEG_PLL;
        if (edge_count > switch_leg_edge[to_pll] && leg_change_edge != switch_leg_edge[to_pll])
          fail($sformatf("%s: sweep out of step, l2_clk moved leg at edge %0d of the write, not %0d", what,
                         leg_change_edge, switch_leg_edge[to_pll]));
        if (long_hold) begin
          l2_target_period = REF_PERIOD_NS;
          l2_target_run = 0;
          #(SWITCH_STOP_HOLD_NS - 1.0);
          if (leg_now != LEG_REF || l2_target_run < 3)
            fail($sformatf("%s: l2_clk not on ref_clk at the end of the hold", what));
        end else begin
          // no phase of pll_clk shorter than its own
          #(pll_period / 2.0);
        end
        restart_pll(phase);
      end
    join

    // settled on the leg RATE selects, through the normal switch only
    if (to_pll)
      wait_core_period(pll_period, what);
    else
      expect_core_period(REF_PERIOD_NS, 20, what);
    if (leg_now != target)
      fail($sformatf("%s: l2_clk ended on %s", what, leg_now == LEG_PLL ? "pll_clk" : "ref_clk"));
    check_handovers(handovers_before, to_pll && long_hold && was_on_pll ? 3 : 1, what);

    switch_stop_restarts++;
    switch_stop_level[to_pll][edge_count] = level;
    if (errors != errors_before)
      switch_stop_failures[to_pll][long_hold][edge_count]++;
  endtask

  task automatic test_switch_stop();
    real phases [$];
    int last_edge;
    int stops;
    int failed;
    int failed_restarts;
    // Every failing point is counted, so the run goes on past the printed errors
    error_stop = SWITCH_STOP_ERROR_STOP;
    for (int i = 0; i < SWITCH_STOP_PHASES; i++)
      phases.push_back(0.75 + i * REF_PERIOD_NS / SWITCH_STOP_PHASES);
    traffic(1'b1, 100, 50);
    leg_check_on();
`ifdef RATE_MUX_PROBES
    leg_overlap_check = 1'b1;
`endif

    // length of each switch
    measure_switch(1'b1);
    measure_switch(1'b0);
    last_edge = (switch_leg_edge[1] > switch_leg_edge[0] ? switch_leg_edge[1] : switch_leg_edge[0]) +
                SWITCH_STOP_EXTRA_EDGES;
    if (last_edge > SWITCH_STOP_MAX_EDGES || last_edge <= SWITCH_STOP_EXTRA_EDGES)
      last_edge = SWITCH_STOP_MAX_EDGES;

    // every edge of both switches, held long and briefly, restarted across a ref_clk period
    for (int e = 1; e <= last_edge; e++) begin
      for (int hold = 1; hold >= 0; hold--)
        foreach (phases[i]) begin
          switch_stop_point(1'b1, e, 1'(hold), phases[i]);
          switch_stop_point(1'b0, e, 1'(hold), phases[i]);
        end
      stops += 2;
    end

    // failing stop points
    for (int to_pll = 1; to_pll >= 0; to_pll--)
      for (int hold = 1; hold >= 0; hold--)
        for (int e = 1; e <= last_edge; e++) begin
          failed = switch_stop_failures[to_pll][hold][e];
          failed_restarts += failed;
          if (failed > 0)
            $display("switch to %s, stopped %s at edge %0d, held %s: %0d of %0d restarts failed",
                     to_pll ? "pll_clk" : "ref_clk", switch_stop_level[to_pll][e] ? "high" : "low", e,
                     hold ? "long" : "briefly", failed, phases.size());
        end
    quiesce();
    $display("%0d of %0d restarts failed, shortest l2_clk phase %.3f ns", failed_restarts, switch_stop_restarts,
             min_phase);
    $display("switch stops: %0d stops, %0d restarts, %0d errors", stops, switch_stop_restarts, errors);
  endtask

  // ---------------------------------------------------------------------
  // Ring reset against the FIFOs

  // Distinct values, all 13 bits used
  function automatic logic [31:0] element_value(int i);
    return {19'b0, 13'(13'h0A53 + 13'(i) * 13'h0211)};
  endfunction

  // A transaction with a ring reset alone k ring_clk cycles after its last byte, early or late in the cycle
  task automatic ring_cut(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data, input int k,
                          input bit late, output bit answered, output bit taken);
    logic [1:0] status;
    logic [31:0] value;
    fork
      ring_access(kind, address, data, answered, status, value);
      begin
        @(ring_packet_ends);
        wait_ring(k);
        if (late)
          #(0.55 * RING_PERIOD_NS);
        ring_reset_pulse(RESET_MIN_NS);
      end
    join
    taken = ring_last_time >= ring_first_time && ring_last_time < ring_reset_fall_time;
  endtask

  task automatic forward_other_node(int i);
    logic [7:0] header;
    header = {4'(NODE_ADDRESS + 4'(1 + i % 13)), 2'(i % 3 == 0 ? KIND_WRITE : KIND_READ), 2'(i)};
    if (i % 5 == 4)
      header = {NODE_ADDRESS, KIND_RESERVED, 2'(i)};
    ring_forward(header, i % 2);
  endtask

  task automatic test_ring_reset_fifo();
    logic [9:0] target;
    logic [9:0] other;
    logic [9:0] second;
    logic [12:0] next;
    logic [31:0] data;
    bit answered;
    bit taken;
    int ends_edge;
    int span;
    int last_k;
    int iteration;
    int carried;
    int dropped;
    int missed;
    real cut_after;
    logic [31:0] value;
    traffic(1'b1, 50, 50);
    for (int i = 0; i < MAX_ELEMENTS; i++)
      ring_write(REG_ELEMENT + 10'(i), element_value(i));
    ring_write(REG_BIST_LENGTH, 32'h0000_000B);
    ring_write(REG_INJECT, inject_word(13, 77, 1'b1, 3, 1'b0));

    // the cycles from a write's last byte to the end of its response, on ref_clk
    fork
      ring_write(REG_ELEMENT + 10'd1, element_value(1));
      begin
        @(ring_packet_ends);
        ends_edge = ring_edge;
      end
    join
    span = ring_edge - ends_edge;
    last_k = span + 2 > 20 ? span + 2 : 20;
    $display("write answered in full %0d ring_clk cycles after its last byte was presented", span);

    for (int clock = 0; clock < 2; clock++) begin
      for (int k = 0; k <= last_k; k++) begin
        for (int late = 0; late < 2; late++) begin

          // a write cut by the reset, then that register and others read back
          iteration++;
          if (clock == 1)
            set_rate(1'b1);
          target = REG_ELEMENT + 10'((k + 5 * late + 3 * clock) % MAX_ELEMENTS);
          next = ~model.element[target - REG_ELEMENT];
          // The upper bytes are ignored by the register, so a take shifted by a byte shows.
          data = {8'(8'h96 ^ k), 8'(8'h3C ^ iteration), 3'b000, next};
          ring_cut(KIND_WRITE, target, data, k, late, answered, taken);
          cut_after = ring_reset_fall_time - ring_last_time;
          if (iteration % 2 == 0)
            forward_other_node(iteration);

          // An unanswered write may read back old or new, and the model follows what was read. One whose
          // last byte was taken more than two ring_clk periods before the reset must have been carried out.
          ring_read(target, value);
          if (!answered) begin
            if (value[12:0] === data[12:0])
              carried++;
            else
              dropped++;
            if (taken && cut_after > 2.0 * RING_PERIOD_NS && value[12:0] !== data[12:0]) begin
              fail($sformatf("write of %h %.1f ns after its last byte was taken was dropped by the ring reset",
                             target, cut_after));
              missed++;
            end
          end
          other = REG_ELEMENT + 10'((target - REG_ELEMENT + 7) % MAX_ELEMENTS);
          ring_check_read(other);
          ring_check_read(iteration % 2 ? REG_BIST_LENGTH : REG_INJECT);
          if (iteration % 2 == 1)
            forward_other_node(iteration);

          // a read cut by the reset, then reads of other registers at once
          if (clock == 1)
            set_rate(1'b1);
          target = REG_ELEMENT + 10'((k + 9 * late + 4 * clock) % MAX_ELEMENTS);
          case (iteration % 4)
            0: other = REG_ELEMENT + 10'((target - REG_ELEMENT + 5) % MAX_ELEMENTS);
            1: other = REG_BIST_LENGTH;
            2: other = REG_CAPTURE;
            default: other = REG_INJECT;
          endcase
          second = REG_ELEMENT + 10'((target - REG_ELEMENT + 11) % MAX_ELEMENTS);
          ring_cut(KIND_READ, target, 32'h0, k, late, answered, taken);
          ring_check_read(other);
          ring_check_read(second);
          ring_check_read(target);
        end
      end
    end

    for (int i = 0; i < MAX_ELEMENTS; i++)
      ring_check_read(REG_ELEMENT + 10'(i));
    ring_check_read(REG_RATE);
    ring_check_read(REG_CAPTURE);
    quiesce();
    $display("%0d writes cut by a ring reset: %0d carried out, %0d dropped, %0d dropped after their last byte",
             carried + dropped, carried, dropped, missed);
  endtask

  // ---------------------------------------------------------------------
  // Run selection and verdict

  task automatic finish_run();
    real start;
    quiesce();
    start = $realtime;
    while (ring_pending || ring_rx_count != 0) begin
      @(posedge ref_clk);
      if ($realtime - start > 10_000.0) begin
        fail("ring response still owed at the end");
        break;
      end
    end
    wait_ring(RING_FORWARD_CYCLES + 4);
    if (responses.size() != 0)
      fail($sformatf("%0d responses that no request asked for", responses.size()));
    if (reads_answered == 0)
      fail("no read was answered");
    $display("FIGURE read_latency_cycles %0d", max_latency);
    $display("FIGURE l2_clk_min_phase_ns %.3f", min_phase);
    $display("req_ready fell at most %0d and rose at most %0d l2_clk edges after core_rst_n", ready_fall_max,
             ready_rise_max);
    $display("%0d bank releases after BIST checked to the edge", releases_checked);
    $display("%0d reads answered (%0d corrected, %0d uncorrectable), %0d ring packets, %0d errors", reads_answered,
             flagged_corrected, flagged_uncorrectable, ring_packets, errors);
`ifdef RATE_MUX_PROBES
    allow_pin_summary();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    int held;
    $timeformat(-9, 3, " ns", 14);
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // The PLL is off from power-up, held at a level drawn for the run, and the clock check starts at once.
    // The safe run starts with the restarts, since sign-off allows twelve runs.
    if (test_name == "pll_restart" || test_name == "safe") begin
      if (!$value$plusargs("pll_held=%d", held))
        held = $urandom_range(1);
      pll_power_up_level = 1'(held);
      pll_hold_level = pll_power_up_level;
      pll_run = 1'b0;
      phase_unknown_allowed = 1'b1;
      phase_check = 1'b1;
    end
    power_up();
    case (test_name)
      "workload": test_workload();
      "ecc": test_ecc();
      "march": test_march();
      "bist_takeover": test_bist_takeover();
      "core_reset": test_core_reset();
      "ring_reset": begin
        test_ring_reset();
        test_ring_reset_fifo();
      end
      "ring_reset_packet": test_ring_reset_packet();
      "reset_random": test_reset_random();
      "rate_switch": test_rate_switch();
      "safe": begin
        test_pll_restart();
        set_rate(1'b0);
        test_safe();
      end
      "registers": test_registers();
      "capture": test_capture();
      "pll_restart": test_pll_restart();
      "switch_stop": test_switch_stop();
      "ring_reset_fifo": test_ring_reset_fifo();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Counters of the switch-stop run
  // Every process takes its random seed in the order of the module, so these come after all others and
  // leave the stimulus of the other runs as it was.
  always @(posedge pll_clk or negedge pll_clk)
    write_edges++;

  always @(leg_now)
    leg_change_edge = write_edges;

`ifdef RATE_MUX_PROBES
  always @(mux_ref_enable)
    ref_enable_edge = write_edges;

  always @(mux_pll_enable)
    pll_enable_edge = write_edges;

  always @(posedge mux_pll_leg)
    if (leg_overlap_check && mux_ref_enable === 1'b1)
      fail("pll_clk pulse passed the PLL leg while the ref_clk leg was open");
`endif

endmodule
