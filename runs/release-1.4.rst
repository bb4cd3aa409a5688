===================================================================================
release-1.4: ``make signoff`` of the final RTL, stopped by the slice's ECO route
===================================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit 094f938 with an empty
build folder, from 03:37 UTC, with nothing else on the machine. It was meant to
lay out both RTL changes of the invalidate path and the handshake (252f325,
a86af01) at both levels and sign them off.

The slice reached its ECO stage and failed there: the ECO's new route of every
net kept three markers from its 20th pass to its 64th, and the stage stops on any
marker that the router leaves. The clone was then fast-forwarded three times to
commits that change only the ECO's route (c88cf47, c545769 with 42e14b9, and
acb360c), and the ECO stage ran again on the routed database of this run. The stages before the
ECO were not run again: those commits change ``flow/lib/backend.tcl`` only in the
procedure that routes chosen nets, which no earlier stage calls, so the dates of
their databases were set forward in stage order. No top stage ran.

Slice
-----

.. image:: iocu_slice_release-1.4.png
   :width: 300
   :alt: the slice after its detailed route, macros labelled, cells shaded by unit; the post data RAM's pins face east, with the post unit's cells beside them

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 23, 13, 194
     - 22,467 cells synthesized; +25.2 ps setup at placement, 54.6%, 3.0% SLVT
   * - Tree and its repairs
     - 450
     - legalized -0.7 ps setup (slow), +22.0 ps hold (fast); mean register
       arrival 267.6 ps
   * - Global route: measure, mend, repair, gate
     - 319, 123, 444, 279
     - +3.3 ps setup, +6.6 ps fast hold at the gate
   * - Detailed route
     - 1,973
     - 2 markers left for the ECO; -1.3 ps setup (slow) and +9.2 ps hold
       (fast) on the extracted wires
   * - ECO: repair and a full new route
     - 3,181, failed
     - repaired to +14.1 ps setup and +20.2 ps fast hold (estimated), 141 delay
       buffers in the clock balance and 187 scan enable buffers; the route kept
       3 markers from pass 20 to pass 64

The markers are all at the post data RAM's pin edge (x = 96.646 um, the RAM
placed R180 with its M4 pins facing the spine):

.. code-block:: text

   Metal Spacing           inst:u_post.u_post_data/u_ram net:clknet_5_14__leaf_clk_core_regs  (96.6460, 60.2400) - (96.6610, 60.2640) M4
   Metal Spacing           inst:u_post.u_post_data/u_ram net:clknet_repeat_210741             (96.6460, 60.1440) - (96.7090, 60.1680) M4
   Lef58SpacingEndOfLine   inst:u_post.u_post_data/u_ram net:clknet_5_14__leaf_clk_core_regs  (96.6460, 60.2400) - (96.6610, 60.2640) M4

Both nets are clock repeater nets, routed on M4 and M5 only, from a driver west
of the RAM to a load 1.2 and 3.0 um east of its pin edge. The global route takes
each around the RAM's north end and down the gcell column that holds the RAM's
edge. The wires of the failed database show the detailed route that follows:
M4 east above the RAM to x = 96.684, M5 down the track at 96.684 (38 nm outside
the RAM) to y = 60.204, then a short M4 piece to M3. Every M4 landing of a via
on that M5 track ends within 72 nm of the RAM's M4 obstruction, which the
technology's width table makes a wide shape, so the via breaks the wide-metal
spacing at any height. The other M5 tracks of that column carry the RAM pins'
escapes, and the router did not move the net off the track.

Attempts on the ECO route, each at 14 threads unless noted:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Change
     - Commit
     - Result
   * - Full route, 64 passes (as committed)
     - 094f938
     - 3 markers from pass 20 to 64; stage failed after 3,181 s
   * - Full route stopped at 30 passes, then the two nets routed alone on the
       other nets' wires, with their own guides
     - c88cf47
     - 6 markers after the first 8 passes of the retry, the same two nets at
       the same edge; stopped in its second pass at 9 markers
   * - As above, each guide of the retried nets grown by one gcell a side
       (two in the next pass)
     - c545769
     - 3 markers after 8 passes, the same three; stopped
   * - As above, and each guide repeated two layers down (M5 on M3, M4 on M2)
     - acb360c
     - on the failed database, at 8 threads: 888 markers after the first
       pass, 59 after the fourth, where the retried nets now cross kept wires;
       stopped
   * - Grown guides, and a keep-out on V4 beside each macro's pin edge over the
       two M5 tracks whose M4 landing falls within 72 nm of the macro (a
       script on the failed database, not committed)
     - none
     - 135 markers after the first pass, 83 on 41 nets after eight, most of
       them on the clock balance's delay nets against VDD and on RAM pin
       nets' vias against the keep-out; stopped

None of the three committed changes cleared the markers, so the ECO route is
back as it was at 094f938 (the attempts stay in the history at the commits
above). The cause is a global route that sends an M4-and-M5 clock net down the
gcell column of a macro's pin edge, which no later detailed pass could undo.
The next attempt belongs before the global route: a keep-out that stops the
clock layers' vias beside the pin edges of the six macros from the floorplan on,
judged at the slice's global and detailed route before the ECO.

Not done in this run: no final slice, no slice sign-off, no top layout, no own
checks and no hand-off. The slice of the final RTL is not signed off.
