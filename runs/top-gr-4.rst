=======================================================================
top-gr-4: slice gate wake terms registered at the gate, to global route
=======================================================================

Sign-off of top-route-4 missed setup by 132.1 ps at the enable of slice 0's
clock gate, from ``u_core/irt_accept[3]_reg`` in the north band. The gate is
clocked about 400 ps ahead of the top's registers, a slice's insertion delay,
so an enable term driven from the north band had about 500 ps for 450 um. The
same run showed the reset stations merged by synthesis into one register,
``u_reset/axi_rst_n_reg``, which drove the enables of slices 4 to 7 (-24.7 to
-60.7 ps), and ``bd_valid`` late from ``axi_bvalid`` (-8.9 ps).

This run took the RTL changes listed under RTL freeze in the plan (wake
register ``north_wake`` loaded from the next state of ``nt_valid``,
``ack_valid`` and ``bd_valid``, no ``irt_accept`` term, a registered write
response, stations kept apart) and one flow change: hold repair at the tree and
at global route keeps ``setup_margin`` (10 ps) of setup on the paths it delays.
It ran from synthesis to the global route stage at 3 threads beside release-2,
on release-1's slice views, with the committed floorplan and placement
(``-max_phi_coef 1.03``).

Synthesis keeps the eight slice stations and the five unit stations as
separate registers (``slice_rst_n[0]_reg`` to ``[7]``), where the earlier
netlist had only ``axi_rst_n_reg``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-gr-3, trial A
     - top-gr-4
   * - Setup after placement (slow)
     - -21.6 ps, TNS -53.3
     - -21.6 ps, TNS -47.4
   * - Tree, before repair (slow setup, fast hold)
     - -349.7 and -65.9 ps
     - -252.2 and -57.6 ps
   * - After the tree stage (slow setup, fast hold)
     - -0.2 and -16.1 ps
     - -52.0 and -8.2 ps
   * - Global route
     - 0 overflow, 1,209,558 um
     - 0 overflow, 1,228,016 um
   * - Estimated on the global route (slow setup, fast hold)
     - -109.3 and -23.6 ps
     - -140.1 and -18.3 ps
   * - After the stage's repairs (slow setup, slow hold, fast hold)
     - -24.9, -11.8 and -22.6 ps
     - -68.4, -3.1 and -9.2 ps

After the repairs only two endpoints of the ten worst miss setup, and both are
the functional check of a northern slice's scan output at the south edge:

.. code-block:: text

   u_slice6/scan_out[4] (iocu_slice) 1017.0 ... scan_out[34] (out) 1375.8
   output external delay -400.0, data required 1307.3, slack -68.4 (VIOLATED)
   u_slice7 ... scan_out[39], slack -30.3 (VIOLATED)

The slice enables no longer appear among the worst paths, and hold is better at
both corners. The stage's own gate, which routes only with setup within 50 ps,
failed on the scan output (``FLOW-FAIL global route slow: setup -68.4 ps``), so
the stage wrote no database.

The scan output has missed in every top so far (-119.8 ps in top-route-3,
-26.7 ps in top-route-4). The specification's limits give every port 400 ps in
the functional mode, scan ports included, and the northern slices' chain ends
sit some 450 um from the south edge. The next run (top-gr-5) gates each slice
chain's output with ``scan_mode``, so that it holds 0 in the functional mode.

Not checked here: detailed route, the ECO stage and sign-off. The flow's
``repair_design`` and ``repair_timing`` margins in the ECO stage changed with
this run but are not exercised before a detailed route.
