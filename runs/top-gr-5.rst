=================================================================
top-gr-5: slice chain outputs gated by scan_mode, to global route
=================================================================

top-gr-4 ended its global route stage with setup misses only at the functional
check of two northern slices' scan outputs (-68.4 ps). This run adds the AND of
each slice chain's output with ``scan_mode`` (commit 16f3db8, listed under RTL
freeze in the plan) and is otherwise the same: synthesis to the global route
stage at 3 threads beside release-2, on release-1's slice views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-gr-3, trial A
     - top-gr-4
     - top-gr-5
   * - Setup after placement (slow)
     - -21.6 ps
     - -21.6 ps
     - -2.5 ps
   * - Tree, before repair (slow setup, fast hold)
     - -349.7 and -65.9 ps
     - -252.2 and -57.6 ps
     - -224.4 and -69.5 ps
   * - After the tree stage (slow setup, fast hold)
     - -0.2 and -16.1 ps
     - -52.0 and -8.2 ps
     - -30.5 and -13.8 ps
   * - Global route
     - 0 overflow, 1,209,558 um
     - 0 overflow, 1,228,016 um
     - 0 overflow, 1,222,999 um
   * - Estimated on the global route (slow setup, fast hold)
     - -109.3 and -23.6 ps
     - -140.1 and -18.3 ps
     - -121.2 and -23.6 ps
   * - After the stage's repairs (slow setup, slow hold, fast hold)
     - -24.9, -11.8 and -22.6 ps
     - -68.4, -3.1 and -9.2 ps
     - -17.2, -9.7 and -23.4 ps

The stage passes its own gate (setup within 50 ps, hold within 60 ps) and saves
its database, the first top on release-1's views to do so with the wake
registers. The scan outputs and the slice gate enables are gone from the worst
paths. What is left is at the top's own inputs:

.. code-block:: text

   axi_wready (in) 1245.0 ... u_axi/clock_gate_76/ENA 1413.4, gate clocked at 481.0
   setup -17.2 ps; clock gates 76, 80 and 82 of the W store the same way
   cpu_nt_data[178] to u_core/notice_line[1][12]_reg, -16.9 ps, and eight more notice bits
   cpu_inv_ready[7] to u_core/irt_accept[7]_reg, hold -9.7 ps at the slow corner

The W store's clock gates take their enable from ``axi_wready``, which arrives
500 ps after the mean register arrival (739.1 ps), while the gates themselves
are clocked at 481.0 ps, ahead of the registers that they feed. The notice
inputs have 450 ps inside the block from their 550 ps budget. The hold misses
at ``cpu_inv_ready`` come from registers clocked about 95 ps after the
reference of the input budget.

Not checked here: detailed route, the ECO stage and sign-off. The run was not
routed because release-2's detailed route and ECO held 30 to 36 GB of the
machine's 48 GB while it ran.
