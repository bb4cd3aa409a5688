=====================================================
slice-route-5: slice grid for IR drop, and routed ECO
=====================================================

The routed slice of slice-route-4 missed the slice's IR share, and its ECO left
setup, hold, slew and clock slew misses. This run changes the grid over the
metadata RAM and the ECO on the routed database, and rebuilds the slice from its
synthesis in ``build/slice3``.

IR drop over the metadata RAM
-----------------------------

The voltage maps of slice-route-4 put the whole miss at one node. The metadata
RAM sat at 11.3 mV on both rails, the filter ways and the post data RAM at 1.6 to
2.0 mV, and no standard cell below 2.8 mV. The sign-off tool adds the
specification's 2.5 mW to the RAM's own Liberty power of 3.6 mW, so the 8.4 um
wide RAM draws 8.7 mA. Its M4 supply rails ran from x = 88.60 to 96.77 um and met
a single strap pair (VSS at 93.57 um, VDD at 93.76 um), because the next pair, at
88.17 and 88.36 um, ended 0.18 um short of them. That 0.12 um strap is 3.9 ohm/um,
and the top feeds it every 8.64 um. The solver also puts each rail's current at
the middle of the rail, so the M4 between the middle and the strap counts.

We judged each change on a copy of the placed database of slice-route-4 with the
grid rebuilt, the powers of the slice-route-4 sign-off run and the sources at the
top's via positions, in the sign-off tool's own solver script (about 20 s a
change). Setting the resistance of one layer to zero showed where the drop sat.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Grid over the metadata RAM
     - VDD (mV)
     - VSS (mV)
   * - slice-route-4: one 0.12 um pair, RAM flush with the post data RAM
     - 11.3
     - 11.3
   * - RAM centred between two pairs
     - 7.9
     - 8.2
   * - same, with V4, M4 or M5 at zero resistance
     - 6.3, 4.0, 4.8
     -
   * - RAM centred on one pair
     - 8.0
     - 8.4
   * - RAM centred on one pair, each strap widened to 0.984 um over it, one via
       row every 0.144 um
     - 2.0
     - 3.2
   * - same, two via rows every 0.12 um (this run)
     - 2.0
     - 2.0

Centred between two pairs, the RAM still loses 3.3 mV in its own rails between
their middle and the straps, so it is now centred on the pair nearest the spine
end of the post data RAM (moved 1.0 um east). Each strap of that pair is widened
away from the other to 0.984 um, the widest that the M5 width table allows, from
1 um below the RAM to the top of the core, and gets two rows of the grid's own
M4 to M5 vias on every RAM supply rail, at the kit's 0.034 um cut spacing. The
worst node of either rail is then a filter way at 2.0 mV (0.29%).

``pdngen`` can't draw this. It ignored a second M5 stripe in the core grid, and a
macro grid with M5 stripes cut the core straps and their pins over the RAM. The
floorplan therefore adds the wide metal and the vias to the supply wires after
``pdngen``. The strap pins and their centre lines are unchanged, so the top's
via record and the slice's IR sources stay valid and the top needs no new
floorplan.

On the placed database of this run the same solver gives 2.03 mV on each rail
(0.29%).

Clock slew, skew and the ECO
----------------------------

Reading the routed database of slice-route-4 again showed three causes.

* Only the 108 root nets of the tree carry the tree's non-default rule, so taking
  it off in the ECO was not what raised the clock slew. The slow leaves are long
  routed wires: ``clknet_2_0__leaf__21473_`` sees 21.6 ps at its BUFx12f and
  155.9 ps at three flops 17 um away, and in the final database
  ``clknet_leaf_10_clk_core_regs`` runs a 33 um detour on M3 for loads within
  20 um of their driver.
* The setup paths from ``ig_data`` to ``beat_data`` each pass two HB4xp67 delay
  cells (287 ps at the slow corner) that the hold repair of the tree stage put in
  against clock latencies that the routed tree no longer has.
* The hold miss into the post data RAM (``wd_in[78]``, -19.8 ps) met 6.1 ps in
  the ECO's own estimate and lost 26 ps in its reroute.

The tree stage now sizes its buffers to 45 ps instead of 60 ps on estimated
wires. The ECO, on the extracted wires before any repair:

* gives loads over 50 ps a buffer halfway between their driver and each group of
  them within 10 um, and sizes up a driver whose own output is over 40 ps;
