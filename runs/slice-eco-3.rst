====================================================================
slice-eco-3: the ECO's repair on an estimate of the nets it changes
====================================================================

In release-1.0 the slice's ECO stage repaired to +0.1 ps of setup and +20.0 ps
of hold (estimated), and after its new route the final stage read -10.0 ps,
-15.9 ps (slow) and -6.6 ps (fast), with 20 pins over the slew limit. Earlier
runs (slice-eco-1, slice-eco-2) put the loss down to the new route of every net
and tried to keep the wires, without success. This run shows that most of the
loss comes from the repair's own view of the nets that it changes.

The stage reads the route stage's SPEF and then edits the netlist. A net that
the resizer changes keeps the parasitics that the SPEF gave it, since no
estimate had been made in the session and the resizer had nothing to replace
them with. The hold miss of release-1.0 shows it. ``beat_info[14]_reg`` drives a
functional load and the scan input of ``u_ingress.line_file[1][8]_reg``. In the
route stage's SPEF the net carries 20.3 fF, and the scan path has 84.7 ps of hold
at the slow corner. Electrical repair moved the functional load to a buffer of
its own, but the net still read 19.9 fF, so hold read +67.4 ps and was not
repaired. Routed, the net carries 1.6 fF, the flop's output is 65 ps faster, and
the ECO's clock balance had put the capture 25 ps later: -15.9 ps.

.. code-block:: text

   repair only, as release-1.0 (stale parasitics of changed nets)
        2   19.9  201.2  123.0  409.4 v beat_info[14]_reg/QN (SDFHx1_ASAP7_75t_L)
                                   67.4   slack (MET)
   repair only, placement estimate made before the SPEF is read
        2    1.5   32.1   58.4  344.8 v beat_info[14]_reg/QN (SDFHx1_ASAP7_75t_L)
                                   48.0   slack (MET)       (after a hold buffer)

The fix is one line: ``estimate_parasitics -placement`` before ``read_spef``,
with the clock wires estimated on the tree's layers. The resizer then estimates
each net that it changes from its placement, and every other net keeps its
extracted parasitics. The same line went into the top's ECO stage.

Both runs below ECO a copy of release-1.0's routed slice (``5_route.odb`` of
commit a07e7d8, 10 threads) and run the final stage, whose figures equal
sign-off's on this design (release-1.0's final stage read -10.0, -15.9 and
-6.6 ps, as its sign-off did).

Trial 1, estimate only
----------------------

.. code-block:: text

   routed         slow     setup WNS    -5.9 TNS     -14.9   hold WNS    23.0 TNS       0.0 ps
   routed         fast     setup WNS   126.0 TNS       0.0   hold WNS    -0.6 TNS      -0.6 ps
   repaired, estimated slow     setup WNS     2.1 TNS       0.0   hold WNS    47.3 TNS       0.0 ps
   repaired, estimated fast     setup WNS   125.9 TNS       0.0   hold WNS    20.0 TNS       0.0 ps
   eco: 0 violations left by the router
   final          slow     setup WNS    -1.0 TNS      -1.0   hold WNS    23.4 TNS       0.0 ps
   final          fast     setup WNS   117.1 TNS       0.0   hold WNS    13.1 TNS       0.0 ps
   slow     clock pins 7845, worst slew 55.6 ps at u_post.u_post_meta/u_ram/wclk, 0 over 60 ps

The hold repair now sees the scan path and adds 267 buffers (125 in
release-1.0). The new route still moves slack by a few ps (fast hold from
+20.0 to +13.1 ps), but no more than the margins cover. Two pins stay over the
slew limit (333 ps at a scan input, 329 ps behind a hold buffer that was added
after electrical repair), and one path misses setup by 1.0 ps, the same
``_37957_`` to ``ir_addr`` path that the route stage left at -1.5 ps.

Trial 2, margins and the inputs' hold
-------------------------------------

The second trial added a 10 ps setup margin to both setup repairs, a second
electrical repair after hold repair, the input hold margin of 6 ps (the inputs'
minimum raised by 14 ps for the hold repair, and the delay cells right behind
the pins taken out where hold allows), and clock wires estimated on M4 and M5.

.. code-block:: text

   eco: 305 delay cells taken from behind input pins
   [INFO RSZ-0032] Inserted 258 hold buffers.
   repaired, estimated slow     setup WNS    11.7 TNS       0.0   hold WNS    20.9 TNS       0.0 ps
   repaired, estimated fast     setup WNS   128.2 TNS       0.0   hold WNS    20.0 TNS       0.0 ps
   final          slow     setup WNS    10.1 TNS       0.0   hold WNS    -2.2 TNS      -6.0 ps
   final          fast     setup WNS   146.6 TNS       0.0   hold WNS     6.1 TNS       0.0 ps
   slow     clock pins 7812, worst slew 62.3 ps at u_post.u_post_meta/u_ram/wclk, 2 over 60 ps

