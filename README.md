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
have been routed to a GDS and run through the sign-off command. The slice, rebuilt
from its synthesis, passes 22 of its checks and fails on four (slice-route-6):
setup (-37.2 ps on 27 endpoints), the skew of its port registers against their
mean, slew on 13 pins, and two DRC markers where its grid's M5 straps step in
width. The top passes 23 and fails on
seven (top-route-2): setup (-93.3 ps) and hold (-29.3 ps), slew on 364 pins, two
ring clock pins, IR drop on two rows of its own cells, DRC at the via stacks of its
grid, and the levels check, which waits for the slice. Every miss stands in
`signoff/pending` with its figure.

## Targets and results

Figures are from the runs named beside them, on the commit of this README's last
change. Every SRAM view is typical-only, so every timing and power figure is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 1 line every 2 cycles | 2.0 cycles a line | bench `test=workload`, sign-off run of slice-route-6 |
| miss path, first ingress beat to first W beat | at most 10 cycles | 8 cycles on the RTL; the bar of 10 holds on the slice's final netlist (gatesim) | bench `test=latency`, slice-route-6 |
| filter rate, one slice | 1 operation every 2 cycles | 2.0 cycles an operation | bench `test=filter` |
| slice cells | 22,000 planned (limit file 44,000) | 22,890 synthesized at AMT depth 18, 31,602 after routing and ECO | slice-route-6 |
| top cells | 16,000 planned (limit file 32,000) | 30,146 synthesized | top-place-2 |
| slice outline at 54% | about twice as tall as wide at the top | slice 114.210 x 113.940 um (13,013 um2); top 286.524 x 557.280 um (159,674 um2) | slice-route-6, top-route-2 |
| setup, slice, routed, slow corner | no negative slack | -37.2 ps, 27 of 11,499 endpoints (-9.1 ps before the ECO) | slice-route-6 |
| hold, slice, routed | no negative slack | +4.3 ps at the fast corner | slice-route-6 |
| setup, top, routed, slow corner | no negative slack | -93.3 ps, 256 of 17,510 endpoints, with the slices timed by their views; no ECO stage | top-route-2 |
| hold, top, routed | no negative slack | -29.3 ps at the fast corner, 77 endpoints | top-route-2 |
| setup and hold, flat across both levels | no negative slack | routed levels: -330.2 ps setup and -52.5 ps hold at the slow corner, -54.4 ps hold at the fast one, with a top built on slice-route-4's views (-283.1, -43.1 and -40.1 ps with slice-route-4 itself) | top-route-2 with slice-route-6 |
| DRC and LVS, slice | clean | 2 M5.AUX.3 markers in 36 of 144 windows, LVS passes, no router marker | slice-route-6 |
| DRC and LVS, top | clean | 1,444 M6.W.2 and 304 V7.M7.EN.1 markers in the sampled windows, LVS passes, no router marker | top-route-2 |
| SLVT share | at most 28% of cells | 3.9% slice (routed), 9.4% top (placed) | slice-route-6, top-place-2 |
| idle standard-cell power | at most 15% of workload power | 16.5% on the placed levels | `make power-ratio`, placed levels |
| static IR drop | 0.5% slice, 2.0% top | slice 0.29% with the top's via positions as sources (slice-route-6); top 14.9% on VSS, at two rows fed only from the spine, VDD within 2% (top-route-2) | slice-route-6, top-route-2 |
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

Open: the top's ECO stage, a new top floorplan for its grid, flat timing that
meets, the bus plan's figures after closure, and the top's hand-off folder (`make
views-top` has written the top's LEF and Liberty views of top-route-2, but `make
handoff-top` has not run). These weaknesses are known:

- The top's tree held its port flops within -33.9 to +27.8 ps of their mean, but
  its mean latency of 787 ps at the slow corner cost the input ports about 100 ps
  in derates (top-cts-2, top-route-2). Flat, the top's flops launched about 200 ps
  after the slice registers that they feed, and slice inputs driven with 678 ps of
  slew slowed the slices' input delay cells, so flat timing missed by 283.1 ps while
  the top, timed through the slice views, missed by 93.3 ps. The tree stage now
  aims at the slices' mean register arrival instead of their latest register, pads
  each branch for the smaller miss at the worse corner, and gives wire-limited clock
  buffers repeaters, and the core port registers its late inputs. The tree stage
  then reads -16.1 ps of setup and -3.2 ps of hold with a mean latency of 644 ps
  (top-cts-3, against -98.4 ps, -81.9 ps and 675 ps before), but no top has been
  routed with these changes.
- The top's global route with the new grid (top3, before the changes above) ended
  with 41 overflows after 50 extra iterations, all in one column beside the AXI
  pins of the north edge, next to a strap pair of the top's grid (top-gr-1). The
  detailed route was not started. A smaller layer adjustment on M4 to M7 ended
  with 211 overflows on the new tree, along the row where the spine meets the
  north band.
- The top's functional SDC cuts setup through the slices' scan inputs, which the
  slice views check without the scan enable. `make scan-input-cone` proves on the
  slice netlist that those inputs are never sampled while scan_en is 0.
- The routed top's grid leaves eight VSS rails beside the eastern slices fed only
  from the spine (14.9%), and its stacked vias from M5 to the M8 mesh leave M6 pads
  taller than the deck allows (top-route-2). The floorplan now moves the top's
  straps clear of the slice pins and limits the stacks to 8 rows of cuts, and fails
  on any rail without a nearby via; on top-route-2 with the grid rebuilt VSS reads
  1.27% (top-grid-1), but no top has been routed with the new grid.
- The slice misses setup by 37.2 ps at the slow corner, at a clock gate enable and
  at the ingress line file, whose registers are also clocked 63.5 ps after the
  slice's mean arrival against the 50 ps that the clock check allows
  (slice-route-6). Its tree balances the gated groups to each other but not the
  port registers to the mean. Its global route now passes its gate (-12.3 ps setup
  and -26.6 ps hold at the slow corner), and its ECO route spent 47 minutes on one marker between
  a clock root net with the tree's non-default rule and a supply via pad on M4.
- The slice's grid widens the M5 straps over the metadata RAM, which took its IR
  drop from 1.62% to 0.29% (slice-route-5, slice-route-6), but the widened boxes
  abut the full-height straps, so each strap steps in width and breaks M5.AUX.3.
- Idle standard-cell power is 16.5% of the workload's on the placed levels, most of
  it in the top's own registers.
- The four-state run of the placed top shows `axi_awvalid` and `axi_wvalid` unknown
  after reset, because ABC had folded the reset of the AXI FIFO fill counters into
  q AND NOT q. Synthesis now ends every synchronous reset in a kit AND2 or OR2 at D,
  and the top synthesized so passes; the routed slice of slice-route-6 has that
  synthesis (its own four-state run passes), but no placed or routed top has.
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
