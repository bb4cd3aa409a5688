====
Runs
====

One row for each run of a level that reached a stage. Slack is at the slow corner
(setup) with the SRAM derate, 5% OCV and 30 ps of uncertainty; hold is at the fast
corner. Figures before the clock tree use ideal clocks. Every SRAM view is
typical-only, so every timing figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `slice-place-1 <slice-place-1.rst>`_
     - iocu_slice
     - global placement, AMT 16, four chains
     - -254.8
     - -140,249
     - not run
     - not run
     - not run
     - 6,830 (cells and macros)
   * - `slice-place-2 <slice-place-2.rst>`_
     - iocu_slice
     - placement with repair, AMT 18, five chains
     - +28.4
     - 0
     - not run
     - none at a trial global route
     - not run
     - 7,032 (3,742 cells, 3,290 macros)
   * - `top-place-1 <top-place-1.rst>`_
     - iocu_top
     - placement with repair, slice views of the placed slice
     - -3.4
     - -36.0
     - +8.4 (slow corner, ideal clocks)
     - not run
     - not run
     - 5,405 of cells in a die of 270.4 x 546.5
   * - `flat-place-1 <flat-place-1.rst>`_
     - both, flat
     - placed levels, estimated parasitics, ideal clocks
     - -182.9
     - -1,260.8
     - -4.7 (fast corner, inside the slices)
     - not run
     - not run
     - as slice-place-2 and top-place-1
   * - `slice-route-1 <slice-route-1.rst>`_
     - iocu_slice
     - clock tree, detailed route stopped at 4 violations (scratch floorplan with SRAM pins on track)
     - +26.5 after the tree, -139.3 at global route
     - 0 after the tree, -11,333 at global route
     - -4.7 fast after the tree, -40.4 at global route
     - none
     - 4 router violations, stopped
     - 7,671 (4,381 cells, 3,290 macros)
   * - `top-place-2 <top-place-2.rst>`_
     - iocu_top
     - placement with the slice's tree views, scan ends rebuffered
     - -68.8 flat, -35.0 through the slice view
     - -260.5 flat
     - +7.6 flat (slow corner, ideal clocks)
     - not run
     - not run
     - as recorded
   * - `slice-route-2 <slice-route-2.rst>`_
     - iocu_slice
     - global route and repair, stopped at the gate four times
     - -25.3 to -166.8 after repair at global route
     - -57 to -325,840
     - -7.8 to -55.5 (slow), -15.6 to -36.0 (fast)
     - none, one attempt ended in congestion (GRT-0116)
     - not run
     - 
   * - `slice-route-3 <slice-route-3.rst>`_
     - iocu_slice
     - detailed route, final, GDS, views, sign-off (SIGNOFF FAIL)
     - -581 (sign-off, slow)
     - -28,620 (sign-off, 613 endpoints)
     - +0.6 (fast)
     - none
     - 0 router markers, 0 DRC
     - 13,007 die; 4,709 cells, 3,290 macros
   * - `slice-route-4 <slice-route-4.rst>`_
     - iocu_slice
     - ECO on the routed slice, new route, sign-off (SIGNOFF FAIL, misses in signoff/pending)
     - -50.3 (sign-off, slow)
     - -2,092 (sign-off, 163 endpoints)
     - -19.8 (fast, one endpoint)
     - none
     - 0 router markers, 0 DRC
     - 13,007 die; 62.8% utilization
   * - `top-cts-1 <top-cts-1.rst>`_
     - iocu_top
     - clock trees and repair
     - -98.9
     - -397.9
     - -45.4 (fast)
     - not run
     - not run
     - 44,666 cells
   * - `top-cts-2 <top-cts-2.rst>`_
     - iocu_top
     - clock trees balanced for the port flops, global route stopped at its gate
     - -296.3 (-83.1 without the slices' scan inputs)
     - -6,503.8
     - -27.0 (fast)
     - none
     - not run
     - as top-cts-1
   * - `top-route-1 <top-route-1.rst>`_
     - iocu_top
     - global route of top-cts-1's tree, detailed route stopped at one marker
     - -47.2 at global route
     - -390.2 at global route
     - -35.3 at global route (fast)
     - none
     - one short (clock leaf net to VSS on M4), stopped
     - 286.5 x 557.3 die; 45,246 cells, 70.1% utilization
   * - `slice-route-5 <slice-route-5.rst>`_
     - iocu_slice
     - grid over the metadata RAM, ECO changes, global route stopped at its gate, detailed route in progress at landing
     - -209.9 at global route
     - -177,477 at global route
     - +5.7 at global route (fast)
     - none
     - 37 router markers in the extra passes, not finished
     - 13,007 die
   * - `slice-gr-1 <slice-gr-1.rst>`_
     - iocu_slice
     - global route with resistance-aware layers and a second session for the gate, on slice-route-5's tree (4 threads)
     - -28.6 at global route
     - -560 at global route
     - +7.4 at global route (fast)
     - none
     - not run
     - 13,007 die
   * - `top-route-2 <top-route-2.rst>`_
     - iocu_top
     - detailed route of top-cts-2's tree, final stage and GDS without the ECO stage, sign-off run and flat timing
     - -93.3 (sign-off); -283.1 flat
     - -6,744 (sign-off)
     - -29.3 (sign-off, fast); -43.1 flat
     - none
     - router clean in 9 passes; sign-off DRC 1,444 M6.W.2 and 304 V7.M7.EN.1 markers in the sampled windows
     - 286.5 x 557.3 die; 45,704 cells, 70.2% utilization
   * - `top-grid-1 <top-grid-1.rst>`_
     - iocu_top
     - floorplan grid: M5 strap offset and stacked via rows, judged on the floorplan and on top-route-2 with the grid rebuilt
     - not run
     - not run
     - not run
     - not run
     - 0 judged markers in 141 windows of the floorplan's grid (own draw)
     - as top-route-2
   * - `slice-eco-1 <slice-eco-1.rst>`_
     - iocu_slice
     - ECO stage with a partial reroute, four attempts on slice-route-4's routed database, none finished
     - not reached
     - not reached
     - not reached
     - GRT-0116 with the kept wires (third attempt)
     - 412,613 markers at 30% of the first pass (fourth attempt), stopped
     - as slice-route-4
   * - `top-cts-3 <top-cts-3.rst>`_
     - iocu_top
     - tree stage with the slice's mean register arrival as target, steps by the worse corner, repeaters for wire slew and the new core port RTL (slice-route-4 views)
     - -16.1
     - -24.2
     - -3.2 (fast); +5.6 (slow)
     - not run
     - not run
     - 286.5 x 557.3 die; 43,948 cells, 70.0% utilization
   * - `top-gr-1 <top-gr-1.rst>`_
     - iocu_top
     - global route on the new grid and synthesis, tree of top3 (slice-route-4 views)
     - -98.4 after the tree
     - -1,101.2 after the tree
     - -28.6 after the tree (fast)
     - 41 after 50 extra iterations (GRT-0116)
     - not run
     - 286.5 x 557.3 die; 44,888 cells, 70.1% utilization
   * - `slice-gr-mend <slice-gr-mend.rst>`_
     - iocu_slice
     - global route with the tree mended and balanced on the route, full-height strap widening over the metadata RAM (slice-route-6 synthesis, 6 threads)
     - -15.5
     - -153.9
     - -6.8 (fast); +0.7 (slow)
     - 0
     - not run; the deck on a floorplan window shows no M5.AUX.3
     - 31,622 cells after the tree
   * - `top-gr-2 <top-gr-2.rst>`_
     - iocu_top
     - global route with port buffers beside their pins and placement buffers rebuilt by repair (slice-route-6 views)
     - -44.3
     - -86.5
     - -9.7 (fast); -9.2 (slow)
     - 0
     - not run
     - 286.6 x 557.3 die; 43,724 cells, 70.7% utilization
   * - `slice-route-6 <slice-route-6.rst>`_
     - iocu_slice
     - rebuilt from synthesis (reset gates, resistance-aware global route), ECO, final, GDS, views and sign-off with --record
     - -37.2 (sign-off)
     - -193 (sign-off)
     - +4.3 (sign-off, fast)
     - none
     - router clean after the ECO; sign-off DRC 2 M5.AUX.3 markers in 36 of 144 windows
     - 13,013 die; 31,602 cells, 62.5% utilization
   * - `top-route-3 <top-route-3.rst>`_
     - iocu_top
     - detailed route, final, GDS and sign-off with --record on slice-route-6's views, no ECO stage
     - -52.0 (sign-off); -119.8 at a scan output
     - -1,471 (sign-off)
     - -21.5 (sign-off, fast); -22.0 (slow)
     - 0
     - router clean in 8 passes; sign-off 552 M4.S.2 in slice copies
     - 286.6 x 557.3 die; 43,724 cells, 70.7% utilization
   * - `slice-route-7 <slice-route-7.rst>`_
     - iocu_slice
     - rebuilt with the tree mended at global route, ECO, final, GDS, views and sign-off with --record
     - -2.4 (sign-off)
     - -2.4 (sign-off)
     - +2.8 (sign-off)
     - 0
     - router clean after the ECO; sign-off passes in 36 of 144 windows, a window over the metadata RAM has 600 M4.S.2
     - 13,013 die; 31,749 cells, 61.9% utilization
   * - `top-eco-1 <top-eco-1.rst>`_
     - iocu_top
     - ECO stage on top-route-3 (repair on extracted wires, full new route), final and GDS; sign-off of slack and slew only
     - -42.8 (flow); -128.4 (sign-off)
     - -1,262.9 (flow)
     - +0.7 (flow, fast); -18.3 (sign-off, fast)
     - 0
     - router clean in 9 passes; deck not run
     - 286.6 x 557.3 die; 44,163 cells, 70.7% utilization
   * - `release-1 <release-1.rst>`_
     - iocu_slice
     - ``make signoff`` from a clean checkout at 14 threads: GDS, views, sign-off with --record, scan shift and four-state runs
     - -8.4 (sign-off)
     - -11.0 (sign-off)
     - +1.9 (sign-off)
     - 0
     - router clean after the ECO; sign-off passes in its sampled windows, and a window over the metadata RAM has no M4.S.2
     - 13,013 die; 31,749 cells, 61.9% utilization
   * - `release-1 <release-1.rst>`_
     - iocu_top
     - the same run: placement and tree on the new slice views, global route failed (GRT-0116)
     - -47.6 (flow, tree)
     - -95.3 (flow, tree)
     - -10.7 (flow, tree, fast)
     - 1 GCell after 50 extra rounds
     - not routed
     - 286.6 x 557.3 die; 71% utilization at the tree
   * - `top-gr-3 <top-gr-3.rst>`_
     - iocu_top
     - placement with a slower density penalty, tree and global route on release-1's views
     - -24.9 (flow, global route)
     - -163.1 (flow, global route)
     - -22.6 (flow, global route, fast)
     - 0 after 6 extra rounds
     - not routed in this run
     - 286.6 x 557.3 die
   * - `top-route-4 <top-route-4.rst>`_
     - iocu_top
     - top-gr-3's placement routed on release-1's slice, ECO, final and GDS; sign-off of slack and slew only
     - -132.1 (sign-off, equal to the flow's)
     - -1,910 (sign-off)
     - -17.1 (sign-off, fast)
     - 0
     - router clean in 8 passes and again in 12 after the ECO; deck not run
     - 286.6 x 557.3 die
   * - `top-gr-4 <top-gr-4.rst>`_
     - iocu_top
     - slice gate wake terms registered at the gate, stations kept apart, hold repair with a setup margin; synthesis to global route on release-1's views
     - -68.4 (flow, global route, a scan output)
     - -442.5 (flow, global route)
     - -9.2 (flow, global route, fast)
     - 0
     - not routed
     - 286.6 x 557.3 die
   * - `top-gr-5 <top-gr-5.rst>`_
     - iocu_top
     - top-gr-4 with the slice chain outputs gated by scan_mode; synthesis to global route on release-1's views, stage gate passed
     - -17.2 (flow, global route)
     - -343.0 (flow, global route)
     - -23.4 (flow, global route, fast)
     - 0
     - not routed
     - 286.6 x 557.3 die
   * - `slice-gr-2 <slice-gr-2.rst>`_
     - iocu_slice
     - the registered queue flag; synthesis to global route at 3 threads
     - -47.8 (flow, fresh global route, clock gate enables)
     - -419.8 (flow, fresh global route)
     - +4.3 (flow, fresh global route, fast)
     - 0
     - not routed
     - 13,013 die
   * - `release-2 <release-2.rst>`_
     - iocu_slice
     - ``make signoff`` from a clean checkout of f4a17f5 at 14 threads: GDS, views, sign-off with --record (SIGNOFF OPEN, 26 passed), scan shift and four-state runs
     - -8.4 (sign-off)
     - -11.0 (sign-off)
     - +1.9 (sign-off)
     - 0
     - router clean after the ECO; sign-off passes in its sampled windows
     - 13,013 die; 31,749 cells, 62.5% utilization
   * - `release-2 <release-2.rst>`_
     - iocu_top
     - the same run: GDS with the slices merged, sign-off with --record (SIGNOFF FAIL, 25 passed; drc failed only on its pending row), own checks
     - -79.9 (sign-off)
     - -1,292 (sign-off)
     - -16.0 (sign-off, fast)
     - 0
     - router clean in 14 passes and again in 9 after the ECO; no judged marker in 325 sampled windows
     - 286.6 x 557.3 die; 44,684 cells, 70.8% utilization
   * - `slice-gr-3 <slice-gr-3.rst>`_
     - iocu_slice
     - SRAM clocks 20 ps ahead of their launching registers; slice-gr-2's placement to global route at 4 threads
     - -65.2 (flow, fresh global route, notice candidate)
     - -1,378 (flow, fresh global route)
     - -0.1 (flow, fresh global route, slow); +0.8 (fast)
     - 0
     - not routed
     - 13,013 die
   * - `top-gr-6 <top-gr-6.rst>`_
     - iocu_top
     - global route stage with the tree measured and mended on the route and margins on slew and load, on release-2's tree database (4 threads)
     - -7.1 (flow, global route)
     - -126.9 (flow, global route)
     - -22.4 (flow, global route, fast); -17.9 (slow)
     - 0
     - not routed
     - 286.6 x 557.3 die; 45,255 cells
   * - `top-eco-2 <top-eco-2.rst>`_
     - iocu_top
     - ECO stage with an incremental route on release-2's routed top (6 threads, 26 GB), five attempts, none finished
     - -25.6 (flow, repaired, estimated)
     - -82.0 (flow, repaired, estimated)
     - +5.0 (flow, repaired, estimated, fast); +20.8 (slow)
     - not reported by the incremental global route
     - not reached; the first pass held over 21 GB before 20%, stopped
     - 286.6 x 557.3 die
   * - `top-eco-3 <top-eco-3.rst>`_
     - iocu_top
     - ECO stage reading the route stage's SPEF, incremental global route with congestion allowed and kept guides cleared, on release-2's routed top (8 threads)
     - -25.6 (flow, repaired, estimated)
     - -82.0 (flow, repaired, estimated)
     - +5.0 (flow, repaired, estimated, fast); +20.8 (slow)
     - congestion reported by the incremental global route
     - not reached; 10,604 markers and 26.9 GB at 30% of the first pass, stopped
     - 286.6 x 557.3 die
   * - `slice-route-8 <slice-route-8.rst>`_
     - iocu_slice
     - gate enables from registers, SRAM clocks ahead of their launch, 40 ps input budgets; synthesis to sign-off (without --record) at 6 and 8 threads
     - -12.4 (sign-off; -1.8 before the ECO)
     - -28.3 (sign-off)
     - -9.4 (sign-off, fast; +3.7 before the ECO)
     - 0
     - router clean after the ECO; sign-off drc passes
     - 12,964 die; 31,410 cells, 61.7% utilization
   * - `slice-eco-2 <slice-eco-2.rst>`_
     - iocu_slice
     - ECO with a route of only the changed nets on slice-route-8's routed slice (6 threads)
     - +2.9 (flow, repaired, estimated)
     - 0 (flow, repaired, estimated)
     - +20.0 (flow, repaired, estimated, fast)
     - not applicable
     - not reached; the router stopped twice on pins without access (DRT-1231), stopped after 30 minutes
     - 12,964 die
   * - `top-route-5 <top-route-5.rst>`_
     - iocu_top
     - every change after release-2 but the ECO, on slice-route-8's views; synthesis to detailed route at 14 threads, final stage on the routed database, flat timing in the functional mode
     - -82.8 (flow, final on the route, no ECO); -62.0 flat
     - -2,322.8 (flow); -9,342.6 flat
     - -30.6 (flow, fast); -25.9 flat, fast
     - 0
     - router clean in 7 passes (4,608 s)
     - 285.8 x 557.3 die (159,256 um2); 44,742 cells, 70.7% utilization
   * - `top-ir-1 <top-ir-1.rst>`_
     - iocu_top
     - sign-off power and IR only, on release-2's routed top, fed from the bump grid (1 thread)
     - not run
     - not run
     - not run
     - not run
     - not run; IR drop 2.25% (15.8 mV) against the top's 2.0%
     - 286.6 x 557.3 die
   * - `top-ir-2 <top-ir-2.rst>`_
     - iocu_top
     - psm on release-1.6's placed top, grid of top-ir-1 against wider M8 and M9 straps (1 thread); the top's floorplan stage once with the chosen grid
     - not run
     - not run
     - not run
     - not run
     - not run; IR drop estimated 1.83% VDD and 1.76% VSS (15.60 mV, 2.23%, on top-ir-1's grid by the same method)
     - 286.1 x 557.3 die
   * - `release-1.0 <release-1.0.rst>`_
     - both
     - ``make signoff`` from a clean clone of commit a07e7d8 at 14 threads: both levels to GDS, both sign-off runs, the own checks
     - slice -10.0, top -34.6 (sign-off, slow); -68.0 flat
     - slice -65.9 (flow); top -427.4 (flow)
     - slice -15.9 (slow), -6.6 (fast); top -9.9 (fast); -15.9 flat
     - 0
     - no router marker at either level; no judged DRC marker in the sampled windows
     - slice 12,964 um2, 31,397 cells; top 159,256 um2, 44,861 cells
   * - `slice-eco-3 <slice-eco-3.rst>`_
     - iocu_slice
     - ECO stage on release-1.0's routed slice with the placement estimate before the route's SPEF; seven trials (6 to 14 threads), the sixth as committed in b608fd5
     - +15.9 (flow, final, trial 6); -1.0 (trial 1)
     - 0 (trial 6)
     - +28.2 (slow), +3.0 (fast) (trial 6); -5.2 slow (trial 3)
     - 0
     - router clean in each routed trial; 13 pins over the slew limit (trial 6), 2 (trial 1), 90 (trial 3)
     - 12,964 die; 31,286 to 31,632 cells
   * - `top-eco-4 <top-eco-4.rst>`_
     - iocu_top
     - ECO stage of commit 10b5438 on release-1.0's routed top, with the placement estimate and the scan enables free (14 threads)
     - -40.5 (flow, final)
     - -233.3 (flow)
     - -11.3 (flow, fast)
     - 0
     - router clean; 41 pins over the slew limit, no SE pin
     - 285.8 x 557.3 die; 44,866 cells, 70.7% utilization
   * - `top-eco-5 <top-eco-5.rst>`_
     - iocu_top
     - ECO stage of commit 864ed23 with ECO_ROUTE=changed on release-1.6's routed top (10 threads), stopped in the first iteration of its route
     - +10.0 (repaired, estimated)
     - 0 (repaired, estimated)
     - +6.3 (fast, repaired, estimated)
     - 0
     - 5,286 markers at 40% of the first iteration over 1,391 changed nets, not ended
     - 286.1 x 557.3 die
   * - `top-gr-7 <top-gr-7.rst>`_
     - iocu_top
     - synthesis to global route of the RTL with the W store's select copies and the staged invalidate enable, with release-1.0's slice views (4 threads)
     - -19.2 (flow, global route)
     - -236.9 (flow, global route)
     - -75.2 (flow, global route, fast); -39.7 (slow)
     - 0
     - not routed, stopped at the gate before detailed routing
     - 285.8 x 557.3 die; 42,515 cells
   * - `top-gr-8 <top-gr-8.rst>`_
     - iocu_top
     - tree stage and global route of top-gr-7's placed database with a clock tree for each band fed by a spine trunk (5 threads)
     - -17.9 (flow, global route)
     - -203.5 (flow, global route)
     - -11.8 (flow, global route, fast); +13.6 (slow)
     - 0
     - passed the gate; detailed route and ECO route clean; -57.9 setup and -11.2 hold (fast) routed, -24.4 setup and +6.0 hold (fast) final (release-1.0: -42.3 and -9.1), 65 pins over the slew limit, clock 45.9 ps
     - 285.8 x 557.3 die; 41,975 cells
   * - `release-1.1 <release-1.1.rst>`_
     - both
     - ``make signoff`` from a clean clone of commit a30481c at 14 threads: the slice to GDS and its sign-off; the top stopped at its global route gate
     - slice +15.9 (sign-off, slow); top -14.9 (flow, global route)
     - slice 0; top -323.3 (flow, global route)
     - slice +28.2 (slow), +3.0 (fast); top -123.5 (flow, global route, fast)
     - 0
     - slice: router clean, DRC and LVS pass, 13 pins over the slew limit; top not routed
     - slice 12,964 um2
   * - `slice-eco-4 <slice-eco-4.rst>`_
     - iocu_slice
     - ECO stage on release-1.1's routed slice: buffers for loads behind a macro, and electrical repair on the ECO's global route; five trials (4 to 6 threads), none committed
     - +11.0 (flow, final, trial E); -18.3 (trial C)
     - 0 (trial E)
     - +15.2 (slow), -6.9 (fast) (trial E); +4.0 fast (trial D)
     - 0
     - router clean in each trial; no data pin over the slew limit at the slow corner in trials B to E
     - 12,964 die
   * - `release-1.2 <release-1.2.rst>`_
     - both
     - ``make signoff`` from a clean clone of commit 21a232b at 14 threads: the slice to GDS and its sign-off (open on electrical only); the top through its global route gate and detailed route, stopped at its ECO stage
     - slice +15.9 (sign-off, slow); top -18.0 (flow, global route), -39.5 (ECO stage, extracted detailed route)
     - slice 0; top -360.1 (flow, global route), -2,195.9 (extracted detailed route)
     - slice +28.2 (slow), +3.0 (fast); top -8.1 (flow, global route, fast), -4.1 (extracted detailed route, fast)
     - 0
     - slice: router clean, DRC and LVS pass, 13 pins over the slew limit; top: router clean after detailed route, no antenna violation
     - slice 12,964 um2; top 159,256 um2 die
   * - `slice-eco-5 <slice-eco-5.rst>`_
     - both
     - probes on release-1.1's routed slice; the ECO's extraction in a session of its own (final DEF byte for byte release-1.2's); an ECO route of the changed nets only (ECO_ROUTE=changed) on release-1.2's routed slice and top, stopped
     - slice +15.9 (default mode, final); top +10.0 (changed-net mode, repaired, estimated)
     - slice 0 (default mode)
     - slice +28.2 (slow), +3.0 (fast) (default mode); top +10.0 (estimated, fast)
     - 0
     - default mode clean; changed-net mode 1,012 markers after 41 iterations of its second pass on the slice, stopped
     - unchanged
   * - `slice-eco-6 <slice-eco-6.rst>`_
     - iocu_slice
     - ECO stage with the clock nets on the routed stage's guides in the new route, on release-1.6's routed slice (4 threads), recorded before its repair on the new route ended
     - -3.0 (new route, extracted)
     - -12.8 (new route, extracted)
     - +13.0 (fast, new route, extracted)
     - 0
     - 0 markers after the new route; worst clock slew 41.5 ps, none over 60 ps
     - 12,952 um2 die (113.940 x 113.670 um)
   * - `release-1.3 <release-1.3.rst>`_
     - both
     - ``make signoff`` from a clean clone of commit 252f325 (fast-forwarded to acc4d9a before the top's synthesis) at 14 threads: the slice to GDS and its sign-off (fails on slack by 1.3 ps and on a stale pending row); the top through its global route gate into its detailed route (3,808 markers after iteration 2, not ended)
     - slice -10.6 (flow, final), -1.3 (sign-off); top -14.4 (flow, global route)
     - slice -50.2 (flow, final), -2.2 (sign-off); top -240.7 (flow, global route)
     - slice +21.4 (slow), +20.3 (fast); top -11.0 (flow, global route, fast)
     - 0
     - slice: router clean, DRC and LVS pass, no pin over the slew limit; top: detailed route not ended
     - slice 12,890 um2; top 159,133 um2 die
   * - `slice-ir-1 <slice-ir-1.rst>`_
     - iocu_slice
     - ``make final-slice views-slice THREADS=4`` of commit a86af01 (the invalidate address from two registers), beside release-1.3; reached the ECO's new route
     - +25.2 (placement), +12.9 (global route), +2.6 (extracted detailed route), +10.6 (ECO repair, estimated)
     - 0
     - +6.2 (fast, extracted detailed route), +20.0 (ECO repair, estimated)
     - 0
     - 12 markers left for the ECO after the detailed route
     - 12,952 um2 die (113.940 x 113.670 um)
   * - `release-1.4 <release-1.4.rst>`_
     - iocu_slice
     - ``make signoff`` from a clean clone of commit 094f938 at 14 threads, alone; the slice's ECO stage failed on 3 markers at the post data RAM's pin edge, and three changes to the ECO route (c88cf47, c545769, acb360c) did not clear them; no top stage ran
     - +25.2 (placement), +3.3 (global route), -1.3 (extracted detailed route), +14.1 (ECO repair, estimated)
     - 0 (placement, global route), -1.3 (extracted detailed route)
     - +6.6 (fast, global route), +9.2 (fast, extracted detailed route), +20.2 (ECO repair, estimated)
     - 0
     - 2 markers left for the ECO after the detailed route; the ECO's new route kept 3 from pass 20 to 64 and the stage failed
     - 12,952 um2 die (113.940 x 113.670 um)
   * - `release-1.5 <release-1.5.rst>`_
     - iocu_slice
     - ``make signoff`` from a clean clone of commit 3bcc075 at 14 threads, with M5 kept out of the gcell columns beside the SRAM edges; final slice, GDS and views; sign-off FAIL on electrical only (3 pins of one net over the slew limit, worst 433.2 ps)
     - +25.2 (placement), +9.1 (global route), -1.3 (extracted detailed route), +2.4 (final)
     - 0 (placement, global route), -1.3 (extracted detailed route), 0 (final)
     - +6.1 (fast, global route), +5.3 (fast, extracted detailed route), +11.7 (fast, final)
     - 0
     - 0 markers after the detailed route and after the ECO's new route; sign-off routing, DRC and LVS pass
     - 12,952 um2 die (113.940 x 113.670 um)
   * - `release-1.5 <release-1.5.rst>`_
     - iocu_top
     - the same run on the slice's final views, stopped in the detailed route
     - -1.2 (placement), -2.5 (tree), -24.4 (global route, after repair)
     - -397.7 (global route, after repair)
     - -17.9 (fast, tree), -13.3 (fast, global route, after repair)
     - 0
     - not routed
     - 159,433 um2 die (286.092 x 557.280 um)
   * - `release-1.6 <release-1.6.rst>`_
     - iocu_slice
     - ``make signoff`` from a clean clone of commit 6c655e3 at 14 threads, with a buffer at each SRAM's pin edge and repeaters on long nets in the ECO (1.6a, 1.6b, stopped after the final stage on new slew misses)
     - +25.2 (placement), -2.0 (global route), +5.4 (extracted detailed route), -3.4 (1.6a final), +6.1 (1.6b, functional, after swaps)
     - 0 (placement), -13.9 (global route), 0 (extracted detailed route), -3.4 (1.6a final)
     - +6.9 (fast, global route), +8.6 (fast, extracted detailed route), +14.3 (1.6a final), +2.5 (1.6b final)
     - 0
     - 0 markers after the detailed route and after each ECO route; 2 pins over the slew limit in 1.6a's sign-off, 5 in 1.6b's final stage
     - 12,952 um2 die (113.940 x 113.670 um)
   * - `release-1.6 <release-1.6.rst>`_
     - iocu_slice
     - the same clone fast-forwarded to 55ff084 (1.6c): the ECO's new route repaired on its own extraction and the changed nets routed again; final slice, GDS and views; sign-off failed only on the stale pending row of the slew miss, and SIGNOFF PASS (28 checks) once that row was removed
     - +0.7 (sign-off, slow), +6.2 (functional, after two swaps)
     - 0
     - +1.5 (fast, sign-off and final)
     - 0
     - 0 markers after the ECO route and after the route of the 9 changed nets; DRC, LVS and routing pass
     - 12,952 um2 die (113.940 x 113.670 um)
   * - `release-1.6 <release-1.6.rst>`_
     - iocu_top
     - the same run (55ff084, then 606e07d for records only) on 1.6c's final slice views, stopped in the detailed route at 04:57 after its first iteration (20,032 markers); resumed in a later session from the saved global route: detailed route clean, ECO (864ed23) stopped in its new route at 14:41
     - -1.7 (placement), -1.8 (tree), -5.9 (global route, after repair), -44.6 (extracted detailed route), +10.0 (ECO, repaired, estimated)
     - -38.6 (global route, after repair), -1,802.1 (extracted detailed route)
     - -26.4 (fast, tree), -9.4 (fast, global route, after repair), -9.0 (fast, extracted detailed route), +6.3 (fast, ECO, estimated)
     - 0
     - 0 markers after the detailed route (12,324 s), no antenna violation; ECO new route not ended
     - 159,433 um2 die (286.092 x 557.280 um)
