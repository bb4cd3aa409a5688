=============================================
top-grid-1: the top's grid for DRC and IR drop
=============================================

The sign-off run of top-route-2 failed IR drop (VSS 14.9%) and DRC (M6.W.2 and
V7.M7.EN.1), and both came from the top's grid. This run changes the grid in the
floorplan and judges it on the floorplan and on a copy of top-route-2's routed
layout with the grid rebuilt. No new top has been placed or routed with it.

Causes
======

Eight VSS rails, all the first or last row of a band or channel, had no via to the
M5 straps from x = 169.8 um to the die's east edge: y = 33.48, 149.58, 154.44,
270.54, 275.40, 391.50, 396.36 and 512.46 um. The eastern slices are mirrored, so
one of their VDD pins stood 0.13 um beside the top's VSS strap, and ``pdngen``
ended that strap 1.14 to 1.60 um from the slice edge instead of 1.06 um, which is
past the first rail at 1.08 um. On the west the nearest pin of the other net is
0.49 um away and the straps reach the rail. We found this rule by moving the
strap offset (gaps of 0.13 and 0.22 um were cut back, 0.49 um was not), not from
the tool's source.

The stacked vias from the 0.12 um M5 straps to the 1.6 um M8 mesh had 20 and 21
rows of cuts, so their M6 pads were 1.536 um tall against the deck's 0.64 um, and
the 21-row V7 array ran past the M7 pad below it.

Fix
===

* The top's M5 strap pair starts at an offset of 4.374 um in place of 1.35 um,
  2.3 um clear of the slice pins in either orientation.
* Both M5 to M8 connections (the top's grid and the slices' macro grid) are held to
  8 rows of cuts, which makes the M6 pad 0.600 um tall and leaves the V7 array
  11 nm inside its M7 pad. The arrays stay centred on their crossings, so the
  slices' feed points are unchanged (``slice_supply_vias.txt`` is identical).
* The floorplan stage now fails when any M2 rail runs more than one strap pitch
  without a via to M5. With the old offset it fails on the eight rails above.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Old grid
     - New grid
   * - Rails without a via to M5 within 5.4 um
     - 8 (VSS)
     - 0
   * - Deck markers of judged rules, own draw of windows
     - 63 in 11 windows (53 M6.W.2, 10 V7.M7.EN.1)
     - 0 in 141 windows
   * - IR drop, VSS
     - 14.93%
     - 1.27% (8.88 mV, inside slice 7)
   * - IR drop, VDD
     - 1.30%
     - 1.28%

The deck ran in the sign-off tool's own windows and rule lists on a GDS of the
floorplan (slices, taps and grid, with the slice GDS merged), over windows drawn at
random plus the spots of top-route-2's markers, not over the tool's own draw. The
IR figures are the tool's own solver scripts on top-route-2's routed database with
its supply wires taken up and the grid rebuilt, with that run's power and sources.

Not run
=======

No top has been placed, routed or signed off with this grid. Each stack now has 8
cuts instead of 20, which the slice's own IR run, fed at the same points, does not
see.
