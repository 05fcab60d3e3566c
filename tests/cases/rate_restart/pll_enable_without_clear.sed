# PLL leg enable that the stop detector cannot clear, as a stopped pll_clk leaves it
s/^\( *pll_enable <= \)1'b0;/\1pll_enable;/
