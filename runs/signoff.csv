name,figure,value
crosstrack_reader,bench_cycles,8717
crosstrack_reader,bench_estimate_latency_cycles,115
crosstrack_reader,cell_area_um2,3477.2
crosstrack_reader,core_area_um2,8220.09
crosstrack_reader,die_area_um2,8227.88
crosstrack_reader,excepted_endpoints,0
crosstrack_reader,exceptions,2
crosstrack_reader,hold_slack_ns,0.009081
crosstrack_reader,period_ns,0.909
crosstrack_reader,power_mw,27.1752
crosstrack_reader,setup_slack_ns,0.034671
crosstrack_reader,synth_cells,17516
crosstrack_reader,timed_endpoints,21776
crosstrack_reader,wire_length_um,152368
crosstrack_top,bench_cycles,8717
crosstrack_top,bench_estimate_latency_cycles,115
crosstrack_top,cell_area_um2,3530.74
crosstrack_top,core_area_um2,46868.3
crosstrack_top,die_area_um2,46915.2
crosstrack_top,excepted_endpoints,48
crosstrack_top,exceptions,8
crosstrack_top,hold_slack_ns,0.008581
crosstrack_top,max_delays_ns,0.909
crosstrack_top,period_ns,0.909
crosstrack_top,power_mw,130.153
crosstrack_top,setup_slack_ns,0.08715
crosstrack_top,synth_cells,15317
crosstrack_top,timed_endpoints,20278
crosstrack_top,wire_length_um,133722
