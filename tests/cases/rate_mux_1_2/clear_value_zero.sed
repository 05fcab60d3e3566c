# u_ref_off_pll_sync cleared by the stop to "on" instead of "off"
/^  sync_bit #($/,/^  ) u_ref_off_pll_sync (/s/\.RESET_VALUE (1'b1)/.RESET_VALUE (1'b0)/
