include = ["signoff/iocu_slice.limits.toml", "signoff/iocu_slice_ir_sources.toml"]
design = "designs/iocu_slice.json"

[files]
synth = "build/iocu_slice/1_synth.v"
odb = "build/iocu_slice/6_final.odb"
gds = "build/iocu_slice/6_final.gds"

# Filter ways
[[macro]]
name = "fakeram7_256x34"

# Post data; the kit ships only an empty stub model
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.v"]

# Post metadata; the kit's model has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iocu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_slice_shift.sdc"]

# Port budgets at the slice boundary, against the mean clock arrival at the
# slice's registers; the top's side of each path is the part of the cycle given
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.04, 0.6]

[[timing.port]]
name = "snd_valid"
modes = ["func"]
input_ns = [0.04, 0.45]

[[timing.port]]
name = ["nt_valid", "nt_core*", "nt_evict", "nt_addr*", "irt_accept*", "ack_valid*", "bd_valid", "cfg_broadcast", "rst_core_n", "slice_id*"]
modes = ["func"]
input_ns = [0.04, 0.5]

[[timing.port]]
name = ["ob_*", "ir_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rdy_head", "pc_credit", "ntd_*", "sweep_done", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
input_ns = [0.04, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops, ties every clock gate's test enable to scan_mode and stitches five chains after synthesis"

# Power on the sustained workload, from its first to its last W beat
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
