name,figure,value
dlc_channel,bench_bursts_per_kcycle,529
dlc_channel,bench_read_latency_cycles,9
dlc_channel,cell_area_um2,11670.9
dlc_channel,core_area_um2,17717.6
dlc_channel,die_area_um2,18002.7
dlc_channel,excepted_endpoints,3834
dlc_channel,exceptions,12
dlc_channel,hold_slack_ns,0.001958
dlc_channel,max_delays_ns,1.18
dlc_channel,period_ns,0.66665
dlc_channel,power_mw,31.2631
dlc_channel,setup_slack_ns,0.025796
dlc_channel,synth_cells,63846
dlc_channel,timed_endpoints,67526
dlc_channel,wire_length_um,530735
dlc_top,bench_bursts_per_kcycle,529
dlc_top,bench_read_latency_cycles,9
dlc_top,cell_area_um2,14870.4
dlc_top,core_area_um2,193086
dlc_top,die_area_um2,193520
dlc_top,excepted_endpoints,100
dlc_top,exceptions,7
dlc_top,hold_slack_ns,7e-05
dlc_top,max_delays_ns,1.68
dlc_top,period_ns,0.66665
dlc_top,power_mw,242.364
dlc_top,setup_slack_ns,0.012771
dlc_top,synth_cells,49284
dlc_top,timed_endpoints,112290
dlc_top,wire_length_um,930777
