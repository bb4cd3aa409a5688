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

Every figure here is from release-1.0 (commit a07e7d8), whose routed top went
through its ECO stage, with that run's slice in every copy. The layout figures
are counted on the top's routed database, and the slack is that of the flat
design, with each copy linked to the slice netlist and both levels' extracted
parasitics. All of them come from ``make bus-figures`` (see Figures below), which
writes them to ``bus/6_final/figures.txt`` in the build folder.

Stations
--------

No bus has a station between its launching and its capturing register, as the
design plan's section Miss path requires, so every bus is a single-cycle path.
On the routed top, every slice pin reaches the top cells in the last column
through buffers and inverters only, and the worst flat path of every bus runs
from a register of one unit to a register of the other in one cycle.

.. list-table:: Stations, release-1.0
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

.. list-table:: Routed length by layer (mm), release-1.0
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
     - 75.9
     - 74.1
     - 43.3
     - 2.1
     - 17.8
     - 223.5
     - 5.6
   * - Output
     - 38.9
     - 98.6
     - 36.8
     - 40.9
     - 2.5
     - 17.2
     - 234.9
     - 0.5
   * - Send
     - 0.1
     - 0.9
     - 0.0
     - 0.2
     - 0
     - 0
     - 1.2
     - 0
   * - Head-ready
     - 0.1
     - 0.7
     - 0.2
     - 0.1
     - 0
     - 0
     - 1.1
     - 0
   * - Notices
     - 2.7
     - 21.5
     - 4.8
     - 22.4
     - 2.3
     - 12.9
     - 66.5
     - 1.0
   * - Notice done
     - 0.5
     - 4.3
     - 0.6
     - 1.8
     - 0.0
     - 0
     - 7.3
     - 0
   * - Invalidates
     - 3.9
     - 26.4
     - 6.8
     - 27.8
     - 2.2
     - 9.7
     - 76.8
     - 3.5
   * - Accepts
     - 1.4
     - 4.9
     - 2.9
     - 4.1
     - 2.0
     - 4.5
     - 19.8
     - 2.5
   * - Acknowledgments
     - 0.6
     - 3.2
     - 1.3
     - 4.8
     - 1.3
     - 5.1
     - 16.2
     - 2.1
   * - Post credits
     - 0.1
     - 1.2
     - 0.2
     - 0.3
     - 0.0
     - 0.0
     - 1.8
     - 0
   * - Write responses
     - 0.1
     - 0.7
     - 0.1
     - 0.7
     - 0.1
     - 0.2
     - 1.9
     - 0.1
   * - Scan
     - 1.5
     - 5.8
     - 2.0
     - 4.8
     - 0.3
     - 1.2
     - 15.7
     - 0.4

The design plan (section Routing layers) puts the ingress and output buses on M5
and M7 in the spine. On the routed top only 27% of the ingress bus and 25% of the
output bus are on those two layers, and M3 and M4 hold 67% and 58% of them.
Nothing asks the router for M5 and M7, so the layer figures are what it chose
between repeaters 65 to 100 um apart. The notices, invalidates, accepts and
acknowledgments leave the north band over the slice columns on M6 and M7 for part
of their length (1.0 to 3.5 mm a bus over the slices) and run in the spine on M3
and M5 for the rest, and the notice-done wires stay in the spine. Over the slices
only M6 and M7 are used, apart from the last 0.03 um of the M4 access to each
slice pin.

Repeaters
---------

A stage is one net between repeaters, and its length is the distance from its
driver to its farthest load.

