name,figure,value
l2_bank,bench_l2_clk_min_phase_ns,4.348
l2_bank,bench_read_latency_cycles,4
l2_bank,bench_tile_gbps,14.719
l2_bank,cell_area_um2,363248
l2_bank,core_area_um2,1.96576e+06
l2_bank,die_area_um2,1.99062e+06
l2_bank,excepted_endpoints,0
l2_bank,exceptions,5
l2_bank,hold_slack_ns,0.065342
l2_bank,period_ns,8.696
l2_bank,power_mw,29.1132
l2_bank,setup_slack_ns,0.527832
l2_bank,synth_cells,10804
l2_bank,timed_endpoints,21432
l2_bank,wire_length_um,1.84631e+06
l2_bank_1024,bench_l2_clk_min_phase_ns,4.348
l2_bank_1024,bench_read_latency_cycles,4
l2_bank_1024,bench_tile_gbps,14.719
l2_bank_1024,cell_area_um2,358511
l2_bank_1024,core_area_um2,2.54792e+06
l2_bank_1024,die_area_um2,2.57565e+06
l2_bank_1024,excepted_endpoints,0
l2_bank_1024,exceptions,5
l2_bank_1024,hold_slack_ns,0.141519
l2_bank_1024,period_ns,8.696
l2_bank_1024,power_mw,33.8775
l2_bank_1024,setup_slack_ns,0.273864
l2_bank_1024,synth_cells,10794
l2_bank_1024,timed_endpoints,21624
l2_bank_1024,wire_length_um,1.86103e+06
l2_bank_125,bench_l2_clk_min_phase_ns,4
l2_bank_125,bench_read_latency_cycles,4
l2_bank_125,bench_tile_gbps,16
l2_bank_125,cell_area_um2,357970
l2_bank_125,core_area_um2,1.96576e+06
l2_bank_125,die_area_um2,1.99062e+06
l2_bank_125,excepted_endpoints,0
l2_bank_125,exceptions,5
l2_bank_125,hold_slack_ns,0.137486
l2_bank_125,period_ns,8
l2_bank_125,power_mw,30.6133
l2_bank_125,setup_slack_ns,0.100695
l2_bank_125,synth_cells,10752
l2_bank_125,timed_endpoints,21531
l2_bank_125,wire_length_um,1.85109e+06
l2_bank_125_spare,bench_l2_clk_min_phase_ns,4
l2_bank_125_spare,bench_read_latency_cycles,4
l2_bank_125_spare,bench_tile_gbps,16
l2_bank_125_spare,cell_area_um2,358676
l2_bank_125_spare,core_area_um2,1.96576e+06
l2_bank_125_spare,die_area_um2,1.99062e+06
l2_bank_125_spare,excepted_endpoints,0
l2_bank_125_spare,exceptions,5
l2_bank_125_spare,hold_slack_ns,0.132518
l2_bank_125_spare,period_ns,8
l2_bank_125_spare,power_mw,30.587
l2_bank_125_spare,setup_slack_ns,0.112284
l2_bank_125_spare,synth_cells,10752
l2_bank_125_spare,timed_endpoints,21531
l2_bank_125_spare,wire_length_um,1.84953e+06
l2_bank_eco,bench_l2_clk_min_phase_ns,4.348
l2_bank_eco,bench_read_latency_cycles,4
l2_bank_eco,bench_tile_gbps,14.719
l2_bank_eco,cell_area_um2,364417
l2_bank_eco,core_area_um2,1.96576e+06
l2_bank_eco,die_area_um2,1.99062e+06
l2_bank_eco,excepted_endpoints,0
l2_bank_eco,exceptions,5
l2_bank_eco,hold_slack_ns,0.065335
l2_bank_eco,period_ns,8.696
l2_bank_eco,power_mw,29.1924
l2_bank_eco,setup_slack_ns,0.496933
l2_bank_eco,synth_cells,10903
l2_bank_eco,timed_endpoints,21531
l2_bank_eco,wire_length_um,1.8565e+06
l2_data_tile,bench_l2_clk_min_phase_ns,4.348
l2_data_tile,bench_read_latency_cycles,4
l2_data_tile,bench_tile_gbps,14.719
l2_data_tile,cell_area_um2,143768
l2_data_tile,core_area_um2,1.82556e+07
l2_data_tile,die_area_um2,1.84391e+07
l2_data_tile,excepted_endpoints,5398
l2_data_tile,exceptions,36
l2_data_tile,hold_slack_ns,0.077291
l2_data_tile,max_delays_ns,8
l2_data_tile,period_ns,8.696
l2_data_tile,power_mw,123.212
l2_data_tile,setup_slack_ns,0.312545
l2_data_tile,synth_cells,4608
l2_data_tile,timed_endpoints,15356
l2_data_tile,wire_length_um,1.22753e+06
l2_data_tile_1024,bench_l2_clk_min_phase_ns,4.348
l2_data_tile_1024,bench_read_latency_cycles,4
l2_data_tile_1024,bench_tile_gbps,14.719
l2_data_tile_1024,cell_area_um2,143452
l2_data_tile_1024,core_area_um2,2.26243e+07
l2_data_tile_1024,die_area_um2,2.28285e+07
l2_data_tile_1024,excepted_endpoints,5214
l2_data_tile_1024,exceptions,40
l2_data_tile_1024,hold_slack_ns,0.025072
l2_data_tile_1024,max_delays_ns,8
l2_data_tile_1024,period_ns,8.696
l2_data_tile_1024,power_mw,142.013
l2_data_tile_1024,setup_slack_ns,1.7309
l2_data_tile_1024,synth_cells,4545
l2_data_tile_1024,timed_endpoints,15182
l2_data_tile_1024,wire_length_um,1.32105e+06
l2_data_tile_125,bench_l2_clk_min_phase_ns,4
l2_data_tile_125,bench_read_latency_cycles,4
l2_data_tile_125,bench_tile_gbps,16
l2_data_tile_125,cell_area_um2,144263
l2_data_tile_125,core_area_um2,1.82556e+07
l2_data_tile_125,die_area_um2,1.84391e+07
l2_data_tile_125,excepted_endpoints,5406
l2_data_tile_125,exceptions,38
l2_data_tile_125,hold_slack_ns,0.06936
l2_data_tile_125,max_delays_ns,7
l2_data_tile_125,period_ns,8
l2_data_tile_125,power_mw,129.644
l2_data_tile_125,setup_slack_ns,0.69348
l2_data_tile_125,synth_cells,4611
l2_data_tile_125,timed_endpoints,15360
l2_data_tile_125,wire_length_um,1.22631e+06
l2_data_tile_125_metal,bench_l2_clk_min_phase_ns,4
l2_data_tile_125_metal,bench_read_latency_cycles,4
l2_data_tile_125_metal,bench_tile_gbps,16
l2_data_tile_125_metal,cell_area_um2,144401
l2_data_tile_125_metal,core_area_um2,1.82556e+07
l2_data_tile_125_metal,die_area_um2,1.84391e+07
l2_data_tile_125_metal,excepted_endpoints,5416
l2_data_tile_125_metal,exceptions,40
l2_data_tile_125_metal,hold_slack_ns,0.058028
l2_data_tile_125_metal,max_delays_ns,7
l2_data_tile_125_metal,period_ns,8
l2_data_tile_125_metal,power_mw,129.466
l2_data_tile_125_metal,setup_slack_ns,0.725943
l2_data_tile_125_metal,synth_cells,4629
l2_data_tile_125_metal,timed_endpoints,15364
l2_data_tile_125_metal,wire_length_um,1.21775e+06
l2_data_tile_125_reset,bench_l2_clk_min_phase_ns,4
l2_data_tile_125_reset,bench_read_latency_cycles,4
l2_data_tile_125_reset,bench_tile_gbps,16
l2_data_tile_125_reset,cell_area_um2,144611
l2_data_tile_125_reset,core_area_um2,1.82556e+07
l2_data_tile_125_reset,die_area_um2,1.84391e+07
l2_data_tile_125_reset,excepted_endpoints,5210
l2_data_tile_125_reset,exceptions,40
l2_data_tile_125_reset,hold_slack_ns,0.057218
l2_data_tile_125_reset,max_delays_ns,7
l2_data_tile_125_reset,period_ns,8
l2_data_tile_125_reset,power_mw,129.469
l2_data_tile_125_reset,setup_slack_ns,0.725944
l2_data_tile_125_reset,synth_cells,4549
l2_data_tile_125_reset,timed_endpoints,15270
l2_data_tile_125_reset,wire_length_um,1.22303e+06
l2_data_tile_125_spare,bench_l2_clk_min_phase_ns,4
l2_data_tile_125_spare,bench_read_latency_cycles,4
l2_data_tile_125_spare,bench_tile_gbps,16
l2_data_tile_125_spare,cell_area_um2,144401
l2_data_tile_125_spare,core_area_um2,1.82556e+07
l2_data_tile_125_spare,die_area_um2,1.84391e+07
l2_data_tile_125_spare,excepted_endpoints,5406
l2_data_tile_125_spare,exceptions,38
l2_data_tile_125_spare,hold_slack_ns,0.067958
l2_data_tile_125_spare,max_delays_ns,7
l2_data_tile_125_spare,period_ns,8
l2_data_tile_125_spare,power_mw,129.466
l2_data_tile_125_spare,setup_slack_ns,0.725943
l2_data_tile_125_spare,synth_cells,4600
l2_data_tile_125_spare,timed_endpoints,15360
l2_data_tile_125_spare,wire_length_um,1.21742e+06
l2_data_tile_eco,bench_l2_clk_min_phase_ns,4.348
l2_data_tile_eco,bench_read_latency_cycles,4
l2_data_tile_eco,bench_tile_gbps,14.719
l2_data_tile_eco,cell_area_um2,143826
l2_data_tile_eco,core_area_um2,1.82556e+07
l2_data_tile_eco,die_area_um2,1.84391e+07
l2_data_tile_eco,excepted_endpoints,5398
l2_data_tile_eco,exceptions,36
l2_data_tile_eco,hold_slack_ns,0.077291
l2_data_tile_eco,max_delays_ns,8
l2_data_tile_eco,period_ns,8.696
l2_data_tile_eco,power_mw,123.529
l2_data_tile_eco,setup_slack_ns,0.309962
l2_data_tile_eco,synth_cells,4603
l2_data_tile_eco,timed_endpoints,15356
l2_data_tile_eco,wire_length_um,1.22782e+06
l2_data_tile_eco2,bench_l2_clk_min_phase_ns,4.348
l2_data_tile_eco2,bench_read_latency_cycles,4
l2_data_tile_eco2,bench_tile_gbps,14.719
l2_data_tile_eco2,cell_area_um2,143831
l2_data_tile_eco2,core_area_um2,1.82556e+07
l2_data_tile_eco2,die_area_um2,1.84391e+07
l2_data_tile_eco2,excepted_endpoints,5410
l2_data_tile_eco2,exceptions,38
l2_data_tile_eco2,hold_slack_ns,0.077278
l2_data_tile_eco2,max_delays_ns,8
l2_data_tile_eco2,period_ns,8.696
l2_data_tile_eco2,power_mw,123.527
l2_data_tile_eco2,setup_slack_ns,0.309962
l2_data_tile_eco2,synth_cells,4600
l2_data_tile_eco2,timed_endpoints,15362
l2_data_tile_eco2,wire_length_um,1.22784e+06
l2_data_tile_eco3,bench_l2_clk_min_phase_ns,4.348
l2_data_tile_eco3,bench_read_latency_cycles,4
l2_data_tile_eco3,bench_tile_gbps,14.719
l2_data_tile_eco3,cell_area_um2,144067
l2_data_tile_eco3,core_area_um2,1.82556e+07
l2_data_tile_eco3,die_area_um2,1.84391e+07
l2_data_tile_eco3,excepted_endpoints,5204
l2_data_tile_eco3,exceptions,38
l2_data_tile_eco3,hold_slack_ns,0.078124
l2_data_tile_eco3,max_delays_ns,8
l2_data_tile_eco3,period_ns,8.696
l2_data_tile_eco3,power_mw,123.531
l2_data_tile_eco3,setup_slack_ns,0.309962
l2_data_tile_eco3,synth_cells,4541
l2_data_tile_eco3,timed_endpoints,15268
l2_data_tile_eco3,wire_length_um,1.23276e+06
