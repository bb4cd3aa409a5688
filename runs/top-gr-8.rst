=======================================================================
top-gr-8: a clock tree for each band of the top, fed by a spine trunk
=======================================================================

In top-gr-7 and in release-1.1 the top's global route stage ended with register
groups up to 169 ps and 102 ps after the mean, and hold missed by 75 and 124 ps
at the fast corner. Walking the clock path of the latest group in top-gr-7
showed why. Given all of the top's registers at once, the tree builder put its
root in the spine at mid-die (y = 280 um), where it has almost no registers:
553 of the 693 clock pins on ``clk_core`` (registers and clock gates) are in
the north band, 114 in the south band and 26 in the middle of the spine. The
branch to the core port went down to a buffer at y = 167 um and back north
through eleven single-load repeaters. Each slew repair of that long branch
added 25 to 40 ps to every group below it, and the balance, which can only
delay the other groups, left it late.

Changes
-------

* ``flow/iocu_top/clock.tcl``: before the builder runs, the clock pins of
  ``clk_core`` are split by band (south band and 25 um above it, north band and
  25 um below it, and the spine between), and each band gets a BUFx16f root at
  the centre of its pins. The builder then makes one tree below each root. Its
  own buffers between the clock port and the roots are taken out, and a trunk
  of its own feeds the roots: the south root from the port buffer, and the
  middle and north roots from five BUFx16f placed at even steps up the spine,
  4 um west of the slices' trunk. The balance then pads a band at its root.
* The builder's delay buffers inside the kept units (for example
  ``u_core/delaybuf_41_clk_core``) are taken out with the ones at the top
  level. The name match had covered the top level only (102 taken out here,
  35 in top-gr-7).
* ``flow/lib/clock_repair.tcl``: a repeater of the global route's slew repair
  that would land on a slice goes to the nearest point off it along the line
  from its driver to its loads. In top-gr-7 the legalizer moved one by 49.9 um.

A first try of the last change also used it in the tree stage and sent the
repeater to the loads' centre. The tree stage's slew repair then put a new
repeater at the same place in each of its ten rounds, and the groups reached
1,057 ps; that trial was stopped. In the tree stage the change is not used.

The run took top-gr-7's placed database (same RTL) through the tree stage and
the three global route steps at 5 threads, with release-1.0's slice views.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release-1.0
     - top-gr-7
     - top-gr-8
   * - Tree stage, legalized, setup slow
     - -3.4 ps
     - -32.8 ps
     - +0.6 ps
   * - Tree stage, legalized, hold slow / fast
     - +6.7 / -11.0 ps
     - -4.0 / -24.3 ps
     - +0.8 / -14.1 ps
   * - Groups about the mean, measured on the global route
     - -30.5 to +19.3 ps
     - -15.3 to +85.2 ps
     - -27.4 to +31.0 ps
   * - The same after the mend (repeaters added)
     - -24.0 to +30.0 ps (94)
     - -27.2 to +168.8 ps (94)
     - -21.7 to +15.0 ps (60)
   * - Global route, repaired, setup slow
     - -5.6 ps
     - -19.2 ps
     - -17.9 ps
   * - Global route, repaired, hold slow / fast
     - -12.7 / -14.4 ps
     - -39.7 / -75.2 ps
     - +13.6 / -11.8 ps
   * - Pins over the slew limit after the repair
     - 34
     - 12
     - 15

.. code-block:: text

   clock: south region, 114 clock pins
   clock: middle region, 26 clock pins
   clock: north region, 553 clock pins
   clock: built, clk_core slow mean 653.3 ps, 2396 port flops from -15.2 to +33.1 ps of it
   repaired: mean register arrival 707.6 ps, 175 groups from -21.7 to +15.1 ps of it, 0 beyond 22 ps

The groups now stay within 22 ps of the mean after the repairs, and hold passes
the gate with room. Setup is short on one class only: ten notice inputs into
``u_core/notice_line`` at -6.9 to -17.9 ps. Each carries two HB4xp67 delay cells
(233 ps at the slow corner), which hold repair put there for the 0 ps minimum
input delay against a capture register clocked after the late reference
arrival at the fast corner. That is the input hold budget, the same cause as
in the slice, and it is open.

Detailed route
--------------

.. image:: iocu_top_gr8.png
   :width: 300
   :alt: the top after this run's detailed route, slices labelled, cells shaded by unit

The database went on to the detailed route at 10 threads (6,368 s, no marker
left) and into the ECO stage. The ECO's first timing, on the route's extracted
wires, against release-1.0's at the same point:

.. code-block:: text

   top-gr-8     routed         slow     setup WNS   -57.9 TNS   -1728.9   hold WNS    -8.3 TNS      -8.3 ps
   top-gr-8     routed         fast     setup WNS   195.1 TNS       0.0   hold WNS   -11.2 TNS     -39.0 ps
   release-1.0  routed         slow     setup WNS   -72.5 TNS   -4214.5   hold WNS   -22.5 TNS     -87.0 ps
   release-1.0  routed         fast     setup WNS   192.7 TNS       0.0   hold WNS   -21.6 TNS    -156.4 ps
   top-gr-8     repaired, estimated slow     setup WNS    10.1 TNS       0.0   hold WNS    11.1 TNS       0.0 ps
   top-gr-8     repaired, estimated fast     setup WNS   206.2 TNS       0.0   hold WNS    10.0 TNS       0.0 ps

The ECO's new route took 7,717 s for the whole stage and left no marker. The
final stage:

.. code-block:: text

   final          slow     setup WNS   -24.4 TNS    -762.5   hold WNS    16.4 TNS       0.0 ps
   final          fast     setup WNS   196.0 TNS       0.0   hold WNS     6.0 TNS       0.0 ps
   slow     clock pins 8841, worst slew 45.9 ps at clkbuf_leaf_30_u_axi/_07895_/A, 0 over 60 ps

.. list-table:: Final stage of the top
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release-1.0
     - top-eco-4
     - top-gr-8
   * - Setup, slow
     - -42.3 ps (TNS -427)
     - -40.5 ps (TNS -233)
     - -24.4 ps (TNS -763)
   * - Hold, slow / fast
     - met / -9.1 ps
     - +3.7 / -11.3 ps
     - +16.4 / +6.0 ps
   * - Worst clock pin, slow
     - 73.1 ps
     - 61.8 ps
     - 45.9 ps

Hold now passes at both corners and every clock pin is well under the 60 ps
limit. Setup is worse in total: the worst path runs from
``u_core/stage_mask[37]_reg`` through the invalidate arbiter into
``u_core/cpu_inv_data[207]_reg``, launched at 697.4 ps and captured at 590.4 ps,
so that output register's gated group came out 107 ps early after the ECO's
new route. The flow's final report lists 65 pins over the slew limit at the
slow corner, the worst 486.0 ps at ``u_core/stage_addr[170]_reg/D``. The
sign-off command was not run on this layout.
