name,figure,value
blc,bench_core_cycles_per_bin_a,2
blc,bench_core_cycles_per_bin_b,2
blc,bench_table_live_turns,3
blc,cell_area_um2,642599
blc,core_area_um2,2.62589e+06
blc,die_area_um2,2.69803e+06
blc,excepted_endpoints,5014
blc,exceptions,21
blc,hold_slack_ns,0.046099
blc,max_delays_ns,150.176
blc,period_ns,8.695
blc,power_mw,22.6161
blc,setup_slack_ns,0.313275
blc,synth_cells,38112
blc,timed_endpoints,33305
blc,wire_length_um,1.89249e+06
