# Euphonia-IOCU

Euphonia-IOCU is the I/O coherency port of the PCIe host bridge in an eight-core SoC.
It takes inbound posted writes from the root complex, one 64-byte line at a time at
32 GB/s, checks each line against a snoop filter that records which cores may hold it,
invalidates only those cores, and writes the line to memory over an AXI4 write master
in PCIe order. It is built in ASAP7 for a 1.0 GHz core clock as eight identical
hardened slices (`iocu_slice`) on both sides of a north-south spine that holds the
top-level logic (`iocu_top`). Each slice has a four-way snoop filter of 256 sets, a
post buffer of 32 lines and an address-match table of 18 entries, in six SRAM macros.

<img src="runs/iocu_top_place.png" width="220" alt="iocu_top after placement: eight slices in four mirrored rows around the spine">

The design is not signed off. It has been placed at both levels; clock trees, routing,
GDS and the sign-off runs of the layout are the next work.

## Targets and results

Figures are from the runs named beside them, on commit of this README's last change.
Every SRAM view is typical-only, so every timing and power figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 1 line every 2 cycles | 2.0 cycles a line | bench `test=workload` in `signoff run --only bench` |
| miss path, first ingress beat to first W beat | at most 10 cycles | 8 cycles (RTL) | bench `test=latency`; not yet on the final netlist |
| filter rate, one slice | 1 operation every 2 cycles | 2.0 cycles an operation | bench `test=filter` |
| slice cells | 22,000 planned (limit file 44,000) | 22,702 synthesized | slice-place-2 |
| top cells | 16,000 planned (limit file 32,000) | 30,232 synthesized | top-place-1 |
| setup, slice, placed, slow corner | no negative slack | +28.4 ps | slice-place-2 |
| setup, top, placed, slow corner | no negative slack | -3.4 ps (slice views before the clock tree) | top-place-1 |
| setup and hold, flat across both levels | no negative slack | placed, estimated parasitics: -182.9 ps setup (scan chain ends in functional mode; every functional bus meets, worst +69.1 ps), -4.7 ps hold at the fast corner inside the slices before their clock tree | flat-place-1 |
| setup and hold, flat, extracted | no negative slack | not run | |
| SLVT share | at most 28% of cells | 3.1% slice, 5.7% top (placed) | slice-place-2, top-place-1 |
| idle standard-cell power | at most 15% of workload power | not run | |
| static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | not run | |
| port delays | ingress 400, AXI 500, core 550 ps, ring 2.5 ns | in the SDC, judged by the early sign-off run | `signoff run --early` |

The run records are in [runs/](runs/index.rst). Open items stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst),
[doc/plan.rst](doc/plan.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol and pipeline models
([doc/protocol_models.rst](doc/protocol_models.rst)), the RTL of both levels, the
self-checking testbench with its twelve runs and coverage, the constraints of both
modes ([doc/constraints.rst](doc/constraints.rst)), and placement of both levels.

Open: the clock trees, routing, GDS and every sign-off check after placement; flat
timing with extracted parasitics; idle power, IR drop and the miss path on the final
netlist; the hand-off views; the bus plan. These weaknesses are known:

- The flat run misses by 182.9 ps on the `scan_out` ends of the northern slices in
  functional mode. The top was placed with slice views written before the slice's
  clock tree, which made slice outputs look 725 to 760 ps early, so its repair never
  buffered those spine wires (flat-place-1).
- The top is 30,232 cells against 16,000 planned (top-place-1), and the output bus
  still crosses more spine tracks than the plan gives between the middle rows.
- A notice parked behind a write to the same line delays the next write's lookup.
  The sustained workload keeps cores from filling lines with writes in flight; with
  such notices mixed in, some seeds measured up to 2.04 cycles a line.
- The RTL's immediate assertions are live from the first edge of a gate-level run
  from a random start, before the reset stations act, so gate simulation from random
  starts fails on them. Gate simulation has not been run as a whole.
- No bench run reaches a parity error (DR-7), and five mutants of the top survive
  because they change only what no port shows, within the bars. The parity case
  stands in `signoff/pending`.

## Building

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which is the project's sign-off and is not part of
this repository. The protocol models need the Debian package `rumur`, which
`make model` installs.

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lock, design, bench and mutants of both levels, the slice flow through placement, the early sign-off run of both levels, and the floorplan and scan check |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of a level into `build/` |
| `make check-floorplan` | floorplan and scan targets on the placed slice, and two bad cases that must fail |
| `make model` | the two Murphi models, outside CI |
| `signoff run signoff/iocu_top.toml --only bench` | the testbench on the RTL |

Make `build/` a link to a folder outside the checkout before a long run.