Of the 306 delay cells behind input pins, 305 came out, and the one behind
``ig_data[16]`` with them: that input now reaches its register through the
input buffer alone, with +32.2 ps of hold at the fast corner against the 40 ps
minimum (estimated). Setup met with its margin. Three things got worse. The
slow hold miss is an ingress input, ``ig_data[77]``, whose register the routed
tree clocks 51.6 ps after the mean. 18 pins are over the slew limit, up to
354 ps at ``_35078_/A1``, the 23 loads of the repair buffer ``wire10536`` that
release-1.0 also left at 377 ps. The post metadata RAM's clock pins read
62.3 ps.

Trial 3 below separates the causes.

Trial 3, the platform's clock wire estimate
-------------------------------------------

The third trial is the second without the M4 and M5 clock wire estimate, so its
clock balance is the first trial's to the picosecond (mean register arrival
320.4 ps, port registers from -13.7 to +26.7 ps of it, estimated).

.. code-block:: text

   eco: 305 delay cells taken from behind input pins
   repaired, estimated slow     setup WNS    11.7 TNS       0.0   hold WNS    15.4 TNS       0.0 ps
   repaired, estimated fast     setup WNS   125.9 TNS       0.0   hold WNS    16.9 TNS       0.0 ps
   final          slow     setup WNS    -1.5 TNS      -9.0   hold WNS    -5.2 TNS     -74.2 ps
   final          fast     setup WNS   128.7 TNS       0.0   hold WNS     3.4 TNS       0.0 ps
   slow     clock pins 7845, worst slew 56.1 ps at u_post.u_post_meta/u_ram/wclk, 0 over 60 ps

The RAM's clock pins read 56.1 ps here, but 61.0 ps in trial 4 with the same
clock estimate, so that figure moves with the route rather than with the
estimate. The slow hold miss stays, now at ``ig_data[94]``, whose register
``beat_data[94]_reg`` the routed tree clocks 56.6 ps after the mean (355.1
against 298.5 ps). The ECO's balance saw no port register later than 26.7 ps,
so the group of the ingress registers routes about 30 ps later than its
estimate. The delay cells behind the pins had hidden this, and without them the
6 ps input margin does not cover it. The setup miss (-1.5 ps) and the 90 pins
over the slew limit are on ``scan_en``'s tree, whose last buffers drive the
output bus registers' SE pins at 418 ps after the new route, from a repair that
saw them within the limit. Route to route, the slew of a few wide nets moves by
more than the repair's 15% margin.

Trial 4, margins
----------------

The fourth trial is the first trial's estimate, 10 ps of setup margin in both
setup repairs, and electrical repair again after hold repair. The input hold
margin and the delay-cell removal behind the pins are left out, since the
ingress registers' clock would need a better estimate first (trial 3), and so
is the M4 and M5 clock wire estimate.

.. code-block:: text

   repaired, estimated slow     setup WNS    11.7 TNS       0.0   hold WNS    47.3 TNS       0.0 ps
   repaired, estimated fast     setup WNS   125.9 TNS       0.0   hold WNS    20.0 TNS       0.0 ps
   eco: 0 violations left by the router
   final          slow     setup WNS     5.0 TNS       0.0   hold WNS    29.8 TNS       0.0 ps
   final          fast     setup WNS   154.1 TNS       0.0   hold WNS     5.5 TNS       0.0 ps
   slow     clock pins 7845, worst slew 61.0 ps at u_post.u_post_meta/u_ram/wclk, 2 over 60 ps

Setup and hold are met at both corners in the final stage, whose figures equal
sign-off's on this design. The slice is still not clean. 60 pins are over the
slew limit, all SE pins of ``u_post.queue_slot`` registers behind one BUFx10
(``place4048``) that drives 90 of them over 107 fF, up to 352.7 ps, and the post
metadata RAM's two clock pins read 61.0 and 60.9 ps.

A fifth trial bounded every net's fanout at 24 in the ECO's electrical repair,
to split that tree. The repair then buffered the wide nets on setup paths too,
and setup repair could not win it back (-44.0 ps, TNS -18,131 ps, estimated), so
the trial was stopped before routing.

Trial 6, scan_en's tree split by place
-------------------------------------------

.. image:: iocu_slice_eco3.png
   :width: 300
   :alt: the slice after trial 6's ECO, macros labelled and cells shaded by unit

The sixth trial is the fourth with ``scan_en``'s tree split before the repair:
each net of the tree with more than 24 loads gets a BUFx4 for each group of
loads within 10 um of each other, at the group's centre. The tree is constant in
the functional mode, so this costs no functional setup. It is what the ECO
stage as committed in b608fd5.

