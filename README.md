# Euphonia-IOCU

Euphonia-IOCU is the I/O coherency port of the PCIe host bridge in an eight-core SoC.
It takes inbound posted writes from the root complex, one 64-byte line at a time at
32 GB/s, checks each line against a snoop filter that records which cores may hold it,
invalidates only those cores, and writes the line to memory over an AXI4 write master
in PCIe order. It is built in ASAP7 for a 1.0 GHz core clock as eight identical
hardened slices (`iocu_slice`) on both sides of a north-south spine that holds the
top-level logic (`iocu_top`). Each slice has a four-way snoop filter of 256 sets, a
post buffer of 32 lines and an address-match table of 18 entries, in six SRAM macros.

<img src="runs/iocu_slice_route.png" width="220" alt="iocu_slice after detailed routing: the four filter ways in two columns on the west, the post RAMs at the spine edge on the east">

The design is not signed off. The RTL is frozen (tag `rtl-freeze`), and the one
change since, in the core port, is listed with its reason in the plan. Both levels
have been routed to a GDS and run through the sign-off command. The first `make
signoff` from a clean checkout (release-1) built the slice to GDS in 53 minutes at
14 threads; its sign-off passes 25 checks and misses setup by 8.4 ps on three
endpoints, and its M4 spacing markers over the metadata RAM are gone. The same run
stopped at the top's global route, where the top's placement had diverged and left
the north band unspread. The last top run through sign-off, routed clean on
slice-route-6's views (top-route-3), passes 23 and fails on setup (-52.0 ps, and
-119.8 ps at one scan output) and hold (-22.0 ps), slew on 360 pins, the M4 spacing
markers in its older slice copies, and the levels check, which waits for the slice.
Its ECO stage has since run once on that layout (top-eco-1): the flow's own timing
then reads -42.8 ps of setup and no hold miss, but sign-off's slack check reads
-128.4 ps of setup on the output bus and -18.3 ps of hold. That run read
slice-route-7's views on a top built on slice-route-6's, whose output bus pins are
up to 156 ps faster; with the views it was built on, the path meets. Every miss
stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the runs named beside them, on the commit of this README's last
change. Every SRAM view is typical-only, so every timing and power figure is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 1 line every 2 cycles | 2.0 cycles a line | bench `test=workload`, sign-off run of slice-route-7 |
| miss path, first ingress beat to first W beat | at most 10 cycles | 8 cycles on the RTL; the bar of 10 holds on the slice's final netlist (gatesim) | bench `test=latency`, slice-route-7 |
| filter rate, one slice | 1 operation every 2 cycles | 2.0 cycles an operation | bench `test=filter` |
| slice cells | 22,000 planned (limit file 44,000) | 22,890 synthesized at AMT depth 18, 31,749 after routing and ECO | slice-route-7 |
| top cells | 16,000 planned (limit file 32,000) | 30,243 synthesized, 43,724 after routing | top-route-3 |
| slice outline at 54% | about twice as tall as wide at the top | slice 114.210 x 113.940 um (13,013 um2); top 286.632 x 557.280 um (159,734 um2) | slice-route-7, top-route-3 |
| setup, slice, routed, slow corner | no negative slack | -8.4 ps, 3 of 11,499 endpoints (-2.4 ps on 1 in slice-route-7) | release-1 |
| hold, slice, routed | no negative slack | +1.9 ps | release-1 |
| setup, top, routed, slow corner | no negative slack | -52.0 ps, 91 of 17,670 endpoints; -119.8 ps at the scan output `scan_out[31]`; with the slices timed by their views; no ECO stage | top-route-3 |
| hold, top, routed | no negative slack | -22.0 ps at the slow corner, -21.5 ps on 160 endpoints at the fast corner | top-route-3 |
| setup and hold, flat across both levels | no negative slack | routed levels: -60.9 ps setup and +9.4 ps hold at the slow corner, -14.9 ps hold at the fast one (-330.2, -52.5 and -54.4 ps with top-route-2) | top-route-3 with slice-route-6 |
| DRC and LVS, slice | clean | no judged marker in the sampled windows and LVS passes; no M4.S.2 in a window over the metadata RAM, where slice-route-7 had 600 | release-1 |
| DRC and LVS, top | clean | 552 M4.S.2 markers in the sampled windows, all inside slice copies; LVS passes; no router marker | top-route-3 |
| SLVT share | at most 28% of cells | 4.1% slice, 5.8% top (routed) | slice-route-7, top-route-3 |
| idle standard-cell power | at most 15% of workload power | 16.5% on the placed levels | `make power-ratio`, placed levels |
| static IR drop | 0.5% slice, 2.0% top | both pass at sign-off, the slice with the top's via positions as sources | slice-route-7, top-route-3 |
| port delays | ingress 400, AXI 500, core 550 ps, ring 2.5 ns | in the SDC, passed by the sdc check | slice-route-3, `signoff run --early` |

