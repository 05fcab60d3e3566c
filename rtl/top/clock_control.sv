// Core clock source by mode. In mission mode the rate mux drives the core.
// In test mode shift_clk drives it while scan_en is high; after scan_en
// falls and the programmed settle count of pll_clk cycles has passed, a burst
// of pll_clk pulses is let through a clock gate, and the clock then stays low
// until scan_en rises again.
module clock_control (
  input  logic       mission_clk,
  input  logic       pll_clk,
  input  logic       shift_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] capture_pulses,
  input  logic [7:0] capture_settle,
  output logic       core_clk
);

  // Burst sequencer on pll_clk
  // CAPTURE is quasi-static here: the ring side refuses writes to it in
  // test mode, so it holds while bursts are counted.
  typedef enum logic [1:0] {
    SETTLE,
    BURST,
    FINISHED
  } burst_state_t;

  logic         hold;
  logic         hold_pll;
  burst_state_t state;
  logic [7:0]   settle_count;
  logic [2:0]   pulse_count;
  logic [2:0]   pulse_target;
  logic         burst_enable;

  assign hold = scan_en | ~test_mode;

  sync_bit u_hold_sync (
    .clk     (pll_clk),
    .reset_n (1'b1),
    .d       (hold),
    .q       (hold_pll)
  );

  assign pulse_target = (capture_pulses == 3'd0) ? 3'd1 : capture_pulses;

  always_ff @(posedge pll_clk) begin
    if (hold_pll) begin
      state        <= SETTLE;
      settle_count <= 8'd0;
      pulse_count  <= 3'd0;
      burst_enable <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle_count == capture_settle) begin
            state        <= BURST;
            pulse_count  <= 3'd1;
            burst_enable <= 1'b1;
          end else begin
            settle_count <= settle_count + 8'd1;
          end
        end
        BURST: begin
          if (pulse_count == pulse_target) begin
            state        <= FINISHED;
            burst_enable <= 1'b0;
          end else begin
            pulse_count <= pulse_count + 3'd1;
          end
        end
        default: begin
          burst_enable <= 1'b0;
        end
      endcase
    end
  end

  // Clock selection
  logic capture_clk;
  logic test_clk;

  clock_gate u_capture_gate (
    .clk         (pll_clk),
    .enable      (burst_enable),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  clock_mux u_shift_select (
    .clk0    (capture_clk),
    .clk1    (shift_clk),
    .select  (scan_en),
    .clk_out (test_clk)
  );

  clock_mux u_mode_select (
    .clk0    (mission_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

endmodule
