====================================================================
slice-gr-mend: the sign-off misses of slice-route-6, at global route
====================================================================

slice-route-6 left the slice with six misses: two DRC markers on the metadata
RAM's widened straps, port registers 63.5 ps from the mean clock arrival, -37.2 ps
of setup, 13 pins over the slew limit, a 47 minute tail in the ECO's reroute and
63.4 ps of clock slew at the metadata RAM's clock buffer. This run changes the
floorplan, the tree, the global route stage and the ECO, and judges each change at
the floorplan, the tree or global route. Detailed routing, the ECO stage, the final
stage and the sign-off checks that need a routed layout were not run.

The run reuses the synthesis of slice-route-6 and was made with ``make
BUILD=build/slice7 THREADS=6 -o build/slice7/iocu_slice/1_synth.v ...``. Its
"before" figures are those of ``build/slice5``, the database of slice-route-6,
read again at the same stage with the same settings.

Metadata RAM straps
-------------------

Over the metadata RAM each strap of its pair was widened with a 0.984 um box from
the RAM's halo to the top of the slice, so the strap's outline stepped in width at
y = 84.64 um, and M5 may not bend (M5.AUX.3). The box now runs the whole height of
the strap, so that strap and box make one rectangle, and the strap pins and their
centre lines are as before.

A bar one spacing clear of the strap, over the RAM alone, was tried first. It keeps
M5 rectangular, but the sign-off tool's IR solver joins it to the strap only through
the RAM's M4 rails, and with it the RAM read 225 mV on VDD. The top's sources on
that strap fall between the solver's nodes unless the wide metal touches the strap.

The deck was run on a window of the floorplan's GDS (x 85 to 100 um, full height),
and the IR solver on the placed database with the slice's sources at the top's vias:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - slice-route-6
     - this run
   * - M5.AUX.3 in the window
     - 2, at (93.51, 84.64) and (93.82, 84.64)
     - none
   * - IR drop, VDD and VSS
     - 2.02 and 2.03 mV (0.29%)
     - 2.02 and 2.03 mV (0.29%)

The widening takes about 36 M5 tracks over the full height at x = 92.6 to 94.7 um.
Global route shows no overflow, with 17% of M5 used.

Clock tree
----------

At global route slice-route-6 still had its port registers within -20.9 and +35.0
ps of the mean. The 63.5 ps of sign-off came from the ECO: on the routed wires it put
BUFx4 repeaters on the gate tree's trunk for loads over 50 ps, and each made the
branch behind it about 40 ps late, with the ingress line file among them. Its own
padding only delays early groups, so nothing brought them back.

The tree is now mended where the wires are first known:

* The global route stage measures the tree on the route, and a new session gives
  every load over 45 ps a repeater of its driver's size halfway to it. Repeaters
  for several loads stopped with EST-0104 (inconsistent parasitics state) in any
  session that had estimated parasitics, so the changes are made before any
  estimate.
* The groups (the flops under each clock gate, and the ungated flops leaf by leaf)
  are balanced again about the mean arrival of all registers, with delay buffers
  added in front of early groups and taken out in front of late ones. The balance
  runs on estimated wires with the difference to the route added, three rounds.
* The ECO stage does the same on its extracted wires.
* Timing repair may no longer touch the tree's buffers. In one trial, setup repair at
  global route swapped eleven of them to SLVT, the root and the port buffer among
  them, and moved the notice wait masks up to 40 ps early.

