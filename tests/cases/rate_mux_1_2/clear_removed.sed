# u_ref_off_pll_sync left out of the stop's clear, as in release 1.1
/^  ) u_ref_off_pll_sync (/,/^  );/s/\.reset_n (pll_running),/.reset_n (1'b1),/
