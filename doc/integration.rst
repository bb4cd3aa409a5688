==================
Integration notes
==================

``iocu_top`` is a hard block of 285.768 um by 557.280 um in ASAP7. Eight copies of
the hardened slice ``iocu_slice`` stand in four rows, two either side of a
north-south spine, and the top's own logic fills the spine, a south band and a
north band. The ingress port, the ring, the clocks, the resets and the scan ports
are on the south edge. The AXI write master and the eight core channels are on the
north edge, facing the core cluster. Power enters on an M8 and M9 mesh that covers
the whole block.

Every figure names the run that made it, and the next release run replaces them.
They come from release-1.0 (commit a07e7d8), the release run that took both levels
from a clean checkout to GDS and through sign-off. The only figure that it did not
measure is the top's IR drop fed from bumps, which names top-ir-1 on the layout of
release-2 (commit f4a17f5). Every SRAM view in the kit is typical-only, so every
timing, power and IR figure below is an estimate.

Outline and pins
================

Top
---

.. list-table:: Top floorplan, release-1.0
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Size or position
   * - Die
     - 285.768 x 557.280 um (159,256 um2). Release-2 was 286.632 um wide.
   * - Core
     - 1.08 um inside the die on every side, so that no rail reaches the edge
   * - South band
     - y 0 to 34.560 um
   * - Slice rows
     - Row r from y = 34.560 + 120.960 r um, 113.940 um tall, with 7.020 um
       channels between rows
   * - North band
     - y 511.380 to 557.280 um (45.900 um)
   * - Spine
     - x 114.858 to 170.910 um (56.052 um)

The specification allows at most 160,000 um2 for the top. Every signal pin is on
the south or north edge, on M5 or M7 at least two tracks apart, and the west and
east edges have none. M5 pins are 0.024 x 0.084 um and M7 pins 0.032 x 0.069 um.

.. list-table:: Top signal pins, x from the west edge, release-1.0
   :header-rows: 1
   :widths: 12 40 22 12 14

   * - Edge
     - Ports
     - x (um)
     - Layers
     - Pins
   * - South
     - ``ring_*``
     - 91.55 to 97.79
     - M5
     - 66
   * - South
     - ``ig_hdr``, ``ig_valid``, ``ig_ready``
     - 136.28 to 140.80
     - M5, M7
     - 66
   * - South
     - ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``
     - 142.72 to 143.00
     - M5
     - 4
   * - South
     - ``ig_data``, ``ig_strb``
     - 144.92 to 164.03
     - M5, M7
     - 288
   * - South
     - ``scan_*``
     - 187.93 to 197.24
     - M5
     - 98
   * - North
     - ``cpu_*`` of cores 0 to 3
     - 78.68 to 97.87
     - M5, M7
     - 328
   * - North
     - ``axi_*``
     - 130.33 to 156.75
     - M5, M7
     - 357
   * - North
     - ``cpu_*`` of cores 4 to 7
     - 187.93 to 207.32
     - M5, M7
     - 328

The floorplan gives each group a region of its edge (``flow/iocu_top/floorplan.tcl``),
and the pin placer packs the group towards the middle of the die inside it. The x
ranges are the placer's choice and can move from run to run, while the edges and
the order of the groups are fixed.

Slices and mirrored pairs
-------------------------

Slice s stands in row s/2 from the south. Even slices are west of the spine in R0
and odd slices east of it in MY, so each row is a mirrored pair whose pin edges
face each other across the spine. MY mirrors only x, so the pin order from south
to north is the same in both copies.

