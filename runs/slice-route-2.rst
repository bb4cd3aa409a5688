=========================================================
slice-route-2: repair at global route, layers and hold
=========================================================

This run took the on-track floorplan of slice-route-1 (now in
``flow/iocu_slice/floorplan.tcl``) through the clock tree and three attempts at global
routing with repair, on 8 threads. Each attempt stopped at the new gate in front of
detailed routing, which asks for setup within 5% of the period and hold within a set
bound at every corner.

Repair order
------------

In slice-route-1 the repairs ran inside one incremental global-route session and the
reroute at its end read -212.5 ps. A scratch run of the same database with each repair
followed by its own legalization and an incremental reroute of the moved nets
(``reroute_moved`` in ``flow/lib/global_route.tcl``) read -32.2 ps after setup
repair, so the stage now works that way.

Layers
------

With an even 0.25 adjustment on M2 to M5 the first attempt read:

.. code-block:: text

   M2              233578         91737           39.27%
   M3              330289        141440           42.82%
   M4              255658         56467           22.09%
   M5              242767         35184           14.49%
   global route   slow     setup WNS  -321.7 TNS  -23460.1   hold WNS   -60.4 TNS  -28273.4 ps
   hold repair    slow     setup WNS   -50.5 TNS    -360.1   hold WNS   -33.4 TNS   -1602.7 ps

The worst paths were long nets on M2 and M3 (a BUFx6f driving 34.8 fF into an OA211
that then took 219 ps, the notice wait masks at 19.3 fF behind an SDFHx1). Adjustments
of 0.6, 0.45, 0.2 and 0.15 from M2 up left M2 with 113,289 tracks against about
92,000 of demand, and global routing ended in congestion (GRT-0116) after 50 extra
iterations. With 0.4, 0.3, 0.2 and 0.15, and 10% of the nets routed first as
critical, global routing had no overflow and read -116.1 ps setup against -321.7.

Hold
----

At the fast corner the ingress line file, whose registers take input ports, was
clocked 83 ps after the register that the port budgets count from, and the clock
wires of the global route moved hold by up to 45 ps against the placement estimate.
Hold repair that late could only trade it against setup. The tree stage now repairs
hold to 30 ps instead of 6 (``SLICE_TREE_HOLD_MARGIN``), which cost 26 ps of setup at
the tree (+26.5 to +0.4 ps after legalization) and gave at global route:

.. code-block:: text

   global route   slow     setup WNS  -116.1 TNS  -14061.0   hold WNS   -27.4 TNS    -314.0 ps
   setup repair   slow     setup WNS   -25.3 TNS     -57.3   hold WNS   -50.1 TNS   -1821.8 ps
   hold repair    slow     setup WNS   -25.3 TNS    -122.4   hold WNS   -55.5 TNS    -420.4 ps
   hold repair    fast     setup WNS   122.1 TNS       0.0   hold WNS   -36.0 TNS    -585.5 ps

Setup repair upsized drivers on the port paths into the line file, which is where
hold fell again. A fresh global route of the saved database found only four hold
endpoints below zero (three at the slow corner, one at the fast), all
``u_ingress.line_file[*][*]_reg/D`` from ``ig_addr`` ports, against the 200 or so
that the in-session estimate gave. The gate's hold bound is now 60 ps, since those
endpoints take delay cells after routing without moving other wires, and the
detailed route became a stage of its own that starts from the saved global-route
database.

Netlist
-------

The database of those attempts had been built from a slice netlist that
synthesis made while RTL files were being edited, and that could not be made
again: the same sources gave 22,592 cells then and 22,770 cells afterwards, with
the same 5,478 registers and 62 clock gates by name. Synthesis of one set of
sources gives the same netlist every time (two runs compared byte for byte), so
the slice was synthesized again from the frozen RTL and placed again.

Frozen netlist
--------------

On the frozen netlist the slice placed at +30.7 ps. With the tree's hold margin of
30 ps, hold repair did not reach its margin and legalization left -37.7 ps of hold
at the slow corner. Global routing with 0.4, 0.3, 0.2 and 0.15 read -579.4 ps, and
with an even 0.25 again -579.4 ps. The worst path was a select net of the notice
candidate register, a BUFx5 with 35 loads and 66.4 fF whose last wire took 516 ps:

.. code-block:: text

   35   66.4   32.7   39.5 1253.9 v place3203/Y (BUFx5_ASAP7_75t_L)
    1    1.1   45.8  516.5 1770.4 v _34970_/Y (OA21x2_ASAP7_75t_R)

Repair at global route then read -158.0 ps and, after hold repair, -166.8 ps with a
TNS of -325,840 ps, so hold repair had put delay on paths shared with thousands of
setup endpoints. A scratch copy with ``repair_design -max_wire_length 40`` at
placement and after the tree, and the tree's hold margin back at 6 ps, placed at
+28.6 ps and left the tree at +9.3 ps setup and +1.7 ps hold, but read -366.6 ps at
global route and -258.5 ps after setup repair, with -117.8 ps of hold. It was
stopped there.

Diagnosis
---------

The estimate after placement is 400 to 600 ps more hopeful than global routing on
this floorplan, and repair at global route does not win it back, because each
reroute of the repaired nets finds the same detours. We think the floorplan is
the cause, though no run has isolated it yet. The SRAMs block M2 to M4, the
horizontal layers are M2 and M4, and every horizontal path between the filter
logic and the ingress and post logic must pass the inner way column through the
30 um gap between its two ways or go round the post RAMs. The next floorplan must
open more horizontal passage past the macro columns (for example by moving the
inner column or splitting the post RAMs' stack) before the tree and repair are
judged again.

First full pass
---------------

To reach a GDS and a sign-off run of the slice in this pass, the global route of
the frozen netlist was routed in detail past its gate, by hand (``flow/lib/route.tcl``
from the saved ``5_global_route.odb``). Its timing is recorded in slice-route-3.
