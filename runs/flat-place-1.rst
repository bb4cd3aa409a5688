========================================
flat-place-1: flat timing of both levels
========================================

The placed top and the placed slice were timed flat in sta, one corner a session,
with each copy of the slice linked to the slice's netlist and given its own
placement-estimated SPEF (``make flat-timing``, 74 s at the slow corner and 80 s at
the fast corner on 4 threads). Clocks are ideal through the ``u_gateN`` gates.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flat, slow
     - Through the slice view, slow
     - Flat, fast
     - Through the slice view, fast
   * - Setup WNS
     - -182.9
     - -3.4
     - +63.6
     - +167.4
   * - Setup TNS
     - -1,260.8
     - -36.0
     - 0
     - 0
   * - Hold WNS
     - +8.4
     - +8.4
     - -4.7 (144 endpoints)
     - +0.9

Every functional bus across the slice boundary meets flat at the slow corner. The
worst is the ingress bus into slice 6 at +69.1 ps, then ``ntd_`` at +78.2 ps. The
15 new failures are the ``scan_out`` ends of chains in slices 4 to 7, timed in
functional mode against the 400 ps port budget: ``scan_out[37]`` takes 300 ps in the
slice and 450 ps down the spine. The other 26 are the top's own paths of
top-place-1. The 144 hold misses at the fast corner are the post RAM write data
inside the slices, 18 a copy, which the slice's clock-tree stage repairs.

The view that the top was placed with was written before the slice's clock tree. It
carries 755.6 ps of clock-tree path and a 951.6 fF clock pin, so slice outputs read
725 to 760 ps too good through it (``ntd_core[2]`` arrives at -482.3 ps through the
view and at 243.6 ps flat). The top must be placed again with the slice's views of
its clock-tree or routed database, and the scan ends need repeaters down the spine
or a register at the south edge. Both are open, and ``signoff/pending`` lists the
flat miss.

Not run: routed levels with extracted parasitics, propagated clocks, shift mode.
