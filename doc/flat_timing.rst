==========================================
Flat timing, clocks, power and IR sources
==========================================

The slice is hardened once and placed eight times in the top, and the sign-off
tool judges each level on its own. The top is timed through the slice's
abstract and timing view, which leaves out every path inside a slice and gives
the top whatever arcs were written when the view was made. A few targets are
not measured by the tool at all. We measure these with scripts of our own,
which ``make signoff`` runs on the final databases after the tool:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Script
     - Measures
     - Target
   * - ``scripts/flat_timing.tcl``
     - Setup and hold of the top with every slice copy linked to the slice's
       netlist, both modes, slow and fast corner
     - ``flat-timing-all``
   * - ``scripts/clock_figures.tcl``
     - Insertion delay, skew and the slew at every clock network pin, flat,
       both modes, every corner
     - ``clock-figures``
   * - ``scripts/design_figures.tcl``
     - SLVT share of each level and of the whole design, utilization of both
       levels
     - ``design-figures``
   * - ``scripts/power_ratio.tcl``
     - Standard-cell power with no traffic against the sustained workload
     - ``power-ratio``
   * - ``scripts/slice_ir_sources.tcl``
     - Feed points of the slice's IR run, taken from the top's vias
     - ``slice-ir-sources``

``make signoff-checks`` runs all of them on ``CHECK_STAGE`` (default
``6_final``), and ``make signoff-checks-test`` runs the bad inputs below, each
of which must fail with its own message. Every script fails on a missing input,
on a figure that it can't read, and on a tool command that fails, with a line
that starts with ``FLAT-FAIL``, ``CLOCK-FAIL``, ``FIGURES-FAIL``, ``POWER-FAIL``
or ``IR-FAIL``. Sessions run on 4 threads and simulations on one.

Loading the flat design
=======================

Flat timing, the clock figures and the power ratio share one loader,
``scripts/flat_design.tcl``, which runs in OpenSTA with one corner a session.
It reads the standard cells of the three Vt flavours at that corner and the
three SRAM views, reads both netlists and links ``iocu_top``. It then reads the
top's SPEF, and the slice's SPEF once for each copy with ``read_spef -path
u_sliceN``. Both sides of a slice pin name the same hierarchical pin, so the
top's net and the slice's net join into one RC network. The constraints are the
top's own mode file, with ``clock_tree_built`` at 0 before the tree and 1 after
it, and the SRAM lib cells get the slice's 10% derate each way, since their
views are typical only and the top's SDC names no SRAM.

Before routing, each level's netlist and the parasitics that
``estimate_parasitics -placement`` gives for it are written from its database
into ``build/flat`` (``iocu_slice_3_place.v``, ``iocu_slice_3_place.spef`` and so
on), without taps and fillers. After routing, each level's ``6_final.v`` and
``6_final.spef`` from the final stage are read as they are. The final netlist
still holds the taps. They have no Liberty view and no pins, so they are linked
as empty black boxes, and any black box with a pin fails the run.

The kit's clock gates give the falling arc from ``CLK`` to ``GCLK`` the
condition ``ENA + !ENA * SE``. OpenSTA then applies it to the default arc too,
so in shift mode, where ``SE`` is held at 1, no rising edge passes a gate and
every register behind it is unclocked. The loader therefore reads the
sequential Liberty files from copies in ``build/sta/liberty`` that leave that
condition out, as the sign-off tool does. With them, the shift mode clocks all
50,675 registers and SRAMs of the flat design, the same count as func.

``FLAT_LEVEL=iocu_slice`` loads the slice alone with its own SDC, which the
clock figures use while the top has no clock tree.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Variable
     - Default
     - Use
   * - ``FLAT_STAGE``
     - ``3_place``
     - Stage of both levels
   * - ``FLAT_MODE``
     - ``func``
     - ``func`` or ``shift``, which picks the SDC
   * - ``FLAT_CORNER``
     - ``slow``
     - ``slow``, ``typical`` or ``fast``
   * - ``FLAT_LEVEL``
     - ``flat``
     - ``iocu_slice`` loads the slice alone
   * - ``FLAT_SLICE``
     - ``netlist``
     - ``liberty`` times the same top through the slice's timing view, for
       comparison
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``,
       ``FLAT_SLICE_SPEF``, ``FLAT_SDC``
     - from the stage and mode
     - Other input files

