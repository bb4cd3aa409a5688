========
Bus plan
========

Six groups of wires cross the spine between the slices and the top's units. Two
of them are wide: the ingress bus, which the port register in the south band
drives to all eight slices in one cycle, and the output bus, which each slice
drives on command and which the AXI port in the north band ORs together. The rest
are narrow per-slice links: send and head-ready to the merge unit at mid-spine,
the core links to the core port in the north band, the post credits and write
responses to the ingress and AXI ports, and the scan chains to the top's scan
ports.

Every figure here is from the routed top of top-route-5, which has no ECO stage,
with slice-route-8's slice in every copy. The layout figures are counted on the
top's routed database, and the slack is that of the flat design, with each copy
linked to the slice netlist and both levels' extracted parasitics. All of them come
from ``make bus-figures`` (see Figures below), which writes them to
``bus/6_final/figures.txt`` in the build folder.

Stations
--------

No bus has a station between its launching and its capturing register, as the
design plan's section Miss path requires, so every bus is a single-cycle path.
On the routed top, every slice pin reaches the top cells in the last column
through buffers and inverters only, and the worst flat path of every bus runs
from a register of one unit to a register of the other in one cycle.

.. list-table:: Stations, top-route-5
   :header-rows: 1
   :widths: 20 10 24 24 22

   * - Bus
     - Pins a slice
     - Launch
     - Capture
     - First top cells
   * - Ingress ``ig_*``
     - 328, shared
     - Port register, ``u_ingress``, south band
     - Ingress register of each slice
     - 335 registers of ``u_ingress``
   * - Output ``ob_*``
     - 324
     - Output register of each slice
     - W and AW stores of ``u_axi``, north band, after an eight-way OR
     - 2,584 gates of ``u_axi``
   * - Send ``snd_valid``
     - 1
     - ``u_merge`` send register
     - Slice post RAM control
     - 8 registers of ``u_merge``
   * - Head-ready ``rdy_head``
     - 1
     - Slice ``rdy_head`` register
     - ``u_merge`` credit and queue logic
     - 8 gates of ``u_merge``
   * - Core links ``nt_*``, ``ntd_*``, ``ir_*``, ``irt_accept``, ``ack_valid``
     - 97
     - Registers of ``u_core`` in the north band, and of the slice
     - Slice filter and invalidate logic, ``u_core`` routing
     - 680 registers and 316 gates of ``u_core``
   * - Post credits ``pc_credit``
     - 1
     - Slice credit register
     - ``u_ingress`` credit counters
     - 27 gates of ``u_ingress``
   * - Write responses ``bd_valid``
     - 1
     - ``u_axi`` response register
     - Slice post buffer
     - 8 registers of ``u_axi``
   * - Scan ``scan_*``
     - 12
     - Top scan ports and the slices' chain ends
     - Slice chains and the top's scan outputs
     - 42 ports and 40 gates of the top

The eight ``ob_valid`` pins drive nothing on the top. The AXI port schedules the
W beats itself and reads ``ob_valid`` only in an assertion, so synthesis leaves
the input without a load.

Layers
------

The top routes every signal net on M2 to M7 and uses only M6 and M7 over the
slices. No bus net has a layer range of its own, so the router chooses. The table
gives the routed length of each bus on each layer, counted on the top's wires
from the slice pins back or forward, through repeaters, to the first top cell
that is not a repeater.

