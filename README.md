# Euphonia-IOCU

Euphonia-IOCU is the I/O coherency port of the PCIe host bridge in an eight-core SoC.
It takes inbound posted writes from the root complex, one 64-byte line at a time at
32 GB/s, checks each line against a snoop filter that records which cores may hold it,
invalidates only those cores, and writes the line to memory over an AXI4 write master
in PCIe order. It is built in ASAP7 for a 1.0 GHz core clock as eight identical
hardened slices (`iocu_slice`) on both sides of a north-south spine that holds the
top-level logic (`iocu_top`). Each slice has a four-way snoop filter of 256 sets, a
post buffer of 32 lines and an address-match table of 18 entries, in six SRAM macros.

<img src="runs/iocu_top_release-1.0.png" width="300" alt="iocu_top of release 1.0: eight slices in four mirrored pairs along the spine, the ingress port at the south edge, the AXI and core ports at the north edge, the merge unit at mid-spine">

## Release 1.0

Release 1.0 is not signed off. It is commit a07e7d8, built from a clean checkout by
one `make signoff` (run release-1.0, [runs/release-1.0.rst](runs/release-1.0.rst)).

| level | sign-off verdict (`--record`) | with `--release` | what fails |
|---|---|---|---|
| `iocu_slice` | SIGNOFF OPEN, 26 checks passed | SIGNOFF FAIL, 27 passed | slack: -10.0 ps setup on 11 endpoints and -15.9 ps hold at one scan input, both from the ECO's new route (-5.9 ps and +23.0 ps before it); electrical: 20 pins over the slew limit, worst 377 ps, on one repair buffer's net after that route |
| `iocu_top` | SIGNOFF OPEN, 26 checks passed | not run (an hour; with three open items it fails) | slack: -34.6 ps setup on 37 endpoints (output bus into the AXI W skid register), -3.8 ps output setup at `axi_wstrb[1]`, -9.9 ps hold on 51 endpoints at core-channel inputs; electrical: 133 pins over the slew limit, worst 449 ps at clock gates' test enables; levels: the slice is not a pass |

Both levels build to GDS from the committed files in one run (about 6 h 30 min at 14
threads) and the hand-off folder builds from it (`make handoff`). What keeps 1.0 from
sign-off is closure at the boundary of each ECO and at the top's ports, listed under
Open below with its cause.

A second release run, of commit a30481c (run release-1.1,
[runs/release-1.1.rst](runs/release-1.1.rst)), took the slice to GDS in 55 minutes
and through its sign-off: every timing check passed (+15.9 ps setup, +3.0 ps hold),
electrical stayed open on 13 slew pins, and the slack check failed only on a pending
row that the run made stale. The top's global route stage then missed its gate
(hold -123.5 ps at the fast corner), and the run was stopped there, so release-1.1
has no top layout and is not a release.

A third run, of commit 21a232b (run release-1.2,
[runs/release-1.2.rst](runs/release-1.2.rst)), gave the same slice to the byte, and
its sign-off passed every check but electrical (27 passed, slack 36 of 36). The
top, now on a clock tree for each band, passed its global route gate (-18.0 ps
setup, -8.1 ps hold at the fast corner) and routed clean, reading -39.5 ps setup
and -4.1 ps fast hold on its extracted wires. The run was stopped at the top's
ECO stage, whose new route of every net is being replaced by a route of the nets
that the repair changes, so release-1.2 has no top layout either.

