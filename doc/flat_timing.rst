============
Flat timing
============

The slice is hardened once and placed eight times in the top, and the top's own
flow times it through the slice's abstract and timing view. That view leaves out
every path inside a slice, and at the boundary it gives the top whatever arcs were
written when the view was made. To see the design as it will be built, we also
time it flat: the top's netlist with ``u_slice0`` to ``u_slice7`` linked to the
slice's own netlist, the parasitics of both levels, and the top's functional
constraints. The sign-off tool does not make this run, so it is our own script,
``scripts/flat_timing.tcl``, driven by ``scripts/flat_timing.mk``.

Method
======

Each level first gets a session of its own in OpenROAD, which loads the level's
database for the stage and its functional SDC, and writes two files into
``build/flat``:

* the netlist (``iocu_slice_3_place.v``, ``iocu_top_3_place.v``), without taps,
  fillers and end caps, which have no Liberty view;
* before routing, the parasitics that ``estimate_parasitics -placement`` gives
  for that placement, as SPEF (``iocu_slice_3_place.spef``,
  ``iocu_top_3_place.spef``).

The top's session also reads the slice's timing view, so that the nets at the
slice pins are estimated like any other. The view is not used for timing. After
routing, each level's extracted ``build/LEVEL/6_final.spef`` takes the place of
the estimate, and only the netlists are written.

The timing itself runs in OpenSTA with one corner a session. It reads the
standard cells of the three Vt flavours at that corner and the three SRAM views,
reads both netlists and links ``iocu_top`` with black boxes refused. It then
reads the top's SPEF, and the slice's SPEF once for each copy with
``read_spef -path u_sliceN``. Both sides of a slice pin name the same
hierarchical pin, so the top's net and the slice's net join into one RC network.
The constraints are ``constraints/iocu_top_func.sdc`` with ``clock_tree_built``
at 0 before the tree and 1 after it. With ideal clocks the clock passes the
spine's clock gates (``u_gate0`` to ``u_gate7``) and reaches the slice registers
at the ideal edge. The SRAM lib cells get the slice's 10% derate each way, since
their views are typical only and the top's SDC names no SRAM.

The run fails, with a line starting ``FLAT-FAIL``, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Fails when
   * - Inputs
     - A netlist, a SPEF file or the SDC is missing or can't be read
   * - Link
     - ``link_design`` leaves no design, a leaf instance has no Liberty cell,
       or a ``u_sliceN`` is not an instance of the slice netlist
   * - Parasitics
     - ``read_spef`` reports a warning or an error for the top or for any copy
   * - Annotation
     - A driver has no parasitics. Before the tree, clock nets and outputs that
       drive nothing are let pass, since the flow estimates neither
   * - Constraints
     - ``read_sdc`` fails or names an object that does not exist
   * - Slack
     - Setup or hold WNS is below minus ``FLAT_ALLOWANCE``

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Variable
     - Default
     - Use
   * - ``FLAT_STAGE``
     - ``3_place``
     - Stage of both levels
   * - ``FLAT_CORNER``
     - ``slow``
     - Corner of the session (``slow`` or ``fast``)
   * - ``FLAT_ALLOWANCE``
     - 0
     - Negative slack in ps that still passes
   * - ``FLAT_SLICE``
     - ``netlist``
     - ``liberty`` times the same top through the slice's timing view instead,
       for comparison
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``,
       ``FLAT_SLICE_SPEF``
     - from the stage
     - Other input files
   * - ``FLAT_REPORTS``
     - ``build/flat/STAGE_CORNER``
     - Report folder

The reports are ``summary.txt`` (the tables below), ``paths.txt`` (every failing
endpoint, then the five worst paths and the worst path of each class in full) and
``unannotated.txt``. The summary sorts paths into classes by where they cross the
slice boundary. "Top to slice" and "slice to top" go through any slice data pin
other than the scan pins, and "inside a slice" runs from a cell of one copy to a
cell of the same copy. For each bus of slice pins the worst path through the pins
of all eight copies is given.

.. code-block:: sh

   make flat-timing                      # slow corner, placed levels
   make flat-timing FLAT_CORNER=fast
   make flat-timing-views                # the top through the slice's view
   make flat-timing-test                 # bad inputs, each must fail

