# sync_bit with the clear on its first stage only
/^      q     <= RESET_VALUE;$/d
/^      q     <= first;$/d
/^endmodule$/i\
  always_ff @(posedge clk) begin\
    q <= first;\
  end\

