==========================================================================
top-gr-7: the W store's select copies and the staged invalidate enable
==========================================================================

Two RTL changes for the top's worst paths in top-eco-4, both listed in the plan
under RTL freeze:

* the core port's staged address and kind of each slice's invalidate request
  load while the staged mask is empty, so ``ir_mask`` from the slices no longer
  reaches the enables of ``u_core/clock_gate_47`` to ``54`` (-33.2 ps in
  top-eco-4, -14.7 ps hold in release-1.0's flat run);
* the AXI port's W store reads its head through nine copies of a one-hot
  select and of the empty flag, and the W output stage keeps nine copies of its
  select, so no register drives all 289 bits (-40.5 ps in top-eco-4, from one
  read pointer register through three BUFx2 fanout buffers into
  ``u_w_out.entry1[120]``).

The run took the RTL of this change through synthesis, floorplan, placement,
the clock tree and the three global route steps by hand, at 4 threads, with
release-1.0's slice views. The release run of commit a30481c ran beside it, so
the stage times are not comparable with a release.

Synthesis
---------

.. code-block:: text

   cells            28273        (release-1.0: 29708)
   flops            7330         (7273)
   clock gates      105          (104)

The eight stage gates of the core port now have no port or slice output in
their enable's cone, two cells deep (``scripts/gate_enables.py`` on the
synthesized top). The bench passes its 16 runs with the same figures as before
(2.0 cycles a line, miss latency 8, invalidate latency 8). The assertion on the
empty flag copies was seen to fail on a copy loaded from the current fill level
instead of the next.

Global route
------------

.. image:: iocu_top_gr7.png
   :width: 300
   :alt: the top at this run's global route stage, slices labelled, cells shaded by unit

The changed paths are timed here on the global route stage's database, with a
placement estimate and release-1.0's own database read the same way:

.. code-block:: text

   group W skid entries             578 pins, worst setup slack 26.9 ps   (release-1.0:   2.8 ps)
   group core port gate enables      48 pins, worst setup slack 137.2 ps  (release-1.0: -10.5 ps)
   group W store entries           1734 pins, worst setup slack 72.7 ps   (release-1.0:  71.6 ps)
   group AXI W outputs              289 pins, worst setup slack 59.5 ps   (release-1.0:  22.5 ps)

Both classes are gone from the worst paths. The stage as a whole is not better:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.0
     - top-gr-7
   * - Tree stage, legalized, setup slow
     - -3.4 ps
     - -32.8 ps (``ig_data[72]`` into ``u_ingress/entry_data[1][72]``)
   * - Tree stage, legalized, hold fast
     - -11.0 ps
     - -24.3 ps
   * - Register groups about the mean, measured on the global route
     - -30.5 to +19.3 ps
     - -15.3 to +85.2 ps
   * - The same after the mend
     - -24.0 to +30.0 ps
     - -27.2 to +168.8 ps (``u_core/clock_gate_68``)
   * - Global route, repaired, setup slow
     - -5.6 ps
     - -19.2 ps (``cpu_nt_data[250]`` into ``u_core/notice_line[1][72]``)
   * - Global route, repaired, hold fast
     - -14.4 ps
     - -75.2 ps (into ``u_core/irt_accept``)

The stage stopped at the gate before detailed routing. Every path in the
table above runs between a port and its port register, and each is set by the
clock arrival at that register against the port budget's reference, which the
tree does not hold. Two of the causes were found in this run's tree:

* The clock path to ``u_core/clock_gate_68`` goes from the port up the spine to
  the root at mid-die (y = 280 um), down to a branch buffer at y = 167 um and back
  north through eleven single-load repeaters to y = 512 um. The mend's slew
  repair put repeaters halfway between a driver and its far loads, and where
  that point falls on a slice the legalizer moves the cell off it (49.9 um at
  most in this mend, 29.0 um in release-1.0's). A repeater that would land on a
  macro or a slice now goes to its loads' centre instead.
* The builder's delay buffers inside the kept units (25, for example
  ``u_core/delaybuf_41_clk_core``) were not taken out, because the name match
  covered only the top level. The match now covers every level.

The ingress and core-port input paths carry two or three HB4xp67 delay cells
each, which hold repair put there for a 0 ps minimum input delay against a
capture register clocked up to 100 ps before the late reference arrival. That
is the same cause as the slice's input hold budget and is open.

A second trial with the two tree fixes was started from this RTL.
