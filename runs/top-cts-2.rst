=====================================================
top-cts-2: the top's tree balanced for its port flops
=====================================================

This run rebuilds the top's clock trees with ``make cts-top`` and routes them
with ``make global-route-top`` (8 threads, ``flow/iocu_top/clock.tcl`` and
``flow/iocu_top/cts.tcl``), on the placement of top-place-2 and around the
routed slice views, whose clock tree path is 352.0 ps (slow) and 236.2 ps
(fast). The tree stage took 967 s and global route 2,908 s, which stopped at
its gate on the slices' scan inputs (see below).

Port budgets count from the mean clock arrival at the top's registers, and the
sign-off clock check wants every register on a port path within 50 ps of that
mean at each corner. We now balance for exactly that. Each latency is the slow
and fast pair of arrivals, midway between early and late, as the port budgets
measure them. A slice counts as its pin arrival plus the tree path of its view.
The flops that a data port reaches, or that reach one, mark their groups as port
groups (177 of the 322). The target at each corner is the latest slice or, if
later, the 98th percentile of the port groups, and a branch gets delay buffers
at its input when its latest group is a whole step (22 ps slow, 13 ps fast)
early at both corners.

Global routing puts the top's registers about 24 ps (slow) and 20 ps (fast)
later against the slice pins than the placement estimate, because the short
leaf nets gain more than the long trunk. The slices are therefore aimed 20 and
16 ps after the top's target. At global route they came 17 ps before the mean at
the slow corner and 5 ps after it at the fast one.

Cause
=====

Three things kept the previous tree apart:

* The balance counted late arrivals at the slow corner only, and padded to the
  98th percentile of all groups, so branches that the slew repair had made late
  stayed above the target (the ingress skid flops at +48 ps, fast) and nothing
  held the fast corner.
* The slew repair gave every distant leaf a repeater of its own on the same
  BUFx24, which left one ring buffer with 15 repeater inputs at 114 ps. It also
  passed the load pins to ``insert_buffer`` as one list, in which ``get_pins``
  misses escaped names (``u_ring/error\[4\]_reg/CLK``), so bracketed flops were
  never moved behind their repeater. The same list form made the balance skip
  the own-flop padding of most groups, and the port groups were undercounted
  from 177 to 31.
* With the routed slice views the slices must be reached 122 ps (slow) earlier
  than with the tree-stage views, against the top's registers. The old trunk put
  them 116 ps late at slow and 83 ps late at fast.

Fix
===

The balance works as described above, on both corners, on the port groups and on
the slices as their routed views give them. The slew repair now groups the loads beyond 25 um of a BUFx24 by the side that
they lie on and gives each group one BUFx12f, three quarters of the way to its
centre. A BUFx24 with eight or more near loads gets one for the farther half.
The repair runs to 10 ps under the limit, since global routing added up to
24 ps to the longest clock nets, and pins are looked up one by one. A copy of
the driver on its input net would have kept the depth, but any net edit outside
the resizer left its parasitics unusable (EST-0104), so every change goes through
``insert_buffer`` and ``replace_cell``.

.. code-block:: text

   clock: tree built
   clock:   slow top groups 322 from 489.9 to 616.0 ps, port groups 177 from 497.1 to 616.0 ps, slices from 678.5 to 679.7 ps
   clock:   fast top groups 322 from 324.4 to 415.6 ps, port groups 177 from 330.1 to 415.6 ps, slices from 458.1 to 458.7 ps
   clock: balance round 2, target 752.8 ps slow and 483.0 ps fast, 79 delay buffers
   clock: built
   clock:   slow top groups 322 from 732.9 to 765.6 ps, port groups 177 from 732.9 to 765.6 ps, slices from 762.8 to 763.7 ps
   clock:   fast top groups 322 from 462.6 to 495.3 ps, port groups 177 from 462.6 to 495.3 ps, slices from 498.8 to 499.3 ps
   clock: legalized, clk_core slow mean 750.7 ps, 3056 port flops from -17.3 to +14.9 ps of it
   clock: legalized, clk_core fast mean 471.2 ps, 3056 port flops from -9.0 to +24.0 ps of it
   slow     clock pins 9360, worst slew 48.7 ps at u_axi/u_w_store.store[3][237]_reg/CLK, 0 over 60 ps
   slow     clock pins 118, worst slew 54.5 ps at u_reset/u_ring_sync/first_stage_reg/CLK, 0 over 60 ps