The run records are in [runs/](runs/index.rst). Open items stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst),
[doc/plan.rst](doc/plan.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol and pipeline models
([doc/protocol_models.rst](doc/protocol_models.rst)), the RTL of both levels (frozen),
the self-checking testbench with its twelve runs (100% line and branch coverage,
mutants over the bars at both levels), the constraints of both modes
([doc/constraints.rst](doc/constraints.rst)), the slice to GDS with its views, the
top to GDS with the slices merged, and
the project's own sign-off scripts ([doc/flat_timing.rst](doc/flat_timing.rst),
scan shift and four-state simulations).

Open: the top's ECO stage through sign-off, flat timing that meets, the bus plan's figures after
closure, a `make signoff` release run that reaches the top's GDS (release-1 stopped
at the top's global route), and the top's
hand-off folder (`make views-top` has written the top's LEF and Liberty views of
top-route-2, but `make handoff-top` has not run). These weaknesses are known:

- The signed-off top (top-route-3) had no ECO stage, which routes the whole top
  again in about 1 h 50 min; its one ECO run (top-eco-1) is not signed off. Its misses are the notice-done wires from the southern slices into
  `u_core` (-52.0 ps), the functional check of the northern slices' scan outputs
  at the south edge (-119.8 ps), hold at the `cpu_inv_ready` inputs (-22.0 ps),
  whose registers are clocked about 100 ps after the budget's reference once
  derated, and 360 pins over the slew limit at the slow corner. Flat, the top and
  the slice of its views read -60.9 ps of setup and -14.9 ps of hold.
- The slice's chains now end beside their scan outputs (up to 145 um away before),
  but the top was routed on slice-route-6, whose chains do not.
- The top's DRC figure (552 M4.S.2 markers, all in slice copies) is from
  top-route-3, whose slices put the metadata RAM's feed vias 0.12 um apart. The
  slice of release-1 spaces them 0.16 um apart and has no marker in that window,
  but no top has been routed on it.
- The slice misses setup by 8.4 ps on three inputs of the post data RAM
  (release-1), whose timing view is typical only. The path spends 304 ps in two
  hold buffers that the RAM's hold requirement put on it.
- The top's global placement diverged on release-1's slice views and went back to
  an unspread snapshot of its north band, so global route failed there
  ([runs/release-1.rst](runs/release-1.rst)). With a slower density penalty the
  placement converges and global route ends with no overflow (top-gr-3). That top,
  on release-1's slice, routes clean in 8 passes with -69.4 ps of setup on its
  routed wires (top-route-4). After its ECO stage sign-off's slack check reads
  -132.1 ps on the wake term into slice 0's clock gate, -26.7 ps at a scan output
  and -17.1 ps of hold, with the views it was built on. No release run has been
  made with it.
- The top's tree is built and repaired on estimated wires. On the routed top 7
  pins of the tree read over 60 ps at the slow corner and 4 at the typical corner
  (77.8 and 74.2 ps at a leaf buffer's input), while sign-off's clock check, which
  reads the registers' clock pins, passes. The slice now measures and mends its
  tree on the global route, and the top does not yet.
- The top's functional SDC cuts setup through the slices' scan inputs, which the
  slice views check without the scan enable. `make scan-input-cone` proves on the
  slice netlist that those inputs are never sampled while scan_en is 0.
- Idle standard-cell power is 16.5% of the workload's on the placed levels, most of
  it in the top's own registers.
- The top is 30,146 cells against 16,000 planned, and the output bus crosses more
  spine tracks than the plan gives between the middle rows.
- A notice parked behind a write to the same line delays the next write's lookup;
  with such notices mixed in, some seeds measured up to 2.04 cycles a line.
- Four mutants of the top and one of the slice survive, each because no port can
  show it ([doc/plan.rst](doc/plan.rst), section Verification).

## Building

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`,
and the sign-off command `signoff`, which is the project's sign-off and is not part of
this repository. The protocol models need the Debian package `rumur`, which
`make model` installs.

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lock, design, bench, mutants and coverage of both levels, the slice flow through placement, the early sign-off run of both levels, and the floorplan and scan check |
| `make signoff` | both levels to GDS, `signoff run` at each level, and the project's own checks on the final netlists (hours, outside CI) |
| `make final-slice`, `make views-slice`, `make handoff-slice` | the slice's clock tree, routes, ECO, final database and GDS; its LEF, and its Liberty and mean register arrival for each corner; the hand-off set (GDS, LEF, Liberty, arrivals, netlist, SPEF, SDC with the budgets) in `build/handoff` |
| `make final-top`, `make handoff-top` | the top's clock trees, routes, ECO, final database and GDS with the slices merged; its LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
| `make scan-shift-slice`, `make xcheck-top`, `make scan-input-cone`, `make signoff-checks` | the own checks one at a time, with `sims-test` and `signoff-checks-test` for their bad inputs |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of a level into `build/` |
| `make check-floorplan` | floorplan and scan targets on the placed slice, and two bad cases that must fail |
| `make model` | the two Murphi models, outside CI |
| `signoff run signoff/iocu_top.toml --only bench` | the testbench on the RTL |

Make `build/` a link to a folder outside the checkout before a long run. `make
BUILD=folder` puts a whole run in another folder under the checkout.
