========
Bus plan
========

Five groups of wires cross the spine between the slices and the top's units. Two
of them are wide: the ingress bus, which the port register in the south band
drives to all eight slices in one cycle, and the output bus, which each slice
drives on command and which the AXI port in the north band ORs together. The rest
are narrow per-slice links to the merge unit at mid-spine, the core port in the
north band and the ingress port's credit counters in the south band.

This first version gives each bus its stations, layers, repeaters and flat worst
slack from the placed levels. The figures are from the top placed with the slice's
clock tree views (top placement of 08:01 on the frozen RTL, the run after
top-place-2), with ideal clocks and estimated parasitics, and from the flat run of
``make flat-timing`` on the same placements. The flat slack of the routed levels
follows the placed figures. The layers are the plan's, and their use on the routed
top has not been counted yet.

Stations
--------

No bus has a station between its launching and its capturing register, as the
miss path in the plan requires. Every slice pin is driven by or goes straight to
a register inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 16 10 28 28 18

   * - Bus
     - Wires
     - Launch
     - Capture
     - Cycles
   * - Ingress ``ig_*``
     - 328, shared
     - Port register, ``u_ingress``, south band
     - Ingress register of each slice
     - 1
   * - Output ``ob_*``
     - 324 a slice
     - Output register of each slice
     - W and AW stores of ``u_axi``, north band, after an eight-way OR
     - 1
   * - Send and head-ready
     - 2 a slice
     - ``u_merge`` send register, slice ``rdy_head`` register
     - Slice post RAM control, ``u_merge`` credit and queue logic
     - 1
   * - Core links ``nt_``, ``ntd_``, ``ir_``, ``irt_``, ``ack_``
     - 97 a slice
     - Registers of ``u_core`` in the north band, and of the slice
     - Slice filter and invalidate logic, ``u_core`` routing
     - 1
   * - Credits and responses ``pc_credit``, ``bd_valid``
     - 2 a slice
     - Slice credit register, ``u_axi`` response register
     - ``u_ingress`` credit counters, slice post buffer
     - 1

Layers and feedthroughs
-----------------------

The slices route on M1 to M5 and the top may use only M6 and M7 over them. The
ingress and output buses run north and south in the spine on M5 and M7, and the
core links leave the north band over the slice columns on M7. No slice carries a
feedthrough: every top wire that crosses a slice does so on M6 or M7 above it.

Repeaters
---------

The counts below are the buffers and inverters found on the top's nets between
each bus's slice pins and the first top register or gate (``scripts/bus_figures.tcl``
with ``BUS_STAGE=3_place``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Bus
     - Slice pins
     - Top nets
     - Repeaters
   * - Ingress
     - 2,624
     - 2,240
     - 1,905
   * - Output
     - 2,592
     - 3,703
     - 1,111
   * - Send and head-ready
     - 16
     - 42
     - 26
   * - Core links
     - 776
     - 2,266
     - 1,490
   * - Credits and responses
     - 16
     - 63
     - 47

Flat worst slack
----------------

Setup at the slow corner and hold at the slow corner, in ps, from the flat run of
the placed levels with every slice copy linked to the slice netlist:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Bus
     - Setup
     - Hold
     - Worst setup path
   * - Ingress ``ig_*``
     - +92.4
     - +101.2
     - ``u_ingress/bus_last_reg`` to slice 7's arrival slot
   * - Output ``ob_*``
     - +189.2
     - +274.5
     - slice 3's ``ob_data[70]`` to the W store
   * - Send ``snd_valid``
     - +196.9
     - +209.0
     - ``u_merge/snd_valid[7]`` to slice 7's post write
   * - Head-ready ``rdy_head``
     - +310.5
     - +153.9
     - slice 7's ``rdy_head`` to the merge unit's credit
   * - Notices ``nt_*``
     - +62.1
     - +210.3
     - ``u_core/nt_valid[0]`` to slice 0's notice wait mask
   * - Notice done ``ntd_*``
     - +127.8
     - +232.8
     -
   * - Invalidates ``ir_*``
     - +291.0
     - +143.9
     -
   * - Accepts ``irt_accept``
     - +217.3
     - +216.1
     -
   * - Acknowledgments ``ack_valid``
     - +93.8
     - +185.4
     -
   * - Post credits ``pc_credit``
     - +97.9
     - +230.6
     -
   * - Write responses ``bd_valid``
     - +288.1
     - +206.6
     -

