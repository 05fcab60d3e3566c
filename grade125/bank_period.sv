// clock period of the partition testbench, printed at the start of every run of the grade
`timescale 1ns/1ps
module bank_period_report;
  initial begin
    #0.001;
    $display("pll_clk period %.3f ns", tb_l2_bank.period);
  end
endmodule

bind tb_l2_bank bank_period_report u_period_report();
