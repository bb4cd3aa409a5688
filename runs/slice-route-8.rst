=====================================================================
slice-route-8: gate enables, SRAM clocks and input budgets, routed
=====================================================================

This run took the slice from synthesis to its sign-off run with three changes
made after release-2, each aimed at a miss of that release or of slice-gr-2:

* every clock gate enable starts at the slice's own registers and passes at
  most five cells (plan, section Clock gates inside the slice), since
  slice-gr-2's fresh route missed by 47.8 ps at gate enables and the flat run of
  release-2 by 66.9 ps at a notice capture enable fed from a slice pin;
* each SRAM is clocked 20 ps ahead of the earliest register that launches its
  inputs (slice-gr-3), for the 304 ps of hold cells on the post data RAM's
  write data;
* every input carries a minimum delay of 40 ps, a contract that the top keeps
  (Constraints, section Slice input hold budgets), so that the slice puts no
  hold cells behind its pins.

It ran from a worktree of commit aa9aaa5 with the SRAM balance fixes of
12d496f to f5e386b at 6 and 8 threads, by hand in stages. The first attempt
of the global route stage stopped with signal 11 in the fan-in search of the
SRAM balance after the mend's slew repair; the launching registers are now
found at the start of the session. The second stopped because the mend's slew
repair had put a repeater between an SRAM's buffer and its pins; the SRAM
groups are now found through repeaters.

Synthesis gave 22,716 cells (22,770 at RTL freeze). The flow sets the core from
the synthesized area, so the outline is 113.778 um by 113.940 um (12,964 um2),
under the specification's 13,020 um2 and 0.4 um narrower than release-2's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-2
     - slice-route-8
   * - Hold buffers of the tree stage's repair
     - not recorded (6,521 hold cells in the slice after that stage with
       minimums of 0, Constraints, section What was run)
     - 63
   * - Tree stage, legalized (slow setup, fast hold)
     - -7.9 and +0.2 ps
     - -6.4 and +18.2 ps
   * - Global route gate, fresh route (slow setup, slow and fast hold)
     - -6.8, -7.2 and -5.0 ps
     - +0.8, +27.5 and +5.6 ps
   * - Detailed route, extracted (slow setup, fast hold)
     - not recorded
     - -1.8 and +3.7 ps, 4 markers left for the ECO
   * - Final stage after the ECO (slow setup, fast hold)
     - -8.4 and +1.9 ps
     - -12.4 ps on 7 endpoints and -9.4 ps on 1
   * - Clock slew, final, slow corner
     - 43.5 ps worst
     - 59.3 ps worst (metadata RAM's write clock pin), none over 60 ps
   * - Hold cells in the final slice
     - 6,022
     - 5,995
   * - Cells, final
     - 31,749
     - 31,410

The post data RAM's clock against the registers that launch its inputs, on the
final wires (``arrival_max_rise``, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Clock, slow
     - Launch, slow (min, median)
     - Clock, fast
     - Launch, fast (min, median)
   * - release-2
     - 353.1
     - 332.8, 365.1
     - 213.3
     - 199.0, 227.1
   * - slice-route-8
     - 300.4
     - 328.8, 362.7
     - 184.9
     - 195.8, 223.1

The RAM is now 28 ps ahead of its earliest launching register at the slow
corner and 11 ps at the fast one. Two of its input pins keep one hold cell each
(116 at slice-gr-2's tree stage), its worst hold is +34.9 ps at the fast corner,
and its worst setup +71.9 ps at the slow corner, where release-2 had -8.4 ps.
The filter RAMs and the metadata RAM have no hold cell on their inputs.

The hold cells left in the slice are almost all on the scan chains, since hold
repair sees the shift paths, where a flop's output drives its neighbour's scan
input directly.

.. image:: iocu_slice_route8.png
   :width: 300
   :alt: the routed slice of slice-route-8, from its GDS

Sign-off
--------

``signoff run signoff/iocu_slice.toml -j 4`` on this build, without
``--record``, gave:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_inval.core[6].slot[13][2]_reg/SI 0.343 ns (at most 0.32), hold10062/Y 0.3387 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3]
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.012446 ns (at least 0), _37957_/QN to ir_addr[20]_reg/D; 7 of 11521 endpoints miss
           fail hold/func/FF: -0.009438 ns (at least 0), beat_info[19]_reg/QN to u_post.queue_slot[2][269]_reg/SI; 1 of 11521 endpoints miss
   FAIL  record       21 of 24 items passed
   SIGNOFF FAIL iocu_slice (not signed off): 26 passed; failed: electrical, record; open: slack

The record check fails only because the figures moved with the RTL
(workload hits and notices, power), which ``--record`` writes. The rest:

* The routed slice was within 1.8 ps of setup and met hold. The ECO balanced
  the clock groups on the extracted wires again (240 delay buffers), repaired,
  and then routed every signal net afresh, and that new route cost 10.6 ps of
  setup at ``ir_addr`` (captured 60 ps before its launch with the 5% derates)
  and 13 ps of hold at one queue slot. The ECO's route of every net undoes what
  it repaired; a route of only the changed nets was tried next (slice-eco-2).
* The scan chains' first flops of chains 2 and 3 met their ports directly.
  Their ports had been buffered before the chains were stitched, when they had
  no load, and the hold cell that stood there before now is gone with the
  40 ps input budget. The stitch step now puts a buffer of its own behind each
  scan input.
* Two pins over the slew limit at a hold cell that drives a scan input, after
  the ECO's new route.