.. list-table:: Routed length by layer (mm), top-route-5
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 12 12

   * - Bus
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Over slices
   * - Ingress
     - 10.3
     - 78.2
     - 73.9
     - 39.6
     - 2.2
     - 19.3
     - 223.5
     - 5.4
   * - Output
     - 38.2
     - 89.0
     - 36.6
     - 48.4
     - 2.7
     - 19.3
     - 234.2
     - 0.5
   * - Send
     - 0.1
     - 1.0
     - 0.0
     - 0.1
     - 0
     - 0
     - 1.2
     - 0
   * - Head-ready
     - 0.1
     - 0.8
     - 0.2
     - 0.1
     - 0
     - 0
     - 1.1
     - 0
   * - Notices
     - 2.5
     - 19.8
     - 4.5
     - 23.4
     - 2.0
     - 13.5
     - 65.7
     - 2.2
   * - Notice done
     - 0.5
     - 4.3
     - 0.6
     - 1.8
     - 0.0
     - 0.0
     - 7.3
     - 0.0
   * - Invalidates
     - 3.5
     - 26.1
     - 6.1
     - 25.9
     - 2.3
     - 11.8
     - 75.8
     - 4.4
   * - Accepts
     - 1.4
     - 5.7
     - 3.2
     - 4.6
     - 2.0
     - 3.2
     - 20.0
     - 2.5
   * - Acknowledgments
     - 0.6
     - 3.9
     - 1.5
     - 4.8
     - 1.1
     - 4.3
     - 16.2
     - 2.1
   * - Post credits
     - 0.1
     - 1.0
     - 0.2
     - 0.5
     - 0
     - 0
     - 1.8
     - 0
   * - Write responses
     - 0.1
     - 0.6
     - 0.1
     - 0.6
     - 0.1
     - 0.4
     - 2.0
     - 0
   * - Scan
     - 1.8
     - 6.9
     - 2.0
     - 4.1
     - 0.3
     - 1.1
     - 16.1
     - 0.4

The design plan (section Routing layers) puts the ingress and output buses on M5
and M7 in the spine. On the routed top only 26% of the ingress bus and 29% of the
output bus are on those two layers, and M3 and M4 hold 68% and 54% of them.
Nothing asks the router for M5 and M7, so the layer figures are what it chose
between repeaters 65 to 100 um apart. The notices, invalidates, accepts and
acknowledgments leave the north band over the slice columns on M6 and M7 for part
of their length (2.1 to 4.4 mm a bus over the slices) and run in the spine on M3
and M5 for the rest, and the notice-done wires stay in the spine. Over the slices
only M6 and M7 are used, apart from the last 0.03 um of the M4 access to each
slice pin.

Repeaters
---------

A stage is one net between repeaters, and its length is the distance from its
driver to its farthest load.

.. list-table:: Repeaters, top-route-5
   :header-rows: 1
   :widths: 20 12 44 12 12

   * - Bus
     - Repeaters
     - Cell types
     - Stage, median (um)
     - Stage, longest (um)
   * - Ingress
     - 1,882
     - BUFx16f 1,545, INVx4 207, INVx6 94, INVx8 25, others 11
     - 98.6
     - 135.1
   * - Output
     - 914
     - BUFx12f 529, BUFx16f 339, BUFx6f 46
     - 78.5
     - 151.2
   * - Send
     - 16
     - BUFx12f 8, INVx2 6, INVx1 2
     - 66.5
     - 95.8
   * - Head-ready
     - 6
     - BUFx16f 3, BUFx6f 2, BUFx12f 1
     - 82.9
     - 122.5
   * - Notices
     - 742
     - BUFx16f 289, INVx3 139, BUFx12f 115, INVx2 73, INVx1 72, BUFx6f 49, others 5
     - 73.9
     - 150.1
   * - Notice done
     - 88
     - BUFx16f 56, INVx1 24, BUFx12f 8
     - 78.3
     - 87.7
   * - Invalidates
     - 568
     - BUFx16f 373, BUFx12f 177, BUFx6f 18
     - 84.9
     - 150.0
   * - Accepts
     - 224
     - BUFx16f 106, BUFx12f 42, INVx2 26, INVx3 15, INVx4 15, others 20
     - 76.9
     - 147.3
   * - Acknowledgments
     - 183
     - BUFx16f 80, BUFx12f 30, INVx3 22, INVx2 19, INVx1 12, INVx4 11, others 9
     - 66.4
     - 147.5
   * - Post credits
     - 23
     - BUFx16f 11, INVx1 8, BUFx12f 4
     - 84.1
     - 146.9
   * - Write responses
     - 22
     - BUFx16f 7, BUFx12f 7, INVx1 to INVx4 8
     - 75.1
     - 117.3
   * - Scan
     - 177
     - BUFx16f 105, BUFx2 26, BUFx12f 20, BUFx3 17, others 9
     - 67.2
     - 149.6