.. list-table:: Slice placement, release-1.0
   :header-rows: 1
   :widths: 16 14 18 20 32

   * - Slices
     - Row y (um)
     - Orientation
     - Origin x (um)
     - Pin edge, die x (um)
   * - 0, 2, 4, 6
     - 34.56 + 120.96 r
     - R0
     - 1.080
     - 114.858 (slice's east edge)
   * - 1, 3, 5, 7
     - 34.56 + 120.96 r
     - MY
     - 170.910
     - 170.910 (slice's west edge after the mirror)

The clock of slice s comes from its own clock gate, ``u_gate<s>``, which is fixed
in the spine 1 um outside the slice's halo and level with its clock pin (x 116.856
um for the west column and 167.886 um for the east one, y 91.53 + 120.96 r um).

Slice
-----

The slice of release-1.0 is 113.778 x 113.940 um (12,964 um2), under the
specification's 13,020 um2. Release-2's slice was 114.210 um wide. All 784 signal
pins are on the east edge on M4, 0.168 x 0.024 um, at least two M4 tracks apart
and spread evenly over each half, with bus bits from the highest index in the
south. The clock pin sits at the middle of the edge.

.. list-table:: Slice pins from the south end, slice coordinates, release-1.0
   :header-rows: 1
   :widths: 18 44 24 14

   * - Group
     - Ports
     - y (um)
     - Pins
   * - Static and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``slice_id``,
       ``rst_core_n``, ``cfg_broadcast``, ``err_*``, ``sweep_done``,
       ``pc_credit``
     - 1.008 to 5.544
     - 30
   * - Ingress
     - ``ig_valid``, ``ig_last``, ``ig_attr``, ``ig_addr``, ``ig_strb``,
       ``ig_data``
     - 5.664 to 56.664
     - 328
   * - Middle
     - ``busy``, ``clk_core``
     - 56.880 to 57.000
     - 2
   * - Output
     - ``ob_data``, ``ob_strb``, ``ob_info``, ``ob_slice``, ``ob_valid``,
       ``ob_last``, ``snd_valid``, ``rdy_head``
     - 57.168 to 99.960
     - 326
   * - Core links
     - ``bd_valid``, ``ack_valid``, ``irt_accept``, ``ir_*``, ``ntd_*``,
       ``nt_*``
     - 100.080 to 112.872
     - 98

A slice pin of slice s is at die y = 34.56 + 120.96 (s/2) plus its slice y, so the
clock pins of row r span y 91.536 to 91.560 um plus 120.96 r.

Slice abstract
==============

The hand-off LEF of the slice is written from its final database with bloated
obstructions (``write_abstract_lef -bloat_occupied_layers``). It is a ``CLASS
BLOCK`` macro with no ``SYMMETRY`` statement. OpenROAD places the odd slices in MY
all the same, but a tool that honours the statement needs ``SYMMETRY X Y`` added
before it places a mirrored copy.

.. list-table:: Slice abstract and layers, release-1.0
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Contents
   * - Signal pins
     - 784 on M4 at the east edge, as above
   * - Supply pins
     - 21 VDD and 21 VSS straps on M5, 0.12 um wide and the full height of the
       slice, a pair every 5.4 um. VSS centres at x = 1.770 + 5.4 i um and VDD
       centres at x = 1.962 + 5.4 i um, i = 0 to 20.
   * - Obstructions
     - M1 to M5 over the whole slice from x = 0.27 um, and the Vt implant layers
   * - Slice routing
     - Signals on M2 to M5, the clock tree on M4 and M5, M1 and M2 rails, M5
       straps. The SRAMs' M4 supply rails are joined to the M5 straps.
   * - Over the slice
     - The top routes signals on M6 and M7 only, and its M8 and M9 mesh passes
       over with stacked vias down to the M5 straps. No slice carries a
       feedthrough.

The top adds routing blockages on M1 to M5 over every slice copy. They stop
1.168 um short of the pin edge (the pin depth and 1 um), so the top's router can
still reach the M4 pins from the spine.

The top itself uses every metal layer of the kit, signals up to M7 and the mesh on
M8 and M9, so the chip can route nothing across the block.

Power
=====

The top's supply pins are the M9 straps of its mesh, 45 for VDD and 45 for VSS,
each 2.0 um wide and the full height of the die. The M8 straps also end in pin
shapes 0.04 um deep at the west and east edges. Sign-off feeds the top over its M9
pins only.

.. list-table:: Top grid, die coordinates, floorplan of commit fd4807e
   :header-rows: 1
   :widths: 16 18 18 48

   * - Layer
     - Direction
     - Width (um)
     - Centres (um), k = 0, 1, ...
   * - M9
     - Vertical
     - 2.0
     - VSS at x = 3.984 + 6.25 k, VDD at x = 7.109 + 6.25 k
   * - M8
     - Horizontal
     - 2.0
     - VSS at y = 3.24 + 8.64 k, VDD at y = 7.56 + 8.64 k
   * - M5
     - Vertical
     - 0.12
     - The top's own straps, a pair every 5.4 um, which feed its rows
   * - M1, M2
     - Horizontal
     - 0.018
     - Rails of the top's rows

The 8.64 um pitch of the M8 straps divides the 120.96 um row pitch, so they cross
every slice at the same heights. The M9 straps run at 6.25 um, an eighth of the
50 um bump pitch, so that every 16 um bump pad covers three straps of its net. A stacked via from M5 to M8 stands at every
crossing of an M8 strap with a slice strap of the same net, with at most 8 rows of
cuts at 0.078 um, so that the M6 and M7 pads stay within the deck's 0.64 um. M8
and M9 meet at every crossing of the same net with cuts at 0.114 um.

.. list-table:: Supply vias on each slice, slice coordinates, release-1.0
   :header-rows: 1
   :widths: 14 32 32 22

   * - Net
     - x (um), i = 0 to 20
     - y (um), j = 0 to 12
     - Vias
   * - VDD
     - 1.962 + 5.4 i
     - 7.560 + 8.64 j
     - 273
   * - VSS
     - 1.770 + 5.4 i
     - 3.240 + 8.64 j
     - 273

The top's floorplan writes these points into ``slice_supply_vias.txt`` in its build
folder, and ``make slice-ir-sources`` fails unless all eight copies are fed at the
same points and each lies on an M5 strap of its net. The committed
``signoff/iocu_slice_ir_sources.toml`` is generated from that record and is what
the slice's IR run takes as its sources.

On the sustained workload at the typical corner the whole block draws 272.8 mW,
counting each slice at the 31.22 mW of the slice's own run (release-1.0, sign-off
power check). Of the slice's 31.22 mW, 24.47 mW is drawn in the SRAMs.

