=================================================================
top-gr-3: a global placement that converges on release-1's views
=================================================================

release-1 stopped at the top's global route because global placement diverged
in the north band and went back to an unspread snapshot. Two placements were
tried from release-1's floorplan and slice views, each at 7 threads, through the
tree and the global route stage. Both differ from the committed flow in the one
``global_placement`` command.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - release-1
     - A: ``-max_phi_coef 1.03``
     - B: without ``-timing_driven``
   * - Global placement
     - diverged at iteration 419, back to 416
     - converged
     - converged
   * - Cells in the 11 by 9.3 um window above the core port
     - 70.7 um2 (69%)
     - 33.9 um2 (33%)
     - 12.7 um2 (12%)
   * - Cells in the top 12 um of the die
     - 679 um2
     - 390 um2
     - 453 um2
   * - Setup after placement (slow)
     - -21.6 ps
     - -21.6 ps, TNS -53.3
     - -22.2 ps, TNS -156.0
   * - After the tree (slow setup, fast hold)
     - -47.6 and -10.7 ps
     - -0.2 and -16.1 ps
     - -51.2 and -17.0 ps
   * - Global route
     - GRT-0116 after 50 extra rounds
     - 0 overflow after 6 rounds, 1,209,558 um
     - 0 overflow after 9 rounds, 1,377,306 um
   * - Estimated on the global route (slow setup, fast hold)
     - not reached
     - -109.3 and -23.6 ps
     - -86.8 and -10.6 ps
   * - After the stage's repairs
     - not reached
     - -24.9 ps setup (TNS -163.1), hold -11.8 slow and -22.6 fast
     - stopped before the end

In A the placer grows its density penalty more slowly. That band then
converges, as every region did in top-route-3, and the cells stand about as
densely at the north edge as they did there. B gives up the timing weights and
spreads the band further, but its wires are 14% longer and its tree starts 51 ps
short. A is taken into the placement stage. Its global route uses less wire than
top-route-3's (1,279,579 um), and its repaired setup is -24.9 ps against -44.3 ps
there.

Trial B was stopped during its repair, once A had been chosen, to free the
cores for A's detailed route.
