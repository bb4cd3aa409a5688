===================================================================
slice-eco-4: electrical repair on the global route of the ECO stage
===================================================================

Release-1.1's slice passed every timing check and left 13 pins over the 320 ps
slew limit, all but one of them loads of the repair buffer ``wire10536``
(BUFx16f). Its layout shows the cause. The buffer stands at x = 42 um, east of
filter way 3 (an SRAM from x = 26.2 to 35.1 um and y = 71.6 to 113.6 um), and
20 of its 23 loads stand west of that SRAM at y = 86 to 99 um. A slice routes on
M1 to M5 and an SRAM blocks M1 to M4, so a horizontal wire cannot cross it and
the route goes round. The ECO's repair works on a placement estimate, which
draws the net straight across:

.. code-block:: text

   net        driver      loads  span    estimated  routed  (worst load slew, slow corner)
   net10536   BUFx16f     23     37.6 um   79.2 ps  312.8 ps
   net3407    BUFx5       20     36.8 um  114.9 ps  300.1 ps

The loads east of the SRAM read 56 to 103 ps and those west of it 287 to
313 ps. Among the 708 nets of 12 loads or more, these two grew the most from
the estimate to the route.

Every trial ran the ECO stage and the final stage on a copy of release-1.1's
routed slice (``5_route.odb`` of commit a30481c), at 4 to 6 threads, beside
top-gr-7, top-gr-8 and the top's detailed route.

Trials
------

.. image:: iocu_slice_eco4.png
   :width: 300
   :alt: the slice after trial E's ECO, macros labelled and cells shaded by unit

A. Loads behind a macro. After the repairs, each net whose driver and four or
   more loads face each other across a macro, within its height, got a BUFx6f
   among those loads (41 nets). The wide net was mended, but two other pins
   went over the limit (``u_inval.core[0].head[1]_reg/SI`` at 350 ps and a hold
   buffer's output at 345 ps), and setup fell to -3.0 ps on a filter path whose
   launch was clocked 65 ps after its capture in this route.
B. Electrical repair on the global route. After the fresh global route of the
   ECO, the parasitics are taken from it, ``repair_design`` runs with the same
   margins, and the nets that it changed are legalized and routed again
   (``global_route -start_incremental``, ``detailed_placement``,
   ``global_route -end_incremental``), as the kit's own flow does after its
   global route. It found 6 nets over the limit and put 11 buffers on them. No
   pin was over the slew limit at the slow corner after the new route, but
   setup read -8.7 ps from ``scan_en``: the repair had also buffered the
   split scan enable tree.
C. A and B together: no pin over the slew limit, setup -18.3 ps from
   ``scan_en`` through two levels of new BUFx16f load buffers.
D. B with the scan enable held by case analysis during that repair (5 nets,
   8 buffers): +0.8 ps setup, +27.4 ps (slow) and +4.0 ps (fast) hold, no data
   pin over the slew limit at the slow corner. The metadata RAM's two clock
   pins read 64.2 ps against 57.5 ps in release-1.1. Their BUFx24 stands west of
   the RAM and the pins are on its east edge, so that clock net also goes round
   a macro, and its route differs from one run to the next.

B, C and D also carried the top's change to the global route mend's repeaters
(placed off any macro or slice). D adds a guard to it: a repeater whose loads
are on a macro, such as an SRAM's clock pin, keeps the plain point.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Final stage
     - release-1.1
     - A
     - C
     - D
   * - Setup, slow
     - +15.9 ps
     - -3.0 ps
     - -18.3 ps
     - +0.8 ps
   * - Hold, slow / fast
     - +28.2 / +3.0 ps
     - +25.4 / +5.8 ps
     - +30.2 / -0.8 ps
     - +27.4 / +4.0 ps
   * - Data pins over 320 ps, slow
     - 1 (13 at the fast corner in sign-off)
     - 2
     - 0
     - 0
   * - Worst clock pin, slow
     - 57.5 ps
     - 55.5 ps
     - 61.2 ps
     - 64.2 ps

B gave -8.7 ps setup (from ``scan_en``), +0.5 ps fast hold, no data pin over
the limit and 64.2 ps at the metadata RAM's clock pins.

E. D with the clock's far loads repaired on the global route's wires as well,
   before the incremental route (one repeater, for the metadata RAM's clock
   net): +11.0 ps setup, 57.1 ps at the worst clock pin and no data pin over the
   slew limit at the slow corner, but hold at the fast corner missed by 6.9 ps on
   two scan inputs (``beat_data[251]_reg`` to ``u_post.queue_slot[1][294]_reg/SI``),
   whose capture was clocked 69 ps after the launch once routed.

.. code-block:: text

   E  final          slow     setup WNS    11.0 TNS       0.0   hold WNS    15.2 TNS       0.0 ps
   E  final          fast     setup WNS   168.5 TNS       0.0   hold WNS    -6.9 TNS      -9.3 ps
   E  slow     clock pins 7858, worst slew 57.1 ps at u_post.u_post_meta/u_ram/wclk, 0 over 60 ps

Repair on the global route's wires mends the class of the slew misses: in B to
E no data pin was over the limit at the slow corner after the new route, where
release-1.1 had 13 at the fast corner. The stage is still not committed. Every
trial routes every net again, and each new route moves the clock arrival of
some register groups by 20 to 30 ps against the ECO's estimate, so the hold and
setup margins change from trial to trial (+3.0 to -6.9 ps of fast hold, -18.3 to
+15.9 ps of setup here) by more than any one change gains. With the ECO as
committed, the next release gives release-1.1's slice again: every timing
check passes and electrical stays open on 13 pins. The repair on the global
route needs the ECO to keep the clock wires that it does not change, so that
the registers keep the clock arrivals that the repair worked on; that is the
next step, with this repair.

Not run: the sign-off command on any trial, and the fast corner's slew count
of trials A to E (the flow's final report lists the slow corner only).