IR drop
-------

The specification allows 2.5% static drop on each rail, 17.5 mV of the 0.7 V
supply. We give 2.0% to the top, from its pins to the vias on the slices' straps,
and 0.5% to each slice, from those vias to its cells and macro pins. The design
plan derives the split (section Power grid and IR drop).

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 14 18 30 38

   * - Level
     - Share
     - Measured, VDD and VSS
     - Sources and run
   * - Top
     - 2.0% (14.0 mV)
     - 9.89 and 9.79 mV (1.41% and 1.40%), worst on slices 6 and 7
     - Ideal supply over every M9 pin shape of the net (release-1.0)
   * - Slice
     - 0.5% (3.5 mV)
     - 2.06 and 2.07 mV (0.295% and 0.296%)
     - The 273 via points of each net above (release-1.0)

The slice's run takes each fakeram7_256x34 at 1.5 mW and each other SRAM at
2.5 mW, 11 mW a slice, on top of their Liberty power. The two shares add up only
where the chip holds every M9 strap at the supply along its length, as the top's
sign-off run of release-1.0 assumed. Fed from bumps instead, each M9 strap adds
its own drop between the bumps, and the chip's IR run must include it. With bumps
on the 50 um grid of the design plan, release-2's layout read 15.8 mV (2.25%) at
the top, against its 2.0% share (top-ir-1). That feed has not been run on
release-1.0's layout. The top's sign-off configuration now takes its sources
from the bump grid (``signoff/iocu_top_ir_sources.toml``, written by ``make
top-ir-sources``), so its next run judges the bump feed.

Clocks
======

.. list-table:: Clock pins of the top
   :header-rows: 1
   :widths: 16 16 16 52

   * - Pin
     - func
     - shift
     - Clocks
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - Every slice behind its clock gate, and every top unit except the ring node
   * - ``clk_ring``
     - 5.0 ns
     - 10 ns
     - The ring node and its side of the two handshakes, asynchronous to
       ``clk_core``

Both clock pins are taken as driven by ``BUFx4_ASAP7_75t_R``. The trees are built
to 60 ps of slew at the slow corner, and the SDC sets that limit on every clock
path (``set_max_transition 60 -clock_path``). Uncertainty is 30 ps for setup and
8 ps for hold.

