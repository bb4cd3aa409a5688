==========================================================
top-route-3: the top on slice-route-6's views, routed clean
==========================================================

This run takes the top of top-gr-2 (``build/top4``: the committed synthesis,
slice-route-6's views, 8 threads) through detailed routing, the final stage and
the GDS, and runs the sign-off command with ``--record`` and flat timing on the
result. As in top-route-2 the ECO stage was left out, so the final stage read
the detailed route directly (``FINAL_SOURCE=5_route``). The ECO stage routes the
whole top again, which did not fit in the session beside the sign-off run.

.. image:: iocu_top_route.png
   :width: 300
   :alt: iocu_top after detailed routing, with the spine's wires on M6 and M7 over the northern slice rows

Detailed route
==============

``make route-top`` took 6,188 s with a peak of 32.0 GB, against 8,301 s in
top-route-2, and the router ended clean in its eighth pass.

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
   * - Markers after it
     - 20,555
     - 4,327
     - 3,033
     - 209
     - 22
     - 3
     - 3
     - 0

The final stage took about 11 minutes and the GDS 35 s.

Sign-off
========

``signoff run signoff/iocu_top.toml -j 8 --record`` took 4,250 s and wrote the
top's rows of ``runs/signoff.csv``. It read the slices as slice-route-6, whose
views the top was built on.

.. code-block:: text

   SIGNOFF FAIL iocu_top (not signed off): 23 passed; failed: ir, clocks, record;
   open: drc, slack, electrical, levels

The three failed checks failed only on pending rows that nothing fails under any
more, so IR drop, the clock checks and the record pass and their rows are gone.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - top-route-2
     - top-route-3
   * - slack, setup (slow)
     - -93.3 ps, 256 endpoints
     - -52.0 ps, 91 endpoints (``u_slice0/ntd_core[0]`` to ``u_core/cpu_nt_ready[4]_reg``)
   * - slack, output setup (slow)
     - -25.4 ps
     - -119.8 ps, 15 of 727 (``u_slice6/scan_out[1]`` to ``scan_out[31]``)
   * - slack, hold (fast)
     - -29.3 ps, 77 endpoints
     - -21.5 ps, 160 endpoints (``cpu_inv_ready[1]`` to ``u_core/irt_accept[57]_reg``)
   * - electrical (slow)
     - 364 pins, worst 738.9 ps
     - 360 pins, worst 412.8 ps
   * - clocks
     - 2 ring clock pins at 81.1 ps (typical)
     - passes
   * - ir
     - VSS 14.9%
     - passes
   * - drc
     - 1,444 M6.W.2 and 304 V7.M7.EN.1
     - 552 M4.S.2, all inside slice copies
   * - levels
     - slice FAIL
     - slice FAIL

The grid of top-grid-1 is now routed: its via stacks leave no M6.W.2 or
V7.M7.EN.1 marker and every rail is fed, so IR drop passes. The M4.S.2 markers
sit at x = 93.9 to 94.5 um in the west slices (and their mirror images in the
east ones) and y = 507.9 to 511.0 or 378.5 to 387.7 um, 0.12 um apart: they are
the M4 pads of the M4 to M5 vias that the slice's grid puts on the metadata
RAM's supply rails at a 0.12 um step. The sign-off deck on a window of the slice
over that RAM (x = 80 to 108, y = 95 to 114 um) finds 600 such markers in
slice-route-7 too. The slice's own sign-off runs check 36 of its 144 windows,
and neither drew that corner.

The slack misses are what the ECO stage would repair: the longest notice-done
wires from the southern slices into ``u_core``, the functional check of the
northern slices' scan outputs at the south edge, and the ``cpu_inv_ready``
inputs, whose capturing registers are clocked about 100 ps after the budget's
reference once derated. The scan outputs were routed before the slice's chains
were made to end beside their pins (slice-route-7 has that change).

Flat timing
===========

``make flat-timing-all FLAT_STAGE=6_final``, with slice-route-6 in every slice
copy and each level's extracted SPEF:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (ps)
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS
     - -60.9
     - +128.3
     - +444.8
     - +498.7
   * - Failing setup endpoints
     - 297
     - 0
     - 0
     - 0
   * - Hold WNS
     - +9.4
     - -14.9
     - +9.4
     - -14.9
   * - Failing hold endpoints
     - 0
     - 62
     - 0
     - 62

With top-route-2 on the same slice the figures were -330.2 ps of setup and
-52.5 ps of hold at the slow corner and -54.4 ps of hold at the fast one. The
worst setup path is now the scan output ``scan_out[31]``, and the worst
functional bus the notice-done wires (-36.5 ps). The top was balanced against
the views of the slice that it was timed with, and the slice-to-top and
top-to-slice buses, which missed by up to 330 ps, now miss by 36.5 and 10.4 ps.

Own checks on this layout: the four-state run passes on the routed top
(``make xcheck-top``, 11 outputs judged), the first routed top with the
synthesis that ends every synchronous reset in a kit gate, and the scan shift run
passes through all 48 chains (``make scan-shift-top``, with slice-route-6's
netlist in each copy). The flat clock figures (``make clock-figures
CLOCK_STAGE=6_final``) fail: in functional mode at the slow corner 15 pins of
the tree are over 60 ps, worst 77.8 ps at ``clkbuf_leaf_260_clk_core_regs/A``, a
leaf buffer of the top's tree, which was built and repaired on estimated wires.
The top's constraints had set no clock slew limit, so that script could not run
on the top before; they now set 60 ps on both clocks, as the slice's do.

Not run: the ECO stage, and the top's hand-off folder.
