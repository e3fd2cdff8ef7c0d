name,figure,value
blc,bench_core_cycles_per_bin_a,2
blc,bench_core_cycles_per_bin_b,2
blc,bench_table_live_turns,3
blc,cell_area_um2,661303
blc,core_area_um2,2.62589e+06
blc,die_area_um2,2.69803e+06
blc,excepted_endpoints,2926
blc,exceptions,14
blc,hold_slack_ns,0.065674
blc,max_delays_ns,110.176
blc,period_ns,8.695
blc,power_mw,31.6094
blc,setup_slack_ns,0.148958
blc,synth_cells,37151
blc,timed_endpoints,24373
blc,wire_length_um,1.87797e+06
