=====================================================================
release-1.0: ``make signoff`` from a clean checkout of commit a07e7d8
=====================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit a07e7d8 with an empty
build folder, from 11:21 UTC. It is the release run of version 1.0: both levels
to GDS with every change made after release-2, the sign-off command at each
level with ``--record``, and the project's own checks on the final netlists.

The first attempt, on commit 1fb63a0, stopped in the slice's tree stage after
four minutes: the SRAM balance moved a late SRAM's buffer up a level by a net
edit, and the next parasitics estimate stopped the session (EST-0104). The
balance now reports such an SRAM and leaves it (commit a07e7d8), and the run
started again.

The run was interrupted once more, by an error outside it. A placement trial of
the top had been given hard links of this build's platform folder, and its
preparation step touched the shared ``platform/.prepared`` at 11:32. When the
release script reached the top's placement, make saw the slice's synthesis as
out of date and rebuilt the slice from synthesis to its tree stage beside the
slice's sign-off. The rebuild was stopped at the slice's global route after
11 minutes. Its tree stage repeated the first one to the picosecond (-11.7 ps
and -31.3 ps at the tree, 269.6 ps mean register arrival), so the slice's final
database, GDS and views are those of the first pass, and the sign-off ran on
them. The dates of the slice's files were set back in stage order, and the
rest of the script ran from the top's placement on, with the same commands
(12:57 UTC).
Slice
-----

.. image:: iocu_slice_release-1.0.png
   :width: 300
   :alt: the routed slice of release-1.0, macros labelled and cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 15, 9, 148
     - +31.7 ps setup at placement
   * - Tree and its repairs
     - 221
     - -6.4 ps setup (slow), +18.2 ps hold (fast), estimated; mean register
       arrival 269.6 ps, port registers within -17.2 and +34.1 ps of it
   * - Global route: measure, mend, repair, gate
     - 149, 52, 197, 144
     - +7.5 ps setup (slow), +3.8 ps hold (fast) at the gate
   * - Detailed route
     - 1,379
     - 2 markers left for the ECO
   * - ECO with a full new route
     - 2,576
     - repaired on the extracted wires to +0.1 ps and +20.0 ps (estimated),
       125 hold buffers; the new route took 60 passes to clear 3 markers
   * - Final stage, GDS, four views
     - 95, 8, 65
     - -10.0 ps setup, -15.9 ps hold (slow), -6.6 ps hold (fast); clock slew
       58.1 ps worst, none over 60 ps at any corner

``signoff run signoff/iocu_slice.toml -j 4 --record`` ran beside the top's
placement (SIGNOFF OPEN), and again with ``--release`` and an output folder of
its own (SIGNOFF FAIL, since an open item fails there):

.. code-block:: text

   SIGNOFF OPEN iocu_slice (not signed off): 26 passed; open: slack, electrical
   fail setup/func/SS: -0.010046 ns, _37957_/QN to ir_addr[20]_reg/D; 11 of 11521 endpoints miss
   fail hold/func/SS: -0.015879 ns, beat_info[14]_reg/QN to u_ingress.line_file[1][8]_reg/SI; 1 of 11521
   fail hold/func/FF: -0.006599 ns, same path; 2 of 11521
   fail slew/func/SS: 20 pins over; worst _35078_/A1 0.377 ns (at most 0.32)
   SIGNOFF FAIL iocu_slice (not signed off): 27 passed; failed: slack, electrical      (--release)

Every other check passed, among them equivalence, gate-level simulation,
coverage and mutants (the two survivors of the plan), crossings, LVS, DRC in
the sampled windows, routing, IR drop (0.30%, 2.07 mV at the top's via
positions) and the clock check. The clock slew of the routed slice is at most
58.1 ps at every corner, under the 60 ps limit. Both
misses come from the ECO's new route of every net: the hold miss is a scan
input between two flops 65 ps apart on the tree, and the slew miss is one
BUFx16f repair buffer whose 23 loads the new route spread over 28 um.

Top
---

