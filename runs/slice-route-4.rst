===========================================
slice-route-4: ECO on the routed slice
===========================================

The routed slice of slice-route-3 missed setup through the delay cells that hold
repair had put on nets that the router then made long. ``flow/lib/eco.tcl`` now
repairs the routed database on its own extracted parasitics: electrical repair
first, then setup, then hold with plain buffers only (the kit's delay cells stay
barred), and legalization. It then takes up every signal wire, runs a fresh global
route and routes the slice again in detail.

The first try rerouted only the 1,827 nets that the repair had changed, after an
incremental global route. It stopped with GRT-0183 (heap underflow) on the tree's
non-default rules, and with those rules taken off, the detailed router started
from the old wires of the neighbours and counted 846,598 markers at 80% of its
first pass. It was stopped there. A complete reroute from the repaired placement
went from 11,048 violations to none, and the whole stage took 1,190 s on 11
threads.

The repair resized 1,091 cells (891 of them by Vt), added 2 buffers for slew and
27 hold buffers.

.. code-block:: text

   routed         slow     setup WNS  -590.0 TNS -509230.9   hold WNS    35.0 TNS       0.0 ps
   repaired, estimated slow     setup WNS   -71.9 TNS   -3615.5   hold WNS    25.6 TNS       0.0 ps
   final          slow     setup WNS   -72.7 TNS   -7869.7   hold WNS    25.4 TNS       0.0 ps
   final          fast     setup WNS    85.7 TNS       0.0   hold WNS   -19.8 TNS     -19.8 ps
   final          typical  setup WNS    29.5 TNS       0.0   hold WNS    -0.7 TNS      -0.7 ps

Sign-off
--------

``signoff run signoff/iocu_slice.toml -j 8 --record`` took 639 s and wrote the
first row set of ``runs/signoff.csv``. It ends in SIGNOFF FAIL with the same 23
checks passed and four failed, each now listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - slice-route-3
     - slice-route-4
   * - Setup, slow corner
     - -581 ps, 613 endpoints, 28.6 ns in all
     - -50.3 ps, 163 endpoints, 2.09 ns in all
   * - Hold, fast corner
     - +0.6 ps
     - -19.8 ps, one endpoint (``beat_data[78]_reg`` to the post data RAM)
   * - Slew over the limit
     - 52 pins at the slow corner, to 991.6 ps
     - 5 pins at the fast corner, to 324.6 ps
   * - Clock pin slew, typical
     - 151.8 ps on 5 pins
     - 106.9 ps on 2 pins
   * - Port skew, slow
     - 47.8 ps
     - 41.4 ps
   * - IR drop
     - 1.62%
     - 1.62%
   * - DRC, LVS, routing
     - clean
     - clean
   * - Workload power
     - 28.2 mW
     - 28.3 mW

The worst setup paths now start at ``ig_data`` ports and end at the beat
register, which the port budget of 600 ps leaves about 340 ps. The clock slew
rose on two leaves because the reroute no longer keeps the tree's wider spacing.
A second round with the clock nets kept (only signal nets taken up) and the hold
repair aimed at the one RAM input is the next step; the IR drop needs the grid
change named in slice-route-3.
