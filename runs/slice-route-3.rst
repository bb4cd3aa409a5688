==================================================
slice-route-3: first routed slice and its sign-off
==================================================

The frozen netlist of slice-route-2 was routed in detail from its saved global
route, past the gate that asks for setup within 50 ps, so that the slice has a GDS
and a whole sign-off run in this pass. Detailed routing on 10 threads went from
12,623 violations to none in 12 iterations and 3,950 s. The final stage (fill,
extraction, reports) took 92 s, the GDS 8 s, and the views four sessions of about
20 s.

.. code-block:: text

   final          slow     setup WNS  -590.0 TNS -509230.9   hold WNS    35.0 TNS       0.0 ps
   final          fast     setup WNS   -87.3 TNS     -87.3   hold WNS     0.6 TNS       0.0 ps
   final          typical  setup WNS  -247.7 TNS   -2291.8   hold WNS    21.4 TNS       0.0 ps
   outline          114.156 x 113.940 um (core 113.616 x 113.400 um)
   cells            31620 (logic cells 27695 without buffers and ties)
   utilization      62.1%
   latency 239.5 to 383.2 ps, skew 143.7 ps (slow)

Sign-off
--------

``signoff run signoff/iocu_slice.toml -j 8`` took 576 s and ended in SIGNOFF
FAIL, with 23 checks passed and five failed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - slack
     - Setup at the slow corner -0.581 ns, 613 of 11,499 endpoints miss by
       28.6 ns in all; at the typical corner -0.244 ns, 4 endpoints. Hold passes
       at every corner (+0.6 ps at the fast one). Shift mode passes.
   * - electrical
     - 52 pins over the 320 ps slew limit at the slow corner, and one over its
       capacitance (``hold11989/Y``, 39.3 fF against 23.0)
   * - clocks
     - Clock pin slew 151.8 ps at the typical corner on five pins of
       ``u_filter.ncand_core``, against 60. Port skew passes at every corner
       (47.8 ps against 50 at the slow one, 0 of 2,421 port registers over).
   * - ir
     - 1.62% on VDD and 1.61% on VSS against the slice's share of 0.5%, 11.3 mV
       at the metadata RAM, with the sources at the top's 273 via positions a net
   * - record
     - ``runs/signoff.csv`` had no row for the slice yet
   * - passed
     - lock, design, bench, coverage, mutants, gatesim (final netlist from all
       four starts), size, equiv, rtl, structure, crossings, placement, macros,
       grid, routing (no router marker, no open, no short), power (28.2 mW, of
       which 24.0 mW in the SRAMs), drc (0 violations), lvs, corners, parasitics,
       sdc, constrained, exceptions

Each failure has one cause that we can name:

* Every setup and slew miss at the slow corner runs through a delay cell of the
  hold repair. Hold repair at the tree and at global route put the kit's
  HB4xp67 on nets that the router then made long, so
  ``ig_last`` to ``beat_info[29]_reg`` has 478 ps in ``hold11989`` and 124 ps in
  its wire. The fix is electrical repair after each hold repair and hold repair
  with plain buffers on the routed database, which ``flow/lib/eco.tcl`` does.
* The clock slew is a single leaf of the filter's notice candidate registers.
* The IR drop is the case of DR-11: the slice's M5 straps carry the metadata
  RAM's 2.5 mW between the top's vias. The grid needs wider or more M5 straps
  over the RAMs, or M8 vias closer than 8.64 um.

Nothing here is signed off. The views in ``build/iocu_slice/views`` were
written from this database for the top.
