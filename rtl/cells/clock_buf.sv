// Clock buffer, kit cell kept for constraints
module clock_buf (
  input  logic clk,
  output logic clk_out
);

  (* dont_touch = "true" *)
  sg13g2_buf_4 u_cell (
    .A (clk),
    .X (clk_out)
  );

endmodule
