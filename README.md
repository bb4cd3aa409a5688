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

The design is not signed off. The second `make signoff` from a clean checkout
(release-2, commit f4a17f5) built both levels to GDS and ran the sign-off command at
each. The slice gives SIGNOFF OPEN with 26 checks passed; its one miss, 8.4 ps of
setup on three inputs of the post data RAM, stands in `signoff/pending`. The top
gives SIGNOFF FAIL with 25 passed: setup misses by 79.9 ps, hold by 16.0 ps and slew
on 281 pins, the levels check waits for the slice, and drc failed only because its
pending row had nothing left under it (the sampled windows are clean). The RTL is
frozen (tag `rtl-freeze`), and the changes since are listed with their reasons in the
plan. Those made after release-2 take the worst top paths of that run out of the
RTL: the slice gates' wake terms are registered at the gates, the reset stations are
kept apart, and the slices' scan outputs are gated by `scan_mode`. With them the
top's global route ends at -17.2 ps (top-gr-5, not routed yet), and the slice's post
RAM inputs have +18.6 ps at its global route (slice-gr-2). Every miss stands in
`signoff/pending` with its figure.

## Targets and results

Figures are from the runs named beside them, on the commit of this README's last
change. Every SRAM view is typical-only, so every timing and power figure is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 1 line every 2 cycles | 2.0 cycles a line | bench `test=workload`, sign-off runs of release-2 |
| miss path, first ingress beat to first W beat | at most 10 cycles | 8 cycles on the RTL; the bar of 10 holds on the slice's final netlist (gatesim) | bench `test=latency`, slice-route-7 |
| filter rate, one slice | 1 operation every 2 cycles | 2.0 cycles an operation | bench `test=filter` |
| slice cells | 22,000 planned (limit file 44,000) | 22,890 synthesized at AMT depth 18, 31,749 after routing and ECO | slice-route-7 |
| top cells | 16,000 planned, 30,000 after the first synthesis (limit file 60,000) | 30,243 synthesized, 44,684 after routing and ECO | release-2 |
| outline | about twice as tall as wide at the top, slice at 54%; at most 13,020 um2 slice and 160,000 um2 top | slice 114.210 x 113.940 um (13,013 um2); top 286.632 x 557.280 um (159,734 um2) | slice-route-7, top-route-3 |
| setup, slice, routed, slow corner | no negative slack | -8.4 ps, 3 of 11,499 endpoints | release-1, repeated by release-2 |
| hold, slice, routed | no negative slack | +1.9 ps | release-1, repeated by release-2 |
| setup, top, routed, slow corner | no negative slack | -79.9 ps, 68 of 17,670 endpoints (slice gate enables from a merged reset station and `bd_valid`); -5.1 ps at `scan_out[35]`; with the slices timed by their views | release-2 |
| hold, top, routed | no negative slack | -7.2 ps on 1 endpoint at the slow corner, -16.0 ps on 10 at the fast corner | release-2 |
| setup and hold, flat across both levels | no negative slack | routed levels: -60.9 ps setup and +9.4 ps hold at the slow corner, -14.9 ps hold at the fast one (-330.2, -52.5 and -54.4 ps with top-route-2) | top-route-3 with slice-route-6 |
| DRC and LVS, slice | clean | no judged marker in the sampled windows and LVS passes; no M4.S.2 in a window over the metadata RAM, where slice-route-7 had 600 | release-1, release-2 |
| DRC and LVS, top | clean | no judged marker in 325 sampled windows of 1,624; LVS passes; no router marker | release-2 |
| SLVT share | at most 28% of cells | 4.1% slice, 6.4% top, 4.5% of the whole design (routed) | release-2 |
| idle standard-cell power | at most 15% of workload power | 16.2% on the routed levels (typical corner) | `make signoff-checks`, release-2 |
| static IR drop | 0.5% slice, 2.0% top | both pass at sign-off, the slice with the top's via positions as sources | release-2 |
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

Open: a release run with the RTL changes made after release-2, flat timing that
meets, the bus plan's figures after closure, and the top's hand-off folder (`make
views-top` has written the top's LEF and Liberty views of top-route-2, but `make
handoff-top` has not run). These weaknesses are known:

- The top of release-2 misses setup by 79.9 ps at the enables of the slice clock
  gates, from a reset station that synthesis had merged with the others
  (`u_reset/axi_rst_n_reg`) and from `bd_valid` in the north band, and hold by
  16.0 ps at the fast corner. Its ECO stage repairs on the routed wires and then
  routes the whole top again, which left 281 pins over the slew limit, worst
  449.4 ps at a slice's ingress input. The ECO's repairs now keep margins for that
  new route, but no routed top has them yet.
- The RTL changes after release-2 have run to global route only: the top reads
  -17.2 ps there (top-gr-5), on the AXI W store's clock gates behind `axi_wready`
  and on notice inputs, and the slice reads -47.8 ps on clock gate enables inside
  its invalidate unit (slice-gr-2). Neither has been routed. The slice's gate
  enables have since been moved off its pins and deep paths, at most five cells
  from its own registers, and no global route has run on that RTL yet.
- Flat, the routed levels of release-2 read -164.5 ps of setup on the ingress bus
  into slice 6 and -8.4 ps of hold at the slow corner; release-2 skipped its flat
  timing after the clock figures failed, and it was run by hand on that build
  (`make signoff-checks` now runs it whatever the other checks give).
- The slice misses setup by 8.4 ps on three inputs of the post data RAM
  (release-1 and release-2), whose timing view is typical only. The path spends
  304 ps in two hold buffers that the RAM's hold requirement put on it.
- On the routed top of release-2, 12 pins of the tree read over 60 ps at the slow
  corner (76.4 ps at a leaf buffer's input), while sign-off's clock check, which
  reads the registers' clock pins, passes. The top's global route stage now mends
  its tree on the route and repairs slew and load there with margins. On
  release-2's tree database this left no tree pin over 60 ps and no pin over the
  slew limit on the route, but spread the register groups to +78.8 ps of the mean
  and took hold to -22.4 ps (top-gr-6). No top has been routed with it yet.
- The top's functional SDC cuts setup through the slices' scan inputs, which the
  slice views check without the scan enable. `make scan-input-cone` proves on the
  slice netlist that those inputs are never sampled while scan_en is 0.
- Idle standard-cell power is 16.2% of the workload's on the routed levels, most of
  it in the top's own cells (10.17 of 10.59 mW).
- The top is 30,243 cells against 16,000 planned, and the output bus crosses more
  spine tracks than the plan gives between the middle rows.
- A notice parked behind a write to the same line delays the next write's lookup;
  with such notices mixed in, some seeds measured up to 2.04 cycles a line.
- Three mutants of the top and one of the slice survive, each because no port can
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
| `make gate-enables-slice`, `make gate-enables-test` | the enable cone of every clock gate in the synthesized slice, and a bad case that must fail |
| `make model` | the two Murphi models, outside CI |
| `signoff run signoff/iocu_top.toml --only bench` | the testbench on the RTL |

Make `build/` a link to a folder outside the checkout before a long run. `make
BUILD=folder` puts a whole run in another folder under the checkout.
