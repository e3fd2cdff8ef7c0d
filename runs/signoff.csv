name,figure,value
blc,bench_core_cycles_per_bin_a,2
blc,bench_core_cycles_per_bin_b,2
blc,bench_table_live_turns,3
blc,cell_area_um2,645413
blc,core_area_um2,2.62589e+06
blc,die_area_um2,2.69803e+06
blc,excepted_endpoints,4850
blc,exceptions,21
blc,hold_slack_ns,0.047949
blc,max_delays_ns,150.176
blc,period_ns,8.695
blc,power_mw,23.0381
blc,setup_slack_ns,0.290333
blc,synth_cells,38125
blc,timed_endpoints,33130
blc,wire_length_um,1.92649e+06
