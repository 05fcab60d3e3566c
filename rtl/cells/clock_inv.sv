// Clock inverter for falling-edge registers, kit cell kept for constraints
module clock_inv (
  input  logic clk,
  output logic clk_n
);

  (* dont_touch = "true" *)
  sg13g2_inv_1 u_cell (
    .A (clk),
    .Y (clk_n)
  );

endmodule
