// Glitch-free switch of the core clock between pll_clk and ref_clk. Each leg
// synchronizes the rate select and the other leg's enable into its own clock
// and changes its enable only on its own falling edge, so a leg is switched
// on or off only while its clock is low. A stop detector on ref_clk, cleared
// at once by any change of the pll_clk level, takes the PLL leg off and forces
// ref_clk once pll_clk has held one level for 4 ref_clk edges, because a
// stopped leg can never clear its own enable.
module rate_mux (
  input  logic pll_clk,
  input  logic ref_clk,
  input  logic rate_select,
  output logic clk_out
);

  logic       rate_on_pll;
  logic       ref_off_on_pll;
  logic       pll_free;
  logic       pll_request;
  logic       pll_clk_n;
  logic       pll_enable;
  logic       rate_on_ref;
  logic       pll_on_ref;
  logic       stopped_on_ref;
  logic       ref_released;
  logic       ref_request;
  logic       ref_clk_n;
  logic       ref_enable;
  logic       ref_off;
  logic [3:0] high_seen;
  logic [3:0] low_seen;
  logic       pll_stopped;
  logic       pll_running;
  logic       pll_leg;
  logic       ref_leg;

  // Stop detector
  // Each shift register fills with ref_clk edges while pll_clk holds its level
  // and is cleared asynchronously by the other level, so its last stage rises
  // only after pll_clk has stood still for at least 60 ns. A high pll_clk cut
  // there has been high that long, and a low one is gated while it is low.
  always_ff @(posedge ref_clk or negedge pll_clk) begin
    if (!pll_clk) begin
      high_seen <= 4'd0;
    end else begin
      high_seen <= {high_seen[2:0], 1'b1};
    end
  end

  always_ff @(posedge ref_clk or negedge pll_clk_n) begin
    if (!pll_clk_n) begin
      low_seen <= 4'd0;
    end else begin
      low_seen <= {low_seen[2:0], 1'b1};
    end
  end

  assign pll_stopped   = high_seen[3] | low_seen[3];
  assign pll_running   = ~pll_stopped;

  // PLL leg
  // A stop clears the enable at once and holds the leg until it has seen the
  // ref_clk leg on through its synchronizer, so a pll_clk that restarts before
  // the ref_clk leg has taken over cannot open the leg beside it.
  sync_bit u_rate_pll_sync (
    .clk     (pll_clk),
    .reset_n (1'b1),
    .d       (rate_select),
    .q       (rate_on_pll)
  );

  assign ref_off = ~ref_enable;

  sync_bit u_ref_off_pll_sync (
    .clk     (pll_clk),
    .reset_n (1'b1),
    .d       (ref_off),
    .q       (ref_off_on_pll)
  );

  always_ff @(posedge pll_clk or negedge pll_running) begin
    if (!pll_running) begin
      pll_free <= 1'b0;
    end else if (!ref_off_on_pll) begin
      pll_free <= 1'b1;
    end
  end

  assign pll_request = rate_on_pll & ref_off_on_pll & pll_free;

  clock_inv u_pll_clk_inv (
    .clk   (pll_clk),
    .clk_n (pll_clk_n)
  );

  always_ff @(posedge pll_clk_n or negedge pll_running) begin
    if (!pll_running) begin
      pll_enable <= 1'b0;
    end else begin
      pll_enable <= pll_request;
    end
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

  sync_bit u_pll_stopped_sync (
    .clk     (ref_clk),
    .reset_n (1'b1),
    .d       (pll_stopped),
    .q       (stopped_on_ref)
  );

  // The ref_clk leg is forced on from a stop until pll_clk runs again and the
  // leg has been on, so that the PLL leg's hold is always released.
  always_ff @(posedge ref_clk or negedge pll_running) begin
    if (!pll_running) begin
      ref_released <= 1'b0;
    end else if (!stopped_on_ref && ref_enable) begin
      ref_released <= 1'b1;
    end
  end

  assign ref_request = (~rate_on_ref & ~pll_on_ref) | ~ref_released;

  clock_inv u_ref_clk_inv (
    .clk   (ref_clk),
    .clk_n (ref_clk_n)
  );

  always_ff @(posedge ref_clk_n) begin
    ref_enable <= ref_request;
  end

  // Leg gates and output
  // The stop flag also gates the leg directly. Its level stops a stale
  // enable even where no edge of it ever came, as after power-up.
  clock_and3 u_pll_gate (
    .clk     (pll_clk),
    .enable  (pll_enable),
    .allow   (pll_running),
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
