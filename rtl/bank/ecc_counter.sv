// Saturating 16-bit ECC event counter
module ecc_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        count_event,
  output logic [15:0] count
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'd0;
    end else if (count_event && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
