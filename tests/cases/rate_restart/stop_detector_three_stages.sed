# Stop flag taken from the detector's third stage, one ref_clk edge early
s/^\( *assign pll_stopped *= \)high_seen\[3\] | low_seen\[3\];/\1high_seen[2] | low_seen[2];/
