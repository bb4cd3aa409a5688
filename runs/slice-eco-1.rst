=====================================================
slice-eco-1: a partial reroute for the slice's ECO
=====================================================

The slice's ECO stage takes up every signal wire and routes the slice again,
which costs as long as the first detailed route (100 minutes at 8 threads in
slice-route-4's rebuild). We tried to reroute only the nets that the ECO
changes. Every attempt ran the ECO stage on a copy of slice-route-4's
``5_route.odb`` at 8 threads, with the stage's own repairs unchanged (13 clock
buffers beside far loads, 32 delay buffers at the clock gates, then
``repair_design`` and ``repair_timing``, which left 2,042 nets changed).

The cells that the repairs left alone were locked around ``detailed_placement``,
so that only new and resized cells moved, and the wires of the changed nets
were destroyed. The routed database keeps the guides of the route stage for
32,002 of its 32,005 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - ``global_route -start_incremental`` before the edits, ``-end_incremental`` after
     - ``remove_buffers`` on a delay cell stopped with GRT-0703 (no segment of the
       routing reaches the pin position), because the router cannot merge the
       routes of the buffer's two nets
   * - The same, with delay cells swapped for BUFx2 rather than removed
     - ``-end_incremental`` stopped with GRT-0183 (heap underflow in the 3D maze
       router) on a signal net, ``net451``, with and without ``-resistance_aware``
   * - A full ``global_route`` after the edits, with the unchanged wires kept
     - GRT-0116: the router counts the kept wires as well as its own routes and
       ends congested
   * - No global route: the saved guides, plus a guide over the pins' box on M2 to
       M5 and over each pin on M1 for every changed net
     - ``detailed_route`` counted 412,613 violations at 30% of its first pass,
       since it routes every net from its guides again and the kept wires short
       the new ones. Stopped after 6 minutes

The ECO stage therefore stays a full reroute from a fresh global route, and the
slice's build time keeps both detailed routes. The attempts are not in the flow.
