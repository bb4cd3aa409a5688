===========================================================
top-route-4: the top of top-gr-3 routed on release-1's slice
===========================================================

Trial A of top-gr-3 is the committed placement stage (commit 9baffcd), so its
global route database was taken on through the committed route, ECO and final
stages at 14 threads (``flow/iocu_top/route.tcl`` and the stages after it, on
release-1's floorplan and slice views). It is the first top on the slice of
release-1, whose metadata RAM feed vias stand 0.16 um apart.

Detailed route
--------------

The router ended clean in its eighth pass, in 3,538 s (58 min 58 s) at a peak of
34.7 GB, against 6,188 s at 8 threads for top-route-3:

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
   * - Markers after it
     - 19,985
     - 4,249
     - 3,642
     - 311
     - 17
     - 3
     - 3
     - 0

ECO repair
----------

.. code-block:: text

   routed              slow  setup WNS -69.4 TNS -1025.4  hold WNS -10.3 TNS -53.1 ps
   routed              fast  setup WNS 129.6 TNS     0.0  hold WNS -21.6 TNS -531.1 ps
   [INFO RSZ-0038] Inserted 208 buffers in 200 nets.
   [INFO RSZ-0051] Resized 85 instances: 27 up, 0 up match, 0 down, 58 VT
   [INFO RSZ-0032] Inserted 352 hold buffers.
   repaired, estimated slow  setup WNS -39.5 TNS -124.3  hold WNS 27.7 TNS 0.0 ps
   repaired, estimated fast  setup WNS 129.6 TNS   0.0  hold WNS 10.0 TNS 0.0 ps

On the routed wires this top reads -69.4 ps of setup with a total of -1,025.4 ps,
against -73.7 and -2,782.7 ps for top-route-3 on slice-route-6, and -21.6 ps of
hold at the fast corner against -14.9 ps.

ECO route and final stage
-------------------------

The ECO stage then routed the whole top again from a fresh global route. The
router ended clean in its twelfth pass (4,143 s, peak 35.9 GB), after 20,052,
4,306, 3,434, 328, 74, 22, 14, 11, 11, 15 and 11 markers. The final stage and the
GDS followed. With the flow's own extraction:

.. code-block:: text

   final  slow     setup WNS -132.1 TNS -2150.8  hold WNS  -0.4 TNS   -0.4 ps
   final  fast     setup WNS  160.3 TNS     0.0  hold WNS -17.1 TNS -151.7 ps
   final  typical  setup WNS   88.9 TNS     0.0  hold WNS  -4.6 TNS   -8.4 ps
   slow     clock pins 9548, worst slew 91.1 ps at clkbuf_repeat_3928133/A, 9 over 60 ps

The repair's estimate of -39.5 ps did not survive the new route. The worst path
now runs from ``u_core/irt_accept[3]_reg`` in the north band, clocked at
682.6 ps, through three BUFx16f repeaters of 80 to 146 ps each on loads of 22 to
26 fF, to the enable of the clock gate of slice 0 at the south end of the spine,
which is clocked at 274.0 ps so that slice 0 sees its clock a tree's insertion
earlier. The enable therefore has about 590 ps for some 450 um. This is the wake
term of the slice clock gates.

Sign-off's slack and slew
-------------------------

``signoff run signoff/iocu_top.toml -j 12 --only slack,electrical`` (12 minutes,
a run-time output folder, no record) read this top with release-1's slice views,
the views it was built on. It agrees with the flow to the picosecond:

.. code-block:: text

   fail setup/func/SS: -0.13211 ns, u_core/irt_accept[3]_reg/QN to u_gate0/clock_gate_7/ENA; 147 of 17670 endpoints miss, by 1.91 ns in all
   fail output_setup/func/SS: -0.02671 ns, u_slice7/scan_out[0] to scan_out[35]; 1 of 727 endpoints miss
   fail hold/func/FF: -0.017125 ns, u_core/held_mask[40]_reg/QN to u_core/gen_invalidate[5].u_arbiter.upper[7]_reg/SI; 36 of 17690 endpoints miss
   fail hold/func/SS: -0.000436 ns, u_core/stage_kind[10]_reg/QN to u_core/ack_valid[44]_reg/SI; 1 of 17690 endpoints miss
   fail slew/func/SS: 318 pins over; worst u_slice6/nt_addr[15] 0.5272 ns (at most 0.32)

Against top-route-3, the scan outputs improved from -119.8 to -26.7 ps and the
slew misses from 360 to 318 pins, but setup moved from -52.0 to -132.1 ps, on the
slice gate's wake term, and the worst slew is now at a slice's notice input. The
other sign-off checks were not run on this top, so the pending rows keep
top-route-3's figures.
