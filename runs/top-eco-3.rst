======================================================
top-eco-3: the incremental ECO route, second attempt
======================================================

top-eco-2 found why the first incremental attempts failed: the extraction at the
start of the ECO session drops the router's patches on the wires that are to be
kept, the incremental global route pulls in nets of crowded areas unless
congestion is allowed, and with guides left on the kept nets the detailed router
takes every net again. This attempt (commit bc3155c, reverted in 1eb9341) put
each of those findings into the stage:

* the route stage extracts and writes ``5_route.spef`` after it has saved, and
  the ECO reads that SPEF instead of extracting;
* ``global_route -start_incremental`` before the repairs, the unchanged cells
  locked around ``detailed_placement``, the wires of every net on a new,
  resized or moved cell destroyed, ``global_route -end_incremental
  -allow_congestion``, and the guides of every kept net cleared;
* ``detailed_route`` with up to 30 passes, with a retry for DRT-1231 that
  takes the wires off the nets that it names.

It ran on a copy of release-2's routed top and SPEF, with release-2's slice
views, at 8 threads, beside the slice's detailed route.

.. code-block:: text

   routed         slow     setup WNS   -86.4 TNS   -1000.3   hold WNS   -12.2 TNS     -40.9 ps
   routed         fast     setup WNS   124.8 TNS       0.0   hold WNS   -18.7 TNS    -492.6 ps
   [INFO RSZ-0038] Inserted 683 buffers in 592 nets.
   [INFO RSZ-0032] Inserted 241 hold buffers.
   repaired, estimated slow     setup WNS   -25.6 TNS     -82.0   hold WNS    20.8 TNS       0.0 ps
   repaired, estimated fast     setup WNS   124.8 TNS       0.0   hold WNS     5.0 TNS       0.0 ps
   eco: 41407 cells kept in place, 2779 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO DRT-0184] Done with 30063 vertical wires in 11 frboxes and 25926 horizontal wires in 20 frboxes.
       Completing 10% with 0 violations.
       Completing 20% with 1281 violations.   elapsed time = 00:05:44, memory = 26623.11 (MB).
       Completing 30% with 10604 violations.  elapsed time = 00:06:27, memory = 26859.90 (MB).

Track assignment now took only the changed nets (56,000 wires, against about
400,000 in a full route), so the kept guides were no longer routed again. The
first pass of the detailed router still worked through the whole die, held
26.9 GB at 30%, and had left 10,604 markers by then, far more than the 1,192
that release-2's full route had at 20%. The new wires of the 2,779 nets meet the
kept ones where the incremental global route, with congestion allowed, sent
them through crowded areas. With the slice's route beside it the machine had 7
GB left, and the run was stopped.

The ECO stage stays as it was: repair with margins on the extracted wires and a
new route of every signal net. The repairs that its route undoes are now made
earlier, on the global route's parasitics with margins taken from routed
figures (top-gr-6), so that the first detailed route already meets slew and
load.

Not tried: routing the changed nets in a scratch session with the kept nets made
special (the closing notes' method for holding wires), and the incremental route
with the machine to itself.
