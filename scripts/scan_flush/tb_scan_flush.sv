// Scan flush of the tile netlist: every chain's length seen at scan_out through the codec,
// and scan_out held low whenever test_mode is low
`timescale 1ns/10ps

module tb_scan_flush;

  `include "chain_lengths.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int MARGIN = 8;

  // Lengths and run plan
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int HOLD = LONGEST + MARGIN;
  localparam int STEP_PHASES = 9;
  localparam int WINDOWS = 8;
  localparam int WINDOW_CYCLES = 16;
  // flush, nine steps up and back down, random data, a load before each window, flush
  localparam int TOTAL_EDGES = HOLD + STEP_PHASES * 2 * HOLD + 2 * HOLD + WINDOWS * HOLD + HOLD;

  logic       shift_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  wire  [7:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // Tile in shift
  // The mission clocks stay low, since with test_mode and scan_en high the core and the ring
  // side run from shift_clk alone. The resets are held off because in test mode they reach
  // the flops directly. With the mission clocks low, no flop is clocked while test_mode is low.
  l2_data_tile dut (
    .pll_clk                 (1'b0),
    .ref_clk                 (1'b0),
    .ring_clk                (1'b0),
    .shift_clk               (shift_clk),
    .core_rst_n              (1'b1),
    .ring_rst_n              (1'b1),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .l2_clk                  (),
    .ring_in_valid           (1'b0),
    .ring_in_data            (8'h00),
    .ring_out_valid          (),
    .ring_out_data           (),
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

  // The step that shows chain c alone on scan_out[c mod 8]. All ones reach only chains 0 to 7.
  // A single 1 on scan_in[i] reaches, at every other output k, only chain 8 * ((i - k) mod 8) + k.
  function automatic int isolating_phase(input int chain);
    if (chain < 8) return 0;
    return 1 + (chain % 8 + chain / 8) % 8;
  endfunction

  function automatic logic [7:0] phase_value(input int phase);
    if (phase == 0) return 8'hff;
    return 8'h01 << (phase - 1);
  endfunction

  logic [63:0] applied [TOTAL_EDGES];
  logic [7:0]  observed [TOTAL_EDGES];
  int          phase_start [STEP_PHASES];
  int          edges = 0;
  int          mismatches = 0;
  int          unknown_edges = 0;
  int          model_start = 0;
  logic [7:0]  model_output = 'x;
  logic [31:0] random_state = 32'h2545f491;

  // scan_out after the latest edge against the chain model; a chain counts only once it has
  // been filled from model_start on
  task automatic compare_output();
    int last = edges - 1;
    logic [7:0] expected;
    bit defined = 1'b1;
    observed[last] = scan_out;
    model_output = 'x;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (last - CHAIN_LENGTH[chain] + 1 < model_start) defined = 1'b0;
    end
    if (!defined) return;
    expected = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      expected[chain % 8] ^= applied[last - CHAIN_LENGTH[chain] + 1][chain];
    end
    model_output = expected;
    if ($isunknown(scan_out)) unknown_edges++;
    if (scan_out !== expected) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch after edge %0d: scan_out %b, expected %b", last, scan_out, expected);
      end
    end
  endtask

  // One shift: scan_in changes on the falling edge and scan_out is read before it changes.
  task automatic shift(input logic [7:0] value);
    scan_in = value;
    applied[edges] = spread(value);
    @(posedge shift_clk);
    edges++;
    @(negedge shift_clk);
    compare_output();
  endtask

  task automatic shift_constant(input logic [7:0] value, input int count);
    repeat (count) shift(value);
  endtask

  function automatic logic [7:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7:0];
  endfunction

  // First edge from start on at which scan_out[output_bit] reads level, or -1
  function automatic int first_edge(input int start, input int output_bit, input logic level);
    for (int edge_index = start; edge_index < start + HOLD; edge_index++) begin
      if (observed[edge_index][output_bit] === level) return edge_index;
    end
    return -1;
  endfunction

  // Report by chain and by group
  task automatic report_chains(output int failed_chains);
    string group_name [5] = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3", "top    "};
    int group_first [5] = '{0, 14, 28, 42, 56};
    int group_last [5] = '{13, 27, 41, 55, 63};
    int group_failed [5] = '{0, 0, 0, 0, 0};
    failed_chains = 0;
    $display("chain  group    scan_in   scan_out  length  rise  fall  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int phase = isolating_phase(chain);
      int start = phase_start[phase];
      int rise_edge = first_edge(start, chain % 8, 1'b1);
      int fall_edge = first_edge(start + HOLD, chain % 8, 1'b0);
      int rise = (rise_edge < 0) ? -1 : rise_edge - start + 1;
      int fall = (fall_edge < 0) ? -1 : fall_edge - start - HOLD + 1;
      bit good = (rise == CHAIN_LENGTH[chain]) && (fall == CHAIN_LENGTH[chain]);
      int group = (chain < 56) ? chain / 14 : 4;
      if (!good) begin
        failed_chains++;
        group_failed[group]++;
      end
      $display("%5d  %s  %08b  %8d  %6d  %4d  %4d  %s", chain, group_name[group],
               phase_value(phase), chain % 8, CHAIN_LENGTH[chain], rise, fall, good ? "pass" : "FAIL");
    end
    for (int group = 0; group < 5; group++) begin
      $display("group %s chains %0d to %0d: %0d of %0d pass", group_name[group], group_first[group],
               group_last[group], group_last[group] - group_first[group] + 1 - group_failed[group],
               group_last[group] - group_first[group] + 1);
    end
  endtask

  // Out of test mode
  // Each window loads the chains, then drops test_mode (and in odd windows scan_en, as in
  // mission use) for WINDOW_CYCLES cycles with scan_in moving, and scan_out must read 0
  // throughout. Leaving test mode hands the resets back to the synchronizers, whose shifted
  // contents can clear part of the chains. The compactor inputs are therefore read back in
  // test mode before the next edge, a channel counts as exercised only where that readback
  // is 1, and the model starts again after each window.
  function automatic logic [7:0] window_load(input int window);
    case (window)
      0: return 8'h55;
      1: return 8'haa;
      2: return 8'hff;
      default: return 8'hxx;
    endcase
  endfunction

  logic [7:0] exercised = '0;
  int         leaking_windows = 0;

  task automatic sample_window(inout logic [7:0] leaked);
    for (int channel = 0; channel < 8; channel++) begin
      if (scan_out[channel] !== 1'b0) leaked[channel] = 1'b1;
    end
  endtask

  task automatic mission_window(input int window);
    logic [7:0] model;
    logic [7:0] held;
    logic [7:0] leaked = '0;
    logic [7:0] load = window_load(window);
    bit         drop_enable = window[0];

    if ($isunknown(load)) repeat (HOLD) shift(next_random());
    else shift_constant(load, HOLD);
    model = model_output;

    test_mode = 1'b0;
    if (drop_enable) scan_en = 1'b0;
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      #(SHIFT_PERIOD / 4);
      sample_window(leaked);
      scan_in = next_random();
      @(posedge shift_clk);
      #(SHIFT_PERIOD / 4);
      sample_window(leaked);
      @(negedge shift_clk);
    end
    sample_window(leaked);

    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 4);
    held = scan_out;
    for (int channel = 0; channel < 8; channel++) begin
      if (held[channel] === 1'b1) exercised[channel] = 1'b1;
    end
    if (leaked != '0) leaking_windows++;
    model_start = edges;

    $display("mode   %6d  %7d  %s  %08b  %08b  %08b  %s", window, !drop_enable,
             $isunknown(load) ? "  random" : $sformatf("%08b", load), model, held, leaked,
             (leaked == '0) ? "pass" : "FAIL");
  endtask

  // Run
  initial begin
    int failed_chains;
    @(negedge shift_clk);
    $display("scan flush: %0d chains, longest %0d, %0d edges", CHAIN_COUNT, LONGEST, TOTAL_EDGES);
    $display("clocks: shift_clk %.1f ns, pll_clk, ref_clk and ring_clk held low", SHIFT_PERIOD);

    shift_constant(8'h00, HOLD);

    for (int phase = 0; phase < STEP_PHASES; phase++) begin
      phase_start[phase] = edges;
      shift_constant(phase_value(phase), HOLD);
      shift_constant(8'h00, HOLD);
    end

    repeat (2 * HOLD) shift(next_random());

    $display("mode   window  scan_en  loaded    model     held      leaked    result");
    for (int window = 0; window < WINDOWS; window++) mission_window(window);
    $display("mode check: %0d windows of %0d cycles, channels exercised %08b, %0d windows with scan_out not 0",
             WINDOWS, WINDOW_CYCLES, exercised, leaking_windows);

    shift_constant(8'h00, HOLD);

    report_chains(failed_chains);
    $display("scan flush: %0d edges, %0d mismatching, %0d with unknown scan_out, %0d chains failed",
             edges, mismatches, unknown_edges, failed_chains);
    if (mismatches == 0 && failed_chains == 0 && edges == TOTAL_EDGES
        && leaking_windows == 0 && exercised == 8'hff) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
