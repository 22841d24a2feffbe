name,figure,value
sst_lookup,bench_lane_hold_max,126
sst_lookup,bench_lookup_mps,23.56
sst_lookup,cell_area_um2,14106.2
sst_lookup,core_area_um2,78163.3
sst_lookup,die_area_um2,80705.5
sst_lookup,die_aspect,2
sst_lookup,excepted_endpoints,954
sst_lookup,exceptions,14
sst_lookup,hold_slack_ns,0.005781
sst_lookup,max_delays_ns,1.176
sst_lookup,period_ns,1.176
sst_lookup,power_mw,139.037
sst_lookup,setup_slack_ns,0.014722
sst_lookup,synth_cells,79534
sst_lookup,timed_endpoints,68076
sst_lookup,wire_length_um,1.23026e+06
