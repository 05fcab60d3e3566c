// Four-state reset check: after both resets, no control output of the tile is unknown
`timescale 1ns/1ps
module tb_reset_x;

  logic         pll_clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         shift_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         pll_running = 1'b1;
  logic [7:0]   scan_out;
  logic         l2_clk;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [3:0]   req_ready;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_corrected [4];
  logic [3:0]   rsp_uncorrectable [4];
  logic [255:0] rsp_data [4];
  int           errors = 0;
  int           l2_edges = 0;
  // The specification's 8.696 ns unless +period_ns gives a faster grade's. It is read in the
  // initializer, so that the clock's first half period already has it.
  function automatic real period_argument();
    real value;
    if ($value$plusargs("period_ns=%f", value)) return value;
    return 8.696;
  endfunction
  real          pll_period = period_argument();

  // clocks
  always #(pll_period / 2.0) pll_clk = pll_running ? ~pll_clk : pll_clk;
  always #10 ref_clk = ~ref_clk;
  always #20 ring_clk = ~ring_clk;
  always #20 shift_clk = ~shift_clk;

  l2_data_tile dut (
    .pll_clk                 (pll_clk),
    .ref_clk                 (ref_clk),
    .ring_clk                (ring_clk),
    .shift_clk               (shift_clk),
    .core_rst_n              (core_rst_n),
    .ring_rst_n              (ring_rst_n),
    .test_mode               (1'b0),
    .scan_en                 (1'b0),
    .scan_in                 (8'h00),
    .scan_out                (scan_out),
    .l2_clk                  (l2_clk),
    .ring_in_valid           (1'b0),
    .ring_in_data            (8'h00),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .bank0_req_valid         (1'b0),
    .bank0_req_ready         (req_ready[0]),
    .bank0_req_row           (9'd0),
    .bank0_req_write         (1'b0),
    .bank0_req_data          (256'd0),
    .bank0_rsp_valid         (rsp_valid[0]),
    .bank0_rsp_data          (rsp_data[0]),
    .bank0_rsp_corrected     (rsp_corrected[0]),
    .bank0_rsp_uncorrectable (rsp_uncorrectable[0]),
    .bank1_req_valid         (1'b0),
    .bank1_req_ready         (req_ready[1]),
    .bank1_req_row           (9'd0),
    .bank1_req_write         (1'b0),
    .bank1_req_data          (256'd0),
    .bank1_rsp_valid         (rsp_valid[1]),
    .bank1_rsp_data          (rsp_data[1]),
    .bank1_rsp_corrected     (rsp_corrected[1]),
    .bank1_rsp_uncorrectable (rsp_uncorrectable[1]),
    .bank2_req_valid         (1'b0),
    .bank2_req_ready         (req_ready[2]),
    .bank2_req_row           (9'd0),
    .bank2_req_write         (1'b0),
    .bank2_req_data          (256'd0),
    .bank2_rsp_valid         (rsp_valid[2]),
    .bank2_rsp_data          (rsp_data[2]),
    .bank2_rsp_corrected     (rsp_corrected[2]),
    .bank2_rsp_uncorrectable (rsp_uncorrectable[2]),
    .bank3_req_valid         (1'b0),
    .bank3_req_ready         (req_ready[3]),
    .bank3_req_row           (9'd0),
    .bank3_req_write         (1'b0),
    .bank3_req_data          (256'd0),
    .bank3_rsp_valid         (rsp_valid[3]),
    .bank3_rsp_data          (rsp_data[3]),
    .bank3_rsp_corrected     (rsp_corrected[3]),
    .bank3_rsp_uncorrectable (rsp_uncorrectable[3])
  );

  // control outputs at every l2_clk edge after reset
  task automatic check_outputs(string when);
    if ($isunknown(l2_clk)) begin
      $display("unknown l2_clk %s", when);
      errors++;
    end
    if ($isunknown(scan_out) || $isunknown(ring_out_valid) || $isunknown(req_ready) || $isunknown(rsp_valid)) begin
      $display("unknown control output %s: scan_out %b ring_out_valid %b req_ready %b rsp_valid %b",
               when, scan_out, ring_out_valid, req_ready, rsp_valid);
      errors++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if ($isunknown(rsp_corrected[bank]) || $isunknown(rsp_uncorrectable[bank])) begin
        $display("unknown flags of bank %0d %s", bank, when);
        errors++;
      end
    end
  endtask

  // Both resets start unknown and fall 1 ns in, so that every reset sees an edge.
  initial begin
    $display("pll_clk period %.3f ns", pll_period);
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    if ($test$plusargs("pll_off")) begin
      pll_running = 1'b0;
    end
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // A tile whose core reset never falls must fail this check.
    if ($test$plusargs("skip_core_reset")) begin
      core_rst_n = 1'b1;
    end
    #640;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1000;
    repeat (64) begin
      @(posedge ref_clk);
      check_outputs($sformatf("at %0t", $time));
    end
    fork
      begin
        repeat (32) begin
          @(posedge l2_clk);
          l2_edges++;
        end
      end
      #4000;
    join_any
    if (l2_edges < 32) begin
      $display("l2_clk gave %0d edges in 4 us after reset", l2_edges);
      errors++;
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
