===========
Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``. The files are in
ps and fF, and each is laid out by clock and then by interface. The same file
serves the flow and sign-off, before and after the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - File
     - Mode
     - Used by
   * - ``iocu_slice_func.sdc``
     - func
     - Slice flow, sign-off of ``iocu_slice``, slice views
   * - ``iocu_slice_shift.sdc``
     - shift
     - Sign-off of ``iocu_slice``
   * - ``iocu_top_func.sdc``
     - func
     - Top flow, sign-off of ``iocu_top``
   * - ``iocu_top_shift.sdc``
     - shift
     - Sign-off of ``iocu_top``

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - func
     - shift
     - Registers
   * - ``clk_core``
     - 1,000 ps
     - 10,000 ps
     - Slices, behind their clock gates, and every top unit except the ring node
   * - ``clk_ring``
     - 5,000 ps
     - 10,000 ps
     - Ring node and its side of the crossings (top only)

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both modes.
Clock paths have a slew limit of 60 ps (``set_max_transition -clock_path``), the
figure that sign-off allows at clock pins at the typical corner. The trees are
built to meet it at the slow corner, and ``make signoff`` reads the slew at every
pin of each tree at every corner and mode against it. The top's files also set
the library's data slew limit of 320 ps on the whole design, because the
slices' timing views carry no limit on their pins and repair would otherwise
leave the long wires into them unbuffered.
Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output drives 10 fF. Cells and nets are derated by 5% early and late. The
three SRAMs have a typical view only, so their lib cells are derated by 10%
each way in the slice files. At the top the slices are timed through their own
slow and fast views, which already hold that derate, so the top files name no
SRAM.

In func mode ``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and in
shift mode both are held at 1, which opens every clock gate through its test
enable. Each mode therefore times what the other can't. OpenSTA passes no edge through a clock gate whose test
enable is held at 1, so in a shift session of our own the gated registers show as
unclocked. Sign-off times them.

Port budgets
============

A port delay is the part of the period used outside the block, counted from
the mean clock arrival at the block's own registers. Each file gets that
reference from ``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``: before the
tree it is the ideal clock edge, and after the tree it is the register whose
latency is nearest the mean. Minimum output delays are 0, the slice's minimum
input delays are 40 ps (below), and the top's other minimum delays are 0.

The slice's budgets and their reasons are in the design plan, section Port
budgets. In func mode the slice's scan ports are given 500 ps. In shift mode
every port of either level has 4,000 ps of the 10,000 ps period.

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Ports
     - Clock
     - func
     - Note
   * - ``ig_*``
     - ``clk_core``
     - 400 ps
     -
   * - ``axi_*``
     - ``clk_core``
     - 500 ps
     -
   * - ``cpu_*``
     - ``clk_core``
     - 550 ps
     -
   * - ``ring_*``
     - ``clk_ring``
     - 2,500 ps
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``clk_core``
     - 400 ps
     - Slice chains and the top's core chains
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``clk_ring``
     - 400 ps
     - The ring node's chain
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - 1,000 ps bound
     - Asynchronous, see below

In shift mode the ring ports and chain 47 stay on ``clk_ring`` and all others on
``clk_core``. Note that a port on one clock that is launched or captured on the
other would fall under the crossing bound and lose its hold check, which is why
chain 47 has its own lines.

Slice input hold budgets
------------------------

Every slice input changes no earlier than 40 ps after the slice's mean register
clock arrival, at every corner and in both modes. This minimum input delay is a
contract that the top keeps, and the slice's hold repair counts on it, so the
slice puts no delay cells behind its pins. A delay cell behind a slice pin is
paid for in all eight copies, and on the routed levels it sits on the long paths
too: in release-2, flat at the slow corner, ``u_slice6/beat_data[239]_reg`` took
its data through 464 ps of hold cells (two HB4xp67 behind a slice pin that the
top drove with 197 ps of slew), with minimums of 0.

The 40 ps come from the slice's own need. Its port registers sit within 35 ps of
the mean (the sign-off skew bound at ports, 24 ps latest in slice-gr-3), and the
hold check adds the 8 ps uncertainty and the flop's hold time, less the pin's
input buffer. A data bit that reaches the D pin 40 ps after the mean meets hold
at every port register without a delay cell.

