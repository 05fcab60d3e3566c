name,figure,value
l2_bank,bench_l2_clk_min_phase_ns,4.348
l2_bank,bench_read_latency_cycles,4
l2_bank,bench_tile_gbps,14.719
l2_bank,cell_area_um2,345148
l2_bank,core_area_um2,1.85991e+06
l2_bank,die_area_um2,1.88425e+06
l2_bank,excepted_endpoints,0
l2_bank,exceptions,5
l2_bank,hold_slack_ns,0.0919
l2_bank,period_ns,8.696
l2_bank,power_mw,28.1288
l2_bank,setup_slack_ns,0.61909
l2_bank,synth_cells,10804
l2_bank,timed_endpoints,21432
l2_bank,wire_length_um,1.87362e+06
