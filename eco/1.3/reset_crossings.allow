# Reset-domain crossings of the tile that stand after the mend, with their reasons
u_rate_mux.high_seen* u_rate_mux.u_pll_stopped_sync.first* the stop flag falls at a pll_clk edge, at any phase of ref_clk, and reaches the ref_clk leg only through its own two-flop synchronizer, whose first stage has a ref_clk period to settle
u_rate_mux.low_seen* u_rate_mux.u_pll_stopped_sync.first* the same stop flag, from the detector's register of a low pll_clk
u_rate_mux.ref_released u_rate_mux.ref_enable the stop flag that clears ref_released rises only at a rising edge of ref_clk, which clocks both detector registers, half a ref_clk period ahead of the falling edge at which ref_enable samples it, and its fall only releases the clear