Every functional bus meets with ideal clocks. The flat run's only failures are the
scan chain ends of slice 7 in functional mode (-20.9 ps), which are not a bus of
this plan.

Routed levels
~~~~~~~~~~~~~

The same flat run on the routed levels (top-route-2 with the slices of
slice-route-4, extracted parasitics and both clock trees) reads as below, in ps.
Setup is at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Bus
     - Setup
     - Hold
     - Worst setup path
   * - Ingress ``ig_*``
     - -264.7
     - +32.8
     - ``u_ingress/bus_data[191]`` to slice 6's beat register
   * - Output ``ob_*``
     - -24.7
     - +70.5
     - slice 5's ``ob_data[247]`` to the W store
   * - Send ``snd_valid``
     - +53.1
     - +68.7
     - ``u_merge/snd_valid[7]`` to slice 7's post write
   * - Head-ready ``rdy_head``
     - +195.5
     - +44.0
     - slice 7's ``rdy_head`` to the merge unit's credit
   * - Notices ``nt_*``
     - -283.1
     - +103.8
     - ``u_core/nt_addr[1]`` to slice 0's notice registers
   * - Notice done ``ntd_*``
     - -9.7
     - +49.0
     - slice 1's ``ntd_core[0]`` to the core port
   * - Invalidates ``ir_*``
     - +72.0
     - +15.6
     - slice 0's ``ir_mask[2]`` to a core-port clock gate
   * - Accepts ``irt_accept``
     - +42.1
     - +63.2
     - ``u_core/irt_accept[0]`` to slice 0's clock gate
   * - Acknowledgments ``ack_valid``
     - +70.5
     - +87.8
     -
   * - Post credits ``pc_credit``
     - +84.8
     - +35.1
     -
   * - Write responses ``bd_valid``
     - +59.2
     - +116.3
     -

The buses into the slices miss because the top's tree launches its registers
about 200 ps after the slice registers that capture them (832 against 631 ps at
the slow corner), and because the longest slice inputs are driven with up to
678 ps of slew, which slows the delay cell that the slice's hold repair put
behind each input pin. The buses out of the slices gain the same 200 ps. A
shorter trunk to the slice clock pins and repair of the slew on the routed top
both come before any change to the stations.

The top of top-route-3 was built on the views of the slice it is timed with
(slice-route-6), kept its port buffers beside their pins and repaired the slew
into the slice pins. The same flat run, with slice-route-6 in every copy, reads
as below, in ps, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Bus
     - Setup
     - Hold
     - Worst setup path
   * - Ingress ``ig_*``
     - -10.4
     - -3.8
     - ``u_ingress/bus_data[119]`` to slice 7's beat register
   * - Output ``ob_*``
     - +37.7
     - +90.1
     - slice 1's ``ob_data[168]`` to the AXI W register
   * - Send ``snd_valid``
     - +187.4
     - +39.5
     - ``u_merge/snd_valid[6]`` to slice 6's busy register
   * - Head-ready ``rdy_head``
     - +188.5
     - +73.7
     - slice 7's ``rdy_head`` to the merge unit's credit
   * - Notices ``nt_*``
     - +6.2
     - +57.3
     - ``u_core/nt_addr[33]`` to slice 1's notice registers
   * - Notice done ``ntd_*``
     - -36.5
     - +109.0
     - slice 0's ``ntd_core[0]`` to the core port's ready register
   * - Invalidates ``ir_*``
     - -21.7
     - +49.7
     - slice 0's ``ir_mask[7]`` to a core-port clock gate
   * - Accepts ``irt_accept``
     - +44.1
     - +74.3
     - ``u_core/irt_accept[2]`` to slice 0's clock gate
   * - Acknowledgments ``ack_valid``
     - +93.6
     - +63.9
     - ``u_core/ack_valid[30]`` to slice 3's busy register
   * - Post credits ``pc_credit``
     - -12.4
     - +94.6
     - slice 7's ``pc_credit`` to the ingress port's credit counter
   * - Write responses ``bd_valid``
     - +183.4
     - +115.1
     - ``u_axi/bd_valid[2]`` to slice 2's busy register

The buses into the slices now miss by 10.4 ps at most, where they missed by up to
283.1 ps, because the top's registers launch at the slices' mean register
arrival. What is left are the longest wires between the north band and row 0
(notice done, invalidates) and between slice 7 and the south band (post credits),
each about 450 um with only repeaters. The top's ECO stage, which repairs on the
extracted wires, has not run on this layout.
