=============
Design review
=============

The plan was reviewed before any design work, and a second reading of it
followed. Each finding was shown by working a concrete case through the plan by
reading and arithmetic, and no flow was run for it. SP-1 was found while the
specification was written, and FS-1 is a change after the first synthesis.
The R3 rows come from a review of two changes after RTL freeze, the stage that
lets a slice issue an invalidate request every two cycles and the four-phase
crossing handshake, by a reviewer who had no part in them and worked cases
cycle by cycle, partly in small simulations of the changed units.
Every fix below is part of the design plan and the interface document. The
last column names what covers each finding: a bench run by its test name (the
testbench's ``+test=`` value), a protocol model, or a flow run by the name
of its record. Where none exists yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A line for slice 3 arrives just as a send to slice 3 is decided, so a
       send read and the beat 0 write meet at one edge of the single-port post
       data RAM. A hit's backlog makes it recur in a sequential stream.
     - serious
     - Reads for sends have priority, and arriving beats wait in a four-beat
       queue (this replaced the first fix, a send hold, after R2-5).
       ``rdy_head`` is held while the queue could overflow.
     - Bench run ``races``, a line for the sending slice at every offset
       around a send, with the slice's assertions on the RAM port and the
       queue. Bench run ``workload``, with hits.
   * - DR-2
     - A core acknowledges before its fill has returned, or evicts before its
       write-back has its response. The write then reaches memory after the
       core has read the old data, or a late write-back overwrites it.
     - serious
     - Core rules 2 and 3 of the interface document
     - Message model. Bench run ``races``, dirty lines and fills in flight
       against writes to them, and the data checks of every bench run.
   * - DR-3
     - With ``axi_wready`` low two sends in flight put four beats into two
       free slots, and with ``axi_awready`` low a second AW overwrites the
       first.
     - serious
     - Four line credits, a W FIFO of eight beats and an AW FIFO of four lines
     - Bench runs ``stall_aw``, ``stall_w`` and ``stall_b``, random and long
       stalls on each channel
   * - DR-4
     - Two slices request cores 0 and 1. Each core's arbiter grants a
       different slice, neither request completes, and every later line waits.
     - serious
     - ``irt_accept`` has a bit for each core, and a slice loads its next
       request only when ``ir_mask`` is 0 or cleared by ``irt_accept``. The
       core port's stage takes a request whole, and each core's arbiter takes
       its part from the stage alone.
     - Bench run ``races``, lines held by the same cores in every slice, hit
       together. The protocol models have one slice and leave this out.
   * - DR-5
     - The device rewrites a line faster than the AXI write latency, so a fill
       notice for it never proceeds and holds back the other cores.
     - minor
     - A parked notice waits only for the entries that matched at its first
       compare, younger writes to its line wait behind it, and the round robin
       passes over it.
     - Bench run ``races``, one line rewritten without pause while a core
       fills it, with a bound of 200 cycles on the notice's wait
   * - DR-6
     - At power-up, or at a reset in mid-traffic, the slice clock stays gated
       off, so the synchronous reset and the sweep never happen.
     - serious
     - The reset is part of the gate enable, ``busy`` resets to 1 and holds
       through the sweep, and the ports open only when all slices are swept.
       The minimum reset length covers the synchronizer, the stations and the
       gated edge at which the slices take their reset values.
     - Bench runs ``reset`` and ``reset_crossings``, each reset alone and
       both together at the minimum lengths, in mid-traffic and at every cycle
       of the crossings, with an access in the first cycle after the ports
       open
   * - DR-7
     - A flipped tag bit makes a write to the line miss while a core holds it,
       and forcing a hit or a victim instead acts on a corrupt address.
     - serious
     - A way that fails parity is logged and never written again. Every write
       to its set invalidates all cores, and a notice to the set completes
       without changing it, so no fill there takes a victim.
     - Bench run ``sets``, whose parity phase flips bits of filter words in
       the bench's model of the way RAM, in ways 0 to 2 of two slices. It
       checks ERROR, ERROR_INFO, cause 2 to all eight cores at every write to
       the set, notices that change nothing and take no victim, and a clean
       set after the reset sweep.
   * - DR-8
     - The core domain is reset alone after a line's AW and first W beat. The
       slave takes the next beat as that line's last, and the cores keep lines
       that the filter has forgotten.
     - serious
     - ``rst_core_n`` is also the reset of the AXI interconnect, the cores and
       the PCIe bridge. ``rst_ring_n`` stays independent.
     - Bench run ``reset``, whose peer models are reset with the core domain
   * - DR-9
     - ``busy`` falls at the edge that registers a lone notice's done pulse,
       the clock stops with the pulse high, and the next notice completes
       early.
     - minor
     - ``busy`` covers every output pulse register that is not 0
     - Bench run ``latency``, single notices with idle gaps, each checked by
       the invalidates that a later write sends or does not send
   * - DR-10
     - A mid-spine ingress station sends the bus north and back south, so the
       southern spine carries about 1,095 wires against 1,239 tracks.
     - serious
     - No station. The port register drives the whole spine, the core links
       run over the slice columns, and the spine is 40 um wide.
     - Run top-place-1 counted about 1,360 and 1,960 nets crossing between
       rows 1 and 2 and between rows 2 and 3, above the about 1,460 tracks.
       Routed, the spine holds them: release-2's global route of the top has
       no overflow and its detailed route ended clean, on M2 to M7. The
       crossing counts were not taken again after routing. Flat timing of
       release-2's routed levels reads -164.5 ps on the ingress bus into
       slice 6, most of it in hold cells behind the slice's pins (Constraints,
       section Slice input hold budgets).
   * - DR-11
     - The drop along a slice's M5 strap between two of the top's vias is
       counted by neither level's IR run, about 3.5 mV over the metadata RAM.
     - serious
     - The slice's IR run takes its sources at the top's via positions, and
       the M8 and M9 mesh pitch is 8.64 um.
     - Slice sign-off IR with those sources, and the top's own IR run. Both
       pass at sign-off in release-1 and release-2, the slice's from the 546
       via positions that the top writes for each slice, and the slice's
       again in slice-route-8.
   * - DR-12
     - The top's estimate of 16,000 cells leaves out its own storage, about
       5,400 flops, so 18,000 to 20,000 cells are likely.
     - minor
     - Recount the top at its first synthesis. It counted 30,232 cells and
       7,172 flops, above both the 16,000 planned and the 19,000 found here.
       The core port (10,800) and the AXI port (10,500) take most of it. The
       bands and the spine still have room for it (design plan, section
       Size).
     - Run top-place-1, whose synthesis gives the count and whose placement
       fits it in the bands and the spine
   * - R2-1
     - A fill notice for X parks on write W1 while write W2 to X takes the
       slot and misses. W1's response frees the notice while AXI still holds
       W2, and the core keeps a line that W2 overwrites.
     - serious
     - When a notice parks and the write taking the slot is for the same line,
       the write's new AMT entry joins the notice's wait mask.
     - Bench run ``races``, that sequence with the notice at 13 offsets
       against W2 and W1's response at 13 offsets against the notice. Bench
       run ``sets``, a notice parked on every core and slice with a younger
       write behind it. Pipeline model (``pipeline.BUG=1``).
   * - R2-2
     - On an idle block beat 1 arrives four cycles after beat 0, and the send
       reads the slot before beat 1 is written, so stale data goes to memory.
     - serious
     - ``rdy_head`` needs both beats in the post RAMs.
     - Bench run ``latency``, beat 1 late by 1 to 12 cycles on an idle block,
       with the data checked
   * - R2-3
     - Eight cores fill eight lines of one set and victimize each other's
       fills in flight. If each drops its data and retries, none completes,
       and there is no deadlock state to find.
     - serious
     - Core rule 3: the core completes the access that caused the fill with
       the returned data, writes back any store, drops the line and answers.
     - Bench run ``races``, eight cores on eight lines of one set, each of
       which must complete its accesses
   * - R2-4
     - A core's read is delayed after its fill notice completes. A write hits,
       the core answers at once because it has no read out, then installs the
       old data untracked.
     - serious
     - Core rule 3: a fill is in flight from the notice's completion until its
       data returns.
     - Bench run ``races``, a delayed read with a write hit in between.
       Message model (``protocol.BUG=1``).
   * - R2-5
     - In random slice order the send hold blocks one send in eight, and the
       output falls to about 2.25 cycles per line.
     - serious
     - Reads for sends have priority and beats wait in the beat queue, as for
       DR-1. This holds 2.0 cycles a line for each group of eight lines on all
       eight slices in any order. With each line's slice drawn independently
       two lines of one slice can still meet, and the interface document
       bounds that order at 2.03 cycles a line over 1,000 lines and 2.01 over
       16,000 or more.
     - Bench run ``workload_random`` (a new order of the eight slices for
       each group of eight lines), figure ``cycles_per_line``. The
       independent order is not run by the bench.
   * - R2-6
     - A victim's core holds ``cpu_inv_ready`` low, the otherwise idle slice
       sleeps and misses ``irt_accept``, so the invalidate goes out twice and
       the extra answer releases a later write early.
     - serious
     - ``busy`` stays high while ``ir_mask`` is not 0. Since the core port's
       stage takes the request, a slice can sleep while its request waits
       there, because the stage is in the top and needs no slice clock.
     - Bench run ``races``, checking exactly one invalidate and one
       acknowledgment
   * - SP-1
     - The reset sweep writes all-zero entries, so the four ways of a set
       start at rank 0. The planned update never separates equal ranks, so
       every fill to the set picks way 0 and the set works as one way.
     - minor
     - A free way counts as holding the lowest rank that no valid way holds,
       so an install ages only the ways below it and the ranks of the valid
       ways stay distinct. A write hit clears its way to all zeros, and an
       evict clears only its own core's bit. This replaces a first proposal,
       a sweep that writes rank w into way w.
     - Bench run ``sets``, the victim order on one set of every slice against
       a model of the set, and the victim cases of ``races``
   * - FS-1
     - At the first synthesis the slice holds 5,020 flops at AMT_DEPTH 16, so
       the four planned chains would hold about 1,260 flops each against the
       aim of about 1,000.
     - minor
     - Five chains in each slice. ``scan_in`` and ``scan_out`` grow to 48
       bits, with slice s chain j at bit 5s+j, the top's ``clk_core`` chains
       at [46:40] and its ``clk_ring`` chain at bit 47. At AMT_DEPTH 18 the
       chains hold 1,089, 1,089, 1,089, 1,089 and 1,086 flops, still above
       the aim.
     - Run slice-place-2, whose floorplan and scan check counts the chains
       and their lengths, and the scan shift simulation through every chain
       of both final netlists (``make scan-shift-slice`` and ``make
       scan-shift-top``), which passes at both levels in release-2 and at the
       slice in release-1.
   * - R3-1
     - With the stage, ``ir_addr`` was read from the AMT through a registered
       index, an 18-to-1 select of 31 bits between the register and the
       port. A lone request staged one edge after its load leaves 420 ps for
       that select within the 550 ps output budget. A unit-alone placement
       of the reviewer read -21.8 ps.
     - serious
     - Two address registers that take turns. The one not on the port
       follows the head's AMT address in every cycle, and the load flips
       the select, so the port passes one 2-to-1 select after its register.
     - The slice's placement in release-1.3 (ir_addr +14.2 ps, the worst
       path, on the select) and run slice-ir-1 of the two registers
       (+25.2 ps at placement, no ir_addr path among the worst)
   * - R3-2
     - The plan, this table and the pipeline model still described the old
       issue path: an acceptance after the transfer and a load one edge
       after ``ir_mask`` reads 0. A port checker written from the plan fails
       on a request whose core holds ``cpu_inv_ready`` low.
     - minor
     - The plan's invalidate sections, the slice port rows, DR-4 and R2-6
       are rewritten. The pipeline model loads at the edge at which the mask
       is cleared and pushes the acknowledgment FIFO one edge later.
     - ``make model``, both models pass, and the pipeline model's three
       known bugs still fail
   * - R3-3
     - An error event is snapshotted and the ring reset falls before the
       request has crossed. The reset is held for 1 us, and the node takes the
       snapshot at the first ring edge after it, so ERROR shows an event
       raised about 1 us before the reset ended. The two-phase handshake did
       the same.
     - minor
     - The interface document's ring reset row lets an event raised during the
       reset, or within 200 ns before it begins, appear afterwards or be
       lost, however long the reset. That is the window that the bench's
       reference model already gave ERROR. A snapshot in flight is kept rather than
       dropped, so the parity error that it carries stays logged.
     - The bench's reference model judges ERROR outside that window, and
       ERROR_INFO outside one that reaches 200 ns past the reset's end. No
       bench run raises an event in flight at a long ring reset
