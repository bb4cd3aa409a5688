name,figure,value
iocu_slice,bench_cycles_per_line,2
iocu_slice,bench_filter_cycles_per_op,2
iocu_slice,bench_idle_end_ns,5396.5
iocu_slice,bench_idle_start_ns,3396.5
iocu_slice,bench_miss_latency_cycles,8
iocu_slice,bench_notice_wait_max_cycles,117
iocu_slice,bench_workload_end_ns,3087.5
iocu_slice,bench_workload_hits,139
iocu_slice,bench_workload_notices,241
iocu_slice,bench_workload_start_ns,960.5
iocu_slice,cell_area_um2,4689.55
iocu_slice,core_area_um2,12890.2
iocu_slice,die_area_um2,13013.1
iocu_slice,excepted_endpoints,0
iocu_slice,exceptions,2
iocu_slice,hold_slack_ns,0.001886
iocu_slice,period_ns,1
iocu_slice,power_mw,28.5264
iocu_slice,setup_slack_ns,-0.008404
iocu_slice,synth_cells,22890
iocu_slice,timed_endpoints,23776
iocu_slice,wire_length_um,191733
iocu_top,bench_cycles_per_line,2
iocu_top,bench_filter_cycles_per_op,2
iocu_top,bench_idle_end_ns,5396.5
iocu_top,bench_idle_start_ns,3396.5
iocu_top,bench_miss_latency_cycles,8
iocu_top,bench_notice_wait_max_cycles,117
iocu_top,bench_workload_end_ns,3087.5
iocu_top,bench_workload_hits,139
iocu_top,bench_workload_notices,241
iocu_top,bench_workload_start_ns,960.5
iocu_top,cell_area_um2,7508.95
iocu_top,core_area_um2,157916
iocu_top,die_area_um2,159734
iocu_top,excepted_endpoints,176
iocu_top,exceptions,15
iocu_top,hold_slack_ns,-0.015973
iocu_top,max_delays_ns,1
iocu_top,period_ns,1
iocu_top,power_mw,256.554
iocu_top,setup_slack_ns,-0.079947
iocu_top,synth_cells,30243
iocu_top,timed_endpoints,36834
iocu_top,wire_length_um,1.13123e+06
