=====================================================
slice-route-6: the slice rebuilt from its synthesis
=====================================================

This run rebuilds the slice from the committed files (``make BUILD=build/slice5
final-slice views-slice`` at 8 threads, from commit 237bd6b; its views stage
ran after commit 0ff785e, whose views script also writes the mean register
arrival), so it is the first
routed slice with the synthesis that ends every synchronous reset in a kit gate,
with the resistance-aware global route of slice-gr-1 and with the ECO and grid
changes of slice-route-5. It was then signed off with ``signoff run
signoff/iocu_slice.toml -j 8 --record`` (644 s), which wrote the slice's rows of
``runs/signoff.csv``. The mean register arrival beside each timing view is for
the top's tree (see top-cts-3).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Result
   * - Synthesis, floorplan, placement
     - 19, 9, 130
     - 22,890 cells synthesized
   * - Tree and its repairs
     - 440
     - -2.1 ps setup, -4.7 ps hold (slow), estimated
   * - Global route, repair and gate
     - 318 and 243
     - -12.3 ps setup, -26.6 ps hold (slow) at the gate
   * - Detailed route, 8 passes
     - 5,784
     - 11 markers left for the ECO
   * - ECO: repair on the extracted wires and a full new route
     - 7,440
     - -9.1 ps before, +0.7 ps setup and +20.1 ps hold estimated after; 0 markers
   * - Final stage, GDS, four views
     - 121, 7, 68
     - -37.2 ps setup (slow), -2.4 ps hold (fast) with the extracted wires

The ECO's route was down to one marker at its tenth pass, a spacing between a
gated clock root net with the tree's non-default rule (``clknet_0__20862_``) and
the VSS pad of a rail via stack on M4, and cleared it only at its 21st pass, about
47 minutes later. The route stage had left one such marker (``clknet_0__20868_``
against VDD) among its eleven.

Sign-off
--------

``SIGNOFF FAIL iocu_slice (not signed off): 22 passed; failed: ir, drc; open:
slack, clocks, electrical``. The ir check failed only because its pending row was
still in place: the drop now passes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - slice-route-4
     - slice-route-6
   * - Setup, slow corner
     - -50.3 ps, 163 endpoints
     - -37.2 ps, 27 endpoints, 193 ps in all
   * - Hold, worst corner
     - -19.8 ps (fast), one endpoint
     - +4.3 ps (fast), passes
   * - Clock pin slew
     - 106.9 ps at typical
     - 25.9 ps, passes
   * - Port registers against the mean
     - 41.4 ps, within the limit
     - 63.5 ps against 50 ps, 282 of 2,424
   * - Slew
     - 5 pins, worst 324.6 ps (fast)
     - 13 pins, worst 466.6 ps (slow)
   * - IR drop, sources at the top's vias
     - 1.62% (11.3 mV)
     - 0.29% (2.03 mV), passes
   * - DRC, judged rules
     - none
     - 2 of M5.AUX.3 in 36 of 144 windows
   * - Cells, utilization, SLVT
     - 31,680 cells
     - 31,602 cells, 62.5%, 3.9% SLVT
   * - Power, at typical
     - not compared
     - 28.1 mW, 24.0 mW of it in the SRAMs

.. code-block:: text

   fail setup/func/SS: -0.03721 ns (at least 0), u_filter.ncand_addr[22]_reg/QN to clock_gate_21/ENA;
        27 of 11499 endpoints miss, by 0.1933 ns in all
   fail port_skew/func/SS/clk_core: 0.063472 ns (at most 0.05), u_ingress.line_file[25][6]_reg/CLK at 0.3628,
        mean 0.2993; 282 of 2424 port registers over
   fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (93.51, 84.64) in iocu_slice, (93.82, 84.64) in iocu_slice

The worst setup endpoints are a clock gate enable (-37.2 ps), ten registers of the
ingress line file and eleven ``ncand_addr`` registers (to -17.9 ps). The port
skew miss is the ingress line file, clocked 63 ps after the mean. The tree stage
balances gated groups to each other, but not the port registers to the mean,
which the sign-off clock check counts.

The DRC markers are the grid change of slice-route-5. Over the metadata RAM each
strap of the pair gets a 0.984 um wide M5 box from the RAM's halo to the top of
the slice, abutting the 0.12 um full-height strap, so the strap's outline steps
in width at y = 84.64 um, and M5 may not bend. The sign-off run of slice-route-5's
grid was never made, so this is its first DRC. A wide box over the whole height of
each strap keeps the outline a rectangle; it has not been tried.

Not checked
-----------

The top has not been built on these views, and flat timing has not been run with
this slice. The DRC sampled 36 of the die's 144 windows.
