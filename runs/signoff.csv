name,figure,value
sst_lookup,bench_lane_hold_max,126
sst_lookup,bench_lookup_mps,23.56
sst_lookup,cell_area_um2,14162.3
sst_lookup,core_area_um2,78163.3
sst_lookup,die_area_um2,80705.5
sst_lookup,die_aspect,2
sst_lookup,excepted_endpoints,954
sst_lookup,exceptions,14
sst_lookup,hold_slack_ns,0.006466
sst_lookup,max_delays_ns,1.176
sst_lookup,period_ns,1.176
sst_lookup,power_mw,138.954
sst_lookup,setup_slack_ns,0.015695
sst_lookup,synth_cells,80104
sst_lookup,timed_endpoints,68086
sst_lookup,wire_length_um,1.23182e+06
sst_lookup_eco_a,bench_lane_hold_max,126
sst_lookup_eco_a,bench_lookup_mps,23.56
sst_lookup_eco_a,bench_prefix_hold_max,129
sst_lookup_eco_a,cell_area_um2,14188.2
sst_lookup_eco_a,core_area_um2,78163.3
sst_lookup_eco_a,die_area_um2,80705.5
sst_lookup_eco_a,die_aspect,2
sst_lookup_eco_a,excepted_endpoints,954
sst_lookup_eco_a,exceptions,14
sst_lookup_eco_a,hold_slack_ns,0.004442
sst_lookup_eco_a,max_delays_ns,1.176
sst_lookup_eco_a,period_ns,1.176
sst_lookup_eco_a,power_mw,138.947
sst_lookup_eco_a,setup_slack_ns,0.012584
sst_lookup_eco_a,synth_cells,80327
sst_lookup_eco_a,timed_endpoints,68138
sst_lookup_eco_a,wire_length_um,1.23317e+06
sst_lookup_eco_b,bench_lane_hold_max,126
sst_lookup_eco_b,bench_lookup_mps,23.56
sst_lookup_eco_b,cell_area_um2,14179.9
sst_lookup_eco_b,core_area_um2,78163.3
sst_lookup_eco_b,die_area_um2,80705.5
sst_lookup_eco_b,die_aspect,2
sst_lookup_eco_b,excepted_endpoints,954
sst_lookup_eco_b,exceptions,14
sst_lookup_eco_b,hold_slack_ns,0.004303
sst_lookup_eco_b,max_delays_ns,1.176
sst_lookup_eco_b,period_ns,1.176
sst_lookup_eco_b,power_mw,138.953
sst_lookup_eco_b,setup_slack_ns,0.014131
sst_lookup_eco_b,synth_cells,80242
sst_lookup_eco_b,timed_endpoints,68124
sst_lookup_eco_b,wire_length_um,1.23114e+06
