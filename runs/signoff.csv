name,figure,value
dlc_channel,bench_bursts_per_kcycle,529
dlc_channel,bench_read_latency_cycles,9
dlc_channel,cell_area_um2,11774.2
dlc_channel,core_area_um2,17758.4
dlc_channel,die_area_um2,18044
dlc_channel,excepted_endpoints,3834
dlc_channel,exceptions,12
dlc_channel,hold_slack_ns,0.001885
dlc_channel,max_delays_ns,1.18
dlc_channel,period_ns,0.66665
dlc_channel,power_mw,31.7155
dlc_channel,setup_slack_ns,0.017368
dlc_channel,synth_cells,64064
dlc_channel,timed_endpoints,67526
dlc_channel,wire_length_um,542414
dlc_top,bench_bursts_per_kcycle,529
dlc_top,bench_read_latency_cycles,9
dlc_top,cell_area_um2,14843.8
dlc_top,core_area_um2,193501
dlc_top,die_area_um2,193936
dlc_top,excepted_endpoints,100
dlc_top,exceptions,7
dlc_top,hold_slack_ns,0.001626
dlc_top,max_delays_ns,1.68
dlc_top,period_ns,0.66665
dlc_top,power_mw,243.8
dlc_top,setup_slack_ns,0.007746
dlc_top,synth_cells,49355
dlc_top,timed_endpoints,112330
dlc_top,wire_length_um,917880
