=====================================================================================
release-1.5: ``make signoff`` of the final RTL, the slice clean to GDS and one net open
=====================================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit 3bcc075 with an empty
build folder, from 15:54 UTC. It is the first run with the global route's
adjustment beside the SRAM edges, which release-1.4's ECO route called for: M5
gets no capacity in the gcell columns beside each SRAM's east and west edges, so
no net drops from M5 to M4 on the two tracks whose M4 landing lies within the
SRAM's 72 nm wide-metal spacing. Before the run, a global route of release-1.4's
failed ECO netlist with the adjustment gave no overflow and no M5 guide down any
SRAM edge column, where the same route without it sent seven clock nets down
those columns, the two that failed among them.

The slice reached GDS and its views with a clean detailed route and a clean ECO
route. Its sign-off failed on one check, electrical, at three pins of one net.
The top passed its global route stage and the run was stopped at 19:08 in the
top's detailed route, which would have ended after the time left for this work.

Slice
-----

.. image:: iocu_slice_release-1.5.png
   :width: 300
   :alt: the final slice, macros labelled, cells shaded by unit; the post data RAM's pins face east, with the post unit's cells beside them

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 39, 22, 262
     - 22,468 cells synthesized; +25.2 ps setup at placement, 54.6%, 3.0% SLVT
   * - Tree and its repairs
     - 393
     - legalized -0.7 ps setup (slow), +22.0 ps hold (fast), as in release-1.4
   * - Global route: measure, mend, repair, gate
     - 279, 144, 577, 276
     - -37.4 ps setup on the first route (release-1.4: -41.3 ps), no overflow;
       +9.1 ps setup and +6.1 ps fast hold at the gate (release-1.4: +3.3 and
       +6.6 ps)
   * - Detailed route
     - 1,895
     - 0 markers after 8 passes (release-1.4: 2); -1.3 ps setup (slow) and
       +5.3 ps hold (fast) on the extracted wires
   * - ECO: repair and a full new route
     - 2,188
     - repaired to +13.1 ps setup and +20.0 ps fast hold (estimated), 152 delay
       buffers in the clock balance and 187 scan enable buffers; the route went
       from 10,162 markers to 0 in 8 passes (release-1.4: 3 left after 64)
   * - Final, GDS, views
     - 151, 15, 118
     - +2.4 ps setup (slow), +11.7 ps hold (fast), +97.9 ps setup (typical);
       31,435 cells, 62.0%, 3.5% SLVT

