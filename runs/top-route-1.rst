=============================================
top-route-1: first detailed route of the top
=============================================

The top's tree of top-cts-1 (``flow/iocu_top/clock.tcl`` at commit ed4e693) was
routed globally with repair (``make global-route-top``, 4 threads, 3,678 s). The
global route had no overflow and read -428.8 ps at the slow corner before repair,
mostly from 214 nets over the slew limit, which repair_design mended with 270
buffers. After setup and hold repair it stood at:

.. code-block:: text

   hold and setup repair slow     setup WNS   -47.2 TNS    -390.2   hold WNS     5.2 TNS       0.0 ps
   hold and setup repair fast     setup WNS   130.2 TNS       0.0   hold WNS   -35.3 TNS    -183.4 ps
   FLOW-FAIL global route fast: setup 130.2 ps, hold -35.3 ps, too far from closure to route

The hold misses are the ``ig_valid`` paths into the ingress skid flops, which the
tree clocked 110 ps after the port mean at the fast corner, and hold repair could
not mend them within its margin (RSZ-0064). Since the routed database gets an ECO
stage of its own, as the slice does, the gate now takes hold within 60 ps, and
the same database was passed on to detailed routing unchanged.

Detailed route
==============

``make route-top`` ran on 8 threads. The router needed 32.7 GB at its peak and
30 minutes for its first pass. The marker counts that it reported fell as below
(the router skips some pass numbers, so the columns count reports), and then stayed
at one marker for nine reports, through the stubborn-tile passes of about six
minutes each. We stopped
the run after 12,418 s, so no routed database was written.

.. list-table::
   :header-rows: 1

   * - Report
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 and 8
     - 9 to 17
   * - Markers
     - 22,014
     - 5,082
     - 4,323
     - 526
     - 103
     - 47
     - 24
     - 23
     - 1

The marker file written at pass 20 names the marker:

.. code-block:: text

   violation type: Short
   	srcs: net:u_axi/_10054_ net:VSS
   	bbox = (131.9780, 524.3510) - (132.0820, 524.3530) on Layer M4

``u_axi/_10054_`` is a leaf net of the clock tree in the north band. The run of
top-cts-2 found the same net with guides of 90 um on M2 and 111 um on M3,
although the clock layers are M4 to M7, and 208 ps of slew at its end, so the net
is wrong before detailed routing starts. Most first-pass markers were on M2 and
M3 (end-of-line keep-out, shorts and spacing), where the north band and the spine
stand at 70% utilization.

Changes
=======

* The top's detailed route now stops after 20 passes and passes what is left to
  the ECO stage, which repairs on the extracted wires and routes the top again
  (``flow/iocu_top/eco.tcl``, new). That route stops after 30 passes and fails
  on any marker.
* The final stage reads the ECO's database.

Not run
=======

The ECO stage, the final stage, the GDS and the sign-off run of the top were not
reached. Why the clock leaf net gets guides below M4 was not found.
