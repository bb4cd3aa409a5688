========================================================================================================
release-1.3: ``make signoff`` of the mended invalidate path and handshake, into the top's detailed route
========================================================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit 252f325 with an empty
build folder, from 21:55 UTC. It was the first layout of the two RTL changes of
that commit: the core port's invalidate stage, which lets a slice issue a request
every two cycles, and the four-phase crossing handshake. At 23:00, while the
slice was in its detailed route, the clone was fast-forwarded to acc4d9a, which
adds simulation checks to the handshake and changes the testbench and the
documents. No input of the slice's stages differs between the two commits, so the
slice is 252f325's and everything from the top's synthesis on is acc4d9a's.

Trials ran beside it from the start (the testbench and CI at up to 8 threads, the
protocol models at 4, and from 23:30 the slice trial slice-ir-1 at 4 threads), so
every stage time is longer than the run alone would take. The slice's layout took
7,116 s against 62 min in release-1.2.

Slice
-----

.. image:: iocu_slice_release-1.3.png
   :width: 300
   :alt: the slice after this run's final stage, macros labelled, cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 34, 22, 311
     - 22,446 cells synthesized; placement +14.2 ps setup, the worst path
       ``u_inval.ir_index[2]_reg`` to ``ir_addr[29]``
   * - Tree and its repairs
     - 567
     - legalized -2.9 ps setup (slow), +22.9 ps hold (fast)
   * - Global route: measure, mend, repair, gate
     - 316, 133, 567, 346
     - -21.4 ps setup, +10.1 ps fast hold; passes the gate
   * - Detailed route
     - 2,444
     - 2 markers left for the ECO; -32.3 ps setup on the extracted wires
   * - ECO with a full new route
     - 2,121
     - repair estimate -8.5 ps; router clean
   * - Final stage, GDS, four views
     - 140, 11, 87
     - -10.6 ps setup (``ir_addr[19]``), +21.4 ps (slow) and +20.3 ps (fast)
       hold, worst clock pin 57.3 ps

The slice's worst paths are the new invalidate address port. ``ir_addr`` was read
from the AMT through a registered index, an 18-to-1 select of 31 bits between the
register and the pin, and it set the worst path at every stage from placement on:

.. code-block:: text

   u_inval.ir_index[2]_reg/QN ... (select, 10 cells) ... ir_addr[29] (out)   +14.2 ps   placement
   final          slow     setup WNS   -10.6 TNS     -50.2   hold WNS    21.4 TNS       0.0 ps
   final          fast     setup WNS   131.9 TNS       0.0   hold WNS    20.3 TNS       0.0 ps

The review of the change found the same path (R3-1 in the review table), and
commit a86af01 takes it out: two address registers take turns, and the port
passes one 2-to-1 select after them. Run slice-ir-1 lays that RTL out.

``signoff run signoff/iocu_slice.toml -j 4 --record`` (1,592 s):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 626 s
           fail pending/*: nothing fails under the pending row iocu_slice:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 630 s
           fail setup/func/SS: -0.001333 ns (at least 0), u_filter.ncand_addr[23]_reg/QN to u_filter.notice[5].wait_mask[14]_reg/D; 2 of 11458 endpoints miss, by 0.002168 ns in all
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed, 1586 s
   SIGNOFF FAIL iocu_slice (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's own timing reads the ``ir_addr`` paths at 0.0 ps, not -10.6 ps, and
its worst setup is -1.3 ps on two wait-mask endpoints. The slew pins of
release-1.1 and release-1.2 are gone in this layout, so the electrical check
fails only on its pending row, which this layout makes stale. Every other check
passes, including the testbench with the victim stream, gate-level simulation,
equivalence and coverage.

Top
---

.. image:: iocu_top_release-1.3.png
   :width: 300
   :alt: the top after this run's global route stage, slices labelled, cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 62, 23, 959
     - 27,969 cells synthesized; placement -1.6 ps setup
   * - Tree and its repairs
     - 1,020
     - legalized -4.9 ps setup (slow), -17.7 ps hold (fast)
   * - Global route: measure, mend
     - 399, 120
     -
   * - Global route: repair and gate
     - 1,619
     - -14.4 ps setup (slow), +11.4 ps (slow) and -11.0 ps (fast) hold; groups
       -14.2 to +35.4 ps about the mean, 6 pins over the slew limit. Passes the
       gate.
   * - Detailed route, from 01:03
     - more than 8,000
     - 20,375 markers after iteration 0, 4,986 after 1, 3,808 after 2 (about
       03:15), 29 GB; not ended when the record was written

.. code-block:: text

   legalized      slow     setup WNS    -4.9 TNS      -5.6   hold WNS    -0.0 TNS      -0.0 ps
   legalized      fast     setup WNS   196.9 TNS       0.0   hold WNS   -17.7 TNS    -578.3 ps
   hold and setup repair slow     setup WNS   -14.4 TNS    -240.7   hold WNS    11.4 TNS       0.0 ps
   hold and setup repair fast     setup WNS   195.2 TNS       0.0   hold WNS   -11.0 TNS     -83.3 ps
   repaired: mean register arrival 722.6 ps, 170 groups from -14.2 to +35.4 ps of it, 10 beyond 22 ps, slice clock pins from -309.6 to -291.3 ps

The worst paths at the global route are the notice inputs of release-1.2 (their
uncredited input budgets) and one ``cpu_inv_ready`` hold path. None runs
through the core port's new invalidate stage:

.. code-block:: text

   cpu_nt_data[249] -> u_core/notice_line[1][71]_reg    -14.4 ps (slow, setup)
   cpu_nt_data[102] -> u_core/notice_line[0][84]_reg    -14.1 ps (slow, setup)
   cpu_inv_ready[7] -> u_core/cpu_inv_valid[7]_reg      -11.0 ps (fast, hold)

Against release-1.2 at the same gate (-18.0 ps setup, -8.1 ps fast hold) the top
is 3.6 ps better in setup and 2.9 ps worse in hold.

Not done in this run: the top's detailed route had not ended when the record was
written, so there is no routed or final top, no top sign-off, no own checks on
final netlists and no hand-off. The slice of this run is not the final RTL's
(see slice-ir-1).
