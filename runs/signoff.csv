name,figure,value
cerise_sync,bench_sample_drops,0
cerise_sync,bench_search_cycles_per_sample,19
cerise_sync,bench_switch_latency_cycles,3
cerise_sync,cell_area_um2,686757
cerise_sync,core_area_um2,4.86082e+06
cerise_sync,die_area_um2,5.19443e+06
cerise_sync,excepted_endpoints,101
cerise_sync,exceptions,16
cerise_sync,hold_slack_ns,0.111676
cerise_sync,max_delays_ns,71.5
cerise_sync,period_ns,13.0208
cerise_sync,power_mw,93.1044
cerise_sync,setup_slack_ns,0.694518
cerise_sync,synth_cells,40849
cerise_sync,timed_endpoints,58313
cerise_sync,wire_length_um,2.69881e+06
cerise_sync-eco,bench_sample_drops,0
cerise_sync-eco,bench_search_cycles_per_sample,19
cerise_sync-eco,bench_switch_latency_cycles,3
cerise_sync-eco,cell_area_um2,666404
cerise_sync-eco,core_area_um2,4.86082e+06
cerise_sync-eco,die_area_um2,5.19443e+06
cerise_sync-eco,excepted_endpoints,105
cerise_sync-eco,exceptions,16
cerise_sync-eco,hold_slack_ns,0.078484
cerise_sync-eco,max_delays_ns,71.5
cerise_sync-eco,period_ns,13.0208
cerise_sync-eco,power_mw,90.3814
cerise_sync-eco,setup_slack_ns,0.217028
cerise_sync-eco,synth_cells,40652
cerise_sync-eco,timed_endpoints,57095
cerise_sync-eco,wire_length_um,2.72944e+06
cerise_sync-metal,bench_sample_drops,0
cerise_sync-metal,bench_search_cycles_per_sample,19
cerise_sync-metal,bench_switch_latency_cycles,3
cerise_sync-metal,cell_area_um2,678220
cerise_sync-metal,core_area_um2,4.86082e+06
cerise_sync-metal,die_area_um2,5.19443e+06
cerise_sync-metal,excepted_endpoints,101
cerise_sync-metal,exceptions,16
cerise_sync-metal,hold_slack_ns,0.090961
cerise_sync-metal,max_delays_ns,71.5
cerise_sync-metal,period_ns,13.0208
cerise_sync-metal,power_mw,91.3266
cerise_sync-metal,setup_slack_ns,0.787779
cerise_sync-metal,synth_cells,40067
cerise_sync-metal,timed_endpoints,56967
cerise_sync-metal,wire_length_um,2.67069e+06
