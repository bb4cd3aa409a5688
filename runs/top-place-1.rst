================================
top-place-1: first top placement
================================

The top was synthesized with the eight slices as black boxes and placed around the
slice abstract and timing views that the slice flow wrote from its placed database
(run slice-place-2). ``make place-top`` runs on 4 threads: synthesis 25 s,
floorplan 17 s, placement 304 s.

.. code-block:: text

   synthesis        30232 cells (27927 without buffers and ties), 7172 flops,
                    94 clock gates (8 slice gates, 86 inferred), SLVT 10.8%
   outline          270.378 x 546.480 um (core 268.218 x 544.320 um)
   cells            35785 (logic cells 27913 without buffers and ties)
   cell area        5405 um2, macros 104006 um2
   SLVT share       5.7% (2051 cells)
   setup WNS        -3.4 ps
   setup TNS        -36.0 ps

The die follows from the slice outline of 114.1 by 113.9 um: a spine of 40.0 um,
bands of 34.6 um (south) and 35.1 um (north), channels of 7.0 um and a row pitch
of 120.96 um, which the 8.64 um M8 and M9 mesh divides exactly so that all eight
slices see the same via pattern (546 stacked-via points a slice, kept in
``build/iocu_top/slice_supply_vias.txt`` for the slice's IR run).

The top alone is 30,232 cells against 16,000 planned and 19,000 expected after the
review (DR-12). The core port (10.8k) and the AXI port (10.5k) are the bulk, then
the merge unit (4.5k, its 256-entry order queue) and the ingress port (2.8k).

The worst paths are the core port's ``cpu_inv_ready`` input into the
acknowledgment routing FIFOs and the invalidate output registers, which leave
420 ps after the 550 ps port budget. The ingress bus reached the far row with
+124 ps. Paths out of the slices are not believable yet: the slice views were
written before the slice's clock tree, and show a 952 fF clock pin and negative
output arrivals.

The output-bus OR gates first went into the north band with the AXI port, so each
slice's bus ran up the spine on its own. The floorplan now finds them from the
slices' ``ob_*`` pins and leaves them free. The nets crossing between rows 1 and 2
and rows 2 and 3 fell from 2,294 and 2,906 to about 1,360 and 1,960, still above
the about 1,460 M5 and M7 tracks of the spine. An OR stage per row in the RTL is the
proper fix and is open.

The floorplan and scan check passes on the placed top: 8 macros in four mirrored
rows, channels of at most 10 um, 1,535 pins on their edges, 8 top chains with at
most 1,014 flops and the 40 slice chains wired straight through.

Not yet run: global routing of the top and its clock tree. Flat timing of the placed levels is in flat-place-1.

.. image:: iocu_top_place.png
   :width: 300
