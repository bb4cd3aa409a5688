=====================================
slice-place-1: first slice placement
=====================================

The first synthesis of the slice, with an AMT of 16 entries and four scan chains, was
placed without timing repair to see where the RTL stood.

.. code-block:: text

   cells            20900
   logic cells      19331 (without buffers and ties)
   flops            5020
   clock gates      93
   SLVT share       8.0% (1669 cells, limit 28%)
   worst slack max -254.79
   tns max -140249.25
   Startpoint: ack_valid[4] (input port clocked by clk_core)
   Endpoint: u_post/rdy_head_reg

The worst paths started at ``ack_valid``, ``irt_accept`` and ``bd_valid``. Those
inputs arrive 500 ps into the cycle and went through 14 levels of the filter and
head-ready logic. We register the acknowledgments and write responses at the slice
pin, so they act one edge later (the plan's section on invalidate tracking gives the
timing), and add timing repair with a 30 ps margin to the placement stage.

The count of 20,900 cells set the AMT depth. About 650 cells an entry put 18 entries
nearest the planned 22,000 cells a slice. The 5,020 flops would have given 1,255 a
chain with four chains, against about 1,000, so the slice now has five chains.

The count of the top alone, synthesized with the slices as black boxes, came to
about 25,600 cells with clock gating and 7,120 flops, against 16,000 planned and
19,000 expected after the review. Its storage (order queue, W FIFO, B tracking,
acknowledgment routing) is the bulk of it.
