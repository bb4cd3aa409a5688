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
iocu_slice,cell_area_um2,4693.07
iocu_slice,core_area_um2,12890.2
iocu_slice,die_area_um2,13013.1
iocu_slice,excepted_endpoints,0
iocu_slice,exceptions,2
iocu_slice,hold_slack_ns,0.004341
iocu_slice,period_ns,1
iocu_slice,power_mw,28.0862
iocu_slice,setup_slack_ns,-0.03721
iocu_slice,synth_cells,22890
iocu_slice,timed_endpoints,23776
iocu_slice,wire_length_um,195999
