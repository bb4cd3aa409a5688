=================================================
top-cts-3: balance target and steps of the tree
=================================================

The top's tree stage in top3 (the synthesis with reset gates and the grid of
top-grid-1, on slice-route-4's views) ended at -98.4 ps of setup and -81.9 ps of
hold at the slow corner. The worst hold path was inside ``u_core``, between two
flops 154 ps apart on the tree:

.. code-block:: text

   603.5 ^ u_core/cpu_inv_data[72]_reg/CLK      (below u_core/clock_gate_62)
   757.9 ^ u_core/accept_recent[26]_reg/CLK     (below five BUFx2 delay chains)
   -81.9   slack (VIOLATED)

Two causes, and a third change from the RTL:

* The balance aims the top's registers at each slice's clock pin plus the
  slice view's clock tree path. That path is the slice's latest register
  (352.0 ps at the slow corner in slice-route-4), while the slice's own port
  budgets count from the mean arrival at its registers (300.0 ps slow and
  195.3 ps fast, measured from the same routed slice with its views' SDC). The
  views stage now writes that mean beside each timing view
  (``iocu_slice_slow_arrival.txt``), and the top balances to it.
* A delay step was taken only where it fitted under the target at both
  corners. A branch of long wires gains less from the fast corner than a chain
  of cells, so ``clock_gate_62``'s group stood 131 ps early at the slow corner
  and 30 ps early at the fast one, and got one step. The count of steps is now
  the one with the smallest miss at the worse corner. With those figures the
  branch gets five steps, and the two corners share a miss of 35 ps.
* The core port registers its invalidate transfers and acknowledgments before
  the acknowledgment-order FIFO (see the RTL freeze table of the plan).

Each run is the tree stage alone, 8 threads, on a copy of a placed top with
slice-route-4's views: ``build/topclk`` from top3's placement with the new
target only, ``build/topclk2`` from a placement of the new core port RTL with
both clock changes, and ``build/topclk4`` from that placement with the slew
repair below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - After legalization
     - top3
     - new target
     - new RTL, target and steps
     - and repeaters for wire slew
   * - Setup WNS / TNS, slow (ps)
     - -98.4 / -1,101.2
     - -73.5 / -880.7
     - -13.2 / -60.4
     - -16.1 / -24.2
   * - Hold WNS, slow / fast (ps)
     - -81.9 / -28.6
     - -80.0 / -27.2
     - -8.8 / -15.2
     - +5.6 / -3.2
   * - Mean latency, slow / fast (ps)
     - 675.4 / 440.2
     - 639.0 / 419.9
     - 722.8 / 459.8
     - 644.0 / 404.6
   * - Port flops against the mean, slow (ps)
     - -45.5 to +39.6
     - -43.9 to +43.0
     - -10.2 to +14.9
     - -11.0 to +11.4

In the third run the worst setup paths were a wake term into a slice's clock
gate (``u_core/ack_valid[9]_reg`` to ``u_gate1/clock_gate_6``, -13.2 ps), the
scan output of slice 6 (-13.1 ps) and slice 1's output bus into ``axi_wdata``
(-9.6 ps).

The mean latency rose in the third run because the target is also the 98th
percentile of the groups with port flops, and the tree's slew repair made those
late. It did not converge: the drivers over 50 ps fell from about 30 to 20 and
then rose to about 40 in ten rounds, as each size step loaded the stage above.
Most of those drivers were near 30 ps at their own output and lost the slew in
their wires. A buffer whose output is at most 35 ps now gets repeaters for its
loads beyond 25 um instead of a larger size. In the fourth run the repair ended
at 8 drivers in eight rounds, the latest group came 629.5 ps after the edge
rather than 750.9 ps, and the balance needed 263 delay buffers rather than 350.
Its worst clock pin is at 46.3 ps (slow), against 55.0 ps.

A tree built with smaller clusters (12 sinks, 25 um) and buffers every 40 um
started 20 to 35 ps earlier but repaired the same way, and was stopped.

The worst setup paths of the fourth run are a wake term into a slice's clock gate
(``u_core/ack_valid[9]_reg`` to ``u_gate1/clock_gate_6``) and the scan outputs of
the northern slices. Neither level has been routed with these changes, and the
slice views are still those of slice-route-4.