The table gives the project's own clock figures (``scripts/clock_figures.tcl``)
on the final databases of release-1.0, timed flat with every slice copy linked to
the slice's netlist and SPEF. Insertion delay is read at the register and SRAM clock
pins from the top's clock pin, and the spread is the latest less the earliest.
The shift mode gives the same figures as the functional mode at every corner.

.. list-table:: Insertion delay and skew, flat, release-1.0 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk_core``, all 50,992 register and SRAM pins
     - 637.3 to 846.5
     - 486.5 to 645.7
     - 399.8 to 548.2
   * - ``clk_core``, spread of all
     - 209.2
     - 159.3
     - 148.4
   * - ``clk_core``, slice registers (43,800)
     - 637.3 to 846.5
     - 486.5 to 645.4
     - 399.8 to 531.1
   * - ``clk_core``, the top's own registers (7,192)
     - 646.5 to 823.9
     - 492.8 to 645.7
     - 404.9 to 548.2
   * - ``clk_ring``, 81 registers
     - 110.9 to 163.8
     - 84.3 to 122.8
     - 69.9 to 102.0
   * - Worst setup skew of a timed path
     - 440.6
     - 333.6
     - 271.9
   * - Worst hold skew of a timed path
     - -263.4
     - -196.2
     - -157.0
   * - Worst clock slew
     - 73.1
     - 71.0
     - 71.2
   * - Pins over 60 ps, of 91,593
     - 1
     - 1
     - 1

The skews include uncertainty and common path pessimism removal, and the hold skew
keeps the sign that the report gives it. The one pin over the limit is the
repeater ``clkbuf_repeat_2427208/A`` in the top's own tree, at every corner and in
both modes, and it stands in ``signoff/pending``. The flow's final report of the
top shows the same pin as the only one over 60 ps.

Inside a slice the tree starts at the slice's clock pin. The top aims its
registers at the clock pin plus the slice's mean register arrival, because the
slice's port budgets count from that mean.

.. list-table:: Slice clock, release-1.0 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typical
     - fast
   * - Clock tree path of the timing view, min and max, rising edge
     - 243.7 to 341.1
     - 185.8 to 259.2
     - 151.6 to 213.0
   * - Mean register arrival (SRAMs left out)
     - 305.2
     - 229.9
     - 187.0
   * - ``clk_core`` pin capacitance (fF)
     - 2.74
     - 2.92
     - 3.19
   * - Worst clock slew inside the slice, final stage
     - 58.1
     - 52.2
     - 49.4

Port budgets
============

A port budget is the part of the period used outside the block, counted from the
mean clock arrival at the block's own registers. Every input of either level is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Minimum delays are
0 at the top. The top's budgets are the specification's.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports
     - Clock
     - func (ps)
     - shift (ps)
   * - ``ig_*``
     - ``clk_core``
     - 400
     - 4,000
   * - ``axi_*``
     - ``clk_core``
     - 500
     - 4,000
   * - ``cpu_*``
     - ``clk_core``
     - 550
     - 4,000
   * - ``ring_*``
     - ``clk_ring``
     - 2,500
     - 4,000
   * - ``scan_en``, ``scan_mode``, ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``clk_core``
     - 400
     - 4,000
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``clk_ring``
     - 400
     - 4,000
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - 1,000 bound
     - 1,000 bound

Each reset pin feeds only the first stage of its own synchronizer, so it is held
to a maximum delay of 1,000 ps that ignores clock latency, and it has no hold
check. The crossings between ``clk_core`` and ``clk_ring`` have the same bound in
both modes. In shift mode the tester may run the two clocks at any phase, since no
chain crosses between them.

The slice's budgets divide each cycle between the top and the slice. They matter
to the chip only where it times the top through the slice's views, and the
hand-off carries them in the slice's SDC. The reasons are in the design plan,
section Port budgets.

