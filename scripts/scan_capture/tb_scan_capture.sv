// Scan load, at-speed capture and unload of the tile netlist, with CAPTURE set through the ring
`timescale 1ns/1ps

module tb_scan_capture;

  import l2_tile_spec_pkg::*;
  import l2_tile_model_pkg::*;

  `include "chain_lengths.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int MARGIN = 8;
  localparam int UNLOAD = LONGEST + MARGIN;
  localparam int SYNC_CYCLES = 4;
  localparam int RESET_CYCLES = RESET_MIN_RING_CYCLES;
  localparam int SESSIONS = 4;
  localparam int FRAMES = 3;
  localparam int CAPTURES = SESSIONS * FRAMES;

  // The four clocks come back to the same phase every 1087 shift_clk cycles (5000 of pll_clk),
  // and every capture begins on such a boundary. The ring side and the core see each other
  // through synchronizers during capture, so a repeated pattern is only compared at equal
  // phase. scan_en stays low from one boundary until the load of the next pattern begins.
  localparam int ALIGN_CYCLES = 1087;
  localparam int WINDOW_CYCLES = ALIGN_CYCLES - UNLOAD;

  // Starting pll_clk 3.001 ns late keeps its edges off the 5 ns grid of the other clocks and
  // of every input change, which would otherwise race in a zero-delay netlist.
  localparam real PLL_OFFSET_NS = 3.001;
  localparam real STEP_NS = 5.0;

  localparam logic [31:0] SETTINGS [SESSIONS] = '{32'h0503, 32'h0801, 32'h2007, 32'h1002};
  // written through the ring in every capture window, and refused there
  localparam logic [31:0] TEST_WRITE = 32'h0000_0106;

  // Clocks
  logic pll_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic shift_clk = 1'b0;
  int   pll_rises = 0;
  // +period_ns sets pll_clk for a faster grade; the default is the specification's
  real  pll_period = PLL_PERIOD_NS;

  // Counted before the edge, so that a process woken by l2_clk in the same step sees it.
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) pll_period = period_ns;
    $display("pll_clk period %.3f ns", pll_period);
    #(PLL_OFFSET_NS);
    forever begin
      pll_rises++;
      pll_clk = 1'b1;
      #(pll_period / 2.0);
      pll_clk = 1'b0;
      #(pll_period / 2.0);
    end
  end

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Tile
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire  [7:0] scan_out;
  wire        l2_clk;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;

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
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .bank0_req_valid         (1'b0),
    .bank0_req_ready         (),
    .bank0_req_row           (9'h000),
    .bank0_req_write         (1'b0),
    .bank0_req_data          ('0),
    .bank0_rsp_valid         (),
    .bank0_rsp_data          (),
    .bank0_rsp_corrected     (),
    .bank0_rsp_uncorrectable (),
    .bank1_req_valid         (1'b0),
    .bank1_req_ready         (),
    .bank1_req_row           (9'h000),
    .bank1_req_write         (1'b0),
    .bank1_req_data          ('0),
    .bank1_rsp_valid         (),
    .bank1_rsp_data          (),
    .bank1_rsp_corrected     (),
    .bank1_rsp_uncorrectable (),
    .bank2_req_valid         (1'b0),
    .bank2_req_ready         (),
    .bank2_req_row           (9'h000),
    .bank2_req_write         (1'b0),
    .bank2_req_data          ('0),
    .bank2_rsp_valid         (),
    .bank2_rsp_data          (),
    .bank2_rsp_corrected     (),
    .bank2_rsp_uncorrectable (),
    .bank3_req_valid         (1'b0),
    .bank3_req_ready         (),
    .bank3_req_row           (9'h000),
    .bank3_req_write         (1'b0),
    .bank3_req_data          ('0),
    .bank3_rsp_valid         (),
    .bank3_rsp_data          (),
    .bank3_rsp_corrected     (),
    .bank3_rsp_uncorrectable ()
  );

  // Codec model
  function automatic logic [63:0] spread(input logic [7:0] value);
    logic [63:0] chain_in;
    for (int chain = 0; chain < 64; chain++) begin
      if (chain < 8) chain_in[chain] = value[chain];
      else chain_in[chain] = value[chain % 8] ^ value[(chain % 8 + chain / 8) % 8];
    end
    return chain_in;
  endfunction

  // Stimulus values
  function automatic logic [31:0] mix(input logic [31:0] state);
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state;
  endfunction

  // Pattern bytes, by pattern and by the edge's distance to its capture
  function automatic logic [7:0] pattern_byte(input int pattern, input int distance);
    logic [31:0] state = mix(32'h2545f491 ^ (32'(pattern + 1) * 32'h9e3779b9) ^ (32'(distance) * 32'h85ebca6b));
    return state[7:0] ^ state[23:16];
  endfunction

  // Ring bytes while the burst runs, biased to CAPTURE writes. They follow the pattern, so
  // that a repeated pattern meets the same traffic.
  function automatic logic [8:0] window_ring(input int pattern, input int cycle);
    logic [31:0] state = mix(32'h6b43a9b5 ^ (32'(pattern + 1) * 32'hc2b2ae35) ^ (32'(cycle + 1) * 32'h27d4eb2f));
    logic [7:0] data;
    case (state[9:8])
      2'd0:    data = {NODE_ADDRESS, KIND_WRITE, 2'b00};
      2'd1:    data = REG_CAPTURE[7:0];
      default: data = state[7:0];
    endcase
    return {state[12] | state[13], data};
  endfunction

  logic [31:0] noise_state = 32'h1b873593;

  function automatic logic [31:0] noise();
    noise_state = mix(noise_state);
    return noise_state;
  endfunction

  // Shift record
  logic [63:0] applied [$];
  logic [7:0]  observed [$];
  int          disturbed_until [CHAIN_COUNT];
  int          edges = 0;
  int          shift_mismatches = 0;
  int          shift_bits_checked = 0;
  int          shift_unknown_bits = 0;
  int          ring_resets = 0;
  bit          ring_resets_on = 1'b1;
  int          failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ns: %s", $realtime, message);
  endtask

  // Pure shift: after edge e chain c shows the bit applied at edge e - length + 1, unless that
  // bit was taken in before a capture, a ring reset (chain 63) or a return to mission mode.
  task automatic compare_shift();
    int last = edges - 1;
    logic [7:0] expected = '0;
    logic [7:0] defined = '1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int taken = last - CHAIN_LENGTH[chain] + 1;
      if (taken < 0 || taken <= disturbed_until[chain]) defined[chain % 8] = 1'b0;
      else expected[chain % 8] ^= applied[taken][chain];
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (!defined[bit_index]) continue;
      shift_bits_checked++;
      if ($isunknown(scan_out[bit_index])) shift_unknown_bits++;
      if (scan_out[bit_index] !== expected[bit_index]) begin
        shift_mismatches++;
        if (shift_mismatches <= 10) begin
          $display("shift mismatch after edge %0d: scan_out[%0d] %b, expected %b", last, bit_index,
                   scan_out[bit_index], expected[bit_index]);
        end
      end
    end
  endtask

  task automatic disturb(input int first_chain, input int last_chain);
    for (int chain = first_chain; chain <= last_chain; chain++) disturbed_until[chain] = edges - 1;
  endtask

  // One shift edge. Every input changes 5 ns after the falling edge of shift_clk, and scan_out is
  // read at the falling edge after the shift.
  task automatic shift(input logic [7:0] value);
    logic [31:0] ring_noise = noise();
    scan_in = value;
    ring_in_valid = ring_noise[8];
    ring_in_data = ring_noise[7:0];
    applied.push_back(spread(value));
    @(posedge shift_clk);
    edges++;
    @(negedge shift_clk);
    observed.push_back(scan_out);
    compare_shift();
    #(STEP_NS);
  endtask

  // Zeros fill the shifts outside a pattern. Random data on the chains makes the simulator
  // slow in every step of pll_clk, so it is kept to the edges that load and unload patterns.
  task automatic shift_zeros(input int count);
    repeat (count) shift(8'h00);
  endtask

  // The ring reset ahead of the first load, while shifting
  task automatic ring_reset_shifting();
    if (!ring_resets_on) return;
    // chain 63 shows its reset state while the reset is low
    ring_rst_n = 1'b0;
    disturbed_until[CHAIN_COUNT - 1] = 32'h7fff_ffff;
    shift_zeros(RESET_CYCLES);
    ring_rst_n = 1'b1;
    disturb(CHAIN_COUNT - 1, CHAIN_COUNT - 1);
    ring_resets++;
  endtask

  function automatic int shift_cycle_now();
    return int'(($realtime - STEP_NS) / SHIFT_PERIOD_NS);
  endfunction

  // Zeros up to the load of the first pattern, which ends on an alignment boundary
  task automatic shift_to_load();
    int now = shift_cycle_now();
    int target = ((now + UNLOAD + ALIGN_CYCLES - 1) / ALIGN_CYCLES) * ALIGN_CYCLES;
    shift_zeros(target - UNLOAD - now);
  endtask

  // A pattern is UNLOAD edges long, and the unload of the last capture shifts out meanwhile.
  // A negative pattern shifts zeros.
  task automatic load(input int pattern);
    for (int distance = UNLOAD; distance > 0; distance--) begin
      shift((pattern < 0) ? 8'h00 : pattern_byte(pattern, distance));
    end
  endtask

  // Captures
  typedef struct {
    int          session;
    int          pattern;
    logic [31:0] setting;
    int          first_unload_edge;
    int          burst_cycles;
    int          pulses;
    int          first_cycle;
    bit          consecutive;
    bit          low_at_end;
    int          short_pulses;
    int          unknown_clock;
    int          unclean_chains;
    bit          write_answered;
    logic [7:0]  first_out;
    logic [7:0]  response [UNLOAD + 1];
    int          core_differences;
    int          ring_column_differences;
    int          unknown_bits;
    int          same_as;
    bit          repeat_mismatch;
    bit          reset_default;
    bit          good;
  } capture_t;

  capture_t captures [$];

  bit      in_window = 1'b0;
  int      fall_rises;
  int      pulse_cycles [$];
  int      short_pulses;
  int      unknown_clock;
  realtime rise_time;

  // Burst monitor
  always @(l2_clk) begin
    if (in_window) begin
      if ($isunknown(l2_clk)) begin
        unknown_clock++;
      end else if (l2_clk) begin
        pulse_cycles.push_back(pll_rises - fall_rises);
        rise_time = $realtime;
      end else if ($realtime - rise_time < pll_period / 2.0 - 0.002) begin
        short_pulses++;
      end
    end
  end

  function automatic int expected_pulses(input logic [31:0] setting);
    return (setting[2:0] == 3'd0) ? 1 : int'(setting[2:0]);
  endfunction

  function automatic int expected_first(input logic [31:0] setting);
    return int'(setting[15:8]) + SYNC_CYCLES;
  endfunction

  // Cycles of shift_clk for the settle count, the synchronizer, one cycle of sampling slack,
  // the burst and 4 spare cycles of pll_clk, before the ring reset
  function automatic int burst_length(input logic [31:0] setting);
    real span = (expected_first(setting) + 1 + expected_pulses(setting) + 4) * pll_period;
    return int'($ceil(span / SHIFT_PERIOD_NS)) + 1;
  endfunction

  // scan_en falls on an alignment boundary and rises WINDOW_CYCLES later, in the step before
  // the first unload edge. The ring side runs from shift_clk throughout. After the burst the
  // window holds a ring reset and then a CAPTURE write, which must be refused, and l2_clk is
  // watched to the end.
  task automatic capture(input int session, input int pattern, input logic [31:0] setting);
    logic [7:0] write_bytes [$];
    logic [7:0] answer [$];
    logic [7:0] expected_answer [$];
    int reset_end;
    capture_t record;
    record.session = session;
    record.pattern = pattern;
    record.setting = setting;
    record.burst_cycles = burst_length(setting);
    record.unclean_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int earliest = edges - CHAIN_LENGTH[chain];
      if (earliest < 0 || earliest <= disturbed_until[chain]) record.unclean_chains++;
    end

    pulse_cycles.delete();
    short_pulses = 0;
    unknown_clock = 0;
    fall_rises = pll_rises;
    scan_en = 1'b0;
    in_window = 1'b1;
    l2_tile_model::request_bytes(KIND_WRITE, REG_CAPTURE, TEST_WRITE, write_bytes);
    reset_end = record.burst_cycles + RESET_CYCLES;
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      logic [8:0] ring_byte = window_ring(pattern, cycle);
      int write_index = cycle - reset_end - RING_FIRST_EDGE_AFTER_RESET;
      if (ring_resets_on && cycle == record.burst_cycles) ring_rst_n = 1'b0;
      if (ring_resets_on && cycle == reset_end) begin
        ring_rst_n = 1'b1;
        ring_resets++;
      end
      if (cycle >= record.burst_cycles) ring_byte = 9'h000;
      if (write_index >= 0 && write_index < write_bytes.size()) ring_byte = {1'b1, write_bytes[write_index]};
      ring_in_valid = ring_byte[8];
      ring_in_data = ring_byte[7:0];
      @(negedge shift_clk);
      #(STEP_NS);
      if (write_index >= 0 && ring_out_valid !== 1'b0) answer.push_back(ring_out_valid ? ring_out_data : 8'hxx);
    end
    expected_answer.push_back(l2_tile_model::response_header(STATUS_OK));
    for (int index = 0; index < 4; index++) expected_answer.push_back(TEST_WRITE[8 * index +: 8]);
    record.write_answered = (answer.size() == expected_answer.size());
    foreach (answer[index]) begin
      if (index < expected_answer.size() && answer[index] !== expected_answer[index]) record.write_answered = 1'b0;
    end
    record.low_at_end = (l2_clk === 1'b0);
    in_window = 1'b0;
    record.first_out = scan_out;
    scan_en = 1'b1;

    record.pulses = pulse_cycles.size();
    record.first_cycle = (pulse_cycles.size() > 0) ? pulse_cycles[0] : -1;
    record.consecutive = 1'b1;
    foreach (pulse_cycles[index]) begin
      if (pulse_cycles[index] != record.first_cycle + index) record.consecutive = 1'b0;
    end
    record.short_pulses = short_pulses;
    record.unknown_clock = unknown_clock;
    record.first_unload_edge = edges;
    disturb(0, CHAIN_COUNT - 1);
    captures.push_back(record);
  endtask

  // Unload analysis, once the window's UNLOAD edges have been shifted. Observation j is taken
  // after j unload edges. It shows position j of chain c for j below the chain's length, and
  // otherwise the bit that unload edge j - length took in, which is removed to leave the
  // response to the capture alone.
  task automatic analyze(input int index);
    capture_t record = captures[index];
    int first = record.first_unload_edge;
    record.core_differences = 0;
    record.ring_column_differences = 0;
    record.unknown_bits = 0;
    for (int position = 0; position <= UNLOAD; position++) begin
      logic [7:0] seen = (position == 0) ? record.first_out : observed[first - 1 + position];
      logic [7:0] loaded = '0;
      logic [7:0] taken_in = '0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic bit_value = applied[first + position - CHAIN_LENGTH[chain]][chain];
        if (position < CHAIN_LENGTH[chain]) loaded[chain % 8] ^= bit_value;
        else taken_in[chain % 8] ^= bit_value;
      end
      record.response[position] = seen ^ taken_in;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(seen[bit_index])) begin
          record.unknown_bits++;
        end else if (record.response[position][bit_index] !== loaded[bit_index]) begin
          if (bit_index < 7) record.core_differences++;
          else record.ring_column_differences++;
        end
      end
    end

    record.same_as = -1;
    record.repeat_mismatch = 1'b0;
    for (int earlier = 0; earlier < index; earlier++) begin
      if (captures[earlier].pattern == record.pattern && captures[earlier].setting == record.setting) begin
        record.same_as = earlier;
        for (int position = 0; position <= UNLOAD; position++) begin
          if (captures[earlier].response[position] !== record.response[position]) record.repeat_mismatch = 1'b1;
        end
        break;
      end
    end

    record.reset_default = (record.setting != CAPTURE_RESET) &&
                           (record.pulses == expected_pulses(CAPTURE_RESET)) &&
                           (record.first_cycle >= expected_first(CAPTURE_RESET)) &&
                           (record.first_cycle <= expected_first(CAPTURE_RESET) + 1);

    record.good = (record.pulses == expected_pulses(record.setting)) &&
                  (record.first_cycle >= expected_first(record.setting)) &&
                  (record.first_cycle <= expected_first(record.setting) + 1) &&
                  record.consecutive && record.low_at_end &&
                  record.short_pulses == 0 && record.unknown_clock == 0 &&
                  record.unclean_chains == 0 && record.core_differences > 0 &&
                  (record.write_answered || !ring_resets_on) &&
                  record.unknown_bits == 0 && !record.repeat_mismatch;
    captures[index] = record;
  endtask

  // Ring transactions in mission mode, driven and sampled 5 ns after the falling edge
  task automatic ring_transaction(input logic [1:0] kind, input logic [31:0] data,
                                  output logic [7:0] header, output logic [31:0] value);
    logic [7:0] bytes [$];
    int waited = 0;
    l2_tile_model::request_bytes(kind, REG_CAPTURE, data, bytes);
    foreach (bytes[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      @(negedge ring_clk);
      #(STEP_NS);
    end
    ring_in_valid = 1'b0;
    header = 'x;
    value = 'x;
    while (ring_out_valid !== 1'b1) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (waited++ > RING_RESPONSE_CYCLES + 8) begin
        fail($sformatf("no response to the CAPTURE %s", (kind == KIND_WRITE) ? "write" : "read"));
        return;
      end
      @(negedge ring_clk);
      #(STEP_NS);
    end
    header = ring_out_data;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      #(STEP_NS);
      if (ring_out_valid !== 1'b1) fail("response bytes not on consecutive cycles");
      value[8 * index +: 8] = ring_out_data;
    end
  endtask

  // Mission mode: both resets, then CAPTURE written and read back
  task automatic program_capture(input logic [31:0] setting);
    logic [7:0]  header;
    logic [31:0] value;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2 * RESET_CYCLES) @(negedge ring_clk);
    #(STEP_NS);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (RING_SERVE_AFTER_CORE_RESET + RING_FIRST_EDGE_AFTER_RESET) @(negedge ring_clk);
    #(STEP_NS);

    ring_transaction(KIND_WRITE, setting, header, value);
    if (header !== l2_tile_model::response_header(STATUS_OK) || value !== setting) begin
      fail($sformatf("CAPTURE write %h answered %h with %h", setting, header, value));
    end
    ring_transaction(KIND_READ, 32'h0, header, value);
    if (header !== l2_tile_model::response_header(STATUS_OK) || value !== (setting & CAPTURE_MASK)) begin
      fail($sformatf("CAPTURE read back %h with header %h, written %h", value, header, setting));
    end
    $display("CAPTURE %h written and read back as %h, %0t ns", setting, value, $realtime);
  endtask

  // Mode changes fall 5 ns after a falling edge of shift_clk, where every clock into the
  // clock muxes is low.
  task automatic enter_test_mode();
    @(negedge shift_clk);
    #(STEP_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    disturb(0, CHAIN_COUNT - 1);
  endtask

  task automatic leave_test_mode();
    test_mode = 1'b0;
    scan_en = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // Report
  task automatic report();
    int good = 0;
    int repeats = 0;
    int at_default = 0;
    $display("capture  session  CAPTURE   pattern  pulses  first         core diff  col 7 diff  unknown  repeat of  result");
    foreach (captures[index]) begin
      capture_t record = captures[index];
      string repeat_text = (record.same_as < 0) ? "-" :
                           $sformatf("%0d %s", record.same_as, record.repeat_mismatch ? "differs" : "same");
      if (record.good) good++;
      if (record.same_as >= 0) repeats++;
      if (record.reset_default) at_default++;
      $display("%7d  %7d  %08h  %7d  %2d of %0d  %2d of %2d-%2d  %9d  %10d  %7d  %9s  %s", index, record.session,
               record.setting, record.pattern, record.pulses, expected_pulses(record.setting),
               record.first_cycle, expected_first(record.setting), expected_first(record.setting) + 1,
               record.core_differences, record.ring_column_differences,
               record.unknown_bits, repeat_text, record.good ? "pass" : "FAIL");
      if (!record.consecutive) $display("capture %0d: pulses not on consecutive pll_clk cycles", index);
      if (!record.low_at_end) $display("capture %0d: l2_clk not low when scan_en rose", index);
      if (record.short_pulses != 0) $display("capture %0d: %0d short pulses", index, record.short_pulses);
      if (record.unknown_clock != 0) $display("capture %0d: l2_clk unknown %0d times", index, record.unknown_clock);
      if (record.unclean_chains != 0) $display("capture %0d: %0d chains not fully loaded", index, record.unclean_chains);
      if (!record.write_answered && ring_resets_on) $display("capture %0d: the CAPTURE write in the window was not answered OK", index);
    end
    $display("scan capture: %0d of %0d captures pass, %0d repeated patterns, %0d bursts at the reset default",
             good, CAPTURES, repeats, at_default);
    $display("scan capture: %0d ring resets in test mode%s", ring_resets, ring_resets_on ? "" : " (left out by +no_ring_reset)");
    $display("scan capture: %0d edges, %0d shifted bits checked, %0d mismatching, %0d unknown",
             edges, shift_bits_checked, shift_mismatches, shift_unknown_bits);
    if (failures == 0 && good == CAPTURES && captures.size() == CAPTURES && repeats >= SESSIONS &&
        shift_mismatches == 0 && shift_bits_checked > 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL");
      $error("scan capture failed");
    end
  endtask

  // Run
  initial begin
    if ($test$plusargs("no_ring_reset")) ring_resets_on = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) disturbed_until[chain] = -1;
    $display("scan capture: %0d chains, longest %0d, load and unload %0d edges, %0d settings of %0d patterns each",
             CHAIN_COUNT, LONGEST, UNLOAD, SESSIONS, FRAMES);

    for (int session = 0; session < SESSIONS; session++) begin
      int patterns [FRAMES + 1];
      patterns = '{0, session + 1, 0, -1};
      program_capture(SETTINGS[session]);
      enter_test_mode();
      shift_zeros(MARGIN);
      ring_reset_shifting();
      shift_to_load();
      load(patterns[0]);
      for (int frame = 0; frame < FRAMES; frame++) begin
        capture(session, patterns[frame], SETTINGS[session]);
        load(patterns[frame + 1]);
        analyze(captures.size() - 1);
      end
      leave_test_mode();
    end

    report();
    $finish;
  end

endmodule