The repeaters stand about every 100 um on the ingress bus, as the design plan's
section Miss path estimates, and every 65 to 85 um on the others. No stage is longer than 152 um.
Five hold buffers (HB4xp67) stand on the accepts and on one scan input.

Feedthroughs
------------

No slice carries a feedthrough. On the routed top no net leaves a slice and
enters the same slice again, through repeaters or not, and no bus wire on M1 to
M5 reaches more than 0.03 um into a slice outline, which is the access to the
pin. In the flat netlist each of the 395 inputs of a slice ends at registers of
that slice, and none reaches a top register or port. The top's wires cross the
slices on M6 and M7 only (the last column of the layer table).

Flat worst slack
----------------

The functional buses are timed in the functional mode and the scan bus in shift
mode, since the functional SDC holds the scan pins. Each figure is the worst over
the eight copies, in ps.

.. list-table:: Flat worst slack (ps), top-route-5 with slice-route-8
   :header-rows: 1
   :widths: 18 10 10 10 10 42

   * - Bus
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Worst setup path, slow corner
   * - Ingress
     - -38.8
     - +13.0
     - +282.8
     - +10.3
     - ``u_ingress/bus_data[19]`` to slice 6's beat register
   * - Output
     - -62.0
     - +37.0
     - +357.3
     - -0.5
     - slice 1's ``ob_data[218]`` to the AXI port's W skid register
   * - Send
     - +137.0
     - +133.5
     - +474.5
     - +18.1
     - ``u_merge/snd_valid[7]`` to slice 7's post data RAM
   * - Head-ready
     - +182.5
     - +152.8
     - +506.9
     - +78.9
     - slice 6's ``rdy_head`` to the merge unit's credit
   * - Notices
     - +167.5
     - +23.5
     - +446.4
     - +10.3
     - ``u_core/nt_addr[20]`` to slice 0's notice registers
   * - Notice done
     - -9.2
     - +171.0
     - +380.4
     - +81.5
     - slice 0's ``ntd_core[2]`` to the core port's ready register
   * - Invalidates
     - -14.7
     - -7.9
     - +368.4
     - -16.7
     - slice 0's ``ir_mask[6]`` to a core-port clock gate
   * - Accepts
     - +152.2
     - +87.1
     - +414.2
     - +31.7
     - ``u_core/irt_accept[9]`` to slice 1's ``ir_mask`` register
   * - Acknowledgments
     - +106.1
     - +45.7
     - +413.2
     - +10.0
     - ``u_core/ack_valid[10]`` to slice 1's busy register
   * - Post credits
     - +25.4
     - +166.4
     - +397.8
     - +72.3
     - slice 7's ``pc_credit`` to the ingress port's credit counter
   * - Write responses
     - +235.6
     - +51.2
     - +500.9
     - +11.1
     - ``u_axi/bd_valid[0]`` to slice 0's busy register
   * - Scan, shift mode
     - +5,151.8
     - +3.0
     - +5,465.5
     - +12.3
     - ``scan_in[30]`` to a scan input in slice 6

