// Three-input clock AND, kit cell kept for constraints
module clock_and3 (
  input  logic clk,
  input  logic enable,
  input  logic allow,
  output logic clk_out
);

  (* dont_touch = "true" *)
  sg13g2_and3_1 u_cell (
    .A (clk),
    .B (enable),
    .C (allow),
    .X (clk_out)
  );

endmodule