The load fails when a netlist, a SPEF or the SDC is missing, when the link
leaves no design or an instance with pins has no Liberty cell, when a
``u_sliceN`` is not an instance of the slice netlist, when ``read_spef``
reports a warning for the top or any copy, and when ``read_sdc`` fails or names
an object that does not exist. A driver without parasitics fails too, except an
output that drives nothing (the clock tree's dummy loads) and, before the tree,
a clock net.

Flat timing
===========

``scripts/flat_timing.tcl`` fails when a register has no clock
(``check_setup -no_clock``) and when setup or hold WNS is below minus
``FLAT_ALLOWANCE`` (default 0). Its reports go to
``build/flat/STAGE_MODE_CORNER``: ``summary.txt``, ``paths.txt`` (every failing
endpoint, the five worst paths and the worst path of each class in full) and
``unannotated.txt``. The summary sorts paths into classes by where they cross
the slice boundary. "Top to slice" and "slice to top" go through any slice data
pin other than the scan pins, and "inside a slice" runs from a cell of one copy
to a cell of the same copy. For each bus of slice pins, the worst path through
the pins of all eight copies is given.

.. code-block:: sh

   make flat-timing FLAT_MODE=shift FLAT_CORNER=fast    # one session
   make flat-timing-all FLAT_STAGE=6_final              # both modes, slow and fast
   make flat-timing-views                               # the top through the slice's view

Clock figures
=============

``scripts/clock_figures.tcl`` takes every pin that the timer puts on a clock
network, from the clock port through buffers, clock gates and muxes to the clock
pins of registers and SRAMs, and reads its worst slew. The limit is the SDC's
own. Every ``set_max_transition`` with ``-clock_path`` that the mode's SDC makes
is recorded for the clocks that it names, and a pin is judged against the
limit of each clock that reaches it. The run fails where a pin is over, and
also when the SDC gives a clock that has pins no such limit, because then there
is nothing to measure against.

The insertion delay of a clock is read at its register and SRAM clock pins,
from the earliest arrival (min) to the latest (max), and their difference is
the spread over the whole design. Flat, it is also given for the top's own
registers and for the slices' registers apart. The worst setup and hold skew of
the timed paths, with uncertainty and CRPR, comes from ``sta::worst_clock_skew``.
A stage before the tree fails, since its clocks are ideal. The reports are
``summary.txt`` and ``slews.txt`` (every pin, worst first) in
``build/sta/clock/LEVEL_STAGE_MODE_CORNER``.

Design figures
==============

``scripts/design_figures.tcl`` reads both databases of a stage in OpenROAD.
It counts every standard cell except taps, fillers and decaps, and fails if
SLVT cells are over 28% of the cells of either level or of the whole design,
which counts the top's own cells and eight slice copies. Utilization is cells,
taps and macros over the core, as the sign-off tool counts it. The slices are
the top's macros. It has no bar of its own here, since the floorplan check
holds the placed slice to its range, and the figure is reported. An unplaced
cell fails.

Idle and workload power
=======================

The bench's sustained workload run (``+test=workload``) prints the windows as
figures: ``workload_start_ns`` and ``workload_end_ns`` from the first to the
last W beat, then ``idle_start_ns`` and ``idle_end_ns`` for 2,000 cycles with
the clocks running and no traffic. These are the figures that the [power]
table of the sign-off configuration names. We simulate that run on the two
netlists of the stage with Verilator and the bench, and measure the power of
both windows in one OpenSTA session at the typical corner.

The steps, all in ``scripts/signoff_checks.mk``:

#. ``scripts/power_cells.tcl`` builds simulation models of the kit's cells at
   the typical corner from Liberty with yosys. Yosys leaves out the clock
   gates, whose function is a statetable, so their latch models and the taps'
   empty modules are in ``scripts/power_models.v``.
#. Verilator builds the bench around the netlists, the SRAM models that the
   bench doesn't bring itself and ``scripts/power_main.cpp``, with SAIF
   tracing. It needs ``--trace-underscore``, because most cells have names
   such as ``_12345_``, which Verilator leaves out of a trace otherwise. The
   build takes about 33 minutes on two jobs.
#. One run must pass and gives the four times. Four more runs write the
   activity from time 0 to each of them as SAIF, side by side.
#. ``scripts/power_window.py`` takes each window as the difference of the file
   that ends where it opens and the one that ends where it closes. A file that
   only opened at the window's start would count a toggle for every signal
   that is 1 then. The result is a table of toggles and time high for every
   traced signal below ``iocu_tb/dut``.
#. ``scripts/power_ratio.tcl`` loads the flat design, sets the activity of
   every leaf pin and port from the table with ``set_power_pin_activity``,
   and reports power for each window. OpenSTA's own ``read_saif`` can't be
   used, because it takes no instance name that holds the divider, as every
   cell of the top's flattened units does (``u_axi/_10052_``).

Clock pins get the simulated activity too, so a gated clock counts as stopped.
The run fails when less than 95% of the pins get activity from the simulation
in either window, when the SRAMs are not the 48 expected, and when idle
standard-cell power is over 15% of the workload's. Standard-cell power is the
design's total less that of the 48 SRAM instances, which OpenSTA reports as
macros. The figures are estimates: the SRAM views are typical only, the
activity comes from a simulation without cell delays, so glitches are not
counted, and before routing the parasitics are estimated.

Slice IR sources
================

The slice's IR run must feed the slice where the top feeds it, at the top's
stacked vias onto the slice's M5 straps (design review finding DR-11). The top
floorplan records those vias in ``build/iocu_top/slice_supply_vias.txt``, one
line a via in the slice's own coordinates, 546 for each slice. The sign-off
tool takes feed points as ``[power] sources.NET`` lists of ``["layer", x, y]``
in um, each on a wire of its net.

``scripts/slice_ir_sources.tcl`` reads the record and fails unless every line
is read, every slice copy is fed at exactly the same points (one IR run stands
for all eight) and every point lies on an M5 wire of its own net in the
slice's database. It then writes the two lists as a TOML file that the slice's
sign-off configuration includes. The file is committed as
``signoff/iocu_slice_ir_sources.toml``, and ``make slice-ir-sources``
regenerates it from the stage's slice database and fails if the committed copy
differs.

Bad inputs
==========

``make signoff-checks-test`` makes each bad input in ``build/flat/test`` or
``build/sta/cases`` from the stage's own files and passes only if each run
fails with its expected message. The messages below are from the placed
levels as the build held them when the cases were run, and for the clock cases
from the slice alone at its clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Case
     - Input
     - Message
   * - ``missing_spef``
     - Slice SPEF path that does not exist
     - ``missing input build/flat/test/absent.spef``
   * - ``unlinked``
     - The top's netlist given as the slice netlist
     - ``8 instances with pins have no Liberty cell, for example {u_slice0
       (iocu_slice)} ...``
   * - ``wrong_spef``
     - The top's SPEF given as the slice SPEF
     - ``read_spef ... for u_slice0: 168688 warnings``
   * - ``one_net``
     - A slice SPEF that holds one net
     - ``u_slice0 has 23731 drivers without parasitics``
   * - ``slack``
     - ``FLAT_ALLOWANCE=-1000``
     - ``setup WNS -68.8 ps is below the floor of 1000 ps``
   * - ``clock_missing``
     - Slice SPEF path that does not exist
     - ``missing input build/sta/cases/absent.spef``
   * - ``clock_no_tree``
     - Stage ``3_place``
     - ``stage 3_place has no clock tree, so its clocks are ideal``
   * - ``clock_tight``
     - The mode's SDC and a 1 ps clock path limit
     - ``8908 clock network pins are over the SDC's slew limit, worst 70.1 ps
       at clkbuf_4_2__f_clk_core_regs/A``
   * - ``clock_unlimited``
     - The mode's SDC with its ``set_max_transition`` calls dropped
     - ``the SDC sets no set_max_transition -clock_path for clk_core``
   * - ``figures_missing``
     - Top database that does not exist
     - ``missing input build/sta/cases/absent.odb``
   * - ``figures_wrong``
     - The top's database given as the slice's
     - ``... holds iocu_top, not iocu_slice``
   * - ``figures_unplaced``
     - The slice's floorplan database
     - ``iocu_slice has 22584 unplaced cells``
   * - ``figures_slvt``
     - The slice with every cell moved to its SLVT twin
       (``scripts/slvt_swap.tcl``)
     - ``SLVT share of iocu_slice is 100.0%, over the limit of 28%``
   * - ``power_missing``
     - Idle activity file that does not exist
     - ``missing input build/sta/cases/absent.txt``
   * - ``power_same_file``
     - One SAIF file as both ends of a window
     - ``... until_960.5.saif ends at 960500, not after ...``
   * - ``power_damaged``
     - A SAIF file with one figure replaced by a letter
     - ``line 12 differs between the files``
   * - ``power_short``
     - The first 1,000 lines of the idle activity
     - ``idle: only 0.1% of the pins have activity from the simulation``
   * - ``power_swapped``
     - The two windows exchanged
     - ``idle standard-cell power is 604.3% of the workload's, over 15%``
   * - ``ir_missing``
     - Via record that does not exist
     - ``missing input build/sta/cases/absent.txt``
   * - ``ir_one_moved``
     - Every via of slice 3 moved 0.5 um east
     - ``u_slice3 is fed at other points than u_slice0``
   * - ``ir_all_moved``
     - Every via moved 2.7 um east, half the strap pitch
     - ``546 of 546 points are on no M5 strap of their net``
   * - ``ir_short_line``
     - A via line without its y
     - ``line 4370 of ... is not 'slice VDD|VSS M5 x y'``

The comparison of the committed IR sources with the regenerated ones is a
plain ``diff`` and has no bad-input case.

Results before routing
======================

Neither level is routed yet, so nothing here is a sign-off figure. Every
timing figure rests on typical-only SRAM views and, below, on parasitics
estimated from the placement, so every figure is an estimate.

Placed levels
-------------

Both levels as placed, with ideal clocks: the first placement of the top
around the slice's clock tree views (top-place-2 in the run records) and the
placed slice that it was timed with there.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (ps)
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS
     - -74.6
     - +129.0
     - +404.1
     - +553.1
   * - Setup TNS
     - -168.3
     - 0
     - 0
     - 0
   * - Failing setup endpoints
     - 10
     - 0
     - 0
     - 0
   * - Hold WNS
     - +8.4
     - -4.3
     - +8.4
     - -4.3
   * - Failing hold endpoints
     - 0
     - 136
     - 0
     - 136

In func mode at the slow corner the worst four failures are still the
``scan_out`` ports of the northern slices, timed against the top's 400 ps
budget (``scan_out[33]`` at -74.6 ps), and the other six are the top's own core
and AXI port registers at up to -3.1 ps. The worst functional path across the
boundary is the ingress bus into slice 6 at +52.4 ps. The 136 hold failures at
the fast corner are inside the slices, 17 a copy at the SRAM inputs, which the
slice repairs at its clock tree. In shift mode every path meets setup, with 404.1 ps left on the
synchronizer path from ``u_reset`` into the ring domain, and the slice boundary
has more than 5,200 ps on the scan ports.

The first flat run (flat-place-1 in the run records) found that the slice's
timing view from before its tree made every slice output look 725 to 760 ps
better than it is. The view gives ``clk_core`` a 951.6 fF pin and 755.6 ps of
clock tree path, which OpenSTA takes off every clock-to-output arc. The top
placed against those figures, so the top must be timed flat again whenever it
uses a new view.

Clock tree stage
----------------

The clock tree databases of both levels, as they stood in the build after
top-place-2, were timed flat with placement-estimated parasitics. No SDC sets a
clock path slew limit yet, so these runs read the mode's SDC through a wrapper
that adds
``set_max_transition 60 -clock_path [all_clocks]``, the value that the slice's
tree is built to. With the committed SDC every run fails on the missing limit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, func (ps)
     - slow
     - typical
     - fast
   * - ``clk_core`` insertion, all registers
     - 533.7 to 913.5
     - 433.7 to 763.4
     - 379.4 to 681.8
   * - ``clk_core`` insertion, slice registers
     - 668.7 to 853.8
     - 536.2 to 681.4
     - 460.6 to 585.1
   * - ``clk_core`` spread, all / slices
     - 379.9 / 185.0
     - 329.7 / 145.2
     - 302.4 / 124.6
   * - ``clk_ring`` insertion
     - 134.8 to 173.0
     - 103.5 to 130.7
     - 86.4 to 109.3
   * - Worst setup / hold skew
     - 376.8 / -402.4
     - 302.4 / -351.3
     - 276.8 / -322.8
   * - Worst clock slew
     - 477.2
     - 489.1
     - 511.5
   * - Pins over 60 ps, of 82,356
     - 369
     - see ``slews.txt``
     - see ``slews.txt``

The shift mode gives the same insertion, skew and slew at each corner, with
the same 50,675 clocked registers and SRAMs. Of the 369 pins over the limit at
the slow corner, 281 are in the top, mostly on the inputs of its leaf buffers
(``clkbuf_leaf_167_clk_core_regs/A`` at 477.2 ps), and 11 in each slice copy.
The top's own registers span 380 ps of insertion and reach up to 60 ps past
the latest slice register, so the flat timing of this stage fails badly:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (ps)
     - func, slow
     - func, fast
   * - Setup WNS, failing endpoints
     - -283.2, 1,753
     - -52.3, 3
   * - Hold WNS, failing endpoints
     - -101.2, 1,688
     - -108.3, 2,790
   * - Worst top to slice, setup / hold
     - -138.8 / -101.2
     - +217.7 / -97.8
   * - Worst slice to top, setup / hold
     - -29.1 / +74.7
     - +325.4 / -50.4

A typical hold failure runs from the ingress port register
``u_ingress/bus_addr[5]_reg``, clocked at 575.3 ps, into slice 0's line file,
clocked at 850.4 ps, and misses by 101.2 ps. The shift mode has the same hold
failures and meets setup. The top's tree has to be balanced against the
slice's own insertion, which is 241.8 to 355.0 ps at the slow corner in the
slice alone.

The slice alone on the same database, at each corner (ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, func
     - slow
     - typical
     - fast
   * - Insertion, 5,448 registers and SRAMs
     - 241.8 to 355.0
     - 181.1 to 266.8
     - 146.8 to 219.3
   * - Worst setup / hold skew
     - 177.7 / -119.3
     - 136.3 / -94.6
     - 118.1 / -81.2
   * - Worst clock slew, pins over 60 ps of 8,908
     - 70.1, 10
     - 68.3, 6
     - 70.0, 6

The worst pins are the inputs of the buffers that the slice's tree puts after
its SRAM and register roots (``clkbuf_4_2__f_clk_core_regs/A``). The slice's
own clock stage sizes these for 60 ps at the slow corner with its own
parasitics, and here they read up to 10 ps more with the placement estimate.

Routed levels
-------------

The routed top of top-route-2, which has no ECO stage, with each slice copy linked
to the routed slice of slice-route-4 and each level's extracted SPEF
(``make flat-timing-all FLAT_STAGE=6_final``, 160 to 225 s a session):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (ps)
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS
     - -283.1
     - +94.1
     - +383.0
     - +453.8
   * - Failing setup endpoints
     - 1,677
     - 0
     - 0
     - 0
   * - Hold WNS
     - -43.1
     - -40.1
     - -43.1
     - -40.1
   * - Failing hold endpoints
     - 36
     - 195
     - 36
     - 195

Paths from the top into the slices fail setup: the top's registers are clocked
about 832 ps after the edge at the slow corner, and the slice registers that they
feed at about 631 ps. Slice 0's notice registers sit about 260 ps after the
slice's clock pin, while the slice's view gives every register 352.0 ps, so the
top was balanced against a later capture than the slice has. The longest top
wires also reach the slice pins with up to 678 ps of slew, which slows the delay
cell behind each slice input. Timed through the views the worst such path reads
-73.4 ps. The hold misses at the slow corner are the top's input ports
(``axi_awready``, ``cpu_nt_data``), and at the fast corner also SRAM reads inside
the slices (-19.8 ps).

The same top with the rebuilt slice of slice-route-6 in every copy (its pins are
unchanged, but the top was balanced against slice-route-4's views) reads -330.2 ps
of setup on 1,318 endpoints and -52.5 ps of hold at the slow corner, and -54.4 ps
of hold on 422 endpoints at the fast corner. The worst paths are again the
notices into slice 0 (-330.2 ps) and the ingress bus (-161.0 ps). Inside the
slices the worst setup is the clock gate enable of the slice's own sign-off
(-37.2 ps), and the worst hold +4.3 ps.

The top of top-route-3 was built on slice-route-6's own views, with port and
placement buffers kept out of the head of the spine, and routed without an ECO
stage. With slice-route-6 in every copy it reads:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (ps)
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - Setup WNS
     - -60.9
     - +128.3
     - +444.8
     - +498.7
   * - Failing setup endpoints
     - 297
     - 0
     - 0
     - 0
   * - Hold WNS
     - +9.4
     - -14.9
     - +9.4
     - -14.9
   * - Failing hold endpoints
     - 0
     - 62
     - 0
     - 62

The worst setup path is the functional check of ``scan_out[31]``, from a chain
of slice 6 that ends about 145 um from its pin inside the slice and then runs
450 um to the south edge. Of the buses, the notice-done wires from slice 0 to
``u_core`` miss by 36.5 ps and the ingress bus by 10.4 ps. Inside the slices the
worst setup is still slice-route-6's clock gate enable (-37.2 ps). The hold
misses at the fast corner are the top's own paths in the ring node and the
ingress port (``u_ring/parity_set[27]_reg`` to ``u_ring/arriving[0]_reg``,
-14.9 ps), with the ingress bus into slice 7 at -3.8 ps.

The same top with slice-route-7 in every copy, whose registers are clocked about
23 ps later than slice-route-6's (mean 311.7 against 288.9 ps at the slow
corner), reads -92.4 ps of setup on 482 endpoints at the slow corner (the
notice-done wires from slice 0 at -92.4 ps, the output bus at -39.3 ps,
``scan_out[39]`` at -80.6 ps) and -23.0 ps of hold on 174 endpoints at the fast
corner, on the ingress bus into the slices. The buses into the slices gain and
those out of them lose what the slice's later clock moves, so the top must be
balanced against the views of the slice that it is built with. The shift mode
was not run with this slice.

Design figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and stage
     - Cells
     - SLVT
     - SLVT share
     - Utilization
   * - ``iocu_slice``, placed
     - 23,027
     - 688
     - 3.0%
     - 54.9%
   * - ``iocu_slice``, clock tree
     - 30,968
     - 1,063
     - 3.4%
     - 62.0%
   * - ``iocu_top``, placed
     - 36,103
     - 2,124
     - 5.9%
     - 75.1%, slices included
   * - ``iocu_top``, clock tree
     - 42,733
     - 2,812
     - 6.6%
     - 75.6%, slices included
   * - Whole design, placed
     - 220,319
     - 7,628
     - 3.5%
     -
   * - Whole design, clock tree
     - 290,477
     - 11,316
     - 3.9%
     -

The clock tree stage adds 7,941 cells to each slice (tree and hold buffers),
so the whole design has about half as many cells again as the 192,000 planned.

Power
-----

The workload run passes on the placed netlists (BENCH PASS, 2.0 cycles per
line), and every pin of the flat design got its activity from the simulation.
Parasitics are estimated and there is no clock tree, so the tree's own power
is missing from both windows.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Window
     - Length (ns)
     - Standard cells (mW)
     - Top cells (mW)
     - SRAMs, left out (mW)
   * - Workload
     - 2,127
     - 26.46
     - 17.75
     - 23.63
   * - Idle
     - 2,000
     - 4.38
     - 4.13
     - 6.19

Idle is 16.5% of the workload, over the 15% target. The slices are gated and
take 0.25 mW, but the top's own cells take 4.13 mW with no traffic, most of it
the internal power of its registers on the ungated ``clk_core``. The idle limit
therefore depends on gating the top's own register banks, not only the slices.

IR sources
----------

The record from the top's floorplan gives 546 points a slice (273 VDD, 273
VSS), the same for all eight copies, and every point lies on an M5 strap of
its net in the placed slice.

Not run
=======

* Once ``clock_tree_built`` is 1, ``at_mean_arrival`` in the top's SDC takes
  its mean over the slice registers too, so the port reference of a flat run
  differs from the top's own sign-off. The difference has not been measured.
* Crosstalk. The SPEF is read without coupling.
