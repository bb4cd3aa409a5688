=================================================
top-eco-1: the top's ECO stage on top-route-3
=================================================

The top's ECO stage (``make eco-top``, 8 threads) ran on the routed database of
top-route-3 (``build/top4``), then the final stage and the GDS. It extracts the
routed wires, repairs slew, setup and hold on them, and routes the whole top
again from a fresh global route, since rerouting only the changed nets does not
work in this OpenROAD (slice-eco-1).

Repair
------

.. code-block:: text

   routed         slow  setup WNS -73.7 TNS -2782.7  hold WNS   9.4 TNS    0.0 ps
   routed         fast  setup WNS 122.2 TNS     0.0  hold WNS -14.9 TNS -300.0 ps
   [INFO RSZ-0038] Inserted 134 buffers in 127 nets.
   [INFO RSZ-0051] Resized 119 instances: 31 up, 0 up match, 0 down, 88 VT
   [INFO RSZ-0032] Inserted 304 hold buffers.
   repaired, estimated slow  setup WNS -73.7 TNS -212.9  hold WNS  26.9 TNS 0.0 ps
   repaired, estimated fast  setup WNS 122.2 TNS     0.0  hold WNS  10.0 TNS 0.0 ps

Repair took every hold miss away and most of the setup total, but not the worst
path, the functional check of ``scan_out[31]``, whose 450 um from slice 6 to
the south edge are already repeated.

Route
-----

The stage took 6,635 s, nearly all of it in the new detailed route, with a
peak of 33.4 GB. The router ended clean in its ninth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers after it
     - 21,018
     - 4,454
     - 3,259
     - 244
     - 60
     - 8
     - 4
     - 4
     - 0

Final stage
-----------

The final stage took 401 s and the GDS 32 s. With the flow's own extraction:

.. code-block:: text

   final  slow     setup WNS -42.8 TNS -1262.9  hold WNS 12.1 TNS 0.0 ps
   final  fast     setup WNS 160.6 TNS     0.0  hold WNS  0.7 TNS 0.0 ps
   final  typical  setup WNS  88.1 TNS     0.0  hold WNS  6.2 TNS 0.0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's extraction)
     - top-route-3
     - this run
   * - Setup, slow
     - -73.7 ps, TNS -2,782.7
     - -42.8 ps, TNS -1,262.9
   * - Hold, slow and fast
     - +9.4 and -14.9 ps
     - +12.1 and +0.7 ps
   * - Tree pins over 60 ps, slow
     - 7 (77.8 ps)
     - 5 (68.3 ps)
   * - Cells
     - 43,724
     - 44,163

Hold now passes at every corner in the flow's timing. The worst setup paths are
``u_slice1/ir_mask[3]`` into a core-port clock gate (-42.8 ps), the
``cpu_inv_ready[1]`` input into ``irt_accept[57]`` (-41.7 ps), where the hold
buffers that the same input needed took the setup margin, and ``axi_awready``
into the B order store (-41.6 ps). The scan output of slice 6 improved to
-33.8 ps with the new route.

Sign-off ran on this layout with ``--only slack,electrical`` (816 s, a run-time
output folder, no record), and it reads the layout worse than the flow does:

.. code-block:: text

   fail setup/func/SS: -0.12837 ns, u_slice1/ob_data[206] to u_axi/axi_wdata[206]_reg/D; 107 of 17670 endpoints miss
   fail output_setup/func/SS: -0.10534 ns, u_slice6/scan_out[4] to scan_out[34]; 12 of 727 endpoints miss
   fail hold/func/FF: -0.01832 ns, cpu_inv_ready[1] to u_core/irt_accept[41]_reg/D; 53 of 17690 endpoints miss
   fail slew/func/SS: 208 pins over; worst place17701/A 0.3979 ns (at most 0.32)

Against top-route-3's sign-off, hold (-21.5 to -18.3 ps), the scan outputs
(-119.8 to -105.3 ps) and slew (360 to 208 pins) improved, but setup moved from
-52.0 to -128.4 ps, on the output bus from slice 1 into the AXI W register, a
path that the flow's own timing does not show among its worst. The other
sign-off checks and flat timing were not run on this layout.

Why the two disagree
--------------------

On that path the two extractions agree, and the two runs read different slice views: the top was built
on slice-route-6's views, and sign-off's configuration names the slice's main
build folder, which by then held slice-route-7. The same database and SPEF in sta,
once with each view at the slow corner:

.. code-block:: text

   slice-route-6 views   u_slice1/ob_data[206]  466.6 ps from the clock pin   slack  +27.3 ps
   slice-route-7 views   u_slice1/ob_data[206]  622.2 ps from the clock pin   slack -128.4 ps

The second figure is sign-off's. Inside slice-route-7, ``ob_data[206]_reg``
drives its output inverter and the scan input of a flop elsewhere in the slice
(12.8 fF, 168 ps of slew on an SDFHx1), and it is clocked 34 ps after the
mean register arrival, behind a delay buffer ahead of its clock gate. Over the
whole output bus, clock-to-output less the mean arrival at 23 fF grew from
175.9 to 214.0 ps on average and from 232.8 to 312.1 ps at worst. The slice's
output bus budget of 550 ps leaves it 420 ps, so the slice's own repair had no
reason to touch these paths. A top must be timed and signed off with the views
that it was built on, and the output bus budget of the slice should be tightened
to what the top's bus needs.
