==============================================================
top-eco-5: the top's ECO routing only the changed nets, stopped
==============================================================

Release-1.6's routed top took 12,324 s to route, and its ECO routes every net
again, so the top's ECO alone takes longer than half a session. This trial
asked whether the top's ECO can route only the nets that its repair changed
(``ECO_ROUTE=changed``), reading the other wires back from the routed
database. On the slice that mode had not converged (slice-eco-5).

The trial ran the ECO script of commit 864ed23 with ``ECO_ROUTE=changed`` on a
copy of release-1.6's ``5_route.odb`` and ``5_route.spef``, with release-1.6's
slice views, at 10 threads. Its repair gave exactly the figures of the
release's own ECO (316 slew buffers, 65 cells resized, 285 hold buffers,
+10.0 ps setup and +6.3 ps fast hold estimated). Then:

.. code-block:: text

   eco: 1391 nets to route again, 0 of them guided over their pins' box
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 4943 violations.
       Completing 40% with 5286 violations.

The first pass over 1,391 changed nets had thousands of markers at 40% of its
first iteration, where the release's new route of every net had 20,564 after
the whole iteration. A watch on free memory stopped the trial at 15:26, when a
second trial and the CI run beside it left less than 3 GB, so it gives no end
figure. Where its markers lay was not read, since the trial left no marker
report. The mode stays off by default. The trial made no layout picture; the routed top that it started from is pictured in release-1.6.
