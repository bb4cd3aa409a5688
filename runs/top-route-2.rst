=================================================
top-route-2: the top routed, to GDS and sign-off
=================================================

This run takes the tree of top-cts-2 through detailed routing, the final stage
and the GDS, and runs the sign-off command and flat timing on the result. It is
the first routed top. The ECO stage was left out (see below), so the final stage
read the detailed route directly (``FINAL_SOURCE=5_route``).

.. image:: iocu_top_route.png
   :width: 300
   :alt: iocu_top after detailed routing, with the spine's wires on M6 and M7 over the two northern slice rows

Global route and the slices' scan inputs
========================================

The global route of top-cts-2 had stopped at its gate on -296.3 ps, all of it on
the slices' scan inputs in functional mode. Each slice's timing view checks
``scan_in`` without the scan flop's SE condition, and the kit's SI pin also has
an unconditioned check, so even with ``scan_en`` held at 0 the timer kept these
paths. The top's functional SDC now cuts setup through ``u_slice*/scan_in*``.
``make scan-input-cone`` proves the cut on the slice's final netlist: every
``scan_in`` reaches only SI pins of scan flops whose SE comes from ``scan_en``
through buffers, and the Liberty next state of those flops ignores SI with SE at
0. Four bad inputs make the check fail (``make scan-input-cone-test``). Hold is
kept, for shift mode.

On the same global-route database the cut moved the slow corner from -297.8 to
-83.1 ps, with the worst paths now from ``cpu_inv_ready[0]`` into ``u_core``.
That is still past the gate of -50 ps, and the database was taken on to detailed
routing by hand, as it had been repaired without the cut.

Detailed route
==============

``make route-top`` on 8 threads took 8,301 s, with a peak of 31.0 GB. The router
ended clean in its ninth pass, so the pass cap of 20 was not reached.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers after it
     - 22,477
     - 6,100
     - 4,463
     - 691
     - 210
     - 23
     - 6
     - 6
     - 0
   * - Minutes
     - 30
     - 38
     - 20
     - 14
     - 8
     - 6
     - 5
     - 3
     - 12

The leaf net that carried the short of top-route-1 does not exist in this tree.
The route has 595,374 vias. The final stage placed 1,514,450 filler cells in the
spine and bands (7.5 minutes), and the GDS merge with the slices took 36 s.

Final stage
===========

.. code-block:: text

   final          slow     setup WNS   -90.5 TNS   -6455.1   hold WNS   -17.4 TNS     -30.7 ps
   final          fast     setup WNS    87.2 TNS       0.0   hold WNS   -32.4 TNS    -628.7 ps
   final          typical  setup WNS    25.1 TNS       0.0   hold WNS   -23.2 TNS    -101.7 ps
   slow     clock pins 9360, worst slew 185.2 ps at clkbuf_repeat_2924986/A, 16 over 60 ps

The worst setup paths start at ``cpu_inv_ready[0]`` and ``u_core/irt_accept[0]``
and end in ``u_core`` and at the slices' notice inputs. The input port's budget
counts from the mean latency of the port flops, 787 ps at the slow corner, and
the timing derates on that latency cost about 100 ps against a capture flop
clocked 737 ps after the edge. The fix is a shorter tree, not repair.
Repair on the routed wires was not run, which leaves 364 pins over the slew limit
of 320 ps, mostly the W store's data inputs in ``u_axi`` (739 ps).

The ECO stage (``make eco-top``) was started on a copy of this database. Its
repair took the estimate to -73.2 ps setup and +20.4 ps hold at the slow corner
and +1.0 ps hold at the fast one, but its new detailed route was killed for
memory at 24 GB while the sign-off run was reading the GDS. It was not run again.

Sign-off
========