The top sees each slice input's hold need through the hold arcs of the slice's
timing views, so its own hold repair adds delay where its wire to a slice is
short, and the flat hold check at the fast corner proves the contract on the
routed levels. The table gives the earliest arrival that the top gave each
group on the routed levels of release-2 at the fast corner, which is where that
delay is needed. It was measured flat with every slice copy linked to the
slice's netlist and SPEF (``make slice-input-arrival FLAT_STAGE=6_final
FLAT_CORNER=fast`` with ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``,
``FLAT_SLICE_NETLIST`` and ``FLAT_SLICE_SPEF`` naming the release's files, about
4 minutes and 4.4 GB). For each input of each copy the script takes the earliest
arrival at the cells that the pin drives inside the copy, since OpenSTA keeps no
arrival at a hierarchical pin, and subtracts the mean clock arrival of that
copy's registers (SRAMs left out, as in the slice's views). The skew is taken at
the launching register's early clock arrival, so it holds the 5% early derate of
the whole of the top's tree (27 to 30 ps here).

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 12 12 12

   * - Group
     - Launching register, copy
     - Clock to output
     - Wire
     - Skew
     - Measured
   * - Ingress ``ig_*``
     - ``u_ingress/bus_data[148]_reg``, slice 0
     - 29.8
     - 21.1
     - -58.0
     - -7.1
   * - Send ``snd_valid``
     - ``u_merge/snd_valid[3]_reg``, slice 3
     - 29.6
     - 14.6
     - -41.2
     - 3.0
   * - Notices ``nt_*``
     - ``u_core/nt_core[23]_reg``, slice 7
     - 30.3
     - 24.4
     - -18.6
     - 36.1
   * - Answers ``irt_accept``, ``ack_valid``
     - ``u_core/ack_valid[57]_reg``, slice 7
     - 29.4
     - 29.1
     - -34.6
     - 24.0
   * - ``bd_valid``
     - ``u_axi/bd_valid[7]_reg``, slice 7
     - 28.3
     - 33.4
     - -34.7
     - 27.1
   * - Static ``cfg_broadcast``, ``slice_id``
     - ``u_ring/cfg_broadcast_reg``, slice 0
     - 38.9
     - 40.7
     - -28.5
     - 51.1
   * - Reset ``rst_core_n``
     - ``u_reset/axi_rst_n_reg``, slice 1
     - 24.3
     - 50.4 (0)
     - -29.6
     - 45.1 (-5.3)
   * - ``scan_en``, ``scan_mode``
     - port ``scan_en``, slice 1
     - none
     - 54.3
     - -36.8
     - 17.4
   * - ``scan_in``
     - port ``scan_in[5]``, slice 1
     - none
     - 27.8
     - -36.8
     - -9.0

All figures are in ps. The worst is the ingress bus at slices 0 and 1, which
sit beside the launching registers: there the top must add about 47 ps at the
fast corner to reach 40 ps. ``slice_id`` is tied to a constant in the top and has
no arrival. The reset stations were merged into one register in release-2, and
the RTL now keeps one beside each slice.

Minimums taken from these arrivals, less a 20 ps margin for a new route of the
top, were tried first. They are negative for the ingress bus, the send command,
the reset and the scan inputs, because the top launches those before the mean of
the nearest slices, and the slice then put 59 more hold cells behind its pins
and lost 24 ps of setup on the ingress paths at its clock tree stage (section
What was run). Hold for the short wires belongs to the top, where it is paid once.

Exceptions
==========

Only the top has path exceptions. Each stands in both top files with its reason
above it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Exception
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n`` and ``rst_ring_n``
     - Each reset pin is asynchronous and feeds only the first stage of its own
       ``iocu_sync``. The bound keeps the pin's path within one core period in
       place of a port budget. Hold has no meaning for an asynchronous input.
       The false path starts at the two reset pins alone, so no clocked port
       loses its hold check.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_core`` and ``clk_ring``, each way
     - The clocks are asynchronous. Every path between them ends at an
       ``iocu_sync`` first stage (the request and acknowledge of the
       four-phase CONFIG and error-event handshakes, and the sweep status), or
       at a register that takes a handshake's held word. The held word
       changes only at the edge that raises the request, which waits until
       the acknowledge of the last word has fallen (after a sender reset,
       until the lowered request has passed the receiver's synchronizer,
       which the minimum reset length covers), and the receiver takes it only
       while its synchronized request is high and its acknowledge low. One
       core period of delay is therefore enough and hold is not checked.
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - Selects the mode, as above.

