==============================================================
top-ir-2: a wider top mesh, estimated with psm on the placed top
==============================================================

The top's static drop read 2.25% (15.8 mV at u_slice3's VSS pins) against its
2.0% share in top-ir-1. A new grid is a floorplan change of the top and needs
its full run before the sign-off can judge it, so we first estimated grids
with OpenROAD's power grid analysis (psm) on release-1.6's placed top
(``3_place.odb``): each slice at its own 28.53 mW, the top's cells at their STA
power, and the same bump points as the sign-off's sources. Every run was at
one thread, beside the top's detailed route.

The grid of top-ir-1, rebuilt in the session, reads 15.60 mV VDD and 15.71 mV
VSS, against the sign-off's 15.6 and 15.8 mV, so the method matches the
sign-off's figure on that grid. Holding a layer ideal splits the worst VDD
drop:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - VDD
     - How it was read
   * - Slice pins and the M5 to M8 stacks
     - 8.77 mV
     - M8 held ideal
   * - M8 along its straps
     - 0.16 mV
     - M9 held ideal, less the above
   * - Bumps through M9 into M8
     - 6.7 mV
     - the whole grid, less the above

So most of what the mesh can take back lies in M9. The change keeps M8's
pitch and centres, so the slices are fed at the same points and the stacks
and their M6 and M7 pads stay as they are, and:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Grid (M8 and M9 width, M9 pitch)
     - VDD
     - VSS
   * - 1.6 and 1.6 um, 8.64 um (top-ir-1's)
     - 15.60 mV (2.23%)
     - 15.71 mV (2.24%)
   * - 2.0 and 2.0 um, 8.64 um
     - 13.91 mV (1.99%)
     - 13.84 mV (1.98%)
   * - 2.0 and 2.0 um, 6.25 um on the bump columns (commit fd4807e)
     - 12.79 mV (1.83%)
     - 12.31 mV (1.76%)

2.0 um is the kit's widest M8 and M9 (the LEF's MAXWIDTH and the deck's
M8.W.5 and M9.W.5). M9 at an eighth of the 50 um bump pitch, a quarter pitch
either side of each bump column, puts three straps of a net under every
16 um bump pad. The M5 to M8 stacks already have the most cut rows that the
deck's 0.64 um M6 height allows, so the 8.8 mV below M8 is out of the mesh's
reach. The top's floorplan stage ran once with the change: pdngen built both
grids, every rail feed check passed, each slice keeps its 546 supply vias at
the same positions, and psm found every VDD and VSS shape connected. The IR
sources were made again by their generator from that floorplan (756 VDD and
729 VSS points).

No layout picture was made of the study, whose grid differs from the placed top of release-1.6 only in M8 and M9. Not run: the sign-off's power and IR checks, placement and every later stage
on the new grid, and the KLayout DRC deck itself (its M8 and M9 rules were
read, not run). The figures above are estimates of the placed top. At 1.83%
the top is under its 2.0% share with 0.17% to spare, short of the 1.8% aimed
at.