.. list-table:: Repeaters, release-1.0
   :header-rows: 1
   :widths: 20 12 44 12 12

   * - Bus
     - Repeaters
     - Cell types
     - Stage, median (um)
     - Stage, longest (um)
   * - Ingress
     - 1,887
     - BUFx16f 1,550, INVx4 211, INVx6 89, INVx8 26, others 11
     - 98.4
     - 130.1
   * - Output
     - 1,128
     - BUFx12f 513, BUFx16f 342, BUFx2 216, BUFx6f 57
     - 73.9
     - 151.3
   * - Send
     - 16
     - BUFx12f 8, INVx2 6, INVx1 2
     - 64.9
     - 94.3
   * - Head-ready
     - 8
     - BUFx6f 3, BUFx16f 3, BUFx12f 2
     - 76.0
     - 95.5
   * - Notices
     - 792
     - BUFx16f 290, INVx3 136, BUFx12f 128, INVx2 76, INVx1 72, BUFx6f 60, others 30
     - 72.2
     - 151.0
   * - Notice done
     - 88
     - BUFx16f 55, INVx1 24, BUFx12f 9
     - 78.2
     - 87.3
   * - Invalidates
     - 597
     - BUFx16f 378, BUFx12f 172, BUFx2 28, HB4xp67 11, BUFx6f 8
     - 84.6
     - 148.3
   * - Accepts
     - 221
     - BUFx16f 109, BUFx12f 36, INVx2 26, INVx3 16, INVx4 15, others 19
     - 74.5
     - 145.1
   * - Acknowledgments
     - 189
     - BUFx16f 81, BUFx12f 34, INVx3 21, INVx2 18, INVx1 14, INVx4 11, others 10
     - 65.4
     - 142.7
   * - Post credits
     - 23
     - BUFx16f 11, INVx1 8, BUFx12f 4
     - 84.3
     - 146.4
   * - Write responses
     - 22
     - BUFx16f 8, BUFx12f 6, INVx1 to INVx4 8
     - 75.7
     - 117.0
   * - Scan
     - 161
     - BUFx16f 100, BUFx2 37, BUFx3 11, BUFx12f 9, others 4
     - 79.1
     - 147.0

The repeaters stand about every 100 um on the ingress bus, as the design plan's
section Miss path estimates, and every 65 to 85 um on the others. No stage is
longer than 152 um. Fourteen hold buffers (HB4xp67) stand on the top's side of
the invalidates, the accepts and one scan input.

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

.. list-table:: Flat worst slack (ps), release-1.0
   :header-rows: 1
   :widths: 18 10 10 10 10 42

   * - Bus
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Worst setup path, slow corner
   * - Ingress
     - -68.0
     - +22.4
     - +270.7
     - +0.5
     - ``u_ingress/bus_data[16]`` to slice 6's beat register
   * - Output
     - -18.8
     - +22.4
     - +379.5
     - -4.8
     - slice 1's ``ob_data[206]`` to the AXI port's W skid register
   * - Send
     - +136.3
     - +160.0
     - +467.0
     - +37.0
     - ``u_merge/snd_valid[7]`` to slice 7's post data RAM
   * - Head-ready
     - +160.2
     - +170.6
     - +491.2
     - +85.4
     - slice 7's ``rdy_head`` to the merge unit's credit
   * - Notices
     - +170.2
     - +47.9
     - +451.8
     - +23.7
     - ``u_core/nt_addr[53]`` to slice 1's notice registers
   * - Notice done
     - +7.4
     - +152.4
     - +395.6
     - +63.4
     - slice 0's ``ntd_core[1]`` to the core port's ready register
   * - Invalidates
     - +11.4
     - -11.2
     - +375.4
     - -14.7
     - slice 1's ``ir_mask[2]`` to a core-port clock gate
   * - Accepts
     - +153.8
     - +92.5
     - +449.3
     - +37.2
     - ``u_core/irt_accept[13]`` to slice 1's ``ir_mask`` register
   * - Acknowledgments
     - +91.0
     - +73.7
     - +401.9
     - +29.2
     - ``u_core/ack_valid[2]`` to slice 0's busy register
   * - Post credits
     - +15.1
     - +192.3
     - +373.3
     - +92.6
     - slice 7's ``pc_credit`` to the ingress port's credit counter
   * - Write responses
     - +203.4
     - +81.8
     - +471.5
     - +31.1
     - ``u_axi/bd_valid[1]`` to slice 1's busy register
   * - Scan, shift mode
     - +5,215.7
     - +0.1
     - +5,473.8
     - -4.0
     - ``scan_in[36]`` to a scan input in slice 7

