name,figure,value
cerise_sync,bench_sample_drops,0
cerise_sync,bench_search_cycles_per_sample,19
cerise_sync,bench_switch_latency_cycles,3
cerise_sync,cell_area_um2,652478
cerise_sync,core_area_um2,4.86082e+06
cerise_sync,die_area_um2,5.19443e+06
cerise_sync,excepted_endpoints,101
cerise_sync,exceptions,16
cerise_sync,hold_slack_ns,0.103163
cerise_sync,max_delays_ns,71.5
cerise_sync,period_ns,13.0208
cerise_sync,power_mw,112.702
cerise_sync,setup_slack_ns,0.993
cerise_sync,synth_cells,40764
cerise_sync,timed_endpoints,55799
cerise_sync,wire_length_um,2.5499e+06
