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

The design is not signed off. The last `make signoff` from a clean checkout
(release-2, commit f4a17f5) built both levels to GDS and ran the sign-off command at
each: the slice gave SIGNOFF OPEN with 26 checks passed and the top SIGNOFF FAIL with
25 passed. The RTL froze at commit b1e1571, and every change since is listed with its
reason in the plan. Those made after release-2 take the causes of that run's misses
out of the RTL and the flow: every clock gate enable in the slice starts at its own
registers, the top's AXI readies and notice valids reach registers at their pins, the
narrow FIFO stores are gated on their push, each slice SRAM is clocked ahead of the
registers that launch its inputs, and every slice input carries a 40 ps minimum delay
that the top keeps. Routed with them (slice-route-8), the slice has +71.9 ps at the
post data RAM's inputs that release-2 missed, and it misses by 12.4 ps of setup and
9.4 ps of hold only after its ECO's new route (-1.8 and +3.7 ps before it).
The top routed with them on those views (top-route-5, no ECO yet) reads -82.8 ps of
setup and -30.6 ps of hold before its ECO, where release-2 read -86.4 and -18.7 ps,
and 105 pins over the slew limit against 735; flat, the ingress bus went from
-164.5 to -38.8 ps and every slice input meets hold at both corners. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the runs named beside them, on the commit of this README's last
change. Every SRAM view is typical-only, so every timing and power figure is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 1 line every 2 cycles | 2.0 cycles a line | bench `test=workload`, sign-off runs of release-2 |
| miss path, first ingress beat to first W beat | at most 10 cycles | 8 cycles on the RTL; the bar of 10 holds on the slice's final netlist (gatesim) | bench `test=latency`, slice-route-7 |
| filter rate, one slice | 1 operation every 2 cycles | 2.0 cycles an operation | bench `test=filter` |
| slice cells | 22,000 planned (limit file 44,000) | 22,716 synthesized at AMT depth 18, 31,410 after routing and ECO | slice-route-8 (aa9aaa5) |
| top cells | 16,000 planned, 30,000 after the first synthesis (limit file 60,000) | 30,243 synthesized, 44,684 after routing and ECO | release-2 |
| outline | about twice as tall as wide at the top, slice at 54%; at most 13,020 um2 slice and 160,000 um2 top | slice 113.778 x 113.940 um (12,964 um2); top 285.768 x 557.280 um (159,256 um2) | slice-route-8 (aa9aaa5), top-route-5 (ebfc455) |
| setup, slice, routed, slow corner | no negative slack | -12.4 ps on 7 of 11,521 endpoints after the ECO's new route (-1.8 ps before it); release-2 -8.4 ps on 3 | slice-route-8 (commit aa9aaa5, sign-off without `--record`), release-2 (f4a17f5) |
| hold, slice, routed | no negative slack | -9.4 ps on 1 endpoint at the fast corner after the ECO's new route (+3.7 ps before it); release-2 +1.9 ps | slice-route-8 (aa9aaa5), release-2 (f4a17f5) |
| setup, top, routed, slow corner | no negative slack | -79.9 ps, 68 of 17,670 endpoints (slice gate enables from a merged reset station and `bd_valid`); -5.1 ps at `scan_out[35]`; with the slices timed by their views | release-2 |
| hold, top, routed | no negative slack | -7.2 ps on 1 endpoint at the slow corner, -16.0 ps on 10 at the fast corner | release-2 |
| setup and hold, flat across both levels | no negative slack | routed levels before the top's ECO: -62.0 ps setup and -7.9 ps hold at the slow corner, -25.9 ps hold at the fast one; ingress bus -38.8 ps (release-2: -164.5 ps) | top-route-5 (commit ebfc455) with slice-route-8 (aa9aaa5) |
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

Open: a release run with every change made after release-2 (it needs about five
hours at 14 threads and starts at the beginning of a session), flat timing that
meets, the bus plan's figures after closure, and the hand-off folder (`make
views-top` has written the top's LEF and Liberty views of top-route-2, but `make
handoff-top` has not run). These weaknesses are known:

- Each level's ECO stage repairs on the extracted wires and then routes every signal
  net again, which undoes part of what it repaired. The slice of slice-route-8 read
  -1.8 ps of setup and +3.7 ps of hold after detailed routing and -12.4 and -9.4 ps
  after the ECO, and release-2's top came out of its ECO with 281 pins over the slew
  limit. Routes of only the changed nets were tried three times (top-eco-2,
  top-eco-3, slice-eco-2) and none finished. Slew and load are now repaired on the
  top's global route with margins taken from routed figures (top-gr-6), so that the
  first detailed route meets them.
- The routed top of top-route-5, before an ECO, misses setup on the output bus into
  the AXI W skid register (-82.8 ps with the slice views, -62.0 ps flat), at the
  slice gates' wake registers (-49.6 ps) and at the core port's notice registers
  (-49.1 ps), and hold at `cpu_inv_ready` into `irt_accept` (-30.6 ps at the fast
  corner), a short input path to registers clocked late against the budget's
  reference.
- The top's clock tree is mended on its global route, but in top-route-5 the mend's
  repeaters moved the mean register arrival by 81 ps, the register groups spread to
  +49.0 ps of it, and three clock pins still read up to 79.7 ps of slew on the route.
- Every slice input carries a 40 ps minimum delay that the top keeps by the hold
  arcs of the slice's views (doc/constraints.rst).
  Flat on the routed levels of top-route-5 and slice-route-8 every slice input
  meets hold (+13.0 ps slow, +10.0 ps fast), so the top keeps that contract before
  its ECO; flat setup reads -62.0 ps and fast hold -25.9 ps, on the top's own inputs
  and the output bus.
- After the ECO's new route the slice has two pins over the slew limit (343 ps at a
  hold cell driving a scan input), and two scan inputs met their chains' first flops
  without a buffer; the stitch step now buffers every scan input, and no routed slice
  has that yet. Almost all of the slice's 5,995 hold cells are on the scan chains.
- The top's functional SDC cuts setup through the slices' scan inputs, which the
  slice views check without the scan enable. `make scan-input-cone` proves on the
  slice netlist that those inputs are never sampled while scan_en is 0.
- Idle standard-cell power was 16.2% of the workload's on release-2's routed levels,
  most of it in the top's own cells (10.17 of 10.59 mW). The narrow FIFO stores are
  now gated on their push and the tree builder's dummy loads and delay chains are
  gone, about 4 to 5 mW by an estimate on release-2's activity, not yet measured on
  routed levels.
- A line written again while its earlier write is in flight, with a fill notice for
  it parked on that write, waits for the notice and then for the core's answer to its
  invalidate. With such lines in the workload, 19 of 80 bench seeds measured above
  2.0 cycles a line, the worst 2.05; the idle cycles are the cores' answer time and
  the wait that the interface requires, not a stall of the lookup pipeline
  ([doc/plan.rst](doc/plan.rst), section Address-match table and parking).
- Three mutants of the top and two of the slice survive, each because no port can
  show it ([doc/plan.rst](doc/plan.rst), section Verification). The slice's third,
  `ig_valid` dropped from the ingress work term, is now caught by the bench's
  invalidate latency check.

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
