=======================================================
slice-route-1: first clock tree and route of the slice
=======================================================

The placed slice of slice-place-2 was taken through a first clock tree and a first
detailed route on 8 threads, with the clock-tree and route stage scripts in
``flow/iocu_slice/clock.tcl``, ``flow/lib/cts.tcl`` and ``flow/lib/route.tcl``. The
run used an earlier version of those scripts than the one committed, and the stages
are not yet in the Makefile.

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
routing went from 12,293 violations to 6 in about 1.5 hours and was still in its
stubborn-tiles iterations when this record was written. No GDS, views or sign-off
run of the routed slice exist yet.