.. image:: iocu_top_release-1.0.png
   :width: 300
   :alt: the routed top of release-1.0, the eight slices labelled with their orientation and the top's cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan
     - 21, 16
     - 29,708 cells synthesized
   * - Placement
     - 587
     - +0.3 ps setup; 35,820 cells, 69.9%
   * - Tree and its repairs
     - 646
     - -3.4 ps setup (slow), -11.0 ps hold (fast), estimated
   * - Global route: measure, mend, repair
     - 190, 69, 1,218
     - mean register arrival 692.0 to 764.8 ps, 187 groups within -24.0 and
       +30.0 ps of it; -5.6 ps setup, -12.7 ps hold (slow), -14.4 ps hold
       (fast); 34 pins over the slew limit
   * - Detailed route
     - 4,717
     - clean in 9 passes, 34.8 GB peak; -72.5 ps setup, -21.6 ps hold (fast)
       on the extracted wires
   * - ECO: repair on the extracted wires and a full new route
     - 4,246
     - 355 buffers on 336 nets and 221 hold buffers, +10.3 ps and +10.0 ps
       estimated; new route clean in 8 passes, 36.0 GB peak
   * - Final stage, GDS
     - 399, 34
     - -42.3 ps setup (slow), -9.1 ps hold (fast); 44,861 cells, 70.7%; clock
       slew 73.1 ps at one repeater, the only pin over 60 ps

``signoff run signoff/iocu_top.toml -j 10 --record`` ran beside the own checks:

.. code-block:: text

   SIGNOFF OPEN iocu_top (not signed off): 26 passed; open: slack, electrical, levels
   fail setup/func/SS: -0.034562 ns, u_slice1/ob_data[206] to u_axi/u_w_out.entry1[206]_reg/D;
        37 of 17722 endpoints miss, by 0.3162 ns in all
   fail output_setup/func/SS: -0.003761 ns, u_axi/u_w_out.read_reg/QN to axi_wstrb[1]; 3 of 687
   fail hold/func/FF: -0.009862 ns, cpu_ack_valid[4] to u_core/gen_invalidate[4].u_ack_order.pop_reg/D;
        51 of 17742 endpoints miss
   fail slew/func/SS: 133 pins over; worst u_core/gen_invalidate[0].u_ack_order.gated.u_store_gate/clock_gate_7/SE 0.4489 ns
   fail iocu_slice: build/signoff/iocu_slice/report.json says OPEN                      (levels)

Against release-2 (-79.9 ps setup on 68 endpoints, -16.0 ps hold on 10, 281
slew pins, DRC failed) every class shrank, and DRC in the 325 sampled windows,
IR drop, routing, LVS and the clock check pass. The worst setup is still the
output bus into the AXI W skid register, the hold misses are at core-channel
inputs into registers clocked late against the input budget's reference, and
the worst slew misses are the test-enable (SE) pins of the core port's FIFO clock gates. The
levels check is open because the slice's own run is. The IR check fed each
supply along its M9 straps, as the configuration of this commit does; fed from
the bump grid of the plan, release-2's layout read 2.25% (top-ir-1).

The flow's own final report reads -42.3 ps at ``cpu_inv_ready[2]`` into
``u_core/irt_accept[26]_reg``: after the ECO's new route that register is
clocked at 681.0 ps against the 796.9 ps mean that the input budget counts
from. Sign-off reads the same path at -28.7 ps, since it counts the input
budget from one register's clock pin near the mean (783.3 ps).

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
     - 16, 257
     - pass
   * - Four-state runs, slice and top
     - 8, 75
     - slice fails: ``ir_kind``, ``ir_addr``, ``err_set`` and ``err_way`` are
       unknown after reset. Since commit 9f25cb8 these data outputs take no
       reset and load only with an operation, so that no reset or pin reaches
       their clock gates, and the check still judges every slice output. The
       top passes, so no unknown reaches its judged outputs. Listed as a miss.
   * - Design figures
     - 17
     - SLVT 3.5% slice, 4.9% top, 3.7% of the design; utilization 62.3% and
       70.8%
   * - Clock figures, flat, both modes, three corners
     - 158 to 185 each
     - fail: one pin over 60 ps, 73.1 ps (slow) at the repeater
       ``clkbuf_repeat_2427208/A``, 71.2 ps at the fast corner. Registers from
       637.3 to 846.5 ps at the slow corner (top 646.5 to 823.9 ps)
   * - Power ratio, routed levels, typical corner
     - 1,785 + 266
     - pass: idle 6.91 mW of cells against 76.81 mW under the workload, 9.0%
       (release-2: 16.2%); the top's own cells take 6.54 mW idle (10.17)
   * - Slice IR sources, scan input cone
     - 1, 8
     - pass
   * - Miss path on the assembled final netlists (``make miss-path``, run
       on this build after the script, from commit 55ffcf2)
     - 77
     - pass: 8 cycles to every slice
   * - Flat timing, functional mode
     - 261 a corner
     - fail, see below