Four buses miss. The ingress bus into slice 6 reaches the slice pin 625 ps after
its port register switches, with 126.6 ps of slew, and the hold buffer (HB4xp67)
that stands behind ``ig_data[19]`` inside the slice then takes 164.7 ps. The
output bus from slice 1 loses most of its cycle in the AXI port's OR tree, where
one OR4x2 drives 36.4 fF with 305 ps of slew. The notice-done and invalidate
wires from slice 0 run the length of the spine to the core port and miss by 9.2
and 14.7 ps. The hold misses are short paths from slice 6 and 7's ``ir_addr``
and ``ob_data`` registers into registers of the core and AXI ports, which the
top's tree clocks later than the slice registers that launch them (801.3 against
695.6 ps for ``u_core/stage_addr[227]`` at the slow corner).
These are what the top's ECO stage repairs, and it did not run in top-route-5.

Through the slice's views
-------------------------

The top's own timing sees a slice only through its timing view, the Liberty file
that the slice's views stage writes for each corner. For the worst path of each
bus above, the same path was timed again with the top alone and the view in every
copy, one corner a session, with the same SDC and the top's SPEF. The table gives
flat against view slack in ps. Where the view's slack is the larger, the view is
optimistic.

.. list-table:: Flat against view slack (ps), top-route-5 with slice-route-8's views
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Bus
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Ingress
     - -38.8 / +10.5
     - +13.0 / +36.8
     - +282.8 / +327.7
     - +10.3 / +21.3
   * - Output
     - -62.0 / -82.8
     - +37.0 / +78.5
     - +357.3 / +347.9
     - -0.5 / +21.4
   * - Send
     - +137.0 / +169.1
     - +133.5 / +146.4
     - +474.5 / +498.2
     - +18.1 / +28.2
   * - Head-ready
     - +182.5 / +186.3
     - +152.8 / +187.0
     - +506.9 / +517.6
     - +78.9 / +96.9
   * - Notices
     - +167.5 / +241.6
     - +23.5 / +46.9
     - +446.4 / +497.3
     - +10.3 / +33.9
   * - Notice done
     - -9.2 / -21.9
     - +171.0 / +213.4
     - +380.4 / +372.0
     - +81.5 / +102.1
   * - Invalidates
     - -14.7 / -30.8
     - -7.9 / +32.1
     - +368.4 / +359.8
     - -16.7 / +3.6
   * - Accepts
     - +152.2 / +192.5
     - +87.1 / +99.5
     - +414.2 / +443.8
     - +31.7 / +40.4
   * - Acknowledgments
     - +106.1 / +161.5
     - +45.7 / +67.4
     - +413.2 / +452.6
     - +10.0 / +21.8
   * - Post credits
     - +25.4 / +10.1
     - +166.4 / +211.2
     - +397.8 / +389.7
     - +72.3 / +93.6
   * - Write responses
     - +235.6 / +279.3
     - +51.2 / +66.7
     - +500.9 / +534.0
     - +11.1 / +19.8
   * - Scan, shift mode
     - +5,151.8 / +5,249.1
     - +3.0 / +34.8
     - +5,465.5 / +5,526.9
     - +12.3 / +35.5

Of the 48 pairs, 41 differ by more than 10 ps. The report of ``bus-figures``
splits each difference
into the clock at the slice's clock pin, the slice (with the net that crosses the
pin) and the rest of the top. The clock part is at most 1.7 ps on every path and
the crossing net's capacitance differs by at most 0.8 fF, so neither the top's
clock tree nor the pin capacitance in the view is a cause. Neither run has
coupling in its parasitics, so crosstalk is not one either. The differences lie
in the slice, and four things in the view account for them.

* Inputs, setup (32 to 74 ps optimistic at the slow corner). A view's setup
  constraint is one number a pin, made with the slice's BUFx4 input driver, while
  on the top the longest buses reach the pins with 70 to 186 ps of slew. The
  first cell inside then is slower than the view assumes. The hold buffer behind
  ``ig_data[19]`` in slice 6 takes 126.6 ps in the slice's own timing, at 21.6 ps
  of input slew, and 164.7 ps flat, at 126.6 ps. The differences grow with the
  slew (74.1 ps for ``nt_addr[20]`` at 178.6 ps, 32.1 ps for ``snd_valid`` at
  70.7 ps).