There is no multicycle path and no false path inside one clock.

Flow settings
=============

The files read three Tcl variables, all optional:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Variable
     - Effect when set to 1
   * - ``clock_tree_built``
     - Clocks are propagated and port delays take a reference pin. The flow
       sources the file again after clock tree synthesis, before timing repair.
   * - ``iocu_scan_free``
     - The func file leaves ``scan_en`` and ``scan_mode`` free, so that repair
       also sees the shift paths. Sign-off never sets it.
   * - ``iocu_writing_views``
     - The slice files leave out the driver of the ``clk_core`` port, because
       ``write_timing_model`` would add its delay to every arc of the slice's
       views. Only the view step sets it.

Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` holds a placed database and the block's flow
settings to the floorplan and scan targets. It runs in OpenROAD:

.. code-block:: sh

   BLOCK=iocu_slice openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

``DATABASE`` and ``SETTINGS`` name other inputs (the defaults are
``build/BLOCK/3_place.odb`` and ``flow/BLOCK/setup.tcl``). A missing input
fails. A failing item that ``signoff/pending`` lists as ``floorplan/BLOCK/ITEM``
is shown as open, and a listed item that passes fails until its row is removed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Target
   * - ``settings/*``
     - ``core_utilization`` 0.54 and ``min_row_beside_macro`` at least 14 um
       (slice), the planned chain count, ``scan_chain_limit`` at most 1,000,
       ``channel_max`` at most 10 um (top)
   * - ``layers/signal``
     - The database's routing layers (``set_routing_layers``) or the setting
       ``signal_layers`` end at M5 (slice) or M7 (top)
   * - ``layers/supply``, ``layers/supply_pins``
     - The grid tops out at M5 with supply pins on M5 alone (slice), or uses M8
       and M9 with supply pins on those alone (top)
   * - ``utilization``
     - Slice cells, taps and macros over the core, from 50% to 62%, so that
       placement has grown the 54% start by no more than the margin left for
       the tree and hold buffers
   * - ``macros/keepout``
     - The east and west sides of every macro are flush with the core edge or
       another macro (halos aside), or have at least 14 um of rows beside them,
       since shorter rows get no taps
   * - ``macros/orientation``
     - Slice: post RAMs with their pins to the spine (east), filter columns
       with their pins facing each other. Top: slice s in row s/2, even slices
       west in R0, odd slices east in MY
   * - ``macros/channels``
     - Top: at most 10 um between the slice rows of one column
   * - ``pins/edge``, ``pins/layers``
     - Every slice signal pin on the east edge. Top ``axi_*`` and ``cpu_*`` pins
       on the north edge and all others on the south edge. None above the top
       signal layer
   * - ``pins/order``
     - Slice ``ig_*`` pins in the south half, ``ob_*`` in the north half, and
       ``clk_core`` within 2% of the height from the middle
   * - ``scan/chains``, ``scan/length``, ``scan/domains``
     - Each chain runs from its ``scan_in`` through buffers to each flop's
       ``SI`` and on to its ``scan_out``. Every scan flop is on a chain and no
       plain flop is left. A chain holds at most 1,100 flops (1,000 and 10%) and
       its flops share one clock port, ``clk_ring`` for chain 47 and
       ``clk_core`` for the rest
   * - ``scan/slices``
     - Top: ``scan_in[5s+j]`` reaches pin ``scan_in[j]`` of ``u_slice<s>``, and
       its ``scan_out[j]`` reaches ``scan_out[5s+j]`` through the AND gate
       whose other input is ``scan_mode``

Two bad inputs in ``tests/cases`` show the check failing. With ``EXPECT_FAIL``
set, only the items named are judged, and the run passes if each of them fails.

.. code-block:: sh

   BLOCK=iocu_slice DATABASE=tests/cases/floorplan_pin_west.def \
       EXPECT_FAIL="pins/edge pins/order" \
       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   BLOCK=iocu_slice SETTINGS=tests/cases/floorplan_bad_settings.tcl \
       EXPECT_FAIL="settings/utilization settings/macro_rows settings/chain_limit settings/chains layers/signal" \
       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

``floorplan_pin_west.def`` puts ``clk_core`` on the west edge and ``ig_valid`` in
the north half. ``floorplan_bad_settings.tcl`` misses every settings target and
names M6 as the top signal layer. The second case needs the placed slice.

What was run
============

The early sign-off run (constraints and taps) was made with each level's
configuration on its placed database and on the top's synthesized netlist. Both
levels passed lock, sdc, constrained, exceptions and, on the placed databases,
the tap rule. The top's run had no Liberty view of the slice, so paths into the
slices were left out. A second top run, with views written from a placement of
the slice in a scratch build, judged those paths too and passed. The crossings
check on the placed top, with those views, found the seven synchronizer and 27
qualified crossings under their entries and none unlisted. Slack and every check
after routing have not been run.

The floorplan check on the placed slice passes all 16 items (run slice-place-2 in
the run records). Its open items on the top stand in ``signoff/pending``.

The slice was run to its clock tree stage twice on two threads, once with the
minimums of 0 and once with the measured budgets, and
``scripts/slice_input_paths.tcl`` (``make slice-input-paths``) read each result at both corners with placement-estimated parasitics and its own
SDC. The hold cells counted are those that repair added (``hold<N>``) on the chain
of buffers and delay cells that starts at each input port, and their delay is the
sum at the slow corner. Slack is the worst from the group's ports, setup at the
slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 14 16 16 16

   * - Group
     - Pins
     - Hold cells, 0 / budgets
     - Their delay (ps)
     - Setup, 0 / budgets
     - Hold, 0 / budgets
     - Measured budget
   * - Ingress
     - 328
     - 555 / 616
     - 47,073 / 51,989
     - -3.0 / -27.0
     - -0.2 / -18.7
     - -30
   * - Send
     - 1
     - 2 / 3
     - 298 / 332
     - +36.3 / +11.9
     - +2.9 / -20.1
     - -20
   * - Notices
     - 36
     - 32 / 28
     - 4,822 / 4,164
     - +29.8 / +29.8
     - +32.4 / +30.9
     - 15
   * - Answers
     - 16
     - 16 / 16
     - 1,283 / 1,283
     - +27.8 / +27.8
     - +26.7 / +26.7
     - 0
   * - ``bd_valid``
     - 1
     - 1 / 1
     - 74 / 74
     - +121.9 / +121.9
     - +38.3 / +43.3
     - 5
   * - Static
     - 4
     - 4 / 0
     - 302 / 0
     - +162.4 / +264.9
     - +64.5 / +51.3
     - 30
   * - Reset
     - 1
     - 0 / 1
     - 0 / 97
     - +43.1 / +25.9
     - +35.3 / +44.0
     - -30
   * - ``scan_in``
     - 5
     - 6 / 10
     - 802 / 1,371
     - +108.2 / +25.8
     - +33.5 / +51.9
     - -30
   * - All inputs
     - 392
     - 616 / 675
     - 54,654 / 59,309
     -
     -
     -

Over the whole slice the stage's log reads:

.. code-block:: text

   minimums of 0:
   legalized      slow     setup WNS    -5.4 TNS     -13.9   hold WNS     7.8 TNS       0.0 ps
   legalized      fast     setup WNS   156.9 TNS       0.0   hold WNS     2.6 TNS       0.0 ps
   measured budgets:
   legalized      slow     setup WNS   -24.5 TNS    -165.7   hold WNS     9.0 TNS       0.0 ps
   legalized      fast     setup WNS   157.0 TNS       0.0   hold WNS   -17.6 TNS    -154.7 ps

With the measured budgets the repair puts 59 more hold cells behind the inputs,
6,594 in the slice against 6,521. The ingress paths lose 24 ps of setup, and
repair stops with hold misses on the ingress and send inputs at the fast corner
(``Unable to repair all hold checks within margin``), where more delay would
cost setup. The notices and static inputs shed hold cells, but their paths were
not the slice's worst. The measured budgets therefore do not help the ingress
bus. Its northern slices lose setup because of the hold of the short wires to
slices 0 and 1, and moving that hold into the top is the change that would let
the ingress budget rise. The early sign-off run of the slice on the new
placement passes lock, placement, exceptions, constrained and sdc (SIGNOFF
PARTIAL, 5 passed). With the previous port entries of the sign-off
configuration, the same SDC fails the sdc check on the notices, ``bd_valid`` and
static minimums. The contract of 40 ps replaced the measured budgets, and the
next routed slice gives its figures.
