==========================================================
slice-gr-3: SRAM clocks ahead of their launching registers
==========================================================

Release-1 and release-2 missed setup by 8.4 ps at the post data RAM's
``wd_in[171]``, on a path with two HB4xp67 hold cells (304 ps at the slow
corner). Every SRAM needs 50 ps of hold at every corner. The tree stage hung
each SRAM on a buffer of its own, driven from the input net of the nearest
ungated leaf, so the RAM took its clock with the registers, and the hold repair
put the 50 ps into the write data paths.

On the routed slice of release-2 the RAMs' clock pins against the registers
that launch their inputs read (``arrival_max_rise``, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM
     - Clock, slow
     - Launch, slow (min, median)
     - Clock, fast
     - Launch, fast (min, median)
   * - Filter ways 0 to 3
     - 309.7 to 314.6
     - 331.2, 340.2
     - 185.2 to 188.2
     - 196.1, 205.1
   * - Post data RAM
     - 353.1
     - 332.8, 365.1
     - 213.3
     - 199.0, 227.1
   * - Post metadata RAM
     - 320.0
     - 332.3, 363.9
     - 189.4
     - 199.0, 226.5

The filter RAMs were clocked about 20 ps ahead of their earliest launching
register and took no hold cells. The post data RAM was clocked 20 ps after its
earliest one, the gated beat queue slots.

The change (commit 3a00688) hangs each SRAM's buffer two levels above the
leaves, at the root of the register tree, and then sets each SRAM's latency to
20 ps ahead of the earliest launching register by delay buffers in front of its
buffer, at the tree stage, after the global route's mend and in the ECO. This
run took release-2's RTL with the registered queue flag (slice-gr-2's
placement) through the tree and global route stages at 4 threads.

At the tree stage, on estimated wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slice-gr-2
     - slice-gr-3
   * - Post data RAM clock against launch, slow (clock; min, median)
     - 334.5; 281.7, 322.2
     - 315.6; 309.0, 322.5
   * - Hold cells on the post data RAM's input nets
     - 116
     - 55
   * - Hold cells on the post metadata RAM's input nets
     - 37
     - 25
   * - Worst setup at the post data RAM, slow
     - -12.6 ps
     - +61.2 ps
   * - Worst hold at the post data RAM, fast
     - +20.8 ps
     - -6.8 ps (repaired at global route)
   * - Worst setup at the filter RAMs, slow
     - +23.4 ps
     - +9.8 ps

The global route stage's gate failed, for two reasons:

.. code-block:: text

   slow     clock pins 7277, worst slew 120.0 ps at clkbuf_sram_1/A, 18 over 60 ps
   rerouted       slow     setup WNS   -65.2 TNS   -1378.3   hold WNS    -0.1 TNS      -0.1 ps
   FLOW-FAIL global route slow: setup -65.2 ps, hold -0.1 ps, too far from closure to route

All six SRAM buffers stood beside their RAMs on the root net of the register
tree, whose driver is in the middle of the slice, so that net crossed the slice
to each RAM (83.9 ps of slew at its driver on the measured route). The
buffers now stand halfway between the root driver and the RAM's pins, as the
tree's own slew repair places its repeaters, and are a size larger (BUFx16f,
BUFx24 for the metadata RAM's two clock pins).

The setup miss is not at the RAMs. A global route of the saved database read
the worst paths from ``u_filter.notice[1].valid_reg`` through 15 levels of the
notice candidate's round robin to ``u_filter.ncand_addr[30]_reg``, -63.7 ps,
with the candidate registers behind a clock gate clocked 38 ps ahead of the
launching register. The RTL change after this run (the slice's clock gate
enables, plan section Clock gates inside the slice) takes that gate away.

Not run here: detailed route, ECO and sign-off. Whether the hold cells at the
post RAMs fall further with the new buffer position is for the next routed
slice.
