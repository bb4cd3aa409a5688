=====================================
top-cts-1: clock trees of the top
=====================================

The top's trees are built by ``make cts-top`` (``flow/iocu_top/cts.tcl`` and
``flow/iocu_top/clock.tcl``, 4 threads, 618 s) on the placement of top-place-2
as it stood after the floorplan changes of top-route-1, around the slice views of
the slice's clock tree stage.

The eight slice gates come off ``clk_core`` before the builder runs, and get a
trunk of their own up the middle of the spine: two repeaters to mid-spine, a
branch to each half and a buffer for each row, all BUFx16f, so every gate sees the
same cells and wire lengths. A slice clocks its registers one clock-tree path
after its pin (230.1 ps slow, 130.6 ps fast in its view), so its gate must be
reached that much before the top's registers. The builder then makes one tree for
the top's registers on each clock. With the slices on the builder's tree their
gates would have been reached at the level of the top's registers, some 270 ps
late.

The builder's own tree was not even. Its register groups (the flops below one
clock gate, or below one leaf buffer) spread from 526.4 to 657.9 ps at the slow
corner, the merge unit early and the far ends of the bands late. Padding every
group up to the 90th percentile took 862 delay buffers and left the spread where
it was, because the latest groups moved up with it, and setup after the tree read
-247.9 ps against -257.7 ps without. The balance now walks the tree from the root
and pads a branch at its own input when its latest group is a whole step (20 ps)
or more early, which moves every group below it with one buffer. Clock slew is
repaired before the balance, by sizing and, where a BUFx24 still drives a leaf
far away, by a repeater halfway, since a repeater moves its branch.

.. code-block:: text

   clock: tree built, top groups 322 from 526.4 to 657.9 ps, slices from 574.9 to 576.1 ps
   clock: balance round 2, target 661.3 ps, 72 delay buffers, top groups 322 from 630.1 to 718.7 ps
   clock: built, top groups 322 from 630.1 to 718.6 ps, slices from 656.4 to 657.7 ps
   slow     clock pins 9313, worst slew 58.2 ps at clkbuf_0_clk_core/A, 0 over 60 ps
   slow     clock pins 147, worst slew 95.8 ps at clkbuf_repeat_10225059/A, 15 over 60 ps

The slices' effective latency of 657 ps sits in the top's band of group medians.
The repeaters of the slew repair raised a few branches to 719 ps, above the
balance target, so the top's own groups end up 89 ps apart at the slow corner.
The ring clock's small tree has 15 pins over the 60 ps limit, all behind the
last repeaters, which the final round no longer sized.

Three faults of the first runs were fixed on the way:

* Timing repair ran with ``scan_en`` free, as the slice's stage does, which times
  ``scan_en`` at the core clock into every scan flop (setup -1,881.6 ps). Setup is
  now repaired in the functional mode, and only hold repair sees the scan pins
  free, for the shift paths between the flops of a chain.
* The reset pins' input delays counted from the mean register arrival, so after
  the tree their 1,000 ps bound, which ignores clock latency, also carried that
  register's 660 ps (-123.7 ps on ``rst_core_n``). Both SDCs now give the resets a
  delay from the clock source, with the reason beside it.
* Hold repair placed delay cells on input nets that also feed setup-critical
  registers (``cpu_nt_data[62]`` through an HB4xp67 driving 21.7 fF at 514 ps),
  so setup is repaired once more after hold. Hold repair also moved leaf buffers
  up to 60 um while it legalized around some 5,000 hold buffers, so the clock
  cells are now fixed once the tree is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - Setup WNS / TNS, slow (ps)
     - -130.0 / -30,825.0
     - -98.9 / -397.9
   * - Hold WNS / TNS, slow (ps)
     - -124.9 / -70,768.0
     - -11.6 / -35.8
   * - Hold WNS / TNS, fast (ps)
     - -96.1 / -71,048.5
     - -45.4 / -201.8
   * - Setup WNS, fast (ps)
     - +114.4
     - +119.2
   * - Cells
     - 39,388 before repair
     - 44,666, of them 5,049 hold buffers

The remaining setup misses are the scan inputs of slices 6 and 7, timed through
the slice view in functional mode (``scan_in[34]`` into ``u_slice6``, -98.9 ps),
and ``ig_valid`` into the skid buffer (-11.6 ps). The view keeps the shift arcs
of the scan inputs, so the top's timing sees them at the core clock, where flat
timing holds them off through ``scan_en``.

Not run here: flat timing after the tree with extracted parasitics, hold in the
shift mode after the tree, and any check of the tree at the typical corner.