.. code-block:: text

   eco: scan enable nets split by 204 buffers
   repaired, estimated slow     setup WNS     5.6 TNS       0.0   hold WNS    47.3 TNS       0.0 ps
   repaired, estimated fast     setup WNS   147.7 TNS       0.0   hold WNS    20.0 TNS       0.0 ps
   eco: 0 violations left by the router
   final          slow     setup WNS    15.9 TNS       0.0   hold WNS    28.2 TNS       0.0 ps
   final          fast     setup WNS   164.7 TNS       0.0   hold WNS     3.0 TNS       0.0 ps
   slow     clock pins 7845, worst slew 57.5 ps at u_post.u_post_meta/u_ram/wclk, 0 over 60 ps

No SE pin is over the slew limit. 13 pins are, up to 333.7 ps, all loads of the
repair buffer ``wire10536`` (a BUFx16f with 23 loads over 28 um) that
release-1.0 left at 377 ps. The RAM's clock pins read 57.5 ps. The trial ran at
8 threads and was held for five minutes while memory was short.

.. list-table:: Final stage of the slice on release-1.0's routed database
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Figure
     - release-1.0
     - Trial 1
     - Trial 3
     - Trial 4
     - Trial 6
   * - Setup, slow (ps)
     - -10.0
     - -1.0
     - -1.5
     - +5.0
     - +15.9
   * - Hold, slow (ps)
     - -15.9
     - +23.4
     - -5.2
     - +29.8
     - +28.2
   * - Hold, fast (ps)
     - -6.6
     - +13.1
     - +3.4
     - +5.5
     - +3.0
   * - Pins over 320 ps, slow
     - 20
     - 2
     - 90
     - 60
     - 13
   * - Worst clock pin slew, slow (ps)
     - 58.1
     - 55.6
     - 56.1
     - 61.0
     - 57.5

The trials share their repair's view of the wires and differ by a few
settings, and the new route moves some figures by more than those settings do:
the RAM's clock pins between 55.6 and 62.3 ps, and ``scan_en``'s tree from
within the limit to 418 ps. The estimate mends what made the ECO's repair blind,
but the route of every net stays a source of misses of a few ps and of a few
wide nets. A route that keeps the route stage's guides for the nets that the repair left
alone is the next step, and its first trial, on the top, is in top-eco-4.

Trial 7, a wider slew margin
----------------------------

The seventh trial is the sixth with a slew margin of 25% in place of 15% in both
electrical repairs, for the last 13 pins.

.. code-block:: text

   repaired, estimated slow     setup WNS     9.9 TNS       0.0   hold WNS    47.3 TNS       0.0 ps
   final          slow     setup WNS   -12.8 TNS     -81.9   hold WNS    24.8 TNS       0.0 ps
   final          fast     setup WNS   156.8 TNS       0.0   hold WNS     2.1 TNS       0.0 ps
   slow     clock pins 7845, worst slew 58.5 ps at u_post.u_post_meta/u_ram/wclk, 0 over 60 ps

No pin is over the slew limit, but setup misses by 12.8 ps. The wider margin put
a BUFx16f (``wire11198``) behind ``place3009``, the BUFx24 that drives 81 loads
on the slice's worst path (``_37957_`` to ``ir_addr``), and the path lost about
36 ps there, which setup repair won back in its estimate but not after the new
route. The margin stays at 15%. A buffer for the far loads of ``wire10536``
alone, as for ``scan_en``'s tree, is the narrower fix.

Sign-off of trial 6
-------------------

``signoff run signoff/iocu_slice.toml --only timing,layout,decks,logic`` ran on
trial 6's final database and a GDS written from it by the flow's GDS step, in a
clone of commit b608fd5 with the trial's build folder, and with release-1.0's
synthesized netlist, which the unchanged RTL gives.

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 76 s
           fail slew/func/SS: 1 pins over; worst u_inval.core[0].head[1]_reg/SI 0.3225 ns (at most 0.32)
           fail slew/func/FF: 12 pins over; worst _35147_/A 0.3337 ns (at most 0.32), _35158_/A1 0.3336 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 77 s
           fail pending/*: nothing fails under the pending row iocu_slice:slack: remove the row
   PASS  clocks       10 of 10 items passed, 313 s
   PASS  drc          3 of 3 items passed, 326 s
   PASS  ir           2 of 2 items passed, 517 s
   figures: ... setup_slack_ns=0.01591 hold_slack_ns=0.003022 ...
   SIGNOFF FAIL iocu_slice (not signed off): 19 passed; failed: slack; open: electrical; ...

Every timing item passes: setup +15.9 ps and hold +3.0 ps in both modes at
every corner, the clocks (slew, port skew) and the constraint checks. The slack
check fails only on its pending row, which release-1.0's figures still need.
Electrical is the one open item, on 13 pins that miss the 320 ps limit by 2.5
to 13.7 ps. Placement, grid, macros, routing, DRC, LVS, power, IR, equivalence,
structure and crossings pass. The function group (bench, coverage, mutants,
gate-level simulation) and the project checks were not run; the RTL and
testbench are those of release-1.0, where they passed.

Not checked: the views, flat timing and the own checks were not made from these
trials.
