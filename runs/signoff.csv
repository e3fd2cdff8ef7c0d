name,figure,value
blc,bench_core_cycles_per_bin_a,2
blc,bench_core_cycles_per_bin_b,2
blc,bench_table_live_turns,3
blc,cell_area_um2,663744
blc,core_area_um2,2.62589e+06
blc,die_area_um2,2.69803e+06
blc,excepted_endpoints,2962
blc,exceptions,15
blc,hold_slack_ns,0.07418
blc,max_delays_ns,110.176
blc,period_ns,8.695
blc,power_mw,31.6876
blc,setup_slack_ns,0.248344
blc,synth_cells,37151
blc,timed_endpoints,24365
blc,wire_length_um,1.89168e+06
blc-eco1,bench_core_cycles_per_bin_a,2
blc-eco1,bench_core_cycles_per_bin_b,2
blc-eco1,bench_table_live_turns,3
blc-eco1,cell_area_um2,664724
blc-eco1,core_area_um2,2.62589e+06
blc-eco1,die_area_um2,2.69803e+06
blc-eco1,excepted_endpoints,2966
blc-eco1,exceptions,15
blc-eco1,hold_slack_ns,0.075001
blc-eco1,max_delays_ns,110.176
blc-eco1,period_ns,8.695
blc-eco1,power_mw,32.1811
blc-eco1,setup_slack_ns,0.244749
blc-eco1,synth_cells,37857
blc-eco1,timed_endpoints,24397
blc-eco1,wire_length_um,1.89991e+06
