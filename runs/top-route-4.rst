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

The ECO stage then routes the whole top again from a fresh global route. That
route had not ended when this record was written, so its markers, the final
stage's timing, the GDS and a sign-off run of this top are not recorded here.
