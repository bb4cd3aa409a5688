=====================================================================
release-2: ``make signoff`` from a clean checkout to both GDS files
=====================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit f4a17f5 with an empty
build folder, from 23:14 to 04:44 UTC (330 minutes). It is the first release run that reached
the top's GDS: the slice was built to GDS and views and signed off beside the
top's placement, the top was built to GDS, and the top's sign-off ran with the
project's own checks beside it. Both sign-off runs used ``--record``. The RTL
changes made during this run (top-gr-4, top-gr-5, slice-gr-2) are not in it.

Slice
-----

The slice repeated release-1 to the picosecond at the same thread count, in
2,933 s from synthesis to views (3,205 s in release-1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 15, 9, 106
     - +26.6 ps setup at placement
   * - Tree and its repairs
     - 397
     - -7.9 ps setup (slow), +0.2 ps hold (fast), estimated
   * - Global route: measure, mend, repair, gate
     - 129, 40, 273, 123
     - -6.8 ps setup, -7.2 ps hold (slow) at the gate
   * - Detailed route, ECO with a full new route
     - 819, 856
     - 0 markers; mean register arrival 317.7 ps
   * - Final stage, GDS, four views
     - 90, 8, 65
     - -8.4 ps setup, -4.4 ps hold (slow, ``scan_en`` paths) with the flow's extraction

``signoff run signoff/iocu_slice.toml -j 4 --record`` took 984 s beside the
top's placement:

.. code-block:: text

   SIGNOFF OPEN iocu_slice (not signed off): 26 passed; open: slack
   fail setup/func/SS: -0.008404 ns, u_post.queue_tail[1]_reg/QN to
        u_post.u_post_data/u_ram/wd_in[171]; 3 of 11499 endpoints miss, by 0.01103 ns in all

With the pending row of release-1's drc removed, the only open item is the
setup miss at the post data RAM, which its pending row carries. The script
counts OPEN as a failed step, since only SIGNOFF PASS signs a level off.
``make scan-shift-slice`` and ``make xcheck-slice`` passed on its final netlist.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan
     - 21, 16
     -
   * - Placement
     - 710
     - converged; -21.6 ps setup
   * - Tree and its repairs
     - 791
     - -0.2 ps setup (slow), -16.1 ps hold (fast), estimated
   * - Global route and repairs
     - 989
     - 0 overflow; -24.1 ps setup, -14.6 ps hold (fast)
   * - Detailed route
     - 4,825
     - clean in 14 passes (19,634 markers after the first)
   * - ECO: repair on the extracted wires and a full new route
     - 4,541
     - 203 buffers on 185 nets, 110 cells resized, 237 hold buffers; clean in 9 passes; peak 37.0 GB
   * - Final stage, GDS
     - 359, 30
     - -79.9 ps setup (slow), -16.0 ps hold (fast); 44,684 cells, 70.7%

The placement and the tree repeated top-route-4's figures. The global route at
14 threads (7 in top-gr-3) ended at -24.1 ps, and from there the routes differ
from top-route-4's. The detailed route took 14 passes, and the ECO's new route
9. Both ran beside the three-thread trials top-gr-4, top-gr-5 and slice-gr-2,
so their times are longer than top-route-4's (3,538 and 4,143 s).

``signoff run signoff/iocu_top.toml -j 10 --record``:

.. code-block:: text

   SIGNOFF FAIL iocu_top (not signed off): 25 passed; failed: drc; open: slack, electrical, levels
   fail setup/func/SS: -0.079947 ns, u_reset/axi_rst_n_reg/QN to u_gate7/clock_gate_0/ENA;
        68 of 17670 endpoints miss, by 1.292 ns in all
   fail output_setup/func/SS: -0.005133 ns, u_slice7/scan_out[0] to scan_out[35]; 1 of 727
   fail hold/func/FF: -0.015973 ns, u_core/stage_addr[216]_reg/QN to u_core/nt_valid[6]_reg/SI;
        10 of 17690 endpoints miss
   fail slew/func/SS: 281 pins over; worst u_slice6/ig_data[57] 0.4494 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row iocu_top:drc: remove the row

The worst setup paths are the ones that top-gr-4 and top-gr-5 remove from the
RTL: the merged reset station ``u_reset/axi_rst_n_reg`` into the gates of slices
4 to 7 (-79.9, -61.9, -54.6 ps) and ``u_axi/bd_valid[0]_reg`` into slice 0's
gate (-65.1 ps). The sampled DRC windows are clean: the M4.S.2 markers of
top-route-3 lay in copies of slice-route-6, and this top merges the slice of
this run, whose feed vias stand 0.16 um apart, so the iocu_top:drc row is
removed.

The other 25 checks passed, among them equivalence, gate-level simulation,
crossings, LVS, placement, grid, IR drop, routing, clocks and the SDC checks.
The levels check is open because the slice's own run is OPEN, not PASS. The run
took about 56 minutes at 10 jobs beside the own checks below.

Own checks
----------

The own checks ran on the final netlists of this run, beside the top's
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Time (s)
     - Result
   * - Scan shift, slice and top
     - 11, 237
     - pass
   * - Four-state runs, slice and top
     - 9, 73
     - pass
   * - Design figures
     - 15
     - SLVT 4.1% slice, 6.4% top, 4.5% of the design; utilization 62.5% and 70.8%
   * - Clock figures, flat, both modes, three corners
     - about 150 each
     - fail: 12 pins over 60 ps at the slow corner (76.4 ps at
       ``clkbuf_leaf_259_clk_core_regs/A``), 7 at the typical and fast corners
       (72.5 and 71.5 ps at ``u_merge/clock_gate_84/CLK``)
   * - Power ratio, routed levels, typical corner
     - 1,656 + 254
     - fail: idle 10.59 mW of cells against 65.22 mW under the workload, 16.2%;
       the top's own cells take 10.17 mW of the idle figure
   * - Slice IR sources, scan input cone
     - 1, 7
     - pass
   * - Flat timing
     - not run by the script
     - see below

``make -k signoff-checks`` did not run flat timing: it was the recipe of the
target whose other prerequisites had failed. It was run by hand on this build
afterwards (``make -k flat-timing-all FLAT_STAGE=6_final``), and flat timing is
now a prerequisite of its own in ``scripts/signoff_checks.mk``. In the
functional mode at the slow corner:

.. code-block:: text

   setup WNS -164.5 ps, TNS -14473.9 ps, 580 failing endpoints
   hold WNS -8.4 ps, 5 failing endpoints
   top to slice   -164.5  u_ingress/bus_data[239]_reg/QN -> u_slice6/beat_data[239]_reg/D
   slice to top    -28.2  u_slice1/ob_data[161]_reg/QN -> u_axi/axi_wdata[161]_reg/D
   notices nt_*    -66.9  u_core/nt_core[2]_reg/QN -> u_slice0/clock_gate_30/ENA

At the fast corner setup meets (+162.5 ps) and hold misses by 16.0 ps on 20
endpoints. The ingress bus misses flat by far more than at the top alone
(-49.1 ps into the same slices in top-route-4), because inside slice 6 the path
from ``ig_data`` to the beat register uses more than the 400 ps that the
slice's 600 ps input budget leaves it.

In the shift mode setup meets at both corners (+527.5 and +563.5 ps) and hold
reads the same -8.4 and -16.0 ps.

The tests of the own checks on their bad inputs (``make -k signoff-checks-test
sims-test``) passed in 1,351 s. The script's closing count:

.. code-block:: text

   failed: slice_signoff
   failed: figures
   failed: top_signoff
   signoff: 8 passed, 3 failed

The slice's step counts as failed because its verdict is OPEN, not PASS.

The top's GDS with the slices merged, drawn by the GDS stage
(``flow/lib/gds.py``): `iocu_top_release2.png <iocu_top_release2.png>`_.