``flat-timing-test`` runs five bad inputs and passes only if each one fails with
its own message. All five did:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Case
     - Input
     - Message
   * - ``missing_spef``
     - Slice SPEF path that does not exist
     - ``missing input build/flat/test/absent.spef``
   * - ``unlinked``
     - The top's netlist given as the slice netlist
     - ``link of iocu_top failed: ... module iocu_slice not found for instance
       u_slice0``
   * - ``wrong_spef``
     - The top's SPEF given as the slice SPEF
     - ``read_spef ... for u_slice0: 168074 warnings``
   * - ``one_net``
     - A slice SPEF that holds one net
     - ``u_slice0 has 23605 drivers without parasitics``
   * - ``slack``
     - ``FLAT_ALLOWANCE=-1000``
     - ``setup WNS -182.9 ps is below the floor of 1000 ps``

Placed levels
=============

The first flat run used the placed slice and the placed top of runs
slice-place-2 and top-place-1 in the run records, with ideal clocks and estimated
parasitics. The SRAM views
are typical only and there is no clock tree yet, so every figure here is an
estimate. The same top was also timed through the slice's slow and fast views,
which gives the top's own figures again (-3.4 ps, as in top-place-1).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Flat, slow
     - View, slow
     - Flat, fast
     - View, fast
   * - Setup WNS (ps)
     - -182.9
     - -3.4
     - +63.6
     - +167.4
   * - Setup TNS (ps)
     - -1,260.8
     - -36.0
     - 0
     - 0
   * - Failing setup endpoints
     - 41
     - 26
     - 0
     - 0
   * - Hold WNS (ps)
     - +8.4
     - +8.4
     - -4.7
     - +0.9
   * - Failing hold endpoints
     - 0
     - 0
     - 144
     - 0
   * - Inside a slice, setup / hold (ps)
     - +28.4 / +40.0
     - not seen
     - +353.1 / -4.7
     - not seen

Worst slack of each slice bus at the slow corner, over all eight copies:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Slice pins
     - Flat setup (ps)
     - Flat hold (ps)
     - View setup (ps)
     - View hold (ps)
   * - Ingress ``ig_*``
     - +69.1
     - +117.1
     - +140.3
     - +867.6
   * - Output ``ob_*``
     - +141.4
     - +163.7
     - +868.9
     - +186.9
   * - Send ``snd_valid``
     - +219.8
     - +179.4
     - +258.8
     - +942.3
   * - Head-ready ``rdy_head``
     - +286.3
     - +218.0
     - +1,013.7
     - +243.5
   * - Notices ``nt_*``
     - +127.8
     - +195.0
     - +118.9
     - +963.3
   * - Notice done ``ntd_*``
     - +78.2
     - +249.6
     - +804.9
     - +274.3
   * - Invalidates ``ir_*``
     - +239.7
     - +129.1
     - +971.7
     - +154.0
   * - Accepts ``irt_accept``
     - +299.5
     - +202.7
     - +326.8
     - +950.0
   * - Acknowledgments ``ack_valid``
     - +133.1
     - +159.3
     - +171.3
     - +911.4
   * - Post credits ``pc_credit``
     - +131.4
     - +248.8
     - +891.3
     - +261.5
   * - Write responses ``bd_valid``
     - +235.6
     - +270.2
     - +273.9
     - +1,031.0
   * - Gate enable ``busy``
     - +579.1
     - +165.8
     - +1,312.2
     - +192.8
   * - ``sweep_done``, ``err_*``
     - +229.4
     - +168.4
     - +975.7
     - +194.9
   * - ``cfg_broadcast``, ``rst_core_n``
     - +91.8
     - +208.5
     - +145.7
     - +958.2
   * - Scan ``scan_*``
     - -182.9
     - +59.4
     - +23.6
     - +227.0

Every functional path across the boundary meets timing flat. The worst is the
ingress bus into slice 6 at +69.1 ps, and the send loop has +286.3 ps from
``rdy_head`` to the merge unit and +219.8 ps from the send register to the post
RAM write. At the fast corner every functional bus has at least +56.9 ps of hold
(ingress) and +337.6 ps of setup.

Scan outputs of the northern slices
-----------------------------------

All 15 new setup failures are ``scan_out`` ports of chains in slices 4 to 7, which
are timed in the functional mode with the top's 400 ps output budget. The worst
is slice 7, chain 2:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                    0.0    0.0    0.0 ^ u_slice7/u_filter.amt[0].victim_entry_reg/CLK (SDFHx2_ASAP7_75t_R)
        3   15.8  143.0  138.8  138.8 ^ u_slice7/u_filter.amt[0].victim_entry_reg/QN (SDFHx2_ASAP7_75t_R)
        1   14.9   27.2   76.5  215.3 ^ u_slice7/wire4917/Y (BUFx12f_ASAP7_75t_R)
        1   17.4  113.8   84.8  300.1 ^ u_slice7/scan_out_buffer_scan_out_2/Y (BUFx2_ASAP7_75t_L)
        1   18.0   79.9   88.9  389.0 ^ place16471/Y (BUFx3_ASAP7_75t_L)
        1    9.6   47.5   77.1  466.0 ^ place16470/Y (BUFx3_ASAP7_75t_L)
        1   23.2   96.7   65.2  531.3 ^ place16469/Y (BUFx3_ASAP7_75t_L)
        1   32.5  211.2  139.7  671.0 ^ output1538/Y (BUFx2_ASAP7_75t_L)
                  315.0   81.9  752.9 ^ scan_out[37] (out)
   ...
                        -400.0  570.0   output external delay
                               -182.9   slack (VIOLATED)

