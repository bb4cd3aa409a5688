=====================================================================================
release-1.2: ``make signoff`` of commit 21a232b, stopped after the top's detailed route
=====================================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit 21a232b with an empty
build folder, from 08:17 UTC. It was the first release run of the top's band
trees (3d6750f) and of the RTL change of 761459f. The slice went to GDS and
through its sign-off, and the top through its global route gate and detailed
route. The run was stopped at 12:36, when the top's ECO stage began: that stage
still took up every signal wire and routed the top again (7,717 s in top-gr-8),
and an ECO that routes only the changed nets (slice-eco-5) was under trial to
take its place. No top layout, top sign-off, own checks or hand-off came from
this run.

Probe sessions and the ECO trials of slice-eco-5 ran beside it at 2 to 8 threads
from 08:40, so its stage times are longer than the run alone would take.

Slice
-----

The slice's layout is release-1.1's (picture in ``iocu_slice_release-1.1.png``,
`release-1.1 <release-1.1.rst>`_).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 25, 11, 145
     -
   * - Tree and its repairs
     - 273
     -
   * - Global route: measure, mend, repair, gate
     - 160, 61, 210, 175
     -
   * - Detailed route
     - 1,177
     - 2 markers left for the ECO
   * - ECO with a full new route
     - 1,262
     - router clean
   * - Final stage, GDS, four views
     - 130, 12, 80
     - +15.9 ps setup, +28.2 ps (slow) and +3.0 ps (fast) hold, worst clock
       pin 57.5 ps

The slice's layout took 62 min and is release-1.1's to the byte: the routed
databases of both runs compare equal, and the final figures agree to the tenth
of a picosecond.

``signoff run signoff/iocu_slice.toml -j 4 --record`` (1,292 s):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 161 s
           fail slew/func/SS: 1 pins over; worst u_inval.core[0].head[1]_reg/SI 0.3225 ns (at most 0.32)
           fail slew/func/FF: 12 pins over; worst _35147_/A 0.3337 ns (at most 0.32), _35158_/A1 0.3336 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 164 s
   SIGNOFF OPEN iocu_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but electrical passes, and electrical is open on the 13 slew pins
of release-1.1 (the loads of ``wire10536`` behind filter way 3, and one scan
input), which stand in the pending list.

Top
---

.. image:: iocu_top_release-1.2.png
   :width: 300
   :alt: the top after this run's detailed route, slices labelled, cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 56, 21, 963
     -
   * - Tree and its repairs
     - 844
     - legalized: +1.4 ps setup (slow), -15.2 ps hold (fast); mean arrival
       663.3 ps at the slow corner, port registers -20.3 to +32.2 ps of it
   * - Global route: measure, mend
     - 274, 99
     -
   * - Global route: repair and gate
     - 1,608
     - -18.0 ps setup (slow), +18.2 ps (slow) and -8.1 ps (fast) hold; groups
       -16.2 to +27.8 ps about the mean, 2 pins over the slew limit. Passes the
       gate.
   * - Detailed route
     - 7,728
     - router clean, no antenna violation

.. code-block:: text

   legalized      slow     setup WNS     1.4 TNS       0.0   hold WNS     0.8 TNS       0.0 ps
   legalized      fast     setup WNS   206.7 TNS       0.0   hold WNS   -15.2 TNS    -627.9 ps
   hold and setup repair slow     setup WNS   -18.0 TNS    -360.1   hold WNS    18.2 TNS       0.0 ps
   hold and setup repair fast     setup WNS   199.5 TNS       0.0   hold WNS    -8.1 TNS     -61.0 ps
   repaired: mean register arrival 725.7 ps, 172 groups from -16.2 to +27.8 ps of it, 3 beyond 22 ps, slice clock pins from -303.2 to -301.0 ps

The band trees hold in a release run as they did in top-gr-8: the global route
gate that stopped release-1.1 at -123.5 ps of hold passes here at -8.1 ps, with
the register groups within 28 ps of the mean.

The ECO stage of slice-eco-5 was started on this run's routed top at 14
threads (12:52). Its repair changed 1,553 nets and kept 40,023 cells in place,
from -39.5 ps setup and -4.1 ps fast hold on the extracted wires to +10.0 ps and
+10.0 ps estimated. Its detailed route was stopped 27 minutes in by the kernel's
out-of-memory killer, at 32.9 GB beside the slice's trial (13 GB), in the first
iteration with 14,288 markers. It was not run again in this session.

.. code-block:: text

   routed         slow     setup WNS   -39.5 TNS   -2195.9   hold WNS    13.8 TNS       0.0 ps
   routed         fast     setup WNS   199.1 TNS       0.0   hold WNS    -4.1 TNS     -29.5 ps
   repaired, estimated slow     setup WNS    10.0 TNS       0.0   hold WNS    13.8 TNS       0.0 ps
   repaired, estimated fast     setup WNS   208.0 TNS       0.0   hold WNS    10.0 TNS       0.0 ps

Against top-gr-8 at the same point (-57.9 ps setup, -11.2 ps fast hold on the
routed wires, with release-1.0's slice views), the release's routed top is 18 ps
better in setup and 7 ps in hold.

The routed top's worst paths (a session of its own on the route's SPEF, one
thread):

.. code-block:: text

   u_core/notice_held[4]_reg -> u_core/nt_addr[151]_reg      -39.5 ps (slow, setup)
   cpu_nt_data[250] -> u_core/notice_line[1][72]_reg         -27.8 ps (slow, setup)
   cpu_nt_valid[6] -> u_core/notice_seen[6]_reg               -4.1 ps (fast, hold)

The first is the core port's notice routing: 938 ps of logic through two
BUFx2 fanout buffers of 24 loads each (116 and 185 ps of slew), which the ECO's
repair estimates at +10.0 ps. The other two show the cause of the delay cells
on the notice inputs. Their budget counts from a reference register's clock pin,
and OpenSTA gives an input path no credit for the clock path that the
reference pin and the capturing register share ("clock reconvergence
pessimism 0.0" on both, against 55.6 ps on the register path above). The 5%
derate then counts on the whole insertion at both ends: the reference arrives
at 392.3 ps (early) and the capture at 450.0 ps (late) at the fast corner, so
a 0 ps minimum input delay needs 58 ps of delay behind the pin, and for setup
the reference arrives at 730.4 ps (late) and the capture at 625.6 ps (early) at
the slow corner, 105 ps off the 550 ps budget. The specification's limits set
the minimum input delay at 0 ps, so the lever is the insertion of the port
registers' branch, which is balanced to the slices' registers (the slices'
clock pins arrive 303 ps before the top's mean).

Not run
-------

The top's ECO, final stage and sign-off, ``signoff run --release`` at either
level, the scan shift, four-state, miss-path, flat timing and figure checks on
final netlists, and ``make handoff``. Release-1.0 (commit a07e7d8) stays the
release that the README describes.
