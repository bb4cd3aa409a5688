=====================================================================
slice-eco-6: the slice's clock nets keep their guides in the new route
=====================================================================

The final slice of release-1.6 read 113.9 ps at three loads of one clock leaf
net, ``clknet_5_15__leaf_clk_core_regs``, against the 60 ps limit. Read on the
slice's own extraction of each saved stage, the same net with the same pins
carries 15.8 fF and 41 ps at those loads after the detailed route, and 22.3 fF
and 112 ps after the ECO's new global and detailed route. The repair had not
touched the net, so the new route alone took it a longer way.

The ECO now takes the global route guides of every clock net from the routed
stage before its repairs, and after the new global route it gives each clock
net back its old guides where every pin of the net still lies in a guide on the
pin's own layer. A net whose cell moved or that gained a pin elsewhere keeps
the new route's guides. The trial ran the ECO stage of this change on a copy
of release-1.6's ``5_route.odb`` and ``5_route.spef`` at four threads, niced,
from 14:41.

.. code-block:: text

   eco: 1268 of 1470 clock nets keep the guides of the routed stage
   eco: 0 violations left by the router
   new route      slow     setup WNS    -3.0 TNS     -12.8   hold WNS    40.9 TNS       0.0 ps
   new route      fast     setup WNS   146.9 TNS       0.0   hold WNS    13.0 TNS       0.0 ps
   new route: worst clock slew 41.5 ps at clkdelay_33710857/A, 0 pins over 60 ps
   eco: 9 nets to route again, 0 of them guided over their pins' box

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - On the ECO's new route, slow corner
     - release-1.6c
     - this trial
   * - Worst clock pin slew
     - 112.0 ps (clkdelay_33710857/A)
     - 41.5 ps (same pin)
   * - Setup WNS, TNS
     - -11.2 ps, -212.8 ps
     - -3.0 ps, -12.8 ps
   * - Hold WNS (fast)
     - +2.5 ps
     - +13.0 ps
   * - Markers after the new route
     - 0 (7 iterations)
     - 0

The new route of every net ended clean, as before. The trial made no layout picture, since it did not reach its final stage; the slice it started from is pictured in release-1.6. The repair on its
extraction and the route of the 9 nets that it changed were still running when
this record was written, and the threshold swaps and the final stage had not
run, so the trial has no final or sign-off figure. The change is an ECO input
of the slice, so it takes effect with the next release's slice and its views.