The slice uses 300 ps of it, within its own 500 ps budget, and the top needs
another 450 ps to bring the chain down the spine to the south edge. The top's
budget leaves 570 ps for both, which the two northern rows can't meet. Through
the view no ``scan_out`` port failed, for the reason given below. Whether the
chain outputs get a functional-mode budget that matches the floorplan, or a
register near the south edge, is a constraint and floorplan decision that is
still open.

The other 26 failing endpoints are the top's own, at up to -3.4 ps, and are the
same in both runs. All but one are core port registers behind ``cpu_inv_ready``,
and the last is an AXI write data register.

Why the view misled the top
---------------------------

The view was written from the placed slice before its clock tree. It gives
``clk_core`` a pin capacitance of 951.6 fF and a ``max_clock_tree_path`` of
755.6 ps (rise). In OpenSTA every clock-to-output arc of the slice then ends
about that much early, and the hold check at every input takes it off the
required time. The same path from ``ntd_core[2]`` of slice 0 shows it:

.. code-block:: text

   through the view
                    0.0    0.0    0.0 ^ u_slice0/clk_core (iocu_slice)
        1   11.6   78.0 -482.3 -482.3 ^ u_slice0/ntd_core[2] (iocu_slice)
        1   18.1   79.5   68.9 -413.4 ^ u_core/place18397/Y (BUFx3_ASAP7_75t_L)
   flat
        1   11.8   79.2   75.1  243.6 ^ u_slice0/output515/Y (BUFx2_ASAP7_75t_L)
        1   18.1   79.5   69.7  313.3 ^ u_core/place18397/Y (BUFx3_ASAP7_75t_L)

So every slice output looked 725 to 760 ps better through the view than it is,
and input hold 745 to 770 ps better (the view's hold paths show a "macro clock
tree delay" of 755.6 ps). At the inputs the view's setup figures are 27 to 71 ps
better than flat, apart from ``nt_*``, where the view is 9 ps worse. The view's
setup constraints are scalars, so they hold for one input slew, that of the
driving cell in the slice's SDC, and can't follow a slower one. In the flat run
the spine nets arrive slower. On the worst ingress
path, one ``BUFx3`` drives 59.8 fF of spine with a 236.8 ps slew, and 344.2 ps
pass from its output to the output of the slice's input buffer.

The top's placement repaired against these figures, so it never saw the scan
chain outputs fail, and the margins that it saw on the output bus and ``ntd_*``
were more than 700 ps too large. We don't know yet whether the views written
after the slice's clock tree carry a similar offset, so the top must be timed
flat again once it uses them.

Inside the slices
-----------------

Inside a slice the worst setup path is +28.4 ps, into the clock gate
``clock_gate_28``, the same figure as in the slice's own placed run. The 144 hold
failures at the fast corner are all inside the slices, 18 a copy, at the write
data inputs of the post data RAM and the post metadata register file (the worst
is ``wd_in[60]`` of the post data RAM at -4.7 ps). The slice repairs hold at its
SRAMs in the clock tree stage, so these are expected before the tree.

Run times
---------

On 4 threads, each level's netlist and SPEF took 7 to 13 s. A flat session took
74 s at the slow corner and 80 s at the fast one, with 2.0 GB of memory. About
20 to 30 s of that is reading and linking. A session through the view took 13 to
15 s, and the five bad inputs together 3.5 minutes.

Not run
-------

* The routed levels. Neither level is routed yet, so no extracted SPEF, clock
  tree or propagated clock has been timed flat. Once ``clock_tree_built`` is 1,
  ``at_mean_arrival`` in the top's SDC takes its mean over the slice registers
  too, so the port reference in the flat run will differ from the top's own
  sign-off. That has to be checked when the routed levels exist.
* The shift mode. The script reads the functional SDC only.
* Crosstalk. The SPEF is read without coupling.
* Hold at the placed stage with ideal clocks is shown for both corners, but it
  says little before the trees and the hold repair.
