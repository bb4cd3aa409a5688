==============================================
slice-gr-1: layer assignment at global route
==============================================

Global route of the slice has never passed its gate. In slice-route-5 it read
-488.2 ps of setup at the slow corner straight after the route, against -2.2 ps
on the placement estimate at the end of the tree stage, and its repairs stopped
at -209.9 ps. This run reads that database and the routed databases of
slice-route-4 again, and changes the layer assignment of the global route. The
figures below were all made with 4 threads, on a copy of the synthesis,
placement and tree of ``build/slice3`` in ``build/slicegr``.

What global route saw
---------------------

Reloaded with its own global-route parasitics, the saved database of
slice-route-5 failed setup on these groups of endpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Endpoints
     - Count
     - Worst (ps)
     - Sum (ns)
   * - Scan enables (``SE``), from ``scan_en``
     - 2,062
     - -141.6
     - -104.7
   * - Flop data inputs
     - 343
     - -184.0
     - -23.2
   * - Clock gate enables (``ENA``)
     - 23
     - -192.4
     - -3.0
   * - SRAM inputs
     - 8
     - -70.7
     - -0.1

Three causes stand out.

* The scan enable tree lost its slack to the hold repair of the stage. It put an
  HB4xp67 (204 ps) on the trunk of ``scan_en``, right after its input buffer, so
  ``ob_data[122]_reg/SE`` went from +88.0 ps after the tree to -141.6 ps. That
  is the step from -53 ns to -177 ns of TNS in the record of slice-route-5.
* The worst paths start at ``nt_core`` and ``nt_valid``. Their pins sit in the
  north-east corner (114.0, 112.6 um) and their logic, with clock gate 97, near
  (20, 95 um). At global route the port net of ``nt_core[0]`` reads 38.8 fF and
  147.8 ps, and the wire buffer that electrical repair put on it drives a further
  100.8 ps. The tree's estimate had 21.0 fF and 65.0 ps on the port net of
  ``nt_core[2]``.
* Before any repair, the worst endpoints were SRAM inputs behind the delay cells of
  the tree's hold repair. ``hold5829`` (HB4xp67) drives 43.6 fF at 1,058 ps of
  slew toward ``wd_in[11]`` of the post data RAM (-488.2 ps).

The clock tree is not the cause. Global route reads the tree late, but evenly, as
this table of the flops' clock latency at the slow corner shows:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Database and parasitics
     - 10% (ps)
     - Median (ps)
     - 90% (ps)
   * - slice-route-5, tree, placement estimate
     - 295.5
     - 305.4
     - 314.1
   * - slice-route-5, global route
     - 341.0
     - 368.3
     - 407.7
   * - slice-route-4, global route
     - 359.8
     - 397.6
     - 423.3
   * - slice-route-4, routed (``5_route.spef``)
     - 300.4
     - 327.4
     - 366.1

On the same placement, global route reads the median 70 ps later than the routed
wires, but the spread is about the same (63 ps against 66 ps). The port budgets
follow the mean arrival, so the common offset cancels. The clock gates sit about
80 to 95 ps ahead of their flops in every model, which the enable paths from
ports have to absorb.

Global route against the routed slice
-------------------------------------

The delay of every wire was compared on slice-route-4, whose route stage routed
the same netlist again with the same settings. In total, global route is close to
the routed wires (1.03 times the routed delay on nets under 5 fF, 0.93 from 5 to
15 fF), while the placement estimate of the tree stage gives 0.62 to 0.65 times.
Single nets are far off. ``net11318`` reads 162.8 ps at global route and 44.0 ps
routed. Its guides after the incremental reroutes of the stage ran on M2 and M3,
and those of the fresh route of the route stage on M4 and M5.

Endpoint by endpoint, the routed slack of slice-route-4 is a median 5.0 ps
above its global-route slack (18,041 endpoints). On the 343 endpoints other than
scan enables that missed by more than 50 ps at global route, the routed slack is
a median 68 ps better (28 ps at the tenth percentile, 123 ps at the ninetieth).
The routed worst was still -581.4 ps, through the delay cells on long nets.
Global route is therefore pessimistic on the endpoints that set its worst slack.
That was measured with the plain layer assignment only, and no detailed route of
the new assignment exists to repeat it with.

The change
----------

``global_route -resistance_aware`` assigns layers by wire resistance. On the tree
database of slice-route-5, before any repair:

.. code-block:: text

   plain          slow     setup WNS  -488.2 TNS -162844.9   hold WNS  -188.6 TNS   -1440.7 ps
   plain          fast     setup WNS    -6.4 TNS      -6.4   hold WNS  -220.1 TNS   -3318.3 ps
   resistance     slow     setup WNS  -142.7 TNS  -10486.8   hold WNS    26.1 TNS       0.0 ps
   resistance     fast     setup WNS   132.7 TNS       0.0   hold WNS     4.0 TNS       0.0 ps

