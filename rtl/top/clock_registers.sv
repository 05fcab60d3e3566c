// RATE and CAPTURE, held on the ring side
module clock_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        write_rate,
  input  logic        write_capture,
  input  logic        write_rate_value,
  input  logic [2:0]  write_pulses,
  input  logic [7:0]  write_settle,
  output logic        rate_select,
  output logic [2:0]  capture_pulses,
  output logic [7:0]  capture_settle
);

  // In test mode the ring reset reaches the ring side directly, and a tester
  // may drive it between patterns, so it is held off these registers there:
  // the burst programmed before test then stands for the whole test. A kit
  // OR keeps this a single gate ahead of the reset pins.
  logic hold_reset_n;

  (* dont_touch = "true" *)
  sg13g2_or2_1 u_test_hold (
    .A (reset_n),
    .B (test_mode),
    .X (hold_reset_n)
  );

  // Writes are refused in test mode, because the ring logic that decodes
  // them shifts scan data there and would otherwise corrupt both registers.
  always_ff @(posedge clk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      rate_select    <= 1'b0;
      capture_pulses <= 3'd2;
      capture_settle <= 8'h10;
    end else if (!test_mode) begin
      if (write_rate) begin
        rate_select <= write_rate_value;
      end
      if (write_capture) begin
        capture_pulses <= write_pulses;
        capture_settle <= write_settle;
      end
    end
  end

endmodule
