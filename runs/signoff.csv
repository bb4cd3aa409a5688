name,figure,value
iocu_slice,bench_cycles_per_line,2
iocu_slice,bench_filter_cycles_per_op,2
iocu_slice,bench_idle_end_ns,5396.5
iocu_slice,bench_idle_start_ns,3396.5
iocu_slice,bench_invalidate_latency_cycles,8
iocu_slice,bench_miss_latency_cycles,8
iocu_slice,bench_notice_wait_max_cycles,118
iocu_slice,bench_victim_cycles_per_notice,2
iocu_slice,bench_victim_invalidates,752
iocu_slice,bench_workload_end_ns,3087.5
iocu_slice,bench_workload_hits,144
iocu_slice,bench_workload_notices,256
iocu_slice,bench_workload_start_ns,960.5
iocu_slice,cell_area_um2,4681.67
iocu_slice,core_area_um2,12828.9
iocu_slice,die_area_um2,12951.6
iocu_slice,excepted_endpoints,0
iocu_slice,exceptions,2
iocu_slice,hold_slack_ns,0.00155
iocu_slice,period_ns,1
iocu_slice,power_mw,31.098
iocu_slice,setup_slack_ns,0.000702
iocu_slice,synth_cells,22468
iocu_slice,timed_endpoints,23930
iocu_slice,wire_length_um,194433
iocu_top,bench_cycles_per_line,2
iocu_top,bench_filter_cycles_per_op,2
iocu_top,bench_idle_end_ns,5396.5
iocu_top,bench_idle_start_ns,3396.5
iocu_top,bench_miss_latency_cycles,8
iocu_top,bench_notice_wait_max_cycles,118
iocu_top,bench_workload_end_ns,3087.5
iocu_top,bench_workload_hits,144
iocu_top,bench_workload_notices,256
iocu_top,bench_workload_start_ns,960.5
iocu_top,cell_area_um2,7539.26
iocu_top,core_area_um2,157436
iocu_top,die_area_um2,159253
iocu_top,excepted_endpoints,176
iocu_top,exceptions,15
iocu_top,hold_slack_ns,-0.009862
iocu_top,max_delays_ns,1
iocu_top,period_ns,1
iocu_top,power_mw,272.791
iocu_top,setup_slack_ns,-0.034562
iocu_top,synth_cells,29686
iocu_top,timed_endpoints,36898
iocu_top,wire_length_um,1.1318e+06