The balance added 342 delay buffers and the slew repair 70 repeaters. The
target is set by the slices and by the gated groups of ``u_core``, which the
repeaters made latest, so the mean latency rose from 641 to 787 ps (slow, at
global route). Every port path pays about 10% of it in derates, because the timer
gives no common-path credit between the reference pin and the capture flop.

Results
=======

Before is the previous tree at global route, with the tree-stage slice views.
Spreads are port flops against the mean, and slices are their effective
latency against the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, tree stage
     - After, global route
   * - Mean latency, slow / fast (ps)
     - 641.5 / 414.2
     - 750.7 / 471.2
     - 787.2 / 499.9
   * - Port flop spread, slow (ps)
     - -28.4 to +51.8
     - -17.3 to +14.9
     - -33.9 to +27.8
   * - Port flop spread, fast (ps)
     - -17.2 to +47.7
     - -9.0 to +24.0
     - -19.0 to +26.1
   * - Slices, slow / fast (ps)
     - -6 / -22 (tree-stage views), +116 / +83 (routed views)
     - +12 / +28
     - -17 / +5
   * - Clock pins over 60 ps, core / ring (slow)
     - 35 / 15
     - 0 / 0
     - 12 / 0
   * - Setup WNS, slow (ps)
     - -47.2
     - -286.1
     - -296.3
   * - Setup WNS without the slices' scan inputs, slow (ps)
     - -43.7
     - not measured
     - -83.1
   * - Hold WNS, slow / fast (ps)
     - +5.2 / -35.3
     - -11.5 / -36.5
     - -12.5 / -27.0
   * - Overflow
     - none
     - not routed
     - none

Global routing spread the port flops again, to -33.9 ps (``u_ingress``, slow)
and +27.8 ps (``u_axi``), because it slows some leaf nets far more than the
estimate. The worst clock net, the leaf net of ``clkbuf_leaf_26_u_axi/_10054_``,
has guides for 90 um on M2 and 111 um on M3 although the clock layers are M4 to
M7, and the repeater at its end reads 208.1 ps. Eleven more
pins are over 60 ps, most of them the first delay buffer of a chain (up to
86.5 ps). The ring tree has none.

The setup left over is not the spread but the latency. An input port pays the
5% derates on the whole latency of its reference flop and of its capture flop,
with no common-path credit between them, so ``cpu_inv_ready[0]`` into the acknowledge counter
of core 0 lost about 79 ps to them, against 64 ps before, and its capture flop
sits 11 ps early. It went from -34.9 to -83.1 ps.

Scan inputs of the slices
=========================

The functional-mode misses are the scan inputs of the northern slices, timed
through the slice view, which keeps the shift arcs. With the tree-stage views
at the previous global route the slices sat 6 ps before the mean, so their place
in the tree was not the cause. Of the 241 ps from the port to
``u_slice4/scan_in[4]``, the feedthrough took 193 ps in two buffers and the wire
to the pin (a BUFx6f of 98 ps into 27 fF, and 178 ps of slew at the pin). With
the routed views the pin setup rose to 137 ps (``scan_in[4]``) and the pin must
be reached 352 ps ahead, so these paths now miss by up to 297.8 ps (``u_slice6/scan_in[4]``). In functional mode
``scan_en`` is held low, so they are no functional paths, and the shift mode
times them at 10 ns. Without them the worst setup is the -83.1 ps above.

Not checked
===========

The ring tree is not balanced: its port flops sit up to 68 ps after its mean,
within the 250 ps that its 5 ns period allows. Nothing here was checked at the
typical corner, in the shift mode, or with extracted parasitics. The 20 and 16 ps
of slice offset come from the previous global route and one earlier run of this
balance (slices at -9 and +12 ps of the mean there), and were not tuned further.
The slew repair stops after ten rounds with 49 drivers still over its 50 ps aim,
though none is over 60 ps after legalization, and global routing leaves 12 clock
pins over the limit. Detailed routing was not run.
