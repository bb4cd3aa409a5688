=====================================================================================
release-1.6: ``make signoff`` of the slice with pin-edge SRAM clocks and a mended ECO
=====================================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit 6c655e3 with an empty
build folder, from 21:37 UTC. It carries two changes made for release-1.5's misses
in the slice: each SRAM's clock pins are driven by a buffer of their own just
outside the pin edge, and the ECO puts a BUFx4 on long nets that have slack to
spare. Its slice came out with new misses, so the run was stopped twice and the
clone fast-forwarded, once to 521c9df and once to 55ff084, each time with
``make signoff`` run again in the same build folder. ``make`` took every stage
before the ECO from the first run, since their inputs had not changed, and
rebuilt the ECO and everything after it. The three parts are called 1.6a, 1.6b
and 1.6c below.

Slice stages up to the detailed route (1.6a)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 24, 13, 184
     - 23,109 cells placed, 54.6%, 3.0% SLVT, +25.2 ps setup
   * - Tree and its repairs
     - 510
     - legalized -0.7 ps setup (slow), +22.0 ps hold (fast), as in release-1.5;
       the six SRAMs 7 to 17 ps behind their aim after the tree's balance
   * - Global route: measure, mend, repair, gate
     - 284, 87, 423, 242
     - the SRAMs within 2.2 ps of their aim; -2.0 ps setup and +6.9 ps fast hold
       at the gate (release-1.5: +9.1 and +6.1 ps), no overflow
   * - Detailed route
     - 1,800
     - 0 markers; +5.4 ps setup (slow) and +8.6 ps hold (fast) on the extracted
       wires (release-1.5: -1.3 and +5.3 ps)

The pin-edge buffers did what they were for. The final stage of 1.6a reads at
most 41.4 ps of clock slew at the slow corner, at ``clkbuf_0_clk_core/A``, and
the post metadata RAM's clock pins, 61.4 ps in release-1.5, are no longer among
the worst.

1.6a: one repeater in the middle of each long net
-------------------------------------------------

The ECO put a BUFx4 at the middle of the pins of 120 nets, repaired to +4.4 ps
setup and +20.1 ps fast hold (estimated, worst at a scan enable pin) and routed
to 0 markers. The final stage read -3.4 ps setup at the slow corner, from
``u_filter.ncand_addr[2]_reg`` to ``u_filter.op_install_parity_reg``, and
+14.3 ps fast hold. The slice's sign-off, started beside the top's placement,
was stopped at 23:42 once its timing reports were written. They read the same
-3.4 ps of setup (SS) and two pins over the 320 ps slew limit at every corner:

.. code-block:: text

   _21017_/A     0.320000    0.376916   -0.056916 (VIOLATED)
   _20983_/A     0.320000    0.372666   -0.052666 (VIOLATED)

Both inverters hang on a repeater of the ECO. The repeater stood halfway along
a flop's 71 um net and took both of its loads, so the scan load beside the flop
hung at the far end of a new net 60 um across, with 38.9 fF of wire. Release-1.5's
net (``beat_info[2]_reg``) is one of the two.

Two changes followed. A stage after the ECO (``5_eco_vt``) reads the ECO route's
own extraction and swaps the slowest cell of the worst functional path to its
SLVT twin, which has the same size and pins, until the slow corner has 5 ps, so
no cell or wire moves (72046f7). The resizer's own threshold swap stopped the
session with signal 11 in the global router's callback, so the stage swaps the
masters in the database itself. On 1.6a's ECO database one AND2x2 took the slow
corner to +7.2 ps, with hold unchanged. The ECO now gives each load over 50 um
from its driver a repeater of its own, halfway along, and leaves the near loads
on the driver (521c9df).

1.6b: a repeater for each far load
----------------------------------

.. code-block:: text

   eco: 161 loads far from their drivers get a repeater
   repaired, estimated slow     setup WNS     4.4 TNS       0.0   hold WNS    40.3 TNS       0.0 ps
   repaired, estimated fast     setup WNS   157.1 TNS       0.0   hold WNS    20.1 TNS       0.0 ps
   ECO route      slow     setup WNS    -8.1 TNS      -8.1   hold WNS    37.5 TNS       0.0 ps
   swapped        slow     setup WNS     6.1 TNS       0.0   hold WNS    37.5 TNS       0.0 ps
   final          slow     setup WNS    -4.9 TNS     -39.6   hold WNS    37.5 TNS       0.0 ps
   final          fast     setup WNS   131.2 TNS       0.0   hold WNS     2.5 TNS       0.0 ps

The ECO took 2,200 s and its route ended at 0 markers. Two swaps took the
functional slow corner from -8.1 to +6.1 ps; the final stage's -4.9 ps is a
scan enable path, which the flow times with the scan pins free and sign-off
does not time at 1 GHz. The new route met other nets than 1.6a's:

