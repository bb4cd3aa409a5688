===================================================
top-place-2: top placed with the slice's tree views
===================================================

The top was placed again around the slice views written from the slice's clock
tree stage (``make place-top SLICE_VIEW_DIR=views_cts``, 4 threads, 342 s for
placement). Their clock pin carries 139 to 231 ps of clock-tree path at the slow
corner and 2.26 fF, where the views of top-place-1 had 755.6 ps and 951.6 fF.
Flat timing (``make flat-timing``) then times both placed levels with ideal clocks.

The first placement with these views still missed on the ``scan_out`` ends of the
northern slices, now at -74.6 ps flat. The timing-driven placer had buffered each
of those wires with three repeaters up to 180 um apart and left the port buffer
mid-spine, 150 um short of its pin:

.. code-block:: text

   u_slice6/scan_out[2]   115.1 399.6 um
   place16617             117.0 326.4 um   BUFx12f
   place16615             119.6 145.5 um   BUFx12f   131.1 ps
   place8902              120.8  88.6 um   BUFx12f    41.1 ps
   scan_out[32]           186.6   0.0 um             88.4 ps, 267.5 ps slew

Repair did not add repeaters on these nets, and hand-placed chains of BUFx4 to
BUFx24 at 45 to 100 um did no better than -48 ps in a scratch session. The
placement script now takes the placer's buffers off each slice chain's end, moves
its port buffer beside the port and leaves the wire to repair, which buffers it
again from the slice pin with BUFx16f about 100 um apart (65 buffers removed).

The same run showed that ``scan_en``, with about 7,200 loads, had been buffered as
a chain some 40 buffers deep, because slew repair without a fanout bound splits
loads in series. Electrical repair at placement now runs with a fanout bound of 24.
In this mode the clock gates' test enables are all on ``scan_mode``, as the
floorplan log says (``scan: 7172 flops swapped, 94 clock gate test enables on
scan_mode``), so nothing had to change there.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - flat-place-1
     - top-place-2
   * - Flat setup WNS, slow
     - -182.9
     - -68.8
   * - Flat setup TNS, slow
     - -1,260.8
     - -260.5
   * - Failing endpoints
     - 41
     - 32
   * - Flat hold WNS, slow
     - +8.4
     - +7.6
   * - Top through the slice view, setup WNS
     - -3.4
     - -35.0
   * - Top through the slice view, setup TNS
     - -36.0
     - -155.1

Every functional bus across the slice boundary meets flat, the ingress bus into
slice 6 worst at +65.8 ps and ``ntd_`` at +83.1 ps. The 27 other failures are the
top's own, at most -5.0 ps (``cpu_inv_ready`` into the acknowledgment order FIFOs
of the core port). The five scan ends that still fail are those of chain 3 in
slices 4 to 7 and chain 2 of slice 7:

.. code-block:: text

   scan_out[33] (output)                 570.0  638.8  -68.8 (VIOLATED)
   scan_out[38] (output)                 570.0  621.3  -51.3 (VIOLATED)
   scan_out[28] (output)                 570.0  602.6  -32.6 (VIOLATED)
   scan_out[23] (output)                 570.0  598.6  -28.6 (VIOLATED)
   scan_out[37] (output)                 570.0  589.0  -19.0 (VIOLATED)

Chain 3 leaves its slice 320 ps after the clock: its last flop is about 110 um
from the pin, behind two repeaters and the slice's BUFx2 port buffer, where the
other chains take about 130 ps. The top's part of ``scan_out[33]`` is 319 ps for
about 465 um. The placement estimate uses the platform's mean wire resistance of
32 ohm/um, and these wires will run on M5 and M7 (19 and 12.5 ohm/um), so global
route is where they are judged next. A last flop placed near its pin in the slice
would close them with margin.

The shift-mode figures at placement are +440.8 ps setup and +15.5 ps hold at the
fast corner (``make timing-top TOP_STAGE=3_place``).

Not run here: the scan shift simulation, the floorplan and scan check, the early
sign-off run.
