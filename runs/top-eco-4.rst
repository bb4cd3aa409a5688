=========================================================================
top-eco-4: the top's ECO on an estimate of changed nets, scan enables free
=========================================================================

The top's ECO stage got the two changes of slice-eco-3's first trial and two of
its own, and ran on a copy of release-1.0's routed top (``5_route.odb`` of
commit a07e7d8, with release-1.0's slice views), at 14 threads, followed by the
final stage, with the ECO script of commit 10b5438:

* ``estimate_parasitics -placement`` before the route stage's SPEF is read, so
  that a net that the repair changes is estimated rather than left with its
  extracted load;
* electrical repair with ``scan_en`` and ``scan_mode`` free. Held by case
  analysis, the resizer had passed over their nets, and release-1.0 kept one
  BUFx2 (``u_core/fanout26771``) driving 24 clock gates' SE pins at 449 ps;
* the clock tree buffers set dont_touch for the repairs, as in the slice;
* a repeater or a larger driver for each clock load over 50 ps, as in the
  slice. Release-1.0 left one trunk repeater's input at 73.1 ps.

.. image:: iocu_top_eco4.png
   :width: 300
   :alt: the top after the ECO of this run, macros and slices labelled, cells shaded by unit

.. code-block:: text

   routed         slow     setup WNS   -72.5 TNS   -4214.5   hold WNS   -22.5 TNS     -87.0 ps
   routed         fast     setup WNS   192.7 TNS       0.0   hold WNS   -21.6 TNS    -156.4 ps
   eco: clock slew too high on 4 nets, 4 buffers added beside far loads, 0 drivers sized up
   [INFO RSZ-0034] Found 352 slew violations.
   [INFO RSZ-0038] Inserted 376 buffers in 348 nets.
   [INFO RSZ-0032] Inserted 209 hold buffers.
   repaired, estimated slow     setup WNS    10.3 TNS       0.0   hold WNS    11.0 TNS       0.0 ps
   repaired, estimated fast     setup WNS   189.8 TNS       0.0   hold WNS    10.0 TNS       0.0 ps
   final          slow     setup WNS   -40.5 TNS    -233.3   hold WNS     3.7 TNS       0.0 ps
   final          fast     setup WNS   189.3 TNS       0.0   hold WNS   -11.3 TNS    -244.1 ps

.. list-table:: Final stage of the top, release-1.0 against this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.0
     - top-eco-4
   * - Setup, slow (ps)
     - -42.3 (TNS -427.4)
     - -40.5 (TNS -233.3)
   * - Hold, fast (ps)
     - -9.1
     - -11.3
   * - Pins over the 320 ps slew limit, slow
     - 133, 46 of them SE pins
     - 41, no SE pin
   * - Worst clock pin slew, slow
     - 73.1 ps
     - 61.8 ps (``clkbuf_repeat_7732914/A``)

The scan enables are mended, and the slew count falls to a third. Setup and hold
are not. Unlike the slice, the top's repair estimate stays 50 ps above the final
figure. Its worst paths run through nets of the north band that the new route
lays differently. The worst is the W skid's select register ``u_axi/_16930_``,
whose output fans out through three BUFx2 trees to 59 loads, into
``u_w_out.entry1[120]``, where the last AO21x1 drives 23.8 fF at 266 ps of slew.
The worst hold path is inside the core port: ``u_core/irt_accept[53]_reg`` is
clocked 108 ps after the ``held_mask`` register that feeds it (546.0 against
437.8 ps at the fast corner), a port register that the tree puts late against
the input budget's reference. Next comes ``u_slice1/ir_mask[1]`` into the
enable of ``u_core/clock_gate_48`` (-33.2 ps), a slice output that reaches a
gate enable through four repeaters, an OR4 and an OR2.

These three are the causes that remain at the top, and none of them is the
ECO's to mend. The first and third need the RTL: a select register for each half
of the W skid, and a register between the slice outputs and the core port's own
clock gates, as the slices' gate enables already have (the plan's table of
changes after the freeze). The second is the port registers' place in the top's
tree.

Trial 2, the route stage's guides kept
--------------------------------------

The second trial takes the first trial's repaired database and keeps the route
stage's guides for every net that the repair left alone: the pins of each net
and the master and place of each cell are compared with the routed database,
the route stage's guides are written out (``write_guides``), every signal wire
is taken up, a fresh global route gives guides for the changed nets, and the
merged guides are read back (``read_guides``) for the detailed route. 46,390 of
48,759 nets kept their guides. It ran at 8 threads beside the slice's trials.

.. code-block:: text

   probe: 46398 nets keep their guides, 2369 take new ones
   [INFO DRT-0199]   Number of violations = 21207.    (first pass; 20,127 with fresh guides)
   [INFO DRT-0199]   Number of violations = 4903.
   ...
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 15.       (eleventh pass)

The router worked the last two dozen markers for over an hour, as the first
trial's route had, and the trial was stopped after its eleventh pass (2 h 20 min
from the start of its route) to free memory for the slice's last trial. Whether
the kept guides hold the top's slack is not known. The script stays outside the
flow.
