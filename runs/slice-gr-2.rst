===========================================================
slice-gr-2: the registered queue flag, to global route
===========================================================

Release-1 missed setup by 8.4 ps at the post data RAM's ``wd_in[171]``, from
``u_post.queue_tail[1]_reg`` through the compare of the beat queue's two
pointers (about 210 ps) and the fanout tree of the select of the RAM's write
word. The queue's nonempty flag is now a register of its own (commit 16f3db8).
This run took that slice from synthesis through the global route stage at 3
threads, beside release-2, whose slice has the old RTL and serves as the
reference.

At placement, with ideal clocks, the worst slack at the data RAM's ``wd_in``
pins went from +231.3 ps (release-2's placement) to +333.3 ps.

The first attempt stopped in the global route stage's mend step:

.. code-block:: text

   global route: clock slew too high on 7 nets, 20 buffers added beside far loads, 1 drivers sized up
   Error: global_route.tcl, 45 key "clkbuf_4_1_0_clk_core_regs A" not known in dictionary

The measure step had recorded a route offset for a clock group set at
``clkbuf_4_1_0_clk_core_regs/A``, which the slew repair of the mend step then
replaced. The balance now applies offsets to the groups that exist, and a
group set at a new pad takes the mean's offset (commit 480c8d2). In the second
attempt one group did, and the balance ended in three rounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-2 (old RTL)
     - slice-gr-2
   * - Setup after placement (slow)
     - +26.6 ps
     - +28.9 ps
   * - After the tree stage (slow setup, fast hold)
     - -7.9 and +0.2 ps
     - -5.4 and +2.6 ps
   * - Global route, overflow and wire
     - 0, 247,741 um
     - 0, 255,576 um
   * - After the repair step (slow setup, slow hold, fast hold)
     - +4.9, -10.7 and -8.2 ps
     - +0.5, +22.6 and +4.2 ps
   * - Fresh route at the gate (slow setup, slow hold, fast hold)
     - -6.8, -7.2 and -5.0 ps
     - -47.8, +27.4 and +4.3 ps
   * - Worst ``wd_in`` of the data RAM at the gate, functional mode
     - not measured
     - +18.6 ps

The data RAM's inputs now have slack on the global route, and hold is met at
both corners, but the fresh route at the gate reads -47.8 ps at the enables of
clock gates 0, 1, 2, 19, 20, 25 and 97, all from
``u_inval.core[5].slot[6][3]_reg``, whose output drives 16.5 fF with 185 ps of
slew through thirteen levels of logic. The stage passed its own gate, which
allows this before detailed routing, and the ECO stage repairs on the routed
wires. This slice was not routed here, so whether the route and ECO stages close
that path is not known yet.
