# Euphonia-IOCU top level, from the specification
kind = "block"
kit = "asap7"
cells = 60000                  # twice the top's estimate of 30,000, corrected at its first synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 2.5% per rail

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpu_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_line"        # sustained workload, first to last W beat
max = 2.0

[[goal]]
figure = "bench_miss_latency_cycles"    # first ingress beat to first W beat, no contention
max = 10

[[goal]]
figure = "bench_filter_cycles_per_op"   # one slice's filter kept busy
max = 2.0

[[goal]]
figure = "die_area_um2"                 # outline at RTL freeze: 286.632 x 557.280 um, about 1:1.94
max = 160000
