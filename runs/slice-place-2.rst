======================================================
slice-place-2: slice placed with AMT 18 and five chains
======================================================

The slice was synthesized with the AMT at 18 entries and the registered
acknowledgment inputs, then placed with timing repair (``make place-slice``,
8 threads, about 2 minutes).

.. code-block:: text

   cells            22702
   logic cells      20787 (without buffers and ties)
   flops            5442
   clock gates      98
   outline          114.102 x 113.940 um (core 113.562 x 113.400 um)
   utilization      54.6%
   SLVT share       3.1% (715 cells)
   setup WNS        28.4 ps
   setup TNS        0.0 ps

The worst paths are now the filter's one-cycle read, compare and write-back, from a
way's read data through tag compare, parity and hit logic to the AMT pending masks
and the ways' write data, and a clock gate enable at 899 ps. A trial global route had
no overflow and used 27% of the tracks. The five chains hold 1,089, 1,089, 1,089,
1,089 and 1,086 flops, and the floorplan and scan check passes all 16 items.

Keeping the large units as separate modules in synthesis gave -63.2 ps against
+5.7 ps flat after global placement, so only the SRAM wrappers are kept. Turning the
filter ways so that their data pins face the middle gave -69.9 ps against -59.6 ps
before repair, so the address pins face the middle.

Not yet run: clock tree, hold, routing, and every sign-off check after placement.

.. image:: iocu_slice_place.png
   :width: 400