The RTL has changed since release 1.0 in two places, each with its test in the
bench. A slice now issues its invalidate requests at its filter rate through a stage
in the core port (commit 252f325; the address port's registers in a86af01). Before,
a request held the slice's mask for five cycles, and when fills took victims the
slice completed a notice every 4.83 cycles instead of 2.0. The CONFIG and
error-event crossings are four-phase handshakes whose sender reset leaves the held
word alone and never lets a word be taken twice. No layout of these changes is
signed off yet. Run release-1.3 ([runs/release-1.3.rst](runs/release-1.3.rst)) took
the slice of commit 252f325 to GDS and through its sign-off, which failed only on
setup by 1.3 ps at two endpoints and on the pending row of the slew pins that this
layout no longer has, and the top through its global route gate (-14.4 ps setup,
-11.0 ps hold at the fast corner) into its detailed route, which had not ended when
this was written. Its worst slice path was the invalidate address, which commit
a86af01 takes out: run slice-ir-1 ([runs/slice-ir-1.rst](runs/slice-ir-1.rst)) reads
+2.6 ps setup on the extracted detailed route of that slice, where release-1.3 read
-32.3 ps. Run release-1.4 ([runs/release-1.4.rst](runs/release-1.4.rst)), a
`make signoff` of commit 094f938 alone on the machine, laid that slice out to its
detailed route (-1.3 ps setup and +9.2 ps fast hold on the extracted wires) and
stopped in its ECO stage: the new route of every net kept three markers where two
clock nets drop from M5 to M4 beside the post data RAM's pin edge, within the
RAM's wide-metal spacing, and three changes to the ECO route did not clear them.
Run release-1.5 ([runs/release-1.5.rst](runs/release-1.5.rst)), a `make signoff`
of commit 3bcc075, keeps M5 out of the gcell columns beside every SRAM edge in the
slice's global routes. Its slice of the final RTL routed clean, its ECO route went
to 0 markers in 8 passes, and the final slice reads +2.4 ps setup and +11.7 ps
fast hold. Its sign-off failed on electrical alone: one net, a beat register's
output to a load 71 um away, reads 433 ps of slew after the ECO's new route, where
the detailed route read 174 ps. The top passed its global route stage on those
views (-24.4 ps setup, -13.3 ps fast hold after its repairs) and the run was
stopped in its detailed route, so the final RTL has no top layout.
Run release-1.6 ([runs/release-1.6.rst](runs/release-1.6.rst)), a `make signoff`
of commit 6c655e3 fast-forwarded twice to 55ff084 in its own build folder, gives
each SRAM's clock pins a buffer at the pin edge, and its ECO now repairs slew and
load on the extraction of its own new route and routes only the nets that this
changes, before threshold swaps on the worst paths. Its slice is the first of
the final RTL to be signed off: SIGNOFF PASS, 28 checks passed (slack 36 of 36,
+0.7 ps setup and +1.5 ps fast hold at their worst, electrical, DRC, LVS, IR and
gate-level runs). The run's own sign-off step had failed only on the pending row
of the slew miss that this layout no longer has, and the same command run again
on the same build after that row was removed gave the pass. One clock leaf net
reads 113.9 ps after the ECO's new route, over the own 60 ps clock slew figure.
The top passed its global route stage on those views (-5.9 ps setup and -9.4 ps
fast hold after its repairs, against -24.4 and -13.3 ps in release-1.5). Resumed
in a later session from that saved stage, its detailed route ended with 0 markers
(-44.6 ps setup and -9.0 ps fast hold on its extraction), and its ECO was stopped
in its new route of every net, so the top has no final layout and the design is
not signed off.

## Targets and results

Every figure is from run release-1.0 on commit a07e7d8 unless the row names another
run. Layout figures are of the RTL before commit 252f325, except those of
release-1.3, slice-ir-1, release-1.5 and release-1.6 (the final RTL). Every SRAM view is typical-only, so every timing and
power figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 1 line every 2 cycles, with the slices in turn or each group of eight lines on all eight; at most 2.03 over 1,000 lines and 2.01 over 16,000 with each line's slice drawn independently | 2.0 cycles a line in turn and with a new order of the eight slices for each group of eight (the independent order is not run); with lines rewritten in flight and notices for them, up to 2.05 on 19 of 80 seeds, the cores' answer time | bench `test=workload` and `test=workload_random` on commit acc4d9a; plan, section Address-match table and parking |
| miss path, first ingress beat to first W beat | at most 10 cycles | 8 cycles on the RTL and 8 on the final netlists of both levels together, for every slice | bench `test=latency`; `make miss-path` on release-1.0's netlists |
| filter rate, one slice | 1 operation every 2 cycles | 2.0 cycles an operation; 2.0 cycles a notice when every fill takes a victim (752 victim invalidates), where the RTL before commit 252f325 gave 4.83 | bench `test=filter` on commit acc4d9a |
| slice cells | 22,000 planned (limit file 44,000) | 22,716 synthesized at AMT depth 18, 31,397 routed | release-1.0 |
| top cells | 16,000 planned, 30,000 after the first synthesis (limit file 60,000) | 29,708 synthesized, 44,861 routed | release-1.0 |
| outline | about twice as tall as wide; at most 13,020 um2 slice and 160,000 um2 top | slice 113.778 x 113.940 um (12,964 um2), top 285.768 x 557.280 um (159,256 um2, 1:1.95) | release-1.0 |
| setup, slice | no negative slack | +0.7 ps on the final RTL at the slow corner, the sign-off's own figure (release-1.5: +2.4 ps; release-1.0: -10.0 ps on 11 of 11,521 endpoints after the ECO's new route) | release-1.6 |
| hold, slice | no negative slack | +37.7 ps (slow) and +1.5 ps (fast) on the final RTL (release-1.5: +17.0 and +11.7 ps; release-1.0: -15.9 and -6.6 ps at one scan input) | release-1.6 |
| setup, top, slices by their views | no negative slack | -34.6 ps on 37 of 17,722 endpoints (output bus into the AXI W skid register); -3.8 ps output setup at `axi_wstrb[1]`; release-2: -79.9 ps on 68 | release-1.0 |
| hold, top | no negative slack | -9.9 ps on 51 endpoints at the fast corner (core-channel inputs), -1.8 ps on 1 at the typical corner; release-2: -16.0 ps on 10 | release-1.0 |
| setup and hold, flat across both levels | no negative slack | -68.0 ps setup (ingress bus into slice 6) and -15.9 ps hold (a slice scan input) at the slow corner, -14.7 ps hold at the fast corner; every slice input meets hold | release-1.0, `make signoff-checks` |
| clock slew | at most 60 ps at every clock pin (the constraints' limit) | slice 113.9 ps at the slow corner on three pins of one leaf net after the ECO's new route (release-1.6; 41.4 ps at worst after release-1.6a's route, 61.4 ps at the post metadata RAM in release-1.5); top 73.1 ps at one repeater, the only pin over 60 ps (release-2: 12 pins) | release-1.0, release-1.5, release-1.6 |
| DRC, LVS, routing | clean | slice: no judged marker in the sampled windows, LVS and routing pass; top: no judged marker in 325 sampled windows of 1,624, LVS and routing pass | release-1.0 |
| SLVT share | at most 28% of cells | 3.5% slice, 4.9% top , 3.7% of the design | release-1.0 |
| idle standard-cell power | at most 15% of workload power | 9.0%: 6.91 of 76.81 mW of standard-cell power, typical corner (release-2: 16.2%) | release-1.0, `make signoff-checks` |
| static IR drop | 2.5%, shared as 0.5% slice and 2.0% top | slice 0.30% (2.07 mV) at the top's via positions; top passes fed along every M9 strap, as this commit's configuration feeds it; fed from the plan's bump grid it read 2.25% on release-2's layout, over its share; the wider mesh of commit fd4807e is estimated at 1.83% by psm on a placed top, not yet through sign-off | release-1.0, top-ir-1, top-ir-2 |
| port delays | ingress 400, AXI 500, core 550 ps, ring 2.5 ns | in the SDC, passed by the sign-off sdc check at both levels | release-1.0 |

The run records are in [runs/](runs/index.rst), and every open item stands in
`signoff/pending` with its figure.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst),
[doc/plan.rst](doc/plan.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol and pipeline models
([doc/protocol_models.rst](doc/protocol_models.rst)), the RTL of both levels (frozen at
commit b1e1571, with every later change listed in the plan), the self-checking
testbench with its twelve runs (100% line and branch coverage, mutants over the bars
at both levels), the constraints of both modes
([doc/constraints.rst](doc/constraints.rst)), both levels to GDS with the slices
merged, the hand-off folder, the integration notes
([doc/integration.rst](doc/integration.rst)), the bus plan
([doc/bus_plan.rst](doc/bus_plan.rst)) and the project's own sign-off scripts
([doc/flat_timing.rst](doc/flat_timing.rst), scan shift, four-state and miss-path
simulations).

Open, with their causes (each stands in `signoff/pending`):

- In release-1.1 and release-1.2 the slice passed every timing check of its
  sign-off and stayed open on 13 slew pins, the loads of one repair buffer whose
  wire went round filter way 3. Release-1.3's slice (commit 252f325) has no pin
  over the limit, so that pending row is removed, and its sign-off failed on
  setup by 1.3 ps at two wait-mask endpoints. In release-1.4 the slice of the
  final RTL (a86af01) failed its ECO route on three markers beside the post data
  RAM's pin edge, where the global route had sent two M4-and-M5 clock nets down
  that edge's gcell column. With M5 kept out of those columns, release-1.5's
  slice routed clean and its sign-off failed on electrical alone, at three pins
  of one net (worst 433 ps against 320 ps): the ECO's hold buffer and its new
  route of every net laid that 71 um net on lower layers after the repair had
  estimated it from placement. Each new route of every net lays other nets
  long, so in release-1.6 the ECO extracts its own new route, repairs slew and
  load on it and routes only the changed nets in the same session (0 markers),
  and the slice signs off (SIGNOFF PASS). Routed from a database read back
  from disk, those changed nets did not converge (1,012 markers through 41
  iterations in slice-eco-5). The clock nets are left as that new route lays
  them, and one leaf net of the register tree, taken round the post data RAM,
  reads 113.9 ps at three pins against the own 60 ps clock slew figure.
- The top's release-1.1 run stopped at its global route gate (hold -123.5 ps):
  the tree builder rooted all of the top's registers at mid-die, the branch to the
  core port ran south before it turned north, and the slew repairs of the global
  route left its leaves 75 to 169 ps late. The top now has a clock tree for each
  band, fed by a trunk up the spine, and its global route stage passes the gate
  with its groups within 22 ps of the mean (-17.9 ps setup, -11.8 ps hold, run
  top-gr-8 on commit 3d6750f's scripts); after its ECO the final stage reads -24.4 ps setup, +6.0 ps hold at
  the fast corner and 45.9 ps at the worst clock pin, where release-1.0 read
  -42.3 ps, -9.1 ps and 73.1 ps, with 65 pins over the slew limit (not through
  sign-off). At the global route the setup left is ten notice inputs, each carrying two delay
  cells that hold repair adds for the 0 ps minimum input delay. The cause, read
  on release-1.2's routed top: an input path gets no credit for the clock path
  that its budget's reference pin shares with the capturing register, so the 5%
  derate counts on the whole insertion at both ends (58 ps of hold at the fast
  corner, 105 ps of setup at the slow one). The specification fixes the minimum
  input delay at 0 ps, so the port registers' insertion is the lever. The W
  skid's select (-40.5 ps in top-eco-4) and the core port's gate enables
  (-33.2 ps) are fixed in the RTL (commit 761459f, run top-gr-7). Release-1.2
  took all of this through the top's detailed route and stopped before its ECO.
- The slice's timing views differ from flat timing by more than 10 ps on 41 of 48
  bus paths ([doc/bus_plan.rst](doc/bus_plan.rst)): each input has one setup
  constraint made at a small input slew, the outputs' delays carry the slice's
  derate under the top's own, and a hold check through a view uses the latest
  path's table. Flat timing is the reference at the boundary until the views are
  written for the routed slews and the derates.
- Fed from the 50 um bump grid of the plan instead of along every M9 strap, the
  top's static drop reads 2.25% against its 2.0% share (top-ir-1, on release-2's
  layout). The M8 and M9 mesh is 1.6 um wide at an 8.64 um pitch; a wider mesh
  needs the top's full run.
- The slice's input hold contract (40 ps minimum at every input) is kept by the
  top through the views' hold arcs and checked flat.
- Three mutants of the top and two of the slice survive, each because no port can
  show it ([doc/plan.rst](doc/plan.rst), section Verification).
- An error event whose snapshot is in flight when a ring reset begins is taken
  once the reset ends, however long the reset lasts. The interface document now
  allows events raised within 200 ns before a ring reset begins to appear after
  it, as the bench's reference model already did (review finding R3-3). No bench
  run raises an event in flight at a long ring reset.
- A reset of the core domain shorter than its 16-cycle minimum can lose the
  first error snapshot after it. That snapshot is always empty, and the
  error-event handshake needs 15 of the 16 cycles.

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
| `make handoff` | the hand-off folder `build/handoff` after `make signoff`: both GDS files, the slice's LEF and Liberty for each corner, the sign-off netlists and SPEF, and plain SDC of each level and mode, read back in OpenSTA; `make handoff-test` shows its check failing |
| `make final-slice`, `make views-slice`, `make final-top` | a level's clock tree, routes, ECO, final database and GDS; the slice's LEF, and its Liberty and mean register arrival for each corner |
| `make scan-shift-slice`, `make xcheck-top`, `make miss-path`, `make scan-input-cone`, `make signoff-checks` | the own checks one at a time, with `sims-test`, `miss-path-test` and `signoff-checks-test` for their bad inputs |
| `make bus-figures`, `make top-ir-sources` | the bus plan's figures from the routed levels and the flat runs; the top's IR feed points from its bump grid |
| `make picture-slice`, `make picture-top` | a picture of a stage with the macros labelled and the cells shaded by unit |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of a level into `build/` |
| `make check-floorplan` | floorplan and scan targets on the placed slice, and two bad cases that must fail |
| `make gate-enables-slice`, `make gate-enables-test` | the enable cone of every clock gate in the synthesized slice, and a bad case that must fail |
| `make model` | the two Murphi models, outside CI |
| `signoff run signoff/iocu_top.toml --only bench` | the testbench on the RTL |

Make `build/` a link to a folder outside the checkout before a long run. `make
BUILD=folder` puts a whole run in another folder under the checkout.
