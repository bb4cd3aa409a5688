=============================================================
slice-route-7: the slice with its tree mended at global route
=============================================================

This run rebuilds the slice from the committed files (``make BUILD=build/slice8
route-slice``, then ``final-slice views-slice``, at 8 threads, from commit
fd7f434), so it is the first routed slice with the changes of slice-gr-mend (the
full-height strap widening over the metadata RAM, the tree mended and balanced
on the global route and again in the ECO, the wide rule kept only above the
clock gates) and with the scan chains ending beside their outputs. It was signed
off with ``signoff run signoff/iocu_slice.toml -j 8 --record``, which wrote the
slice's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 22, 12, 130
     - 22,890 cells synthesized
   * - Tree and its repairs
     - 461
     - -7.9 ps setup, +0.2 ps hold (fast), estimated; port registers -14.7 to +31.5 ps from the mean
   * - Global route: measure, mend, repair, gate
     - 213, 57, 348, 226
     - -6.8 ps setup, -7.2 ps hold (slow) at the gate; port registers -17.9 to +19.6 ps
   * - Detailed route, 9 passes
     - 1,731
     - 2 markers left for the ECO
   * - ECO: repair on the extracted wires and a full new route, 7 passes
     - 1,454
     - +1.0 ps setup before, +0.3 ps setup and +20.2 ps hold estimated after; 0 markers; port registers -11.4 to +10.6 ps
   * - Final stage, GDS, four views
     - 111, 10, 73
     - -2.4 ps setup (slow), -4.5 ps hold (slow) with the flow's extraction

From synthesis to views the slice took 4,848 s (1 h 21 min), against 14,579 s
(4 h 3 min) for slice-route-6. Both detailed routes started with about 10,000
markers, as before, but the router cleared them in a quarter of the time: in
slice-route-6 each of the later passes took 5 to 8 minutes and the ECO route
spent 47 minutes on one marker between a gated root net with the wide rule and a
supply via pad, while here the passes after the third took under a minute. The
peak memory was 13.7 GB (17.6 GB before).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - slice-route-6
     - slice-route-7
   * - slack
     - setup -37.2 ps on 27 endpoints
     - setup -2.4 ps on 1 endpoint; hold +2.8 ps
   * - clocks
     - port registers 63.5 ps from the mean
     - passes
   * - electrical
     - 13 pins over 320 ps at the slow corner
     - passes
   * - drc
     - 2 M5.AUX.3 markers in 36 of 144 windows
     - passes in 36 of 144 windows
   * - ir
     - 0.29%
     - passes
   * - verdict
     - FAIL, 22 passed
     - OPEN, 26 passed, slack open

The one miss left is a post data RAM write-data input:

.. code-block:: text

   fail setup/func/SS: -0.002382 ns (at least 0), u_post.queue_tail[1]_reg/QN to
   u_post.u_post_data/u_ram/wd_in[171]; 1 of 11499 endpoints miss

The SRAM's timing view is typical only, so this figure is an estimate. On this
layout the scan shift run passes through the five chains, the four-state run
passes on its 18 outputs, and the clock figures of the slice alone pass in both
modes at every corner, with 52.5 ps at the metadata RAM's clock buffer at the slow
corner (63.4 ps in slice-route-6).

The sign-off run checks 36 of the slice's 144 windows of 10 um, and they did not
include the corner over the metadata RAM. The top's run of top-route-3, on
slice-route-6, found 552 M4.S.2 markers there in its slice copies, and the same
deck on a window of this slice (x = 80 to 108, y = 95 to 114 um) finds 600. They
sit at the M4 pads of the M4 to M5 vias that the grid puts on the RAM's supply
rails at a 0.12 um step. Each via's M4 pad is 0.104 um wide, so neighbours stood
16 nm apart against 40 nm. The floorplan now spaces them 0.16 um apart (180 and
190 vias on the VDD and VSS rails, against 252 and 266): on the floorplan's GDS
the deck finds no M4.S.2, V4.W.1 or V4.M4.EN.1 marker in a window over the RAM
(x = 80 to 108, y = 80 to 114 um), where it found 888 M4.S.2 markers with the
0.12 um step. No slice has been routed with it, so its IR drop is not measured.