Measured with ``port_register_spread`` in the flow (the registers on paths from or to
the slice's ports, 2,420 of them), at the slow corner:

.. code-block:: text

   global route: mean register arrival 300.0 ps, 2420 port registers from -21.8 (ir_mask[1]_reg/CLK) to +40.4 ps (u_ingress.line_file[5][3]_reg/CLK), 31 beyond 35 ps
   global route: clock slew too high on 5 nets, 13 buffers added beside far loads, 0 drivers sized up
   global route: round 0, aim 323.2 ps, mean 323.2 ps, groups from 291.6 to 366.3 ps, 187 delay buffers added, 43 taken out
   global route: round 3, aim 321.0 ps, mean 321.0 ps, groups from 310.9 to 358.9 ps, 0 delay buffers added, 0 taken out
   rerouted: mean register arrival 326.4 ps, 2420 port registers from -18.3 (_38332_/CLK) to +21.5 ps (err_parity_reg/CLK), 0 beyond 35 ps

The ECO's new clock steps were run on the routed database of slice-route-6, up to
its repairs and without the reroute. On the extracted wires they added 6 repeaters
and balanced the groups to -14.1 and +17.9 ps, against 63.5 ps at sign-off after the
old steps.

Small gates and the enable paths
--------------------------------

The worst setup path of slice-route-6 ends at the enable of ``clock_gate_21``, one of
the gates of the notice wait masks. Those gates stand about 30 um west of the
``ncand_addr`` logic that drives their enables, and each clocked its 18 flops through
two levels of buffers, so the gate took its clock about 50 ps ahead of its flops. A
gate of at most 20 flops within 15 um now drives them itself (28 gates, sized to
ICGx3 to ICGx5 by the tree's slew rounds). On the tree's estimate the wait mask gates
now take their clock about 16 ps ahead of their flops instead of about 48 ps, and no
enable misses setup at global route.

Setup repair at global route now aims at 50 ps instead of 30 ps. On the same mended
tree, 30 ps gave -18.7 ps after the fresh route and 50 ps gave -15.5 ps.

What is left at global route is ``ncand_addr``, fed from the wait masks, and bit 10
of the first eight line file entries, fed from an ingress pin:

.. code-block:: text

   u_filter.ncand_addr[27]_reg/D (SDFHx1_ASAP7_75t_L) 1250.90 1266.38  -15.48 (VIOLATED)
   u_ingress.line_file[3][10]_reg/D (SDFHx1_ASAP7_75t_L) 1219.51 1233.53  -14.02 (VIOLATED)

On the ``ncand_addr`` paths the launch and capture clocks part at the gate tree's
first level, and the 5% OCV on the 200 ps below it costs about 20 ps.

Slew, non-default rule and the RAM clock
----------------------------------------

Hold repair at global route moved some of its HB4xp67 cells up to 15 um from their
loads in legalization (``hold9539`` to ``amt_pending_flat[111]_reg/SI``, 344 ps).
Slew and load are now repaired once more after hold repair and its legalization.

The tree builder gave its non-default rule to 206 nets, most of them the short root
nets of the gated branches, one of which took the ECO's reroute 47 minutes. The rule
is now kept only on the 12 nets above the clock gates.

The metadata RAM has two 25 fF clock pins on one buffer, which read 63.4 ps at its
output at sign-off and 63.7 ps at global route. It now gets a BUFx16f, with 53.6 ps
at global route. The post data RAM's buffer, 32 um from its leaf, had 78.7 ps at its
input and now has a repeater (18.5 ps).

Results
-------

Global route, fresh route of the repaired slice, slow corner unless marked:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slice-route-6
     - this run
   * - Port registers from the mean
     - -20.9 to +35.0 ps (mean 304.9)
     - -18.3 to +21.5 ps (mean 326.4)
   * - Setup
     - -12.3 ps, TNS -86.8 ps
     - -15.5 ps, TNS -153.9 ps
   * - Hold, slow and fast
     - -26.6 and -15.7 ps
     - +0.7 and -6.8 ps
   * - Slew over 320 ps
     - 9 pins, worst 558.8 ps
     - none
   * - Port registers from the mean, fast
     - -16.2 to +22.1 ps
     - -16.2 to +12.9 ps
   * - Clock pins over 60 ps
     - 5, worst 83.6 ps
     - none, worst 50.0 ps
   * - Metadata RAM clock buffer output
     - 63.7 ps
     - 53.6 ps
   * - Nets with the non-default rule
     - 206
     - 12
   * - Cells after the tree
     - 31,480
     - 31,622

Stage times at 6 threads: floorplan 10 s, placement 133 s, tree 452 s, global route
1,001 s in four sessions (measure 260, mend 56, repair 446, gate 239). The route
stage took 561 s in two sessions before. ``signoff run --early`` on the tree's
database gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions
passed.

Not checked
-----------

Nothing was routed in detail, so DRC, IR, slack, clocks, electrical and the clock
figures of the routed slice are not measured. The flow's own clock report reads
only the inputs of the tree's cells, so it does not show a buffer's output, such as
that of the metadata RAM. The ECO's new steps ran once on an older routed
database and never with their reroute. The setup miss above stands at global route.