Three buses miss. The ingress bus into slice 6 reaches the slice pin 641 ps
after its port register switches, with 154.4 ps of slew, and the hold buffer
(HB4xp67) that stands behind ``ig_data[16]`` inside the slice then takes
174.5 ps. The output bus from slice 1 spends 695 ps between the slice pin and the
W skid register in the AXI port's OR tree, where one OR4x2 alone takes 120.9 ps.
It also misses hold at the fast corner by 4.8 ps, from slice 7's ``ob_data[4]``
into a W store register. The invalidate hold misses are short paths from slice
7's ``ir_addr`` registers into the core port's ``stage_addr`` registers, which the
top's tree clocks later than the slice registers that launch them (788.8 against
679.1 ps for ``u_core/stage_addr[232]`` at the slow corner). The scan bus misses
hold by 4.0 ps at the fast corner, from ``scan_in[9]`` into slice 1. The notice-done
and invalidate setup paths meet by 7.4 and 11.4 ps. All of these misses remain
after the top's ECO stage and its new route.

Through the slice's views
-------------------------

The top's own timing sees a slice only through its timing view, the Liberty file
that the slice's views stage writes for each corner. For the worst path of each
bus above, the same path was timed again with the top alone and the view in every
copy, one corner a session, with the same SDC and the top's SPEF. The table gives
flat against view slack in ps. Where the view's slack is the larger, the view is
optimistic.

.. list-table:: Flat against view slack (ps), release-1.0 with its slice views
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Bus
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Ingress
     - -68.0 / -5.4
     - +22.4 / +45.6
     - +270.7 / +322.7
     - +0.5 / +12.5
   * - Output
     - -18.8 / -34.6
     - +22.4 / +61.8
     - +379.5 / +370.0
     - -4.8 / +16.2
   * - Send
     - +136.3 / +165.6
     - +160.0 / +172.8
     - +467.0 / +492.7
     - +37.0 / +45.8
   * - Head-ready
     - +160.2 / +163.7
     - +170.6 / +205.1
     - +491.2 / +502.5
     - +85.4 / +103.6
   * - Notices
     - +170.2 / +237.4
     - +47.9 / +72.4
     - +451.8 / +505.4
     - +23.7 / +38.1
   * - Notice done
     - +7.4 / -14.9
     - +152.4 / +195.0
     - +395.6 / +389.0
     - +63.4 / +84.2
   * - Invalidates
     - +11.4 / -6.7
     - -11.2 / +29.2
     - +375.4 / +366.5
     - -14.7 / +6.0
   * - Accepts
     - +153.8 / +189.5
     - +92.5 / +106.4
     - +449.3 / +475.4
     - +37.2 / +45.4
   * - Acknowledgments
     - +91.0 / +141.4
     - +73.7 / +89.7
     - +401.9 / +437.7
     - +29.2 / +38.6
   * - Post credits
     - +15.1 / -0.7
     - +192.3 / +237.0
     - +373.3 / +365.1
     - +92.6 / +114.2
   * - Write responses
     - +203.4 / +242.9
     - +81.8 / +103.5
     - +471.5 / +501.2
     - +31.1 / +42.7
   * - Scan, shift mode
     - +5,215.7 / +5,303.3
     - +0.1 / +10.6
     - +5,473.8 / +5,529.9
     - -4.0 / +6.5

