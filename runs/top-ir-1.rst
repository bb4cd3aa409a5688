=====================================================
top-ir-1: the top's IR drop fed from bumps, not straps
=====================================================

Until this run the top's sign-off fed each supply over its M9 pins. Those pins
are the whole M9 straps, so the solver held every strap at the supply along its
full length, which is not how the block is fed in the chip. The plan's power
grid section has power entering at bumps on a 50 um grid over the die, VDD and
VSS alternating. ``scripts/top_ir_sources.tcl`` now writes those bumps as
``power.sources`` into ``signoff/iocu_top_ir_sources.toml``, which the top's
sign-off configuration includes: a grid of 5 x 11 bumps centred on the die,
each on a 16 um pad that joins the M9 straps of its net passing under it, with
a source point every 2 um along each such strap (504 VDD and 432 VSS points).
``make top-ir-sources`` checks that the committed file is the one the top's
database gives, and ``make top-ir-sources-test`` shows it failing on a missing
database and on one without an M9 mesh.

.. image:: iocu_top_release2.png
   :width: 300
   :alt: release-2's routed top, on which this IR run was made

The run was ``signoff run signoff/iocu_top.toml --only power,ir`` on release-2's
routed top (commit f4a17f5's configuration with the new sources added, sources
made from release-2's own database), with one thread.

.. code-block:: text

   PASS  power        4 of 4 items passed, 541 s
           note: each iocu_slice counts with the 28.53 mW of its own run
   FAIL  ir           0 of 2 items passed, 1402 s
           fail drop/VDD: 2.2349 % (at most 2), 15.6 mV at u_slice6 (57.042, 454.41)
           fail drop/VSS: 2.2526 % (at most 2), 15.8 mV at u_slice3 (229.782, 212.49)
   figures: power_mw=256.55

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Feed
     - Worst drop
     - Against the top's 2.0%
   * - Every M9 strap along its length (release-2's sign-off)
     - 9.04 mV, 1.29%
     - met
   * - Bumps, slices without their power (first try, the slice's own run
       was not in the build folder)
     - 6.8 mV, 0.97%
     - not a valid figure
   * - Bumps, each slice at its own 28.53 mW
     - 15.8 mV, 2.25%
     - missed by 1.8 mV

The worst points are the slices' supply pins, in the middle of the spine's
height, where each slice draws about 41 mA through its 273 stacked vias a
net. Of the 15.8 mV, about 9 mV was already there with the straps held ideal,
so it lies in the M8 straps and the M5 to M8 stacks, and about 6.7 mV is the
run along M9 and M8 from the bumps. Both parts fall with the mesh's width: the
M8 and M9 straps are 1.6 um wide at an 8.64 um pitch (18.5% of each layer a
net), so widening them to 3.2 um would halve the lateral resistance. That is a
floorplan change of the top and needs its full run. It was not made here,
because the release run of this session had already started on the old grid.

Not run: the slice's share is unchanged (0.29% in its own run at the top's via
positions), and the two shares together now read about 2.54% against the
specification's 2.5%.
