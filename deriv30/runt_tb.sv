// Restart race of the derivative's rate mux cut, at 115 MHz, one trial a line of the delta file
`timescale 1ns/1ps

module tb;

  localparam real PLL_PERIOD = 8.696;
  localparam real PLL_HALF = PLL_PERIOD / 2.0;
  localparam real REF_HALF = 10.0;
  localparam real WATCH = 600.0;
  // the pll_clk fall that starts a stop comes this long before a ref_clk edge
  localparam real STOP_LEAD = 10.0;

  reg pll_clk = 1'b0;
  reg ref_clk = 1'b0;
  reg rate_select = 1'b0;
  wire l2_clk;

  rate_mux_cut dut (
    .pll_clk     (pll_clk),
    .ref_clk     (ref_clk),
    .rate_select (rate_select),
    .l2_clk      (l2_clk)
  );

  // ref_clk rises at 10 ns and every 20 ns after
  always #(REF_HALF) ref_clk = ~ref_clk;

  // l2_clk phases
  reg watching = 1'b0;
  reg steady = 1'b0;
  reg seen_x;
  real last_edge = -1.0;
  real shortest_high, shortest_low;
  real steady_high_min = 1.0e9, steady_high_max = 0.0;
  real steady_low_min = 1.0e9, steady_low_max = 0.0;
  real phase;

  always @(l2_clk) begin
    phase = $realtime - last_edge;
    if (l2_clk !== 1'b0 && l2_clk !== 1'b1) begin
      if (watching) seen_x = 1'b1;
    end else if (last_edge >= 0.0) begin
      if (l2_clk === 1'b0) begin
        if (watching && phase < shortest_high) shortest_high = phase;
        if (steady && phase < steady_high_min) steady_high_min = phase;
        if (steady && phase > steady_high_max) steady_high_max = phase;
      end else begin
        if (watching && phase < shortest_low) shortest_low = phase;
        if (steady && phase < steady_low_min) steady_low_min = phase;
        if (steady && phase > steady_low_max) steady_low_max = phase;
      end
    end
    last_edge = $realtime;
  end

  // The cell models delay by inertia, so a pass of the leg gate shorter than the gate's own delay
  // never shows on l2_clk. The AND of the gate's inputs is timed as well.
  wire gate_clock = dut.c_u_rate_mux_u_pll_gate_u_cell.A;
  wire gate_enable = dut.c_u_rate_mux_u_pll_gate_u_cell.B;
  wire gate_allow = dut.c_u_rate_mux_u_pll_gate_u_cell.C;
  wire gate_pass = gate_clock & gate_enable & gate_allow;
  real pass_start, shortest_pass;

  always @(gate_pass) begin
    if (watching) begin
      if (gate_pass === 1'b1) begin
        pass_start = $realtime;
      end else if (gate_pass !== 1'b0) begin
        seen_x = 1'b1;
      end else if (pass_start >= 0.0 && $realtime - pass_start < shortest_pass) begin
        shortest_pass = $realtime - pass_start;
      end
    end
  end

  task automatic pll_cycles(input integer count);
    repeat (count) begin
      pll_clk = 1'b1;
      #(PLL_HALF);
      pll_clk = 1'b0;
      #(PLL_HALF);
    end
  endtask

  // on the PLL leg: its enable and allow up, the ref_clk leg's enable down
  function automatic bit on_pll();
    return gate_enable === 1'b1 && gate_allow === 1'b1 && dut.c_u_rate_mux_u_ref_gate_u_cell.B === 1'b0;
  endfunction

  integer deltas, delta_ps, trials;
  real ref_edge, stop_time, restart;
  string delta_file;

  initial begin
    if (!$value$plusargs("deltas=%s", delta_file)) begin
      $display("FAIL  no +deltas=FILE");
      $finish;
    end
    deltas = $fopen(delta_file, "r");
    if (deltas == 0) begin
      $display("FAIL  cannot open %s", delta_file);
      $finish;
    end

    // start on the ref_clk leg and switch to pll_clk
    pll_cycles(100);
    rate_select = 1'b1;
    pll_cycles(200);
    steady = 1'b1;
    pll_cycles(50);
    steady = 1'b0;
    if (!on_pll()) begin
      $display("FAIL  not on the PLL leg after the switch at %0t", $time);
      $finish;
    end
    $display("steady high %.4f %.4f low %.4f %.4f", steady_high_min, steady_high_max, steady_low_min,
      steady_low_max);

    // One stop a trial. The low phase ahead of the stop's last high phase is stretched to line it
    // up with ref_clk, by less than the four edges of a stop.
    trials = 0;
    while ($fscanf(deltas, "%d\n", delta_ps) == 1) begin
      ref_edge = 2.0 * REF_HALF * $ceil(($realtime + STOP_LEAD + PLL_HALF + 4.0 - REF_HALF) / (2.0 * REF_HALF))
        + REF_HALF;
      #(ref_edge - STOP_LEAD - PLL_HALF - $realtime);
      pll_clk = 1'b1;
      #(PLL_HALF);

      stop_time = $realtime;
      shortest_high = 1.0e9;
      shortest_low = 1.0e9;
      shortest_pass = 1.0e9;
      pass_start = -1.0;
      seen_x = 1'b0;
      last_edge = -1.0;
      watching = 1'b1;
      pll_clk = 1'b0;

      // restart at delta from the fourth ref_clk edge
      restart = ref_edge + 6.0 * REF_HALF + delta_ps / 1000.0;
      #(restart - $realtime);
      pll_cycles($rtoi(WATCH / PLL_PERIOD) + 1);
      watching = 1'b0;
      pll_cycles(50);

      $display("trial %0d %.4f %.4f %.4f %0d %0d %.4f", delta_ps, shortest_high, shortest_low, shortest_pass,
        seen_x, on_pll(), restart - stop_time);
      trials = trials + 1;
    end
    $display("trials %0d", trials);
    $finish;
  end

endmodule