* pads every clock gate whose flops' median latency is more than 10 ps under the
  ungated flops' median with 20 ps delay buffers;
* takes out a delay cell on a failing setup path where the hold slack through it,
  less its own fast delay, stays above the margin;
* repairs slew and load with 15% and 10% margins, and hold to 20 ps
  (``SLICE_ECO_HOLD_MARGIN``);
* keeps the root nets' rule through the reroute.

On the routed database of slice-route-4, the ECO up to its reroute gave:

.. code-block:: text

   routed         slow     setup WNS  -590.0 TNS -509230.9   hold WNS    35.0 TNS       0.0 ps
   eco: clock slew, 13 buffers added beside far loads, 3 drivers sized up
   eco: ungated flops at 318.1 ps, 32 delay buffers added at 98 clock gates
   eco: 40 delay cells taken off setup paths
   [INFO RSZ-0032] Inserted 187 hold buffers.
   repaired, estimated slow     setup WNS   -52.6 TNS   -3598.1   hold WNS    27.7 TNS       0.0 ps
   repaired, estimated fast     setup WNS   126.1 TNS       0.0   hold WNS    20.0 TNS       0.0 ps

against -71.9 ps and +6.1 ps in slice-route-4. The padding touched few gates,
because after routing most gated groups are later than the ungated flops (307 to
379 ps against 318 ps), and the ungated flops alone spread over about 100 ps.
That spread, not the gate offsets, limits setup now.

The run
-------

``make BUILD=build/slice3 final-slice views-slice`` ran synthesis (kept from an
earlier start), floorplan (13 s), placement (154 s) and the tree (360 s). Global
route took 1,687 s and stopped at its gate:

.. code-block:: text

   global route   slow     setup WNS  -488.2 TNS -162844.9   hold WNS  -188.6 TNS   -1440.7 ps
   setup repair   slow     setup WNS  -209.9 TNS  -53352.7   hold WNS    11.0 TNS       0.0 ps
   hold repair    slow     setup WNS  -209.9 TNS -177477.1   hold WNS    17.6 TNS       0.0 ps
   hold repair    fast     setup WNS   -19.7 TNS     -78.9   hold WNS     5.7 TNS       0.0 ps
   FLOW-FAIL global route slow: setup -209.9 ps, hold 17.6 ps, too far from closure to route

As in slice-route-3, the saved database of that stage was taken on to detailed
routing by hand. The gate has never passed on this block. Its setup miss comes
from the same spread of the tree as above, and hold repair with the kit's delay
cells took setup TNS from -53 ns to -177 ns.

Detailed routing started at 16:15 and was held stopped from 16:26 to 17:50,
while the machine was short of memory. It went from 9,776 violations after its
first pass to 37 after its fifth, and was still in its stubborn-tile passes at
the end of this record, so the ECO, the final stage, the views and the sign-off
run of this layout have not run.

Sign-off
--------

No sign-off run of this layout exists yet. ``signoff run`` with ``--only
ir,grid`` on the global-route database passed ``grid`` (7 of 7) and could not
run ``ir``, which needs a routed net to extract. The IR figure of this grid
therefore rests on our own solver runs above, with the powers of slice-route-4.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - slice-route-4
     - slice-route-5
   * - IR drop, VDD
     - 1.62% (11.3 mV, metadata RAM)
     - 0.29% (2.03 mV, filter way 0), own solver run, not sign-off
   * - IR drop, VSS
     - 1.61% (11.3 mV, metadata RAM)
     - 0.29% (2.03 mV, filter way 1), own solver run, not sign-off
   * - Setup, slow corner
     - -50.3 ps, 163 endpoints
     - not reached (-209.9 ps at global route)
   * - Hold, fast corner
     - -19.8 ps, one endpoint
     - not reached (+5.7 ps at global route)
   * - Clock pin slew
     - 106.9 ps at typical, 114.2 ps at slow
     - not reached (52.8 ps estimated after the tree)

Not checked
-----------

The ECO's clock buffers, padding and delay-cell removal were run only on the
routed database of slice-route-4 and only up to its reroute, so their effect on
routed clock slew is unmeasured. The widened straps have not been through the
sign-off DRC and LVS. The top has not been run against the slice's new LEF, whose
pins are unchanged.
