// 64-bit MISR over the folded 288-bit read data
module bist_misr (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         update,
  input  logic [287:0] read_data,
  output logic [63:0]  signature
);

  logic        misr_clk;
  logic [63:0] fold;
  logic [63:0] feedback;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clear | update),
    .test_enable (scan_en),
    .gated_clk   (misr_clk)
  );

  assign fold = read_data[63:0] ^ read_data[127:64] ^ read_data[191:128] ^ read_data[255:192] ^ {32'd0, read_data[287:256]};
  assign feedback = signature[63] ? 64'h1B : 64'h0;

  always_ff @(posedge misr_clk or negedge reset_n) begin
    if (!reset_n) begin
      signature <= 64'd0;
    end else if (clear) begin
      signature <= 64'd0;
    end else begin
      signature <= {signature[62:0], 1'b0} ^ feedback ^ fold;
    end
  end

endmodule