.. list-table:: Slice ports, func (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Input
     - Output
   * - ``ig_*``
     - 600
     -
   * - ``snd_valid``
     - 450
     -
   * - ``nt_*``, ``irt_accept``, ``ack_valid``, ``bd_valid``, ``cfg_broadcast``,
       ``rst_core_n``, ``slice_id``, scan inputs
     - 500
     -
   * - ``ob_*``, ``ir_*``
     -
     - 550
   * - ``rdy_head``, ``pc_credit``, ``ntd_*``, ``sweep_done``, ``err_*``,
       ``scan_out``
     -
     - 500
   * - ``busy``
     -
     - 600

Every slice input changes no earlier than 40 ps after the slice's mean register
arrival, at every corner and in both modes, and the slice puts no hold cells
behind its pins (Constraints, section Slice input hold budgets). In shift mode
every slice port has 4,000 ps of the 10,000 ps period. On the final levels of
release-1.0 every slice input meets hold flat in the functional mode, +22.4 ps at
the slow corner and +0.5 ps at the fast one.

Resets
======

Each domain has its own reset, active low and asynchronous at the pin, which
passes a two-flop synchronizer in its own domain. A reset must be held low for
its minimum length with its clock running. Either reset may be applied alone at
any time, and with both together the block starts as at power-up. The interface
document derives the lengths and gives the full behaviour (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum
     - Sequence
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Counting from the first edge that samples the pin low, the core-side ports
       close at edge 4 and every unit and slice takes its reset value at edge 5.
       Counting again from the first edge that samples it high, the slices sweep
       their filters and the ports open at edge 263.
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - ``ring_out_valid`` is 0 from edge 3 of the reset. After it, the node
       drops the words sampled at edges 1 and 2 without passing them on, and
       takes every word from edge 3. The core domain takes CONFIG = 0 within
       100 ns.

``rst_core_n`` is also the reset of the AXI interconnect, the core cluster and the
PCIe bridge, in the way that one ARESETn resets both sides of an AXI link, so a
core reset never leaves a peer in mid-transfer. The chip must wire it so. While
the core-side ports are closed, ``ig_ready``, ``cpu_nt_ready``, ``cpu_ack_ready``,
``axi_bready``, ``axi_awvalid``, ``axi_wvalid`` and ``cpu_inv_valid`` are 0.

Scan
====

The block has 48 full-scan chains, each with its own ``scan_in`` and
``scan_out`` pin, and no chain crosses a clock domain or a level, so there is no
lockup latch. Slice s chain j is bit 5s + j. The top's pins pass straight to the
slice's ports, and each slice chain's output is ANDed with ``scan_mode`` in the
top, so it reads 0 outside test mode.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 40

   * - Bits
     - Clock
     - Flops a chain
     - Run
   * - [39:0], five a slice
     - ``clk_core``
     - 1,093 to 1,094
     - release-1.0
   * - [46:40], the top
     - ``clk_core``
     - 1,026 to 1,028
     - release-1.0
   * - [47], the ring node
     - ``clk_ring``
     - 81
     - release-1.0

In shift mode ``scan_en`` and ``scan_mode`` are both 1, both clocks run at 10 ns
and every clock gate is open through its test enable. In functional mode both pins
must be held at 0. The kit's scan flops (SDFH) have only an inverted output, so
every flop on a chain inverts the bit that it passes on, and the test patterns
must allow for one inversion a flop. The RTL ties ``scan_out`` to 0 and the flow
stitches the chains after placement, so only the netlist shifts. ``make
scan-shift-slice`` and ``make scan-shift-top`` passed on release-1.0's final
netlists, with 5 and 48 chains.

Hand-off views
==============

``make handoff`` fills ``$(BUILD)/handoff`` (``build/handoff`` by default) from the
final databases of both levels, with one folder for each level.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - Top GDS
     - ``iocu_top`` with the eight slices merged
   * - Slice GDS
     - ``iocu_slice`` alone
   * - Slice LEF
     - The abstract described above
   * - Slice Liberty
     - Slow, typical and fast, each written in a session with one corner loaded
       and without a driving cell on ``clk_core``. With several corners loaded
       every view gets the slow clock-to-output, and a driver on the clock pin
       would add its delay to every arc.
   * - Netlists
     - The final netlist of each level, with its scan chains stitched
   * - SPEF
     - Each level at each corner, the files that the sign-off run timed each
       corner with. The kit has one set of extraction rules, so the three files
       of a level are the same extraction and carry no RC spread of their own.
   * - SDC
     - Each level in each mode (func and shift), the slice's with its port
       budgets

The committed constraint files take their port reference from ``at_mean_arrival``
in the sign-off tool's ``sdc.tcl``, which a chip flow does not have. The hand-off
copies are plain SDC, written by ``scripts/handoff_sdc.tcl``. It reads each
committed file in OpenROAD on the sign-off database with the three SPEF files
loaded and the settings that sign-off uses (clocks propagated, ``scan_en`` and
``scan_mode`` held by the mode, a BUFx4 driving cell on every input), and writes
the result with one command a port. Each ``at_mean_arrival`` budget becomes
``-reference_pin`` on the clock pin of the register that lies nearest the mean
register arrival at every corner at once. The file header and the folder's
README give that pin's arrival against the mean at each corner. Times are in ps
and capacitances in fF, and each file starts with ``set_units`` so that a tool
warns if its libraries use other units.

On release-1.0's layout the func and shift files of a level chose the same pins:

.. list-table:: Reference pins of the hand-off SDC, release-1.0 (ps)
   :header-rows: 1
   :widths: 12 12 32 16 16 12

   * - Level
     - Clock
     - Reference pin
     - Arrival, slow, typical, fast
     - Mean, slow, typical, fast
     - Largest offset
   * - Slice
     - ``clk_core``
     - ``u_filter.op_addr[10]_reg/CLK``
     - 316.7, 236.9, 191.3
     - 315.9, 236.7, 191.8
     - 0.8
   * - Top
     - ``clk_core``
     - ``u_core/cpu_inv_data[102]_reg/CLK``
     - 728.5, 559.3, 465.1
     - 729.0, 559.5, 464.1
     - 1.0
   * - Top
     - ``clk_ring``
     - ``u_ring/info[3]_reg/CLK``
     - 145.1, 107.8, 87.4
     - 141.0, 105.6, 86.5
     - 4.2

The slice's mean here is read as sign-off reads it, with the BUFx4 driver on
``clk_core``. It is not the figure in the arrival files of the slice's views (305.2
ps at the slow corner), which are written without that driver.

The folder's README lists every file with its source and checksum, and
``check.txt`` holds the result of ``scripts/handoff_check.tcl``, which reads each
level in each mode at each corner in plain OpenSTA from the folder and the kit's
Liberty alone, and fails on any SDC error, unresolved command, missing object,
unannotated net or missing file. On release-1.0 all 12 sessions passed, six a
level, with 5,469 scan flops in the slice and 7,273 in the top. The folder has no
timing model of the top itself, because the top's SDC keeps a driving cell on its
clock ports.

What was checked
================

The sign-off command judges each level on its own, and the top through the
slice's views. Our own checks add flat timing of both levels and the figures that
the command does not measure (Flat timing, clocks, power and IR sources).

Both levels of release-1.0 were signed off with ``--record``, and both gave SIGNOFF
OPEN with 26 checks passed. The slice passed lock, placement, size, grid,
structure, design, lvs, routing, crossings, equiv, rtl, macros, bench, coverage,
power, parasitics, corners, ir, exceptions, constrained, clocks, sdc, gatesim, drc,
mutants and goals. The top passed lock, size, design, structure, bench, equiv,
coverage, crossings, gatesim, rtl, mutants, lvs, drc, grid, parasitics, corners,
macros, power, placement, constrained, clocks, exceptions, sdc, ir, routing and
goals. The slice's second run with ``--release`` gave SIGNOFF FAIL on the same two
checks, since an open item fails there. The top has not been run with
``--release``.

.. list-table:: Checks that did not pass, release-1.0
   :header-rows: 1
   :widths: 12 14 74

   * - Level
     - Check
     - Result
   * - Slice
     - slack
     - Open. Setup -10.0 ps on 11 of 11,521 endpoints at the slow corner
       (``_37957_`` to ``ir_addr[20]_reg``). Hold -15.9 ps at the slow corner,
       -10.1 ps at the typical and -6.6 ps at the fast one, on the scan input
       ``beat_info[14]_reg`` to ``u_ingress.line_file[1][8]_reg/SI`` (1 endpoint,
       2 at the fast corner). Both came with the ECO's new route of every net.
   * - Slice
     - electrical
     - Open. 20 pins over the 320 ps slew limit at the slow corner (377 ps at
       ``_35078_/A1``) and 18 at the typical and fast corners. The worst are the
       23 loads of one BUFx16f repair buffer, which the ECO's new route spread
       over 28 um.
   * - Top
     - slack
     - Open. Setup -34.6 ps on 37 of 17,722 endpoints at the slow corner
       (``u_slice1/ob_data[206]`` to ``u_axi/u_w_out.entry1[206]_reg``, the
       output bus into the AXI W skid register) and output setup -3.8 ps at
       ``axi_wstrb[1]`` on 3 of 687. Hold -9.9 ps on 51 of 17,742 endpoints at
       the fast corner (``cpu_ack_valid[4]`` to
       ``u_core/gen_invalidate[4].u_ack_order.pop_reg``) and -1.8 ps on 1 at the
       typical one.
   * - Top
     - electrical
     - Open. 133 pins over the 320 ps slew limit at the slow corner, 14 at the
       typical and 7 at the fast one. The worst (448.9 ps) are the test-enable
       (SE) pins of the core port's FIFO clock gates. 17 ports, ``scan_out``
       bits among them, meet logic with no buffer between.
   * - Top
     - levels
     - Open, because the slice's own run of release-1.0 was OPEN.

The command found nothing to judge in frozen, antenna (the kit has no antenna
rules), rebuilt and faults, nor in levels at the slice. The record check wrote
each level's figures to ``runs/signoff.csv`` without comparing them.

.. list-table:: Own checks, release-1.0
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Scan shift, slice and top
     - Pass, 5 and 48 chains
   * - Four-state runs, slice and top
     - Fail at the slice, where ``ir_kind``, ``ir_addr``, ``err_set`` and
       ``err_way`` are unknown after reset. These data outputs take no reset and
       load only with an operation. The top passes on its 11 judged outputs.
   * - Design figures
     - Pass, SLVT 3.5% slice, 4.9% top, 3.7% of the design
   * - Clock figures
     - Fail, one pin over 60 ps (73.1 ps at the slow corner, at
       ``clkbuf_repeat_2427208/A``)
   * - Idle power ratio
     - Pass, 9.0% against 15% (release-2 read 16.2%)
   * - Slice IR sources, scan input cone
     - Pass
   * - Miss path on the assembled final netlists
     - Pass, 8 cycles to every slice
   * - Flat timing
     - Fail in func mode, -68.0 ps setup on 132 endpoints at the slow corner
       (``u_ingress/bus_data[16]_reg`` to ``u_slice6/beat_data[16]_reg``, the
       ingress bus), -15.9 ps hold inside a slice at the slow corner and
       -14.7 ps hold on 100 endpoints at the fast one
       (``u_slice1/ir_mask[2]_reg`` to ``u_core/clock_gate_48/ENA``). Shift mode
       not run.

Every miss that is still open stands in ``signoff/pending`` with its figure, one
row each. They are flat timing, the clock figures, the slice's four-state run, the
slack and electrical checks of both levels, the top's levels check, and the top's
IR drop fed from the bump grid (top-ir-1).

Neither the command nor our own checks cover these:

* Device-level LVS. The kit has no LVS deck, so the GDS's metal and vias are traced
  to the cells' pins, and at the top each slice is traced to its pins and not
  inside.
* Antenna, since the kit has no rules.
* DRC outside the sampled windows (36 of 144 on the slice and 325 of 1,624 on
  the top, release-1.0). Markers in rules that the kit's stock blocks
  break too are not judged.
* The SRAMs' layout. They are black boxes with their LEF pins at DRC and LVS,
  and their timing and power come from typical-only views.
* Crosstalk. The sign-off command has no noise check, and our flat runs read the
  SPEF without coupling.
* Separate RC corners. One set of extraction rules serves the slow and the fast
  corner.
* Dynamic IR drop and current density. The IR runs are static.
* Glitch power, since the activity comes from a simulation without cell delays.
* Equivalence and the RTL comparison in scan mode. Both compare with
  ``scan_en`` and ``scan_mode`` at 0.
