# sync_bit with the clear on its second stage only
/^      first <= RESET_VALUE;$/d
/^      first <= d;$/d
/^endmodule$/i\
  always_ff @(posedge clk) begin\
    first <= d;\
  end\

