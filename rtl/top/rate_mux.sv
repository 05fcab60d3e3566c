// Glitch-free switch of the core clock between pll_clk and ref_clk. Each leg
// synchronizes the rate select and the other leg's enable into its own clock
// and changes its enable only on its own falling edge, so a leg is switched
// on or off only while its clock is low. A pll_clk activity detector in the
// ref_clk leg takes the PLL leg off and forces ref_clk once pll_clk has shown
// no edge for 4 ref_clk cycles, because a stopped leg can never clear its own
// enable.
module rate_mux (
  input  logic pll_clk,
  input  logic ref_clk,
  input  logic ring_reset_in_n,
  input  logic test_mode,
  input  logic rate_select,
  output logic clk_out
);

  logic       rate_on_pll;
  logic       ref_on_pll;
  logic       pll_request;
  logic       pll_clk_n;
  logic       pll_enable;
  logic       rate_on_ref;
  logic       pll_on_ref;
  logic       ref_request;
  logic       ref_clk_n;
  logic       ref_enable;
  logic       pll_allowed;
  logic       pll_reset_n;
  logic [2:0] pll_divider;
  logic       activity;
  logic       activity_last;
  logic [3:0] edges_seen;
  logic [2:0] edge_count;
  logic       pll_leg;
  logic       ref_leg;

  // PLL leg
  sync_bit u_rate_pll_sync (
    .clk     (pll_clk),
    .reset_n (1'b1),
    .d       (rate_select),
    .q       (rate_on_pll)
  );

  sync_bit u_ref_on_pll_sync (
    .clk     (pll_clk),
    .reset_n (1'b1),
    .d       (ref_enable),
    .q       (ref_on_pll)
  );

  assign pll_request = rate_on_pll & ~ref_on_pll;

  clock_inv u_pll_clk_inv (
    .clk   (pll_clk),
    .clk_n (pll_clk_n)
  );

  always_ff @(posedge pll_clk_n) begin
    pll_enable <= pll_request;
  end

  // REF leg
  sync_bit u_rate_ref_sync (
    .clk     (ref_clk),
    .reset_n (1'b1),
    .d       (rate_select),
    .q       (rate_on_ref)
  );

  sync_bit u_pll_on_ref_sync (
    .clk     (ref_clk),
    .reset_n (1'b1),
    .d       (pll_enable),
    .q       (pll_on_ref)
  );

  assign ref_request = (~rate_on_ref & ~pll_on_ref) | ~pll_allowed;

  clock_inv u_ref_clk_inv (
    .clk   (ref_clk),
    .clk_n (ref_clk_n)
  );

  always_ff @(posedge ref_clk_n) begin
    ref_enable <= ref_request;
  end

  // PLL activity divider
  // Bit 2 of the divider holds each level for 4 pll_clk cycles (34.8 ns),
  // longer than a ref_clk period, so ref_clk samples every level and a
  // running PLL is never taken for a stopped one. The divider is reset with
  // the ring so that it starts defined even when the PLL is off.
  reset_sync u_pll_reset_sync (
    .clk         (pll_clk),
    .reset_in_n  (ring_reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (pll_reset_n)
  );

  always_ff @(posedge pll_clk or negedge pll_reset_n) begin
    if (!pll_reset_n) begin
      pll_divider <= 3'd0;
    end else begin
      pll_divider <= pll_divider + 3'd1;
    end
  end

  // PLL activity detector
  // The PLL leg is taken off as soon as no edge was seen in the last
  // 4 ref_clk cycles. It is allowed back only after two edges, which is
  // later than the restarted PLL leg needs to clear its stale enable.
  sync_bit u_pll_activity_sync (
    .clk     (ref_clk),
    .reset_n (1'b1),
    .d       (pll_divider[2]),
    .q       (activity)
  );

  always_ff @(posedge ref_clk) begin
    activity_last <= activity;
    edges_seen    <= {edges_seen[2:0], activity ^ activity_last};
  end

  assign edge_count = 3'(edges_seen[0]) + 3'(edges_seen[1]) + 3'(edges_seen[2]) + 3'(edges_seen[3]);

  always_ff @(posedge ref_clk) begin
    if (edges_seen == 4'd0) begin
      pll_allowed <= 1'b0;
    end else if (edge_count >= 3'd2) begin
      pll_allowed <= 1'b1;
    end
  end

  // Leg gates and output
  clock_and3 u_pll_gate (
    .clk     (pll_clk),
    .enable  (pll_enable),
    .allow   (pll_allowed),
    .clk_out (pll_leg)
  );

  clock_and2 u_ref_gate (
    .clk     (ref_clk),
    .enable  (ref_enable),
    .clk_out (ref_leg)
  );

  clock_or2 u_output_or (
    .clk0    (pll_leg),
    .clk1    (ref_leg),
    .clk_out (clk_out)
  );

endmodule
