=======================================================================
top-gr-6: the top's clock tree mended on its global route, with margins
=======================================================================

The top built its clock tree and repaired slew and load on estimated wires
only. On release-2's routed top, 12 pins of the tree read over the 60 ps limit
at the slow corner (76.4 ps at ``clkbuf_leaf_259_clk_core_regs/A``), and the
ECO stage's new route left 281 pins over the 320 ps slew limit. The slice has
measured and mended its tree on the global route since slice-route-7, and the
top now does the same. This run took a copy of release-2's tree database
(``4_cts.odb``, the RTL of f4a17f5) with release-2's slice views through the
new global route stage by hand, as make runs it, at 4 threads (3 for the
measure step). Release-2's own global route stage ran on the same database and
serves as the reference.

Margins
-------

``make route-estimate-top`` routes a top's global route database afresh and
compares every pin's slew and load with the extracted wires of its detailed
route. On copies of release-2's ``5_global_route.odb`` and ``5_route.spef`` it
gave:

.. code-block:: text

   max_slew          3796 pins at 70% of the limit or more on the global route, growth in % of the limit: median 9.9, 90th 21.3, 95th 28.7, 99th 53.3, most 171.9
   max_slew         margin 20%: 150 of 973 pins over the limit once extracted were under the margin on the global route
   max_slew         margin 30%: 59 of 973 pins over the limit once extracted were under the margin on the global route
   max_capacitance     44 pins at 50% of the limit or more on the global route, growth in % of the limit: median 4.1, 90th 12.9, 95th 14.0, 99th 25.7, most 25.7
   clock pins       627 over 30 ps on the global route, slew growth in ps: median -2.1, 90th 2.6, 95th 5.5, 99th 14.8, most 22.0
                    +22.0 ps at u_merge/wire28086/A (35.5 ps on the route)

We take the growth that 95 in 100 pins stay under, so slew is repaired on the
global route with a margin of 29% and load with 14%. No pin went over its load
limit once extracted. The longest tail is on the ingress bus into slices 4 to
7 (``u_slice6/ig_data[1]`` from 152.8 to 393.0 ps), which a margin alone can't
cover. A tree pin grew by at most 22.0 ps, so the tree is mended where a load
reads over 38 ps. At the slice's 45 ps, ``u_merge/clock_gate_84/CLK`` (44.7 ps
on the route, 18.7 ps of growth) would have been left alone.

Stage
-----

The stage has three sessions. The measure step routes the tree database and
records the loads over 38 ps and each group's latency offset between the route
and the estimate. Its figures equal release-2's stage to the picosecond, since
the route is the same (1,209,984 um):

.. code-block:: text

   global route: mean register arrival 684.6 ps, 344 groups from -22.0 to +39.0 ps of it, 2 beyond 22 ps, slice clock pins from -360.3 to -315.8 ps
   global route: 584 pins over the slew limit, 0 over the load limit
   global route: 63 clock nets with loads over 38 ps, 8 trunk pins under the limit left as they are

The mend step (3.4 minutes) added the repeaters, balanced the groups about the
mean and gave the slice trunk one delay buffer for the 32.7 ps that the mean
moved:

.. code-block:: text

   global route: clock slew too high on 63 nets, 127 buffers added beside far loads, 4 drivers sized up
   global route: round 3, aim 717.3 ps, mean 717.3 ps, groups from 703.9 (clkbuf_leaf_28_clk_core_regs A) to 797.6 ps (clkbuf_leaf_14_clk_core_regs A), 0 delay buffers added, 0 taken out
   global route: mean register arrival 717.3 ps against 684.6 ps before the mend, 1 delay buffers on the slice trunk

The repair step (22 minutes) routed the mended top afresh and repaired on it:

.. code-block:: text

   clock mended: mean register arrival 714.8 ps, 344 groups from -26.3 to +78.8 ps of it, 7 beyond 22 ps, slice clock pins from -353.2 to -307.5 ps
   clock mended: 513 pins over the slew limit, 0 over the load limit
   hold and setup repair slow     setup WNS    -7.1 TNS    -126.9   hold WNS   -17.9 TNS    -142.3 ps
   hold and setup repair fast     setup WNS   148.4 TNS       0.0   hold WNS   -22.4 TNS    -330.2 ps
   repaired: 0 pins over the slew limit, 0 over the load limit
   slow     clock pins 9877, worst slew 58.8 ps at u_core/clock_gate_25/CLK, 0 over 60 ps

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (global route, slow corner unless named)
     - release-2's stage
     - top-gr-6
   * - Tree pins over 60 ps at the end of the stage, slow and fast
     - 3 (75.6 ps) and 2 (72.4 ps)
     - 0 (58.8 ps) and 0 (54.4 ps)
   * - Group medians against the mean register arrival
     - -22.0 to +39.0 ps, 2 beyond 22 ps
     - -26.2 to +78.8 ps, 7 beyond 22 ps
   * - Slice clock pins against the mean register arrival
     - -360.3 to -315.8 ps
     - -353.2 to -307.5 ps
   * - Route before repair (slow setup, slow hold, fast hold)
     - -113.6, -4.7 and -23.0 ps
     - -91.3, -22.4 and -47.9 ps
   * - End of the stage (slow setup, slow hold, fast hold)
     - -24.1 (TNS -216.0), -3.4 and -14.6 ps
     - -7.1 (TNS -126.9), -17.9 and -22.4 ps
   * - Overflow and wire
     - 0, 1,209,984 um
     - 0, 1,220,388 um
   * - Pins over the slew and load limits, before repair
     - 584 and 0
     - 513 and 0
   * - Pins over the slew and load limits, end of the stage
     - 290 (959.3 ps at ``u_slice6/ig_data[224]``) and 0
     - 0 and 0
   * - Cells
     - 44,244
     - 45,255

The stage passes its gate and saves its database. The tree meets its limit on
the route with 1.2 ps to spare, and slew and load are clean on the route where
release-2 left 290 pins over, with slew repaired once more after the hold
buffers. Setup improved to -7.1 ps, on the notice inputs into
``u_core/notice_line`` (``cpu_nt_data[113]``). Hold is worse, at the
``cpu_inv_ready[6]`` inputs into ``u_core/irt_accept``, the paths that top-gr-5
named, and hold repair stopped short of its margin there.

What failed and what was not checked
------------------------------------

The first mend balanced the groups about the mean that the route gave before
it, so that the slices would stay where they were. The repeaters made their
branches later, and only a few of those had delay buffers to take out, so the
fresh route read the groups from -39.3 to +88.1 ps of a mean that had moved by
18.6 ps, with 25 beyond 22 ps and -53.3 ps of hold at the fast corner before
repair. The balance now follows the mean as the slice's does, and the slice
trunk takes a delay buffer for each step that the mean moves. The late end is
still ``clkbuf_leaf_14_clk_core_regs``, whose route read 66.7 ps more than the
estimate and which has no delay buffer in front of it.

The mend is one pass on estimated wires. The worst tree pin of the fresh route,
``u_core/clock_gate_25/CLK`` at 58.8 ps, stands 42.3 um from a repeater that
the mend put on its net, which is itself 16.2 um from its driver. With growth
like release-2's, it can go over 60 ps in the detailed route.

The top was not routed, so how many tree pins and signal pins the detailed
route puts over their limits is not known, and neither is the ECO stage's or
sign-off's reading. The slice was not rebuilt after its clock procedures moved
to the shared file. Their bodies are the same as before, except that
``far_clock_loads`` takes the ports to walk, ``clk_core`` unless named.
