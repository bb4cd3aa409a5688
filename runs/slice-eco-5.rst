=======================================================================
slice-eco-5: an ECO that routes only the nets that its repair changed
=======================================================================

Until now the ECO stage of both levels repaired on the extracted wires of the
routed database and then took up every signal wire and routed the block again.
That new route moved the nets that the repair had not touched: in slice-eco-4
every trial moved fast hold by 3 to 27 ps against the wires that it had been
repaired on, and at the top it took 7,717 s (top-gr-8) and left a gated output
group 107 ps early. An earlier attempt to route only the changed nets had ended
with 850,000 markers, which is why the stage routed everything.

Cause of the markers
--------------------

Probe sessions on release-1.1's routed slice (commit a30481c, whose routed
database release-1.2 reproduced to the byte) found it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Probe (one buffer inserted, its two nets rerouted)
     - Markers after the first pass
     - Kept wires
   * - Guides of every net kept
     - 46
     - every net routed again (track assignment of 139,557 wires)
   * - Guides of the kept nets removed
     - 46, and the router could not move them
     - kept
   * - As above, after ``extract_parasitics`` in the same session
     - 1,080,908
     - broken: "checkConnectivity break" on 1,114 kept nets

So the router takes a net's wires as they are only when the net has no guides,
and after extraction in the same session it no longer reads the routed wires as
connected. The ECO had always extracted in its own session before it routed.

Changes
-------

* ``flow/lib/extract.tcl``: the routed stage is extracted in a session of its
  own (``5_route.spef``), and the ECO stage of each level reads that file.
* ``flow/lib/backend.tcl``: before the repair the stage records each cell's
  master, origin and orientation and each net's pins. Cells that the repair kept
  as they were are locked while the new and resized ones are legalized. A net
  whose pins changed, or that reaches a cell that moved or changed master, loses
  its wires. After a global route of the whole block, only those nets keep their
  guides, and the detailed router routes them. Markers that a pass leaves on
  nets are mended by a further pass over the nets that they name, each with its
  wires taken up and its guides back, up to three passes. A pin that the router
  finds without an access point (DRT-1231) sends the nets of its cell into a new
  try of the pass.
* ``flow/lib/eco.tcl``, ``flow/iocu_top/eco.tcl``: with ``ECO_ROUTE=changed``
  the stages use these steps in place of the full new route. The repair itself
  is unchanged, and the full new route stays the default until a trial of the
  new mode has run to the final stage.

Trials
------

No trial of the changed-net mode reached a database, so there is no new layout
picture. Trial 5's final layout is release-1.2's slice, which is release-1.1's
(``iocu_slice_release-1.1.png``).

The trials ran the ECO stage from the working tree on copies of release-1.2's
routed databases, beside that run and beside each other, at 6 to 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Trial
     - Outcome
   * - 1a, slice
     - With an incremental global route started before the repair, 2 of the
       1,410 changed nets (new scan enable branches) came out without guides;
       they now get guides over their pins' box. The settings of
       ``detailed_route`` carry over between calls in one session, so the
       second pass ran the first pass's single iteration again and ended at 616
       markers. Each call now names its passes.
   * - 1b, slice
     - The router stopped in the first pass's third iteration with DRT-1231 on
       ``u_inval.core[7].slot[12][2]_reg/SI``, and the retry failed to find the
       pin, since the database keeps the escapes of the instance names. Both
       fixed.
   * - 2, top
     - The repair stopped with GRT-0703 (no routed segment at a pin) in
       ``repair_timing -setup``: with an incremental global route open, the
       resizer asks the global route for the nets it changes. The incremental
       global route was replaced by a full one after the repair, whose guides
       only the changed nets keep.
   * - 3, top
     - 1,553 nets changed and 40,023 cells kept in place; -39.5 ps setup and
       -4.1 ps fast hold on the extracted wires, +10.0 ps and +10.0 ps
       estimated after the repair. Stopped by the out-of-memory killer in the
       first iteration of the detailed route (32.9 GB beside trial 4), with
       14,288 markers at 80% of it.
   * - 4, slice
     - Stopped: the trials ran from the working tree, which was edited while
       they ran, and OpenROAD reads a script as it goes. Trials 5 and 6 ran
       from a frozen copy.
   * - 5, slice, default mode
     - The full new route with the extraction in its own session, at 14
       threads: the final DEF is byte for byte release-1.2's, and the final
       figures are the same (+15.9 ps setup, +28.2 / +3.0 ps hold, 57.5 ps
       worst clock pin). The ECO's database is 51.6 MB against 79.0 MB, since
       it no longer carries the extraction's RC network. 1,754 s beside trial 6.
   * - 6, slice, ``ECO_ROUTE=changed``
     - 1,410 nets changed and 30,976 cells kept in place, no net without guides
       after the full global route. The first pass stopped twice with
       DRT-1231 (``u_inval.core[7].slot[12][2]_reg/SI``, then
       ``u_ingress.line_file[2][18]_reg/SI``) and took the nets of each flop
       into a new try. Its markers then stood at 941 to 951 from the sixth
       iteration to the twelfth, on wires that the router could not move, and
       the trial was stopped. The first pass now ends after eight iterations.
   * - 7, slice, ``ECO_ROUTE=changed``
     - The same two DRT-1231 stops, then the first pass ended with 951 markers
       on 323 nets. The second pass, over those 323 nets with their guides back,
       stood at 1,012 markers from its first iteration to its forty-first, and
       the trial was stopped at 15:17 without a database.

Trial 7's markers at the second pass's fortieth iteration:

.. code-block:: text

   285 Short                    717 between two nets     498 on M2
   246 Metal Spacing            253 on one net           293 on M3
   235 Recheck                   42 a net and a cell     152 on M4
   182 Lef58EolKeepOut                                    36 on M1
    33 Lef58SpacingEndOfLine
    27 Lef58CutSpacingTable

So the mode does not converge on the slice: a net routed again inside its guides
meets wires of kept nets that the router will not move, mostly on M2 and M3,
and freeing the nets that a pass names only moves the conflicts to other kept
nets. It stays selectable and off by default, and the ECO of both levels keeps
the full new route. The next try is the one that the tool notes give for a
routed block: take up every wire but keep each unchanged net's guides from the
detailed route stage, so that the new route follows the old one closely (slack
within 7 ps there), and give only the changed nets new guides.

The first iteration of the detailed route costs about as much with two nets to
route as with all 31,000: in the first two probes it was 30% through after
about 5 minutes at 2 threads either way (the first probe was not run to its
end). What the mode saves is the wires of the kept nets, not time.