.. code-block:: text

   hold9508/A                            320.00  492.44 -172.44 (VIOLATED)
   _25951_/A2                            320.00  418.49  -98.49 (VIOLATED)
   u_post.queue_slot[2][98]_reg/QN       320.00  418.45  -98.45 (VIOLATED)
   ir_mask[7]_reg/SI                     320.00  325.60   -5.60 (VIOLATED)
   hold8077/Y                            320.00  321.38   -1.38 (VIOLATED)
   slow     clock pins 7678, worst slew 112.0 ps at clkdelay_33710857/A, 3 over 60 ps

The first three are one net: a flop's output 37 um from a hold cell that an
earlier stage had put there, 30.5 fF of wire. The clock pins are the ECO
balance's two delay buffers and a repeater on one leaf net of the register tree,
whose driver stands 60 um west of them across the post data RAM, 18.2 fF of
wire; on the detailed route the ECO's clock repair found no load on it over
50 ps. So a repeater rule cannot foresee what the new route of every net makes
long: each route of the whole slice lays a different few nets long.

The ECO therefore extracts its own new route in a session of its own, repairs
signal slew and load on those parasitics, and routes only the nets that this
changes, in the same session, whose wires the router still reads as clean
(55ff084). A trial of that stage on 1.6b's routed slice at 12 threads found 5
violations and resized 3 cells. With the ECO's clock repair in that step as
well, it put a repeater beside the post data RAM's pins, and the route of the
12 changed nets kept two shorts between that repeater's net and the RAM's read
data nets for 40 iterations of its second pass. The trial was stopped, and the
step now leaves the clock nets as routed.

1.6c: the ECO's new route repaired in its own session
-----------------------------------------------------

.. image:: iocu_slice_release-1.6.png
   :width: 300
   :alt: the final slice of 1.6c, macros labelled, cells shaded by unit; the post data RAM's pins face east, with the post unit's cells beside them

The ECO's repair and full new route are those of 1.6b to the marker (9,845
after the first iteration, 0 after the seventh). The step after it then read
the new route's extraction, found the same five slew violations, resized three
cells, and routed the nine nets that this changed, with every other wire kept:
0 markers after the first pass. The stage took 3,788 s at 14 threads, beside CI
at the end.

.. code-block:: text

   new route      slow     setup WNS   -11.2 TNS    -212.8   hold WNS    37.5 TNS       0.0 ps
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   eco: 9 nets to route again, 0 of them guided over their pins' box
   eco: route pass 1 over 9 nets, 0 markers left on 0 nets
   ECO route      slow     setup WNS    -8.2 TNS      -8.2   hold WNS    37.7 TNS       0.0 ps
   swapped        slow     setup WNS     6.2 TNS       0.0   hold WNS    37.7 TNS       0.0 ps
   swapped        fast     setup WNS   131.2 TNS       0.0   hold WNS     1.5 TNS       0.0 ps
   final          slow     setup WNS    -6.8 TNS     -69.8   hold WNS    37.7 TNS       0.0 ps
   final          fast     setup WNS   131.2 TNS       0.0   hold WNS     1.5 TNS       0.0 ps
   slow     clock pins 7678, worst slew 113.9 ps at clkdelay_33710857/A, 3 over 60 ps

The ``new route`` and ``final`` lines time the scan pins free, as the flow does,
so their worst paths are ``scan_en`` inputs at 1 GHz (``scan_en`` to
``u_post.queue_tail[1]_reg`` in the final stage). In the functional mode the
slow corner reads +6.2 ps after two threshold swaps, and the fast corner +1.5 ps
of hold. The final stage finds no pin over its slew or load limit. The final
slice has 31,630 cells, 62.1% utilization and 3.5% SLVT.

The own clock slew figure is open: the three clock pins of 1.6b read up to
113.9 ps on the same leaf net, which the step leaves as routed. The ECO's clock
balance hangs two delay buffers on that net beside the leaf buffers that it
pads, at the east edge of the slice, 60 um from the net's driver on the far
side of the post data RAM, and the new route takes the net round the RAM.

