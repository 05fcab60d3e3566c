// pll_clk period of the tile testbench, printed at the start of every run of the grade
`timescale 1ns/1ps
module tile_period_report;
  initial begin
    #0.001;
    $display("pll_clk period %.3f ns", tb_l2_data_tile.nominal_pll_period);
  end
endmodule

bind tb_l2_data_tile tile_period_report u_period_report();
