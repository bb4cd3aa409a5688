===============================================================================
slice-ir-1: the slice with the invalidate address from two registers, to its ECO
===============================================================================

In release-1.3 the slice's worst path at every stage was the invalidate address
port: ``ir_addr`` was read from the AMT through a registered index, so an 18-to-1
select of 31 bits lay between the register and the pin, against a 550 ps output
budget. Commit a86af01 feeds the port from two registers that take turns. The
one that is not on the port follows the AMT address of the queue's head in every
cycle, and the load flips the select, so the pin passes one 2-to-1 select after
its register.

This run is ``make final-slice views-slice THREADS=4`` of commit a86af01 in a
checkout of its own, with an empty build folder for the slice, started at 23:30
beside release-1.3 (14 threads) and CI. Its stage times are those of a machine
shared three ways.

.. image:: iocu_slice_slice-ir-1.png
   :width: 300
   :alt: the slice of a86af01 after its detailed route, macros labelled, cells shaded by unit

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, slow-corner setup (ps)
     - release-1.3 (252f325)
     - slice-ir-1 (a86af01)
     - Time here (s)
   * - Synthesized cells, clock gates
     - 22,446, 65
     - 22,474, 67
     - 25
   * - Placement
     - +14.2 (``ir_addr[29]``)
     - +25.2 (``rdy_head``)
     - 199
   * - Tree, legalized
     - -2.9
     - -0.7
     - 548
   * - Global route gate (fast hold)
     - -21.4 (+10.1)
     - +12.9 (+4.1)
     - 463, 121, 722, 509
   * - Detailed route on its extracted wires (fast hold)
     - -32.3 (+6.5)
     - +2.6 (+6.2)
     - 6,104
   * - ECO repair, estimated (fast hold)
     - -8.5 (+20.0)
     - +10.6 (+20.0)
     -

.. code-block:: text

   routed         slow     setup WNS     2.6 TNS       0.0   hold WNS    11.8 TNS       0.0 ps
   routed         fast     setup WNS   146.8 TNS       0.0   hold WNS     6.2 TNS       0.0 ps
   repaired, estimated slow     setup WNS    10.6 TNS       0.0   hold WNS    21.6 TNS       0.0 ps
   repaired, estimated fast     setup WNS   155.8 TNS       0.0   hold WNS    20.0 TNS       0.0 ps

No ``ir_addr`` path is among the worst at placement, and the ECO's setup repair
ends on a filter RAM address (``u_filter.way[1].u_sram/u_ram/addr_in[6]``)
instead of ``ir_addr``. The synthesized slice has 67 clock gates, none with a
pin in its enable's cone (``make gate-enables-slice``), the deepest enable four
cells. The placed outline is 113.940 um by 113.670 um, against 113.670 um by
113.400 um in release-1.3, because the flow sets the outline from the
synthesized area.

Not done in this run: the ECO's new route had not ended when the record was
written (1,603 markers after its iteration 1, about 03:05), so there is no final
stage, view or sign-off of this slice, and the figures above are the flow's, not
sign-off's.
