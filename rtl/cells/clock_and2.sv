// Two-input clock AND, kit cell kept for constraints
module clock_and2 (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  (* dont_touch = "true" *)
  sg13g2_and2_1 u_cell (
    .A (clk),
    .B (enable),
    .X (clk_out)
  );

endmodule