* Inputs, setup and hold (9 to 24 ps optimistic on hold). The view's constraints
  are also smaller than the slice's own timing of the same path, which here is
  slice-route-8's final database with its functional SDC, loaded as the views
  stage loads it. For ``ig_data[19]`` the view's setup constraint is -110.2 ps
  where the slice's timing gives -95.1 ps, and for ``ig_strb[5]`` its hold
  constraint is 269.7 ps where the slice's timing gives 292.2 ps. A view written
  again from that database holds the same figures, so the view is not stale. On
  ``ig_data[19]`` these 15.1 ps and the 38.1 ps that the slew adds to the hold
  buffer come to 53 ps, against the 47.9 ps seen on the top. On ``ig_strb[5]``,
  whose slew is an ordinary 44 ps, the 22.5 ps are nearly all of the 23.8 ps
  seen.
* Outputs, setup (8 to 21 ps pessimistic). A view's clock-to-output arc already
  carries the slice's 5% late derate, and the top's SDC derates the view cell
  again. For ``ob_data[218]`` the view gives 461.1 ps at its 3.0 fF load, the top
  times it at 484.0 ps, and flat the slice's tree, register and output buffer
  take 462.6 ps. On ``rdy_head`` the view's output slew is smaller (118.2 against
  125.5 ps), which gains 12.9 ps back on the top's side, so the view ends 3.8 ps
  optimistic there.
* Outputs, hold (18 to 45 ps optimistic). A view arc has one table, that of the
  latest path, and the hold check uses it with the top's early derate. For
  ``ob_data[44]`` that is 418.0 ps, where flat the earliest tree to the register
  and its output take 378.1 ps.

``scan_in[3]`` has no buffer in slice-route-8, so its wire inside the slice to
the first flop counts too (128.3 ps of slew at the flop's scan input flat, 28.0 ps
at the view's pin). Their ports' input delay counts from the mean register arrival,
which the flat run takes over the slice registers as well, so the scan paths also
start 21.5 ps apart.

Through the views, the top's timing is pessimistic on setup at the slice outputs
but optimistic on setup at the inputs and on hold at both, and there it hides
real misses. The ingress bus (-38.8 ps flat at the slow corner) reads +10.5 ps
through the views, the invalidate hold (-7.9 ps) reads +32.1 ps, and the output
bus's hold at the fast corner (-0.5 ps) reads +21.4 ps. Flat timing is therefore
what signs off the slice boundary.

Figures
-------

.. code-block:: sh

   make bus-figures BUS_STAGE=6_final BUS_RUN="top-route-5 with slice-route-8"
   make bus-figures-test

``bus-figures`` reads the stage's files as they are and builds none of them, so
the flat timing of the stage (``make flat-timing-all``) must have run first. It
runs ``scripts/bus_figures.tcl`` on the top's routed database, then
``scripts/bus_paths.tcl`` flat and through the slice's timing views in each mode
at the slow and fast corner, one session at a time on one thread (a flat session
takes about 3 minutes and several GB), and last ``scripts/bus_report.tcl``,
which checks the bus paths against the flat timing summaries and writes
``figures.txt``. Each session also writes ``paths_full.txt``, its paths in full
with the clock trees expanded, from which the causes above are read. A missing database, report or record, a line of a report that
it can't read, a bus without pins or without a constrained path, a bus wire
without routing, a wire on M1 to M5 more than 0.5 um inside a slice, and a flat
path whose slack differs from the flat summary by more than 0.15 ps each fail
the run with a line that starts with ``BUS-FAIL``. ``bus-figures-test`` runs the
bad inputs, each of which must fail with its own message: a missing database, a
damaged path record and a damaged flat summary (both kept in ``tests/cases``), a
missing summary, and a summary whose ingress slack no longer matches the paths.
