// Two-input clock OR, kit cell kept for constraints
module clock_or2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  (* dont_touch = "true" *)
  sg13g2_or2_1 u_cell (
    .A (clk0),
    .B (clk1),
    .X (clk_out)
  );

endmodule