Flat, with every slice copy linked to the slice's final netlist and both
levels' extracted wires, in the functional mode:

.. code-block:: text

   slow: setup WNS -68.0 ps, TNS -1268.5 ps, 132 failing endpoints; hold WNS -15.9 ps, 24
   top to slice    -68.0   22.4  u_ingress/bus_data[16]_reg/QN -> u_slice6/beat_data[16]_reg/D
   slice to top    -18.8  -11.2  u_slice1/ob_data[206]_reg/QN -> u_axi/u_w_out.entry1[206]_reg/D
   inside a slice  -10.1  -15.9  u_slice0/_37957_/QN -> u_slice0/ir_addr[20]_reg/D
   fast: setup WNS 179.0 ps; hold WNS -14.7 ps, 100 failing endpoints
   invalidates ir_*       375.4  -14.7  u_slice1/ir_mask[2]_reg/QN -> u_core/clock_gate_48/ENA

The ingress bus into slice 6 is again the worst flat setup path (-68.0 ps,
against -38.8 ps on top-route-5's wires and -164.5 ps in release-2); through
the slice's views the top reads it as met, which the bus plan explains by the
views' single setup constraint at a small input slew. Every slice input meets
hold flat at the slow corner (+22.4 ps) and at the fast one (+0.5 ps), so the
top keeps the slices' 40 ps input contract. The output bus reads -18.8 ps flat
against -34.6 ps through the views. In the shift mode setup meets at both
corners (+507.4 and +559.8 ps) and hold reads the same -15.9 and -14.7 ps.
``make bus-figures`` on this build (after the script) gives each bus's layers,
repeaters and its slack flat and through the views; 40 of its paths differ by
more than 10 ps between the two (doc/bus_plan.rst).

The tests of the own checks on their bad inputs (``make -k signoff-checks-test
sims-test``) passed in 1,481 s, every one failing with its own message. The
script ended at 18:01 UTC. Its closing count, with the slice's layout step of
the first pass counted as passed:

.. code-block:: text

   failed: slice_signoff
   failed: xcheck_slice
   failed: figures
   failed: top_signoff
   signoff: 7 passed, 4 failed

The two sign-off steps count as failed because their verdict is OPEN, not
PASS. Without the eleven minutes of the stopped rebuild the run took about
6 h 30 min: 85 minutes for the slice, 3 h 22 min for the top's layout, and
the top's sign-off and the own checks about 100 minutes beside each other.

Hand-off
--------

``make handoff`` ran on this build after the script, from commit 3c7c7eb's
hand-off rules (the design files are those of a07e7d8), in 9 min 21 s at two
threads. The top's GDS holds the slice at all eight placements, and the check
read each level in each mode at each corner in plain OpenSTA from the folder
alone:

.. code-block:: text

   handoff check iocu_slice {func,shift} {slow,typical,fast}: pass, 5469 scan flops, 1 clocks, 1 reference pins
   handoff check iocu_top {func,shift} {slow,typical,fast}: pass, 7273 scan flops, 2 clocks, 2 reference pins
   handoff check: 12 passed, 0 failed

Not run
-------

* The top's sign-off with ``--release``. It takes about an hour, and with the
  three open items of the run above it fails.
* The top's IR drop fed from the bump grid on this layout. The configuration of
  this commit feeds it along every M9 strap; the bump-fed figure is top-ir-1's,
  on release-2's layout.
