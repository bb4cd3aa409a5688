=====================================================
slice-eco-2: the slice's ECO with a route of changes
=====================================================

The routed slice of slice-route-8 read -1.8 ps of setup and +3.7 ps of hold.
Its ECO stage repaired on the extracted wires and then routed every signal net
again, and the final stage read -12.4 ps and -9.4 ps: the new route undid what
the repair had measured. This run tried the ECO with a route of only the nets
that the repair changed (commit 4ff4ede, reverted in 5aad892), on a copy of
slice-route-8's ``5_route.odb`` at 6 threads:

* the route stage's parasitics come from an extraction in a session of their
  own after it has saved, since an extraction in the ECO session drops the
  router's patches on the wires that are to be kept (top-eco-2);
* cells that the repairs did not change are locked around
  ``detailed_placement``;
* every net on a new, resized or moved cell, and every net whose pins changed,
  loses its wire; the slice is routed globally afresh and only those nets keep
  their guides, since ``global_route -start_incremental`` stopped with
  GRT-0703 at the first clock repeater that the ECO inserted;
* the detailed router runs again where it stops on a pin without access point
  (DRT-1231), after that pin's net has lost its wire.

.. code-block:: text

   routed         slow     setup WNS    -1.8 TNS      -1.8   hold WNS    24.2 TNS       0.0 ps
   routed         fast     setup WNS   147.7 TNS       0.0   hold WNS     3.7 TNS       0.0 ps
   repaired, estimated slow     setup WNS     2.9 TNS       0.0   hold WNS    24.2 TNS       0.0 ps
   repaired, estimated fast     setup WNS   156.1 TNS       0.0   hold WNS    20.0 TNS       0.0 ps
   eco: 30983 cells kept in place, 808 nets to route again
   [INFO DRT-0184] Done with 3768 vertical wires in 4 frboxes and 2821 horizontal wires in 4 frboxes.
       Completing 100% with 1359 violations.      (first pass)
       Completing 100% with 166 violations.       (second pass)
   [ERROR DRT-1231] Pin u_inval.core\[7\].slot\[12\]\[2\]_reg/SI does not have access point
   eco: the router stopped on 1 pins without access, attempt 1
       Completing 100% with 1483 violations.      (first pass again)
       Completing 100% with 325 violations.
   [ERROR DRT-1231] Pin u_inval.core\[7\].slot\[9\]\[2\]_reg/SI does not have access point
   eco: the router stopped on 1 pins without access, attempt 2

Track assignment took only the 808 changed nets, but each pass of the router
still took about 8 minutes over the whole slice, as long as a pass of a full
route. The router stopped in its third pass each time on a scan input of the
invalidate unit's slots, where the hold cells that the repair added had been
legalized, and the second attempt routed every changed net again, since the
stopped router had kept none of its wires. After 30 minutes the run was
stopped; the full ECO of slice-route-8 took 21 minutes.

The ECO stage stays as it was. Its route of every net costs the slice about
10 ps of setup and of hold against the repair's view (slice-route-8); a slice
that is close to closure after detailed routing is better served by fewer
changes in the ECO than by a route that keeps wires.

Not tried: keeping the scan inputs' neighbourhood free of new cells, or an ECO
with the clock groups left as the route made them.
