========================================================
release-1: the first ``make signoff`` from a clean checkout
========================================================

``make signoff THREADS=14`` ran on a fresh clone of commit bd0f066 with an empty
build folder. The script builds the slice to GDS and its views, signs the slice
off beside the top's placement, builds the top, and then signs the top off with
the project's own checks beside it. Both sign-off runs use ``--record``. The top
stopped at global route, so the run reached GDS for the slice only.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 13, 8, 113
     - 22,890 cells synthesized
   * - Tree and its repairs
     - 464
     - -7.9 ps setup (slow), +3.5 ps hold, estimated
   * - Global route: measure, mend, repair, gate
     - 135, 42, 283, 136
     - -6.8 ps setup, -7.2 ps hold (slow) at the gate
   * - Detailed route
     - 960
     - 2 markers left for the ECO
   * - ECO: repair on the extracted wires and a full new route
     - 900
     - 0 markers; mean register arrival 317.7 ps
   * - Final stage, GDS, four views
     - 85, 7, 56
     - -8.4 ps setup, -4.4 ps hold (slow) with the flow's extraction

The slice took 3,205 s from synthesis to views, against 4,848 s for the same
flow at 8 threads (slice-route-7). Detailed routing gained most: 960 s against
1,731 s, and 900 s against 1,454 s for the ECO route. The flow's hold misses at
the final stage are all from ``scan_en``, which sign-off holds constant in both
modes.

``signoff run signoff/iocu_slice.toml -j 4 --record`` took 16 minutes:

.. code-block:: text

   SIGNOFF FAIL iocu_slice (not signed off): 25 passed; failed: drc; open: slack
   fail setup/func/SS: -0.008404 ns, u_post.queue_tail[1]_reg/QN to
        u_post.u_post_data/u_ram/wd_in[171]; 3 of 11499 endpoints miss, by 0.01103 ns in all
   drc: nothing fails under the pending row iocu_slice:drc: remove the row
   hold/func/FF: 0.001886 ns, ig_data[193] to beat_data[193]_reg/D

The setup miss is the same post data RAM input as in slice-route-7 (-2.4 ps).
Its path spends 304 ps in two hold buffers (HB4xp67) that the RAM's 50 ps hold
requirement put on ``wd_in[171]``, and the second of them drives 8.3 fF with a
slew of 155 ps. The drc check failed only on its pending row: the sampled
windows are clean, and the sign-off deck on a window over the metadata RAM
(x = 80 to 108, y = 95 to 114 um) of this slice's GDS finds no M4.S.2 marker,
where slice-route-7 had 600. The feed vias 0.16 um apart are routed clean, and
the row is removed.

The project's own checks on the slice's final netlist passed: ``make
scan-shift-slice`` (26 s) and ``make xcheck-slice`` (9 s).

Compared with slice-route-7, the slice's output bus is as slow from its clock pin
(214 ps on average after the mean register arrival at 23 fF, 313.6 ps at worst),
which the budget of 550 ps allows.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan
     - 19, 14
     -
   * - Placement
     - 354
     - global placement diverged and reverted to an earlier snapshot
   * - Tree and its repairs
     - 730
     - -47.6 ps setup (slow), -10.7 ps hold (fast), estimated
   * - Global route
     - 1,733
     - GRT-0116, one GCell over capacity after 50 extra rounds

.. code-block:: text

   M4             1629998        399413           24.50%             1 /  0 /  1
   M6             2093265         93579            4.47%             1 /  0 /  1
   Total         12091377       2226816           18.42%             2 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names one GCell at x = 129.4 um, y = 552.9 um, in the north
band above the core port (capacity 24, usage 25). Global placement is the cause.
Its north band region diverged near iteration 419 and the placer went back to its
snapshot of iteration 416, whose overflow was 0.235:

.. code-block:: text

         410 |   0.3642 |  1.063248e+06 |  +16.73% |  3.25e-07 |  (north_band)
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  416 overflow: 0.235 HPWL: 1174482359

So the band was never spread. An 11 by 9.3 um window at the edge above the core
port holds 70.7 um2 of cells after global placement (69%), against 33.7 um2 (33%)
in top-route-3, whose placement did not diverge. Across the top 12 um of the die
the cell area is 679 against 459 um2. The overflowed GCells of a shorter route
(5 rounds, in a probe) lie in two columns of the band, x = 129.4 to 130.0 um and
134.5 to 135.7 um, where the top's VSS and VDD straps on M5 drop V2 to V4 stacks
to every rail and take part of the horizontal tracks.

A second attempt let global route leave up to 10 overflowed GCells to the
detailed router (commit 4d3548c, the slice up to date in the same clone). The
route then went through with its one GCell, but its timing estimate read
-1,575.9 ps of setup at the slow corner (-54.0 ps on top-route-3's global route),
since the 50 rounds had detoured wires far, and the repair that follows had not
ended its first pass 30 minutes later. That attempt was stopped and the change reverted.

What was not run
----------------

The top's detailed route, ECO, final stage and GDS, its sign-off, and the own
checks that need the top: flat timing, the flat clock figures, the top's scan
shift and four-state runs, power ratio and the other figures of ``make
signoff-checks``. The figures of the top in the README and in ``signoff/pending``
stay those of top-route-3.
