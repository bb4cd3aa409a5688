include = ["signoff/iocu_top.limits.toml", "signoff/iocu_top_ir_sources.toml"]
design = "designs/iocu_top.json"
patience = 3

[files]
synth = "build/iocu_top/1_synth.v"
odb = "build/iocu_top/6_final.odb"
gds = "build/iocu_top/6_final.gds"

# Slice, hardened and placed eight times
[[macro]]
name = "iocu_slice"
lef = "build/iocu_slice/views/iocu_slice.lef"
gds = "build/iocu_slice/6_final.gds"
lib = { slow = "build/iocu_slice/views/iocu_slice_slow.lib", typical = "build/iocu_slice/views/iocu_slice_typical.lib", fast = "build/iocu_slice/views/iocu_slice_fast.lib" }

# Memories inside the slice
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iocu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_top_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops, ties every clock gate's test enable and stitches the top's eight chains after synthesis"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and is sampled only by its own two-flop iocu_sync"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*_handshake*request_reg", "*_handshake*acknowledge_reg"]
reason = "request and acknowledge of the four-phase CONFIG and error-event handshakes, each into an iocu_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_ring*config_word*", "*u_ring*events_word*"]
reason = "the held words of the two four-phase handshakes (CONFIG and the error-event snapshot, named after the ring node's wires) change only at the edge that raises the request, which waits until the acknowledge of the last word has fallen (after a sender reset, until the lowered request has passed the receiver's synchronizer, which the minimum reset length covers), and the receiver takes them only while its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset*ports_open_reg"]
reason = "sweep status for STATUS.SWEEP_DONE, into an iocu_sync on clk_ring"

# AXI fields that the specification fixes for every line
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst is two beats of 32 bytes, INCR, on a 64-byte line, so AWLEN is 1, AWSIZE 5, AWBURST 1 and AWADDR[5:0] 0"

# Power on the sustained workload, from its first to its last W beat
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
