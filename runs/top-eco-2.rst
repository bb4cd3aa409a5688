=====================================================
top-eco-2: an incremental route for the top's ECO
=====================================================

The top's ECO stage repairs on the extracted wires of the routed top and then
routes the whole top again. In release-2 that took 4,541 s at 14 threads with a
peak of 37 GB. The new route left 281 pins over the slew limit at sign-off (worst
449.4 ps at ``u_slice6/ig_data[57]``), and the final stage read setup at -79.9 ps
against the repair's estimate of -50.5 ps.
We tried to route only the nets that the repair changes, with the round from the
sign-off tool's closing notes (section ECOs): unchanged cells locked around
``detailed_placement``, ``global_route -start_incremental`` before the repairs,
the wires of every net whose pins changed or moved destroyed, and
``global_route -end_incremental`` and ``detailed_route`` after them. Every
attempt ran on a copy of release-2's routed top (``5_route.odb``, slice views of
release-2) at 6 threads or fewer, and had to stay under 26 GB. None finished, and
the flow is unchanged.

Repair
------

The repairs are those of the stage as it stands, with their margins, on
release-2's SPEF:

.. code-block:: text

   routed         slow     setup WNS   -86.4 TNS   -1000.3   hold WNS   -12.2 TNS     -40.9 ps
   routed         fast     setup WNS   124.8 TNS       0.0   hold WNS   -18.7 TNS    -492.6 ps
   [INFO RSZ-0034] Found 735 slew violations.
   [INFO RSZ-0038] Inserted 683 buffers in 592 nets.
   [INFO RSZ-0032] Inserted 241 hold buffers.
   repaired, estimated slow     setup WNS   -25.6 TNS     -82.0   hold WNS    20.8 TNS       0.0 ps
   repaired, estimated fast     setup WNS   124.8 TNS       0.0   hold WNS     5.0 TNS       0.0 ps
   eco: 1382 cells new, resized or moved, 2807 nets to route again

Hold repair saw both corners, since both are loaded. With the unchanged cells
locked, ``detailed_placement`` moved 1,380 cells, at most 17.2 um.

What stopped it
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``extract_parasitics`` at the start of the stage
     - It rewrites every wire of the session: the 75,516 patches of the routed
       top were gone after it. The SPEF must come from a session that does not
       keep the wires (an extraction after the route stage's save gives the same
       SPEF as release-2's, byte for byte apart from the date).
   * - ``-end_incremental`` as it is
     - After the saved guides are loaded, the rerouted nets overflow, and the
       router went on adding nets from the congested area. Stopped after 7
       minutes in the maze router.
   * - ``-end_incremental -allow_congestion`` after ``pin_access``
     - 2,055 nets rerouted, and the session then had no signal wire left: every
       one of 48,348 nets was routed again from scratch by the detailed router
       (20% of its first pass in 7:53 with 1,192 markers and 22.5 GB, stopped at
       23.4 GB)
   * - ``-end_incremental -allow_congestion`` before ``pin_access``
     - 1,963 nets rerouted in 6 to 10 minutes, 45,521 wires kept and 2,827 nets
       to route
   * - ``detailed_route -no_pin_access`` on that database, guides on every net
     - Track assignment took every guide (226,207 and 176,967 wires, as many as
       a full route), and the first pass reached 23.7 GB before 20%. Stopped.
   * - The same with the guides cleared on the kept nets (the wires of every
       23rd net, 1,991 in all, destroyed on the routed top, 4 threads)
     - Track assignment took only the 1,991 nets, but the first pass still works
       through every part of the die: 10% after 1:49, not 20% after 7 minutes,
       21.6 GB. Stopped.

The first pass of ``detailed_route`` holds over 21 GB on this top before a fifth
of it is done, with 4, 6 or 14 threads and whether the kept nets have guides or
not (release-2's route stage held 21.9 GB at the same point and 29.6 GB by
the end of that pass). A route of the top, incremental or not, does not fit in 26 GB, and the
incremental one gave no sign of being faster.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-2 ECO (14 threads)
     - incremental attempts (6 threads)
   * - Time
     - 4,541 s, finished
     - none finished; 18:40 to the stop of the longest
   * - Peak memory
     - 37.0 GB
     - 23.7 GB when stopped, rising
   * - Setup and hold after repair, estimated (slow setup, slow and fast hold)
     - -50.5, +20.8 and +5.0 ps
     - -25.6, +20.8 and +5.0 ps
   * - After the route (slow setup, fast hold)
     - -79.9 and -16.0 ps at the final stage, 281 pins over the slew limit at
       sign-off
     - not reached

Not checked: the DRT-1231 trap of the closing notes, which never came up because
no detailed route got that far, the extracted slack and slew after an
incremental route, and the final stage.
