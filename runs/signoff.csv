name,figure,value
l2_bank,cell_area_um2,294354
l2_bank,core_area_um2,1.76918e+06
l2_bank,die_area_um2,1.79308e+06
l2_bank,excepted_endpoints,0
l2_bank,exceptions,5
l2_bank,hold_slack_ns,0.051453
l2_bank,period_ns,8.696
l2_bank,setup_slack_ns,0.631208
l2_bank,synth_cells,9571
l2_bank,timed_endpoints,17814
l2_bank,wire_length_um,1.63082e+06