The slice's sign-off (``signoff run signoff/iocu_slice.toml -j 4 --record``,
beside the top's first stages, 1,503 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 396 s
   FAIL  electrical   13 of 14 items passed, 396 s
           fail pending/*: nothing fails under the pending row iocu_slice:electrical: remove the row
   PASS  slack        36 of 36 items passed, 397 s
   PASS  routing      6 of 6 items passed, 722 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1503 s
   SIGNOFF FAIL iocu_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

No pin is over its slew, load or fanout limit, so the pending row of release-1.5's
slew miss is removed. The sign-off's own timing reads +0.7 ps setup at the slow
corner and +1.5 ps hold at the fast one in the functional mode, at their worst.

The same command was then run again in the clone's build folder on the same
layout, with the clone fast-forwarded to 6a22d7d, whose only changes are this
record and the pending list without that row (1,725 s, beside the top's tree
stage):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 1725 s
   SIGNOFF PASS iocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice of the final RTL is signed off. Not done in this run: the top's
layout, which was in its tree stage when this record was written and cannot
end within the time left, its sign-off, the own checks on the final netlists
and the hand-off. The own clock slew figure of the slice is open (113.9 ps).

Top
---

The top ran from 02:57 on 1.6c's final slice views, beside the slice's
sign-off. Its detailed route started at 04:09 and was stopped at 04:57, after
its first iteration (20,032 markers), since it could not end within the time
left, so the top has no routed layout in this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Floorplan, placement
     - 25, 1,041
     - 34,058 cells placed, 69.7%, 5.4% SLVT, -1.7 ps setup
   * - Tree
     - 915
     - legalized -1.8 ps setup (slow), -26.4 ps hold (fast)
   * - Global route: measure, mend, repair
     - 407, 110, 1,773
     - after the mend -51.9 ps setup and -23.0 ps fast hold, groups -23.5 to
       +28.5 ps about the mean; after the repairs -5.9 ps setup (TNS -38.6 ps),
       -9.4 ps fast hold (TNS -32.1 ps), 5 pins over the slew limit, no
       overflow; 41,377 cells, 70.3%. Passes the gate.

Against release-1.5 at the same gate (-24.4 ps setup, -13.3 ps fast hold) the
top is 18.5 ps better in setup and 3.9 ps in hold. The worst paths are inputs
of the core port, open before this run:

.. code-block:: text

   cpu_nt_data[58] -> u_core/notice_line[0][46]_reg          -5.9 ps (slow, setup)
   cpu_nt_data[282] -> u_core/notice_reserved[1][16]_reg     -4.7 ps (slow, setup)
   cpu_inv_ready[5] -> u_core/cpu_inv_valid[5]_reg           -9.4 ps (fast, hold)
   cpu_nt_data[16] -> u_core/notice_line[0][10]_reg          -4.9 ps (fast, hold)

Top, resumed
------------

The build folder of this run was kept, and a new clone was laid over it in a
later session. The clone was of commit d1b507e, whose stage inputs are those of
55ff084 (the commits after it change only records, the README and the pending
list). A new clone gives every file a new date, so the dates of the clone's
tracked files were set back before the build's, and ``make -n`` then had nothing
to do for the slice's final stage and views or for the top's global route. The
top's detailed route ran from the saved global route stage with ``make
route-top TOP_THREADS=14``, alone on the machine apart from two small studies at
one and four threads.

.. code-block:: text

   iteration   0     1     2    3    4   5   6  7  8  9 10 11 12 (stubborn tiles)
   markers  20032  4752  3431  372  130  26  17  6  3  3  1  1  0
   route: 0 violations left by the router for the ECO stage
   [INFO ANT-0002] Found 0 net violations.

.. image:: iocu_top_release-1.6_route.png
   :width: 300
   :alt: the routed top of release-1.6 before its ECO, slices labelled and cells shaded by unit

The route took 12,324 s, against 4,600 to 7,700 s for the top's earlier
detailed routes, and its extraction 46 s. Wire length is 1,127,044 um, with no
wire on M8 or M9. The routed top has 49,140 instances (8 slices, 7,755 taps),
70% of the core.

The clone was then fast-forwarded to commit 864ed23, which changes only the
top's ECO script (a repair on the extraction of its own new route, as the
slice's ECO has), and ``make final-top TOP_THREADS=14`` started the ECO at 12:51.
On the extracted detailed route it read:

.. code-block:: text

   routed         slow     setup WNS   -44.6 TNS   -1802.1   hold WNS     5.5 TNS       0.0 ps
   routed         fast     setup WNS   191.9 TNS       0.0   hold WNS    -9.0 TNS     -21.8 ps
   eco: clock slew too high on 3 nets, 4 buffers added beside far loads, 0 drivers sized up
   repaired, estimated slow     setup WNS    10.0 TNS       0.0   hold WNS    24.0 TNS       0.0 ps
   repaired, estimated fast     setup WNS   191.9 TNS       0.0   hold WNS     6.3 TNS       0.0 ps

The repair inserted 316 buffers for 317 slew misses, resized 65 cells for
setup (47 of them threshold swaps), and inserted 285 hold buffers. The
legalization moved no cell more than 25.7 um. The new route of every net then
left 20,564 markers after its first iteration and 7,436 at 80% of its second, at
14:41. At the pace of the detailed route it could not have ended within the
session, so it was stopped there, and the top still has no final layout.

The slice's clock leaf net over the limit (113.9 ps) was read again on the
slice's saved stages, each with its own extraction, at the slow corner:

.. code-block:: text

   stage                          wire cap   total cap   clkdelay_33710857/A   clkbuf_repeat_810725/A
   detailed route (5_route)        11.7 fF     15.8 fF     41.2 ps               37.6 ps
   ECO new route (5_eco_routed)    18.2 fF     22.3 fF    112.0 ps              109.0 ps

The pins and their cells are the same in both, so the ECO's new global and
detailed route alone took the net a longer way. A change that keeps the
routed stage's guides for clock nets in the ECO's new route is slice-eco-6.