Of the 48 pairs, 40 differ by more than 10 ps. The report of ``bus-figures``
splits each difference into the clock at the slice's clock pin, the slice (with
the net that crosses the pin) and the rest of the top. The clock part is at most
1.7 ps on every path and the crossing net's capacitance differs by at most
1.3 fF, so neither the top's clock tree nor the pin capacitance in the view is a
cause. Neither run has coupling in its parasitics, so crosstalk is not one either.
The top part is over 10 ps on four paths only, which are explained below. Every
other difference lies in the slice. The path reports (``paths_full.txt``) show
the following.

* Inputs, setup (14 paths, 26 to 88 ps optimistic). A view's setup constraint is
  one number a pin, while on the top the longest buses reach the pins with up to
  155 ps of slew, so the first cell inside is slower than the view assumes. The
  hold buffers behind ``ig_data[16]``, ``nt_addr[22]`` and ``scan_in[1]`` take
  174.5, 158.8 and 151.8 ps flat at the slow corner, at 143 to 155 ps of slew.
  At the fast corner the same HB4xp67 takes 91.0 ps at 147.7 ps of slew
  (``nt_addr[22]``) and 44.9 ps at 15.2 ps on a hold path (``nt_addr[6]``), or
  about 50 ps with the late derate in place of the early one. That is roughly
  41 of the 53.6 ps seen on the notices. On pins with a plain BUFx2 input buffer
  the slew accounts for only part of the gap. ``bd_valid``'s buffer takes 38.5 ps
  at 138.0 ps of slew and, derated the same way, about 24 ps at 32.8 ps, which
  is 14 of the 29.7 ps seen at the fast corner. The rest, and the 29.3 ps on
  ``snd_valid``, whose slew is an ordinary 51 ps, are not explained by these
  reports.
* Inputs, hold (11 paths, 10 to 25 ps optimistic). A higher slew would make the
  flat path slower and the flat hold slack larger, so it is not the cause here.
  The reports give the view's hold constraint but not the slice's own timing of
  the same path, and these differences are not explained.
* Outputs, setup (4 paths at the slow corner, 16 to 22 ps pessimistic). The top's
  SDC applies its 5% late derate to the view's clock-to-output arc as to any
  cell. For ``ob_data[206]`` the arc reads 477.7 ps, where flat the slice's tree,
  register and output buffer take 462.4 ps with the slice's own derate. Whether
  the view already carries the slice's derate, which would count it twice, can't
  be seen in the path reports, so that cause is not confirmed.
* Outputs, setup, ``rdy_head`` at the fast corner (11.3 ps optimistic). Here the
  gap is on the top's side. The first repeater after the pin sees 99.0 ps of slew
  through the view and 193.2 ps flat, where the pin is driven by the slice's
  BUFx2, and it is 11.1 ps faster through the view. At the slow corner the same
  effect (12.3 ps) cancels against 9.0 ps on the slice's side, and the pair
  differs by 3.5 ps.
* Outputs, hold (10 paths, 18 to 45 ps optimistic). The view's arc is longer than
  the earliest flat path from the slice's clock pin to the pin. For
  ``ob_data[4]`` it reads 395.6 ps against 357.9 ps flat. The reports don't show
  why, so these differences are not explained.

The scan ports' input delay counts from the mean register arrival, and the flat
run takes that over the slice registers as well. The scan paths therefore start
from a slice register's clock in the flat run and from a top register's in the
view run, 24.5 ps apart on setup and 14.5 ps on hold at the slow corner, which is
the top part of those two pairs.

Through the views, the top's timing is pessimistic on setup at most slice outputs
but optimistic on setup at the inputs and on hold at both, and there it hides
real misses. The ingress bus (-68.0 ps flat at the slow corner) reads -5.4 ps
through the views, the invalidate hold (-11.2 ps) reads +29.2 ps, and the output
bus's hold at the fast corner (-4.8 ps) reads +16.2 ps. Flat timing is therefore
what signs off the slice boundary.

Figures
-------

.. code-block:: sh

   make bus-figures BUS_STAGE=6_final BUS_RUN=release-1.0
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
