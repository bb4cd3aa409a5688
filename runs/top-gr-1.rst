=================================================
top-gr-1: global route of the top on the new grid
=================================================

The top was placed and its tree built with the synthesis that ends every
synchronous reset in a kit gate and with the grid of top-grid-1 (``build/top3``,
slice-route-4's views, 8 threads). Placement took 401 s and the tree stage
1,067 s, ending at -98.4 ps of setup and -81.9 ps of hold at the slow corner
(see top-cts-3). The global route did not converge:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1481302        333223           22.50%             1 /  0 /  6
   M4             1629998        405400           24.87%             2 /  0 / 15
   M6             2092997        124455            5.95%             2 /  0 / 20
   Total         12087552       2417072           20.00%             5 /  0 / 41
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 10%
   [ERROR GRT-0116] Global routing finished with congestion.

It ran 50 extra iterations in about 1 h 55 min, where top-route-2's route, on the
old grid, converged after 24. Every overflow of the congestion report lies in one
column of gcells at x = 151.05 to 151.62 um, from y = 529.5 to 555.1 um, in the
north band. That column is just east of the top's M5 strap pair at x = 151.19 to
151.51 um, whose vias to each M2 rail put M3 and M4 pads every 0.54 um along it,
and just east of the AXI pins (``axi_awaddr`` on M5 and ``axi_wdata`` on M7, from
x = 148.0 to 149.8 um). The nets in the report are AXI outputs, ``cpu_inv_data``
and ``u_core`` logic crossing that column horizontally. The old strap offset put
the nearest pairs at x = 148.2 and 153.6 um, so the strap alone does not explain
the column, and the cause is not shown yet.

Two global routes with the layer adjustment of M4 to M7 cut from 0.15 to 0.10
were started on the trees of top-cts-3. The one on the tree without the
wire-slew repeaters (``build/topclk2``) ended worse, with 211 overflows (M3 49,
M5 61, M6 22, M7 75) after 50 extra iterations, and its hotspots had moved to a
row at y = 511 to 512 um, where the spine meets the north band, from x = 131 to
169 um. So the smaller adjustment is not the fix, and the congestion sits where
the spine's wires turn into the north band rather than at one strap. The route
on the last tree (``build/topclk4``) was still iterating at landing. The fix is
open.
