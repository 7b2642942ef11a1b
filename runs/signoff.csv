name,figure,value
fls_port,bench_cycles,3078
fls_port,bench_latency_cycles,13
fls_port,bench_throughput_pct,100
fls_port,bench_window_from_ns,349
fls_port,bench_window_to_ns,2401
fls_port,cell_area_um2,1801.26
fls_port,core_area_um2,10354.1
fls_port,die_area_um2,10518.6
fls_port,excepted_endpoints,0
fls_port,exceptions,2
fls_port,hold_slack_ns,0.00541
fls_port,period_ns,0.909
fls_port,power_mw,27.7061
fls_port,setup_slack_ns,0.006334
fls_port,synth_cells,9377
fls_port,timed_endpoints,8658
fls_port,wire_length_um,173049
fls_switch,bench_cycles,3078
fls_switch,bench_latency_cycles,13
fls_switch,bench_throughput_pct,100
fls_switch,bench_window_from_ns,349
fls_switch,bench_window_to_ns,2401
fls_switch,cell_area_um2,4298.5
fls_switch,core_area_um2,9475.6
fls_switch,die_area_um2,9636.8
fls_switch,excepted_endpoints,0
fls_switch,exceptions,2
fls_switch,hold_slack_ns,0.001409
fls_switch,period_ns,0.909
fls_switch,power_mw,12.7659
fls_switch,setup_slack_ns,0.005693
fls_switch,synth_cells,25022
fls_switch,timed_endpoints,24536
fls_switch,wire_length_um,236863
fls_switch-narrow,bench_cycles,3078
fls_switch-narrow,bench_latency_cycles,13
fls_switch-narrow,bench_throughput_pct,100
fls_switch-narrow,bench_window_from_ns,349
fls_switch-narrow,bench_window_to_ns,2401
fls_switch-narrow,cell_area_um2,4274.45
fls_switch-narrow,core_area_um2,8436.45
fls_switch-narrow,die_area_um2,8583.89
fls_switch-narrow,excepted_endpoints,0
fls_switch-narrow,exceptions,2
fls_switch-narrow,hold_slack_ns,0.000311
fls_switch-narrow,period_ns,0.909
fls_switch-narrow,power_mw,12.6659
fls_switch-narrow,setup_slack_ns,0.005716
fls_switch-narrow,synth_cells,25022
fls_switch-narrow,timed_endpoints,24524
fls_switch-narrow,wire_length_um,236695
fls_top-base,bench_cycles,3078
fls_top-base,bench_latency_cycles,13
fls_top-base,bench_throughput_pct,100
fls_top-base,bench_window_from_ns,349
fls_top-base,bench_window_to_ns,2401
fls_top-base,cell_area_um2,3216.41
fls_top-base,core_area_um2,82239.1
fls_top-base,die_area_um2,83611.3
fls_top-base,excepted_endpoints,4
fls_top-base,exceptions,6
fls_top-base,hold_slack_ns,0.005683
fls_top-base,max_delays_ns,0.909
fls_top-base,period_ns,0.909
fls_top-base,power_mw,136.841
fls_top-base,setup_slack_ns,0.018717
fls_top-base,synth_cells,11062
fls_top-base,timed_endpoints,29343
fls_top-base,wire_length_um,358201
fls_top-narrow,bench_cycles,3078
fls_top-narrow,bench_latency_cycles,13
fls_top-narrow,bench_throughput_pct,100
fls_top-narrow,bench_window_from_ns,349
fls_top-narrow,bench_window_to_ns,2401
fls_top-narrow,cell_area_um2,3066.7
fls_top-narrow,core_area_um2,73969.9
fls_top-narrow,die_area_um2,75250.1
fls_top-narrow,excepted_endpoints,4
fls_top-narrow,exceptions,6
fls_top-narrow,hold_slack_ns,0.001483
fls_top-narrow,max_delays_ns,0.909
fls_top-narrow,period_ns,0.909
fls_top-narrow,power_mw,136.561
fls_top-narrow,setup_slack_ns,0.019261
fls_top-narrow,synth_cells,11062
fls_top-narrow,timed_endpoints,29343
fls_top-narrow,wire_length_um,378199