The sign-off of the slice (``signoff run signoff/iocu_slice.toml -j 4 --record``,
beside the top's first stages, 1,873 s):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 474 s
   FAIL  electrical   9 of 13 items passed, 631 s
           fail slew/func/SS: 3 pins over; worst _26664_/A 0.4332 ns (at most 0.32), hold11599/A 0.3825 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst _26664_/A 0.3235 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  gatesim      24 of 24 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 1866 s
   SIGNOFF FAIL iocu_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

All three pins are on one net, ``_01947_``: the post buffer's beat register
``beat_info[2]_reg`` (an SDFHx1 at x = 98.6, y = 7.4 um) drives an inverter in
front of the post metadata RAM 71 um north and, through a hold buffer beside it,
the scan input of a queue register. On the detailed route the net read 174 ps
of slew at the flop's output. The ECO's hold repair put ``hold11599`` on it and
the ECO's new route of every net laid it on lower layers, where its wire reads
28.0 fF and the output 382.5 ps (the inverter's input 433.2 ps). Setup through
it has 384 ps to spare. The ECO's repair had estimated the net from placement
after adding the hold buffer, so it saw no violation.

A stage that repairs slew and load on the extracted wires of the ECO's route
was tried on a copy of this run's ECO database, at 10 threads, and is not in
the flow. Its repair sized up ``beat_info[2]_reg``, which changed five nets,
and it routed those alone on the wires of every other net, as ``ECO_ROUTE=changed``
does. The first 8 iterations left 60 markers on 20 nets whose wires it had
kept, and a second pass that routed those 20 nets again went through 245, 65,
62, 60 and 60 markers and ended with 60 on the same 20 nets, at up to 9 minutes
and 27 GB an iteration. It was stopped at the start of its third pass. That is
the same trouble as slice-eco-5: the kept wires of a database read back from
disk are not clean to the router.

A repair on the parasitics of the ECO's global route would not have caught the
net either. A fresh global route of the ECO's netlist, with the same settings,
reads 13.2 fF of wire and 189 ps on it (12.4 fF and 176 ps from placement),
against 28.0 fF on the detailed route, whose detours doubled the wire. That
route flags four other pins instead, up to 376 ps, which the detailed route
left within the limit.

A limit of 60 um on wire length in the ECO's electrical repair
(``repair_design -max_wire_length 60``, both calls), tried on a copy of this
run's routed slice at 14 threads, put 250 repeaters on 237 nets and read
-36.7 ps setup (TNS -5,714 ps, estimated) after the repair, where the ECO as
committed reads +13.1 ps. The resizer itself warns that a limit under 151 um
adds wire delay. The trial was stopped before its route and the ECO is
unchanged. A second trial, on the same copy, gave a BUFx4 at the middle of
its pins only to each net over 60 um across its pins with at most four loads
and 100 ps of setup slack at its driver: 120 nets. The repair then read
+13.1 ps setup and +20.0 ps fast hold (estimated), as committed, the new route
of every net went to 0 markers in 7 passes, and the final stage (``make``'s
final script on that database) found no pin over its slew or load limit. It
read -4.3 ps setup (TNS -10.4 ps, a ``scan_en`` input path into
``u_ingress.line_file[21][25]_reg``) and +8.8 ps fast hold, and 65.7 ps at the
post metadata RAM's clock pins, so the change trades the slew miss for a setup
miss and is not taken either. Its script is not in the flow.

The own clock slew figure of the final stage reads 61.4 ps at the post metadata
RAM's ``wclk`` and 61.3 ps at its ``rclk`` at the slow corner against the 60 ps
limit, and at most 53.0 ps at the fast corner. Both pins hang on one net,
``clknet_sram_0``: a BUFx24, the kit's largest buffer, 13 um west of the pins on
the far side of the RAM, drives 50 fF of pin load (25 fF each in the RAM's
Liberty view) and 3.4 fF of wire. The ECO's clock repair reported that net over
its 50 ps aim and, with no larger driver, added nothing. A buffer for each pin,
placed beside the pin edge, is the next change.

Top
---

The top ran on the slice's final views.

.. image:: iocu_top_release-1.5.png
   :width: 300
   :alt: the top after its global route stage, slices labelled, cells shaded by unit; the AXI and core ports at the north edge, the ingress port at the south edge, the merge unit at mid-spine

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 82, 33, 1,091
     - 34,004 cells placed, 69.7%, -1.2 ps setup
   * - Tree
     - 1,085
     - legalized -2.5 ps setup (slow), -17.9 ps hold (fast)
   * - Global route: measure, mend, repair
     - 460, 136, 2,149
     - first route -73.2 ps setup, -11.7 ps fast hold; after the repairs
       -24.4 ps setup (TNS -397.7 ps), -13.3 ps fast hold (TNS -68.1 ps), 5
       pins over the slew limit, no overflow; 41,491 cells, 70.3%

The worst setup path at the gate is the core port's notice routing
(``u_core/notice_line[1][104]_reg`` to ``u_core/nt_addr[186]_reg``, 14 cells
deep), and the worst hold path is the input ``cpu_inv_ready[1]`` into
``u_core/cpu_inv_valid[1]_reg``, both items that were open before this run.

Not done in this run: the top's detailed route, ECO, final stage and sign-off,
the own checks on the final netlists, and the hand-off. The slice of the final
RTL is not signed off, on one net's slew.