Demand moved from M2 and M3 (41.0% and 45.7% used) to M4 and M5 (27.8% and
24.0%, from 25.3% and 18.0%), and the total wire fell from 264,658 um to
256,427 um, with no overflow. Each figure is from the first route of its own
session, because a second route in one session left pins without a route. The worst
paths left are deep logic in the filter (``u_filter.notice[1].valid_reg`` to
``ncand_addr``) through slow cells, with launch and capture latencies within 1 ps,
which is work for setup repair.

The route and ECO stages now route with the same option, so the detailed router
gets guides on the same layers.

Repair and the gate
-------------------

After the resistance-aware route, the incremental route that ``repair_design``
starts stopped with GRT-0183 (heap underflow in 3D maze routing) on
``net11272``, the first net that it moved. It did so with the option and, in a
second try, with the option turned off before the repair. A second route in the
same session left pins without a route (EST-0026). The stage therefore runs in
two sessions:

* ``5_global_route_repair`` routes the tree database, drops the route and repairs
  on its parasitics. The nets that the repairs change are estimated from
  placement. It saves ``5_global_route_repaired.odb``.
* ``5_global_route`` routes the repaired slice afresh and applies the gate
  unchanged. A crash of the router or an EST-0026 warning fails it.

The first try, with the repairs unchanged, took 626 s and 484 s:

.. code-block:: text

   global route   slow     setup WNS  -142.7 TNS  -10486.8   hold WNS    26.1 TNS       0.0 ps
   setup repair   slow     setup WNS     8.6 TNS       0.0   hold WNS     4.7 TNS       0.0 ps
   hold repair    fast     setup WNS   151.5 TNS       0.0   hold WNS     8.0 TNS       0.0 ps
   rerouted       slow     setup WNS   -86.8 TNS    -857.5   hold WNS    32.7 TNS       0.0 ps
   rerouted       fast     setup WNS   112.5 TNS       0.0   hold WNS     3.8 TNS       0.0 ps
   FLOW-FAIL global route slow: setup -86.8 ps, hold 32.7 ps, too far from closure to route

Only two endpoints miss by more than 50 ps, the output ports ``ir_addr[22]`` and
``ir_addr[29]``. Their flops drive long wires at the fresh route
(``ir_addr[22]_reg/QN`` at 34.3 fF and 444.9 ps of slew), which the repair had
seen shorter. The next 45 endpoints lie between -30 ps and 0 ps. The second try
gives electrical repair 20% margins on slew and load.

The second try took 533 s and 484 s and passed the gate. Electrical repair resized
34 cells and added 6 buffers on 47 nets (25 cells and 2 buffers on 39 nets in the
first try):

.. code-block:: text

   setup repair   slow     setup WNS     8.6 TNS       0.0   hold WNS     4.7 TNS       0.0 ps
   hold repair    fast     setup WNS   151.5 TNS       0.0   hold WNS     8.0 TNS       0.0 ps
   rerouted       slow     setup WNS   -28.6 TNS    -560.4   hold WNS    31.3 TNS       0.0 ps
   rerouted       fast     setup WNS   113.5 TNS       0.0   hold WNS     7.4 TNS       0.0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At the gate
     - slice-route-5
     - first try
     - this run
   * - Setup WNS, slow (ps)
     - -209.9
     - -86.8
     - -28.6
   * - Setup TNS, slow (ps)
     - -177,477
     - -858
     - -560
   * - Hold WNS, fast (ps)
     - +5.7
     - +3.8
     - +7.4
   * - Gate
     - failed
     - failed
     - passed

All three were made with the same synthesis, placement and tree. slice-route-5
ran with 8 threads, the two tries here with 4.

Detailed route
--------------

``flow/lib/route.tcl`` stops the router after eight passes
(``-droute_end_iter 8``) and no longer fails on the markers that are left. It
reports them for the ECO stage, which takes every signal wire up, routes the
slice again without a cap and fails on any marker. The cap has not run yet.

Not checked
-----------

No detailed route, ECO or sign-off ran in this record, so the routed effect of the
new layer assignment is unmeasured, and whether the gate's threshold is mis-set can't
be judged for it. The repairs estimate the nets that they change from placement,
which the tree stage's comparison puts at about 0.65 times the routed wire delay,
and the fresh route is the only check on them. The route stage's and the ECO's
routes with the new option, and the pass cap, have not run. The run started from
the tree database of ``build/slice3``, so the tree stage itself was not run
again. The comparisons with routed wires use
slice-route-4, which was routed from the plain assignment.
