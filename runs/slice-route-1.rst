=======================================================
slice-route-1: first clock tree and route of the slice
=======================================================

The slice of slice-place-2 was taken through a first clock tree and a first detailed
route on 8 threads, with the stage scripts in ``flow/iocu_slice/clock.tcl``,
``flow/lib/cts.tcl`` and ``flow/lib/route.tcl``. The stages are not yet in the
Makefile.

On the committed floorplan, detailed routing stopped with DRT-0255 after 917 s:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_sram_4 ...
   Failed to find a path between pin u_filter.way\[1\].u_sram/u_ram/wd_in[8] ...

The SRAM signal pins are 24 nm squares on M4 on a 48 nm grid of the macro's own.
Placing each macro's lower edge on a row boundary leaves all 1,038 of them off the
M4 tracks. A scratch copy of the floorplan moved each macro by less than one M4 pitch
(+18 nm for the south ways, -30 nm for the north ways, -6 nm for the post data RAM,
-30 nm for the metadata RAM), which put every pin on a track and still placed at
+28.3 ps. The figures below are from that scratch floorplan. The fix is not yet in
``flow/iocu_slice/floorplan.tcl``.

.. code-block:: text

   tree           slow     setup WNS   -91.4 TNS   -3906.4   hold WNS   -61.9 TNS   -8208.4 ps
   setup repair   slow     setup WNS    30.1 TNS       0.0   hold WNS   -61.9 TNS   -8226.1 ps
   hold repair    fast     setup WNS   160.1 TNS       0.0   hold WNS     6.0 TNS       0.0 ps
   legalized      slow     setup WNS    26.5 TNS       0.0   hold WNS    -0.4 TNS      -0.4 ps
   legalized      fast     setup WNS   161.2 TNS       0.0   hold WNS    -4.7 TNS     -26.2 ps
   slow     clock pins 7298, worst slew 56.6 ps at clkbuf_leaf_4_clk_core/A, 0 over 60 ps
   latency 235.5 to 356.2 ps, skew 120.7 ps
   utilization      59.6%, 28527 cells

The tree took 227 s. Hold repair added most of the 5,925 repair buffers, and the
slice grew from 54.6% to 59.6%. Skew is 120.7 ps between the flops behind the
inferred clock gates and the ungated line address file, which is more than the
tree should leave and is the first thing to look at in the next run.

Global routing on M1 to M5 had no overflow (30% of the tracks, 240,102 um of wire),
but its parasitics put the slow corner at -139.3 ps setup and the fast corner at
-40.4 ps hold, so the repair after global routing carries real work. Detailed
routing on the scratch floorplan went from 12,293 violations to 4 in 6,759 s and was
stopped there. After the repair at global route and the reroute, the slow corner read
-212.5 ps setup and the fast corner -31.4 ps hold, because the global-route
parasitics upset the tree's balance (one gate's leaf grew to 20.3 fF against 4.9 fF
for its sibling). A second repair window after the reroute, or a re-balance of the
tree at global route, is the next step. No GDS, views or sign-off run of the routed
slice exist yet.
