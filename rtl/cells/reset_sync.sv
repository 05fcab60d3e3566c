// Reset synchronizer with scan bypass
// With ASYNC_ASSERT set the output falls with the input and rises two clock
// edges after it; otherwise both edges are taken at the clock, which the
// partitions need so that they can drain before resetting. In test mode the
// input passes straight through, so shifting the two flops never resets
// anything.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first  <= 1'b0;
        second <= 1'b0;
      end else begin
        first  <= 1'b1;
        second <= first;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      first  <= reset_in_n;
      second <= first;
    end
  end

  // A kit multiplexer, since a mux built of gates could pulse the reset
  // when its inputs change together
  (* dont_touch = "true" *)
  sg13g2_mux2_1 u_bypass (
    .A0 (second),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
