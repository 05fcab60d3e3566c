// Two-flop synchronizer for one bit
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
