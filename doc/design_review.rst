=============
Design review
=============

The plan was reviewed before any design work, and a second reading of it
followed. Each finding was shown by working a concrete case through the plan by
reading and arithmetic, and no flow was run for it. Every fix below is part of
the design plan and the interface document. The last column names the bench
run, model or flow run that covers the finding. None of them has been run yet.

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
     - Bench run test=post_collision, a line for the sending slice at every
       offset around a send, with the slice's assertions on the RAM port and
       the queue. Bench run test=workload with hits.
   * - DR-2
     - A core acknowledges before its fill has returned, or evicts before its
       write-back has its response. The write then reaches memory after the
       core has read the old data, or a late write-back overwrites it.
     - serious
     - Core rules 2 and 3 of the interface document
     - Message model. Every bench run, with core models that obey the rules
       and a check of each line's data.
   * - DR-3
     - With ``axi_wready`` low two sends in flight put four beats into two
       free slots, and with ``axi_awready`` low a second AW overwrites the
       first.
     - serious
     - Four line credits, a W FIFO of eight beats and an AW FIFO of four lines
     - Bench run test=axi_stall, random and long stalls on AW, W and B
       separately
   * - DR-4
     - Two slices request cores 0 and 1. Each core's arbiter grants a
       different slice, neither request completes, and every later line waits.
     - serious
     - ``irt_accept`` has a bit for each core, each arbiter takes its part
       alone, and a slice loads its next request only when ``ir_mask`` is 0.
     - Bench run test=multi_slice_hits, hits in several slices on lines held by the
       same cores. Pipeline model.
   * - DR-5
     - The device rewrites a line faster than the AXI write latency, so a fill
       notice for it never proceeds and holds back the other cores.
     - minor
     - A parked notice waits only for the entries that matched at its first
       compare, younger writes to its line wait behind it, and the round robin
       passes over it.
     - Bench run test=notice_starve, with a bound on the notice's wait
   * - DR-6
     - At power-up, or at a reset in mid-traffic, the slice clock stays gated
       off, so the synchronous reset and the sweep never happen.
     - serious
     - The reset is part of the gate enable, ``busy`` resets to 1 and holds
       through the sweep, and the ports open only when all slices are swept.
       The minimum reset length covers the synchronizer, the stations and two
       gated edges.
     - Bench run test=resets, from a random start, at the minimum length,
       each reset alone and both together, in mid-traffic, with an access in
       the first cycle after the ports open
   * - DR-7
     - A flipped tag bit makes a write to the line miss while a core holds it,
       and forcing a hit or a victim instead acts on a corrupt address.
     - serious
     - A way that fails parity is logged and never written again. Every write
       to its set invalidates all cores, and notices and victims pass over it.
     - Bench run test=parity, a filter word corrupted through the RAM model,
       with the logged error and the invalidates checked
   * - DR-8
     - The core domain is reset alone after a line's AW and first W beat. The
       slave takes the next beat as that line's last, and the cores keep lines
       that the filter has forgotten.
     - serious
     - ``rst_core_n`` is also the reset of the AXI interconnect, the cores and
       the PCIe bridge. ``rst_ring_n`` stays independent.
     - Bench run test=resets, whose peer models are reset with the core
       domain
   * - DR-9
     - ``busy`` falls at the edge that registers a lone notice's done pulse,
       the clock stops with the pulse high, and the next notice completes
       early.
     - minor
     - ``busy`` covers every output pulse register that is not 0
     - Bench run test=lone_notices, single notices with idle gaps, each
       completion checked against the filter state
   * - DR-10
     - A mid-spine ingress station sends the bus north and back south, so the
       southern spine carries about 1,095 wires against 1,239 tracks.
     - serious
     - No station. The port register drives the whole spine, the core links
       run over the slice columns, and the spine is 40 um wide.
     - Bus plan track count at each row, global-route congestion of the top,
       flat worst slack of each bus
   * - DR-11
     - The drop along a slice's M5 strap between two of the top's vias is
       counted by neither level's IR run, about 3.5 mV over the metadata RAM.
     - serious
     - The slice's IR run takes its sources at the top's via positions, and
       the M8 pitch over the slices is 9.6 um.
     - Slice sign-off IR with those sources, and the top's own IR run
   * - DR-12
     - The top's estimate of 16,000 cells leaves out its own storage, about
       5,400 flops, so 18,000 to 20,000 cells are likely.
     - minor
     - Recount the top at its first synthesis. The plan now counts about
       6,500 flops.
     - Synthesis count in the first run record
   * - R2-1
     - A fill notice for X parks on write W1 while write W2 to X takes the
       slot and misses. W1's response frees the notice while AXI still holds
       W2, and the core keeps a line that W2 overwrites.
     - serious
     - When a notice parks and the write taking the slot is for the same line,
       the write's new AMT entry joins the notice's wait mask.
     - Bench run test=park_race, exactly that sequence, checking that the
       notice waits for W2
   * - R2-2
     - On an idle block beat 1 arrives four cycles after beat 0, and the send
       reads the slot before beat 1 is written, so stale data goes to memory.
     - serious
     - ``rdy_head`` needs both beats in the post RAMs.
     - Bench run test=late_beat, with the data checked
   * - R2-3
     - Eight cores fill eight lines of one set and victimize each other's
       fills in flight. If each drops its data and retries, none completes,
       and there is no deadlock state to find.
     - serious
     - Core rule 3: the core completes the access that caused the fill with
       the returned data, writes back any store, drops the line and answers.
     - Bench run test=set_thrash, eight cores on eight lines of one set, with
       a bound on each core's progress
   * - R2-4
     - A core's read is delayed after its fill notice completes. A write hits,
       the core answers at once because it has no read out, then installs the
       old data untracked.
     - serious
     - Core rule 3: a fill is in flight from the notice's completion until its
       data returns.
     - Bench run test=late_read, a delayed read with a write hit in between
   * - R2-5
     - In random slice order the send hold blocks one send in eight, and the
       output falls to about 2.25 cycles per line.
     - serious
     - Reads for sends have priority and beats wait in the beat queue, as for
       DR-1.
     - Bench run test=workload in random slice order, figure
       bench_cycles_per_line
   * - R2-6
     - A victim's core holds ``cpu_inv_ready`` low, the otherwise idle slice
       sleeps and misses ``irt_accept``, so the invalidate goes out twice and
       the extra answer releases a later write early.
     - serious
     - ``busy`` stays high while ``ir_mask`` is not 0.
     - Bench run test=slow_inv_ready, checking exactly one invalidate and one
       acknowledgment
