=================================================================
top-route-5: the top with the changes after release-2, routed
=================================================================

This run took the top from synthesis through detailed routing at 14 threads,
from a worktree of commit ebfc455 on slice-route-8's views, LEF and GDS. It has
every change made after release-2 except the ECO: the slice gates' wake terms
registered at the gates, the reset stations kept apart, the slices' scan
outputs gated by ``scan_mode``, skid registers behind the AXI readies and the
notice valids registered at their pins, the narrow FIFO stores gated on their
push, no dummy loads or delay chains from the tree builder, and the tree
measured and mended on the global route with slew and load margins taken from
routed figures (top-gr-6). The ECO stage, a full new route of about 75
minutes, did not fit in the session, so the final stage ran on the routed
database (``FINAL_SOURCE=5_route``).

Synthesis gave 30,154 cells. With the narrower slice the outline is 285.768 um
by 557.280 um (159,256 um2, under the specification's 160,000 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-2
     - top-route-5
   * - Placement (slow setup)
     - not recorded
     - -2.4 ps, 35,815 cells, 69.9% utilization
   * - Tree stage: hold buffers, legalized (slow setup, fast hold)
     - 5,470; -0.2 and -16.1 ps
     - 5,259; -21.7 and -15.6 ps
   * - Delay buffers of the tree builder taken out
     - none
     - 40 (and no dummy loads)
   * - Global route, measured (slow setup, fast hold; group spread about the
       mean register arrival)
     - -24.1 ps after repairs (top-gr-6 reference); -22.0 to +39.0 ps
     - -125.7 and -33.3 ps; -21.6 to +22.4 ps
   * - After the mend (mean register arrival; group spread)
     - not run
     - 692.6 to 773.2 ps; -30.9 to +49.0 ps, 19 groups beyond 22 ps
   * - After the stage's repairs (slow setup, slow and fast hold; pins over
       the slew limit)
     - -24.1, -3.4 and -14.6 ps; 290
     - -15.4, -22.7 and -28.4 ps; 37
   * - Clock slew on the global route, slow corner
     - 3 pins over 60 ps, worst 75.6 ps (top-gr-6 reference)
     - 3 pins over 60 ps, worst 79.7 ps at ``clkbuf_repeat_2427237/A``
   * - Detailed route
     - 14 passes, 4,825 s, clean
     - 7 passes, 4,608 s, clean, 35.2 GB peak

The first attempt of the global route stage failed its placement check
(DPL-0033): a delay buffer of the mend's balance stood on top of a repeater of
the mend, both new, after legalizing with the tree's cells fixed. The mend now
legalizes with the clock cells free and checks the placement before it fixes
them again (commit 4a61fd8), and this run's mend database was legalized the same
way by hand (0.8 um of displacement) before the repair step ran.

The mend does not yet do what it should. Its repeaters on 70 clock nets made
their branches later, the balance followed the mean, which moved by 81 ps, and
the slice trunk got four delay buffers to keep the slices in place. The groups
then spread over -30.9 to +49.0 ps of the mean, wider than the route alone left
them, and the repeaters that the tree stage itself added still read up to
79.7 ps of slew at their inputs.

Routed
------

.. image:: iocu_top_route5.png
   :width: 300
   :alt: the routed top of top-route-5, cells and straps with the eight slices as blocks


The final stage on the routed database, without the ECO's repairs, and flat
timing of both routed levels (slice-route-8's slice) read:

.. code-block:: text

   final          slow     setup WNS   -82.8 TNS   -2322.8   hold WNS    -8.6 TNS     -32.2 ps
   final          fast     setup WNS   191.1 TNS       0.0   hold WNS   -30.6 TNS    -392.6 ps
   slow     clock pins 9261, worst slew 79.5 ps at clkbuf_repeat_2127234/A, 3 over 60 ps

   flat, slow: setup WNS -62.0 ps, TNS -9342.6 ps, 562 failing endpoints; hold WNS -7.9 ps, 17
   top to slice                           -38.8      13.0  u_ingress/bus_data[19]_reg/QN -> u_slice6/beat_data[19]_reg/D
   slice to top                           -62.0      -7.9  u_slice1/ob_data[218]_reg/QN -> u_axi/u_w_out.entry1[218]_reg/D
   flat, fast: setup WNS 182.9 ps; hold WNS -25.9 ps, 112 failing endpoints
   top to slice                           282.8      10.0  u_ingress/bus_data[182]_reg/QN -> u_slice6/beat_data[182]_reg/D
   slice to top                           357.3     -16.7  u_slice1/ob_data[218]_reg/QN -> u_axi/u_w_out.entry0[218]_reg/D
   invalidates ir_*                       368.4     -16.7  u_slice0/ir_mask[6]_reg/QN -> u_core/clock_gate_47/ENA

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, routed, before the ECO
     - release-2
     - top-route-5
   * - Top, setup slow and hold fast (views)
     - -86.4 and -18.7 ps
     - -82.8 and -30.6 ps
   * - Pins over the 320 ps slew limit, slow
     - 735 found by the ECO's repair
     - 105, worst 391.2 ps at ``scan_mode``'s ICG SE pins
   * - Flat, ingress bus, slow setup
     - -164.5 ps (after the ECO)
     - -38.8 ps
   * - Flat, top to slice, hold at the slow and fast corners
     - +86.3 ps slow (after the ECO)
     - +13.0 and +10.0 ps

The ingress bus into slice 6 gained 126 ps flat, most of it from the slice's
inputs without hold cells (the 464 ps of HB4xp67 behind ``u_slice6``'s
``beat_data[239]`` in release-2), and every slice input meets hold flat at both
corners, so the top keeps the 40 ps contract of the slice's inputs on these
wires. The worst setup paths are now the output bus into the AXI W skid
register (-62.0 ps flat, -82.8 ps with the views), the slice gates' wake
registers (-49.6 ps at ``u_gate1``) and the core port's notice registers
(-49.1 ps); the worst hold, at the fast corner, is at ``cpu_inv_ready`` into
``irt_accept`` (-30.6 ps), which a register clocked late against the input
budget's reference gives, as in top-gr-5. These are what the ECO's repair
works on; it was not run, and neither were the top's sign-off, its views and
the own checks other than flat timing in the functional mode.
