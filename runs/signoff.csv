name,figure,value
crosstrack_reader,bench_cycles,8717
crosstrack_reader,bench_estimate_latency_cycles,115
crosstrack_reader,cell_area_um2,3455.62
crosstrack_reader,core_area_um2,8230.12
crosstrack_reader,die_area_um2,8241.32
crosstrack_reader,excepted_endpoints,0
crosstrack_reader,exceptions,1
crosstrack_reader,hold_slack_ns,0.007224
crosstrack_reader,period_ns,0.909
crosstrack_reader,power_mw,24.0497
crosstrack_reader,setup_slack_ns,0.027086
crosstrack_reader,synth_cells,17569
crosstrack_reader,timed_endpoints,27003
crosstrack_reader,wire_length_um,146473
crosstrack_reader_1250,bench_cycles,8717
crosstrack_reader_1250,bench_estimate_latency_cycles,115
crosstrack_reader_1250,cell_area_um2,3488.35
crosstrack_reader_1250,core_area_um2,8230.12
crosstrack_reader_1250,die_area_um2,8241.32
crosstrack_reader_1250,excepted_endpoints,0
crosstrack_reader_1250,exceptions,1
crosstrack_reader_1250,hold_slack_ns,0.006786
crosstrack_reader_1250,period_ns,0.8
crosstrack_reader_1250,power_mw,27.0655
crosstrack_reader_1250,setup_slack_ns,0.019383
crosstrack_reader_1250,synth_cells,17569
crosstrack_reader_1250,timed_endpoints,26997
crosstrack_reader_1250,wire_length_um,147774
crosstrack_reader_compact,bench_cycles,8777
crosstrack_reader_compact,bench_estimate_latency_cycles,115
crosstrack_reader_compact,cell_area_um2,3473.96
crosstrack_reader_compact,core_area_um2,7383.31
crosstrack_reader_compact,die_area_um2,7399.64
crosstrack_reader_compact,excepted_endpoints,0
crosstrack_reader_compact,exceptions,1
crosstrack_reader_compact,hold_slack_ns,0.008511
crosstrack_reader_compact,period_ns,0.909
crosstrack_reader_compact,power_mw,23.7672
crosstrack_reader_compact,setup_slack_ns,0.025565
crosstrack_reader_compact,synth_cells,17410
crosstrack_reader_compact,timed_endpoints,26789
crosstrack_reader_compact,wire_length_um,135130
crosstrack_top,bench_cycles,8717
crosstrack_top,bench_estimate_latency_cycles,115
crosstrack_top,cell_area_um2,3519.57
crosstrack_top,core_area_um2,47091.8
crosstrack_top,die_area_um2,47157.3
crosstrack_top,excepted_endpoints,48
crosstrack_top,exceptions,7
crosstrack_top,hold_slack_ns,0.012256
crosstrack_top,max_delays_ns,0.909
crosstrack_top,period_ns,0.909
crosstrack_top,power_mw,113.683
crosstrack_top,setup_slack_ns,0.119771
crosstrack_top,synth_cells,15291
crosstrack_top,timed_endpoints,24345
crosstrack_top,wire_length_um,134328
crosstrack_top_1250,bench_cycles,8717
crosstrack_top_1250,bench_estimate_latency_cycles,115
crosstrack_top_1250,cell_area_um2,3531.25
crosstrack_top_1250,core_area_um2,47091.8
crosstrack_top_1250,die_area_um2,47157.3
crosstrack_top_1250,excepted_endpoints,48
crosstrack_top_1250,exceptions,7
crosstrack_top_1250,hold_slack_ns,0.013142
crosstrack_top_1250,max_delays_ns,0.8
crosstrack_top_1250,period_ns,0.8
crosstrack_top_1250,power_mw,128.352
crosstrack_top_1250,setup_slack_ns,0.044164
crosstrack_top_1250,synth_cells,15291
crosstrack_top_1250,timed_endpoints,24339
crosstrack_top_1250,wire_length_um,139021
crosstrack_top_compact,bench_cycles,8777
crosstrack_top_compact,bench_estimate_latency_cycles,115
crosstrack_top_compact,cell_area_um2,3428.28
crosstrack_top_compact,core_area_um2,43294.9
crosstrack_top_compact,die_area_um2,43390.2
crosstrack_top_compact,excepted_endpoints,48
crosstrack_top_compact,exceptions,7
crosstrack_top_compact,hold_slack_ns,0.009965
crosstrack_top_compact,max_delays_ns,0.909
crosstrack_top_compact,period_ns,0.909
crosstrack_top_compact,power_mw,112.343
crosstrack_top_compact,setup_slack_ns,0.11249
crosstrack_top_compact,synth_cells,15291
crosstrack_top_compact,timed_endpoints,24315
crosstrack_top_compact,wire_length_um,131797