``signoff run`` on a copy of ``signoff/iocu_top.toml`` that reads this run's
files (6 cores, 4,572 s). The verdict is SIGNOFF FAIL, with 23 checks passed:
lock, size, design, structure, equiv, coverage, bench, gatesim, rtl, crossings,
placement, grid, mutants, macros, parasitics, corners, lvs, constrained,
exceptions, sdc, power (257.6 mW), routing and goals. These failed:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - Figure or first failure
   * - slack
     - FAIL
     - setup -93.3 ps slow (``cpu_inv_ready[0]`` to ``ack_count[4]``), 256 of
       17,510 endpoints; output setup -25.4 ps (``u_slice7/scan_out[2]`` to
       ``scan_out[37]``); hold -29.3 ps fast (``ig_valid`` to
       ``u_ingress/fill[1]``), 77 endpoints
   * - electrical
     - FAIL
     - 364 pins over the slew limit at the slow corner, worst 738.9 ps at
       ``u_axi/u_w_store.store[0][142]_reg/D``
   * - clocks
     - FAIL
     - clock pin slew 81.1 ps at the typical corner on 2 of 7,172 pins
       (``u_reset/u_ring_sync/first_stage_reg/CLK``); skew and port arrivals pass
   * - ir
     - FAIL
     - VSS 14.9% (104 mV) at ``u_axi/u_w_store.store[1][285]_reg`` (265.3,
       512.5 um) against 2%; VDD passes
   * - drc
     - FAIL
     - 1,444 markers of M6.W.2 (M6 wider than 640 nm) and 304 of V7.M7.EN.1, at
       the 5.4 um pitch of the top's M5 straps; the deck ran on 325 of 1,624
       windows
   * - levels
     - FAIL
     - the slice's own run (slice-route-4) says FAIL
   * - record
     - ERROR
     - no row for iocu_top in ``runs/signoff.csv`` yet; this run was not made
       with ``--record``

The IR miss is two rows of the top's own cells: the VSS rails at y = 512.46 and
396.36 um carry no via east of x = 169.8 um, where the rows run between the
eastern slices and their halo keeps the top's M5 straps away, so the cells there
are fed along 115 um of M1 rail. The DRC markers sit at the crossings of those
M5 straps with the 1.6 um M8 mesh, where the stacked vias leave M6 pads as tall
as the M8 strap. Both belong to the top's floorplan and need a new floorplan.

Flat timing
===========

``make flat-timing-all FLAT_STAGE=6_final`` timed the routed top with each of the
eight slice copies linked to the routed slice netlist of slice-route-4 and its
SPEF, in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Failing
     - Hold WNS (ps)
     - Failing
   * - func, slow
     - -283.1
     - 1,677
     - -43.1
     - 36
   * - func, fast
     - +94.1
     - 0
     - -40.1
     - 195
   * - shift, slow
     - +383.0
     - 0
     - -43.1
     - 36
   * - shift, fast
     - +453.8
     - 0
     - -40.1
     - 195

The worst setup paths cross into the slices: ``u_core/nt_addr[1]`` reaches
slice 0's notice registers at -283.1 ps, and the ingress bus ``ig_*`` misses by
264.7 ps. The top's flops launch 832 ps after the edge and the slice registers
capture at 631 ps, and inside the slice the input's delay cell (``HB4xp67``)
takes 626 ps behind a slice pin that the top drives with 678 ps of slew. Timed
through the slice's views, the same path reads -73.4 ps, so the views hide about
200 ps here. Part of it is the clock: the view gives one clock tree path of
352.0 ps for every register, while flat timing clocks slice 0's notice registers
about 260 ps after the slice's pin (372.0 ps), so they capture about 90 ps
earlier than the top was balanced for. The hold misses are the top's input ports (``axi_awready``,
``cpu_nt_data``) and, at the fast corner, SRAM reads inside the slices
(-19.8 ps).

Not run
=======

The ECO stage and its route, and the top's IR drop with real bump positions, were
not run. ``make views-top`` wrote the top's LEF and its Liberty views, one corner
a session (25 to 53 s each; the clock tree path of the slow view is 954.1 ps),
but the hand-off folder (``make handoff-top``) was not assembled. This top is built on the views of
slice-route-4, and its synthesis predates the reset gates at D, so it shows the
four-state miss of the pending list.
