===========================================================
top-gr-2: port and placement buffers out of the spine head
===========================================================

The top of top-gr-1 had failed global route twice, after 50 extra iterations
each (41 and 211 overflows), and the second route sat along the row where the
spine meets the north band. We read the global route's own cell capacities
and usage across the spine (x = 116 to 171 um) on the failed database of
``build/topclk2``. At y = 511 um the vertical layers were full or over:

.. code-block:: text

   y 511.29  M3 1543/1536  M5 1158/1152  M7 877/864   (usage/capacity)
   y 499.89  M3 1181/1536  M5  711/1152  M7 388/864

About 4,200 nets crossed y = 511.5 um against some 3,550 vertical tracks in
the spine. Sorting them by driver showed where they came from. The output
buffers of ``cpu_inv_data`` and ``axi_wdata`` (about 520), the input buffers of
``cpu_nt_data`` (about 350) and some 650 of global placement's own buffers in
``u_core`` stood in the spine just below the north band, so many core bits ran
down the spine and back up. None of these cells is a member of the north
band's region, and global placement keeps every cell that is not a member out
of a region, so they piled up at its edge.

Fix
---

The placement stage now removes global placement's buffers once the regions
are gone, moves the buffer at each port beside its pin, and lets repair buffer
the wires again. Two traps came up on the way. remove_buffers, given the
buffers by name, also took about 970 port buffers next to them, so buffers at
a port are now left out of the list. And the slices' timing views carry no
slew limit on their pins, so repair left the 450 um core links to the southern
slices unbuffered (2.3 ns of slew at ``u_slice6/ig_data[28]``, -125.6 ps of
setup after the tree). Both modes' constraints now set the library's 320 ps on
the whole design, and repair cuts wires at the length a buffer drives within
that limit, as global placement's own repair does.

Result
------

``build/top4``: the committed synthesis of the top, slice-route-6's views, 8
threads. Placement took 409 s, the tree stage 824 s and the global route stage
807 s, of which the route itself took 60 s with a few extra iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-gr-1 (``build/topclk2``)
     - top-gr-2 (``build/top4``)
   * - Nets across the spine head, after placement
     - about 4,200 (after the tree stage)
     - 1,729
   * - Setup after placement, ideal clocks
     - -80.5 ps (``build/coreport``)
     - -16.3 ps
   * - Global route overflow
     - 211 after 50 extra iterations (GRT-0116)
     - 0
   * - Setup, slow, after global route repair
     - not reached
     - -44.3 ps, TNS -86.5 ps
   * - Hold, slow and fast, after global route repair
     - not reached
     - -9.2 and -9.7 ps

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1923740        757331           39.37%             0 /  0 /  0
   M5             1579024        487973           30.90%             0 /  0 /  0
   M7             3383156        162027            4.79%             0 /  0 /  0
   Total         12091495       2077497           17.18%             0 /  0 /  0

The setup misses left are four slice scan outputs of row 3 at the south edge
(``u_slice6/scan_out[1]`` to ``scan_out[31]`` at -44.3 ps, 602 ps from the
slice's clock pin and 330 ps of repeated wire) and ``axi_wready`` into the W
path (-16.2 ps). Hold misses by up to 9.7 ps from ``cpu_inv_ready[1]`` into the
``irt_accept`` registers, whose clock arrives about 100 ps after the budget's
reference register once the 5% derate is applied to both at the slow corner.
Detailed routing started from this database.
