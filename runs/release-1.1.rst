=====================================================================
release-1.1: ``make signoff`` of commit a30481c, stopped at the top
=====================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit a30481c with an empty
build folder, from 00:28 UTC. It was to be the release run of the ECO stages of
slice-eco-3 and top-eco-4. The slice went to GDS and through its sign-off. The
top's global route stage failed its gate before detailed routing, and the run
was stopped at 02:27, when the script began the same stage again for the top's
layout step. The top's layout, its sign-off, the project's own checks and the
hand-off folder were not run.

Trial runs of the top (top-gr-7) and of the slice's ECO stage (slice-eco-4) ran
beside it from 00:36 at 4 threads each, so the top's stage times below are
longer than the run alone would take. The top's placement took 864 s here and
452 s in top-gr-7 at 4 threads with less beside it.

Slice
-----

.. image:: iocu_slice_release-1.1.png
   :width: 300
   :alt: the routed slice of release-1.1, macros labelled and cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 14, 9, 101
     -
   * - Tree and its repairs
     - 212
     -
   * - Global route: measure, mend, repair, gate
     - 140, 60, 194, 118
     - +7.5 ps setup (slow), +3.8 ps hold (fast)
   * - Detailed route
     - 1,003
     -
   * - ECO with a full new route
     - 1,235
     - repaired to +5.6 ps setup and +20.0 ps hold (fast), estimated; scan
       enable nets split by 204 buffers; router clean
   * - Final stage, GDS, four views
     - 109, 11, 76
     - +15.9 ps setup, +28.2 ps (slow) and +3.0 ps (fast) hold, worst clock
       pin 57.5 ps

The slice's layout took 55 min, against 85 min in release-1.0, and its final
figures are those of slice-eco-3's sixth trial to the tenth of a picosecond.

``signoff run signoff/iocu_slice.toml -j 4 --record`` (1,073 s, beside the top's
placement):

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 444 s
           fail pending/*: nothing fails under the pending row iocu_slice:slack: remove the row
   OPEN  electrical   9 of 13 items passed, 442 s
           fail slew/func/SS: 1 pins over; worst u_inval.core[0].head[1]_reg/SI 0.3225 ns (at most 0.32)
           fail slew/func/FF: 12 pins over; worst _35147_/A 0.3337 ns (at most 0.32), _35158_/A1 0.3336 ns (at most 0.32)
   SIGNOFF FAIL iocu_slice (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing check passes, so the slack check failed only on a pending row that
this run made stale (removed in commit 0b051be). Electrical stays open on the
loads of one repair buffer, ``wire10536``, in both modes. The cause was found in
this run's layout (slice-eco-4): the buffer stands east of filter way 3 and its
far loads west of it, within the macro's height, so the route goes round the
SRAM, while the estimate that the repair works on draws the net straight
across.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 23, 20, 864
     -
   * - Tree and its repairs
     - 777
     -
   * - Global route: measure, mend
     - 224, 73
     - register groups -22.4 to +24.9 ps about the mean at the measure; the
       mend added 116 repeaters and moved one cell 45.6 um in legalization
   * - Global route: repair and gate
     - 1,740
     - -14.9 ps setup (slow), -107.3 ps (slow) and -123.5 ps (fast) hold;
       groups -20.5 to +101.8 ps about the mean. Stopped by the gate (hold
       within 60 ps).

.. code-block:: text

   clock mended   slow     setup WNS  -193.7 TNS  -14476.3   hold WNS  -122.2 TNS   -1037.2 ps
   clock mended   fast     setup WNS   184.3 TNS       0.0   hold WNS  -135.0 TNS   -8661.0 ps
   hold and setup repair slow     setup WNS   -14.9 TNS    -323.3   hold WNS  -107.3 TNS    -510.8 ps
   hold and setup repair fast     setup WNS   187.6 TNS       0.0   hold WNS  -123.5 TNS   -1275.0 ps
   repaired: mean register arrival 748.2 ps, 184 groups from -20.5 to +101.8 ps of it, 19 beyond 22 ps

The stage's saved database (``5_global_route-failed.odb``) was routed again
and timed at 4 threads. Its latest groups are five leaves of the core port
(``clkbuf_leaf_62`` to ``68``, +74 to +75 ps), and its worst hold paths end at
their registers (``u_core/cpu_inv_valid[4]``, ``irt_accept[12]``, ``[28]``,
``[60]``, -94.3 to -88.8 ps at the fast corner). Their clock runs from a third
level branch buffer through seven BUFx24 repeaters up the spine to the north
band, three of which the mend added for slew between 38 and 60 ps. Each adds
25 to 40 ps to every group below it, and the balance that follows only delays
early groups, so a late branch stays late. Release-1.0's mend left its groups
within -24.0 and +30.0 ps of the mean, and passed the gate at -14.4 ps hold.
The top's tree is the open cause at the top, and its trunk to the north band
is the next work there.

Not run
-------

The top's layout and sign-off, ``signoff run --release`` at either level, the
scan shift, four-state, miss-path, flat timing and figure checks on final
netlists, and ``make handoff``. Release-1.0 (commit a07e7d8) stays the release
that the README describes.
