===========
Design plan
===========

Euphonia-IOCU is the I/O coherency port of the PCIe host bridge in an
eight-core SoC. It takes posted writes from the root complex one 64-byte line
at a time, checks each line against a snoop filter, invalidates the cores that
may hold it, and writes it to memory over an AXI4 write master in PCIe order.
It is built in ASAP7 for a 1.0 GHz core clock as eight identical hardened
slices (``iocu_slice``) on both sides of a north-south spine. The spine, a
south band and a north band hold the top-level logic (``iocu_top``).

What the block does at its ports, including every outcome that verification
checks, is specified in the interface document, and this plan covers how it is
built. The RTL was written from an earlier version of this plan, and the plan
now describes the RTL as built. Figures marked as planned or derived come from
arithmetic on this plan and the kit's views. A measured figure names the run
that made it.

Units
=====

A line travels from the south band up the spine to its slice, waits there
until its filter work is done and its turn has come, and then travels up the
spine again to the AXI port in the north band.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Unit
     - Place
     - Function
   * - Ingress port
     - South band
     - Port register that drives the ingress bus to every slice, two-entry
       skid buffer so that ``ig_ready`` comes from a register, slice decode,
       and a counter of free post slots for each slice
   * - Merge unit
     - Mid-spine
     - Order queue of slice numbers, send scheduler, line credits for the AXI
       port
   * - AXI port
     - North band
     - OR-merge of the eight output buses, W and AW FIFOs ending in the output
       registers, tracking of write responses by slice
   * - Core port
     - North band
     - A notice register for each core with routing to the slices, an
       invalidate arbiter for each core, acknowledgment routing FIFOs
   * - Ring node
     - South band
     - Register ring node on ``clk_ring``, configuration and error registers,
       crossings to ``clk_core``
   * - Clock and reset
     - Spine
     - A clock gate for each slice beside its clock pin, reset synchronizers,
       reset stations, the port-open flag
   * - Slice
     - Partition
     - Ingress register, post buffer, filter pipeline, address-match table
       (AMT), notice table, invalidate and acknowledgment tracking, output
       register

SRAMs sit behind the wrappers ``iocu_sram_filter`` (fakeram7_256x34),
``iocu_sram_post`` (fakeram7_64x256) and ``iocu_sram_meta``
(fakeregfile_64x64). Clock gates sit behind ``iocu_clock_gate``
(ICGx1_ASAP7_75t_R) and synchronizers behind ``iocu_sync``, whose first flop
has a fixed name so that the flow can find it. The kit ships a stub for
fakeram7_64x256 and a model of fakeregfile_64x64 whose ports differ from its
LEF, so we keep our own simulation models of both.

Flops that need a reset use a synchronous one, because ASAP7 scan flops have
no asynchronous reset. Wide data registers that are qualified by a valid bit
take no reset.

Addresses and the filter entry
==============================

A 40-bit address names a 34-bit line address. Bits [8:6] choose the slice, so
consecutive lines go to different slices. Inside a slice a line is named by the
31 bits [39:9] (``addr``), which is the width of every address-match compare.
The set is ``addr[7:0]`` (address bits [16:9]) and the tag is ``addr[30:8]``
(bits [39:17]).

.. list-table:: Filter entry, 34 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [22:0]
     - Tag
   * - [30:23]
     - Presence, bit c for core c. An entry with no presence bit set is free.
   * - [32:31]
     - LRU rank, 0 for the most recently filled way and 3 for the least
   * - [33]
     - Even parity, so the XOR of all 34 bits is 0

Eight slices of four ways and 256 sets track 8,192 lines, twice the 4,096 lines
of eight 32 KB data caches.

The ranks of the valid ways of a set, those with a presence bit set, are
always distinct, and only they take part in the LRU order. The reset sweep
writes all-zero words, so every way starts free. A free way counts as holding
the lowest rank that no valid way holds, whatever its stored rank. When a fill
installs a line or sets a bit in an existing entry, the touched way gets rank
0, and every valid way whose rank is lower than the touched way's rank (the
counted rank, for a free way) moves one rank older. A fill that finds no entry
for its line takes the lowest-numbered free way, and if there is none, the way
with rank 3 becomes the victim. A write hit clears the way to an all-zero word.
An evict clears only its own core's bit and keeps the rank, and a way whose
last bit it clears is free.

For example, take a set whose valid ways hold A (rank 0), B (1) and D (3),
because C was cleared by a write. The free way counts as rank 2. A fill of E
installs E there with rank 0, and A and B age to 1 and 2, while D keeps 3. The
ranks are 0 to 3 again, and D, the line filled least recently, is the next
victim. Counting the free way as rank 0 instead would leave two ways at rank 0
after every install into a set that is not full, and the victim choice would
then depend on way numbers.

Slice operation
===============

Post buffer
-----------

A slice holds 32 lines in post slots, used as a circular buffer in arrival
order. Slot s uses addresses 2s (beat 0) and 2s+1 (beat 1) of the post data RAM
(fakeram7_64x256, single port) and of the post metadata RAM
(fakeregfile_64x64, one read and one write port). Data and metadata of a beat
are written together and read together.

.. list-table:: Metadata word
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents
   * - 0
     - ``{strb[31:0], 1'b0, addr[30:0]}``
   * - 1
     - ``{strb[31:0], 25'b0, attr[6:0]}``, where attr is
       ``{prot[2:0], cache[3:0]}``

Reads for sends have priority on the post data RAM. A beat in the ingress
register is written at the next edge if no send reads there and no older beat
waits. Otherwise it joins a beat queue of four beats, and the head of the queue
is written at the first edge without a read. This lets sends run every two
cycles with the slices in turn or each group of eight lines on all eight
slices. With a fixed hold of the sends instead, a line that arrives for the
slice being sent costs two cycles one time in eight in random slice order, and
the output falls to about 2.25 cycles per line. When each line's slice is drawn
independently, two lines of one slice one or two lines apart still meet on the
RAM: the later line's beats wait behind the earlier line's reads, and its
head-ready waits for both beats to be written. The output then loses about 3
cycles in 1,000 lines, within the interface document's bounds for that order.

A send registered at edge n reads the RAMs at n+1 (beat 0) and n+2 (beat 1).
``rdy_head`` is registered at edge k for a send registered at k+1, and it is 1
only when all of these hold for the slice's oldest unsent line:

* Its lookup is done and its AMT entry has no pending core. Acknowledgments
  applied at edge k already count, and so does a clean miss whose lookup
  writes back at edge k.
* Both of its beats are written by edge k, because a line whose beat 1 comes
  late must not be read before it is written.
* The beat queue has room, as derived below.

We derive the room from the worst case, in which a beat for this slice reaches
the ingress register in every cycle. If a send is in the slice in the cycle
before edge k, it reads at edges k and k+1, and a send that this ``rdy_head``
allows reads at k+2 and k+3. No beat is written at those four edges while
three more beats join the queue, so the queue after edge k may hold one beat.
Without such a send, edge k+1 is free for a write and the queue may hold two.
The RTL applies both cases as one rule: the queue after edge k, plus one if a
send is in the slice, holds at most two beats. The queue then never holds more
than four, and an RTL assertion checks it in simulation.

Each line takes the single port at four edges, two writes and two reads, so a
stream of lines to one slice alone runs at one line every four cycles at best.

A slot is freed, and ``pc_credit`` pulses, when its beat 1 is read. The output
register drives every ``ob_`` output to 0 when it holds no beat. Its data bits
(``ob_data``, ``ob_strb`` and ``ob_info``) take no reset. A one-bit flop that
is set in reset clears them at every edge of the reset and at the first edge
after it, which keeps the reset tree off 319 flops.

Lines are looked up in arrival order. The slice keeps the line address of each
post slot in a line address file of 32 flop words, written when beat 0
arrives. A line that finds no older line waiting for its lookup is loaded into
the write candidate register straight from ``ig_addr``, at the edge at which
its beat 0 enters the ingress register, so its lookup can start in the next
cycle. A line that arrives behind a backlog is loaded from the line address
file when the lookup ahead of it starts.

Filter pipeline
---------------

The filter starts one operation every two cycles. An operation can start in
any cycle in which the filter is idle and has a candidate, which we call cycle
A. In cycle A the candidates are compared with every AMT entry and every
parked notice, one of them is chosen, and its set is presented to all four
ways. The ways are read at edge A+1. We read them in every idle cycle that has
a candidate, so only the RAM address waits for the choice. In cycle A+1 the
tags are compared, parity is checked, the hit, free way or victim is chosen
and the new words and ranks are formed. At edge A+2 the ways that changed are
written back and the AMT entry is allocated, and A+2 is the next cycle in
which an operation can start. No bypass is needed, because the next read comes
after the write.

There are two candidate registers. The write candidate holds the oldest line
not yet looked up. The notice candidate is loaded from the notice table by a
round robin over the cores whose notices wait and are not parked, and the
pointer moves past the core just chosen. When both candidates may start they
take turns, so after a write the notice goes next, and after a notice the
write.

.. list-table:: Filter operations on line X in set S
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Effect
   * - Inbound write
     - Needs a free AMT entry, and does not start, nor does anything younger,
       while X matches a victim entry or a parked notice. Every good way that
       tracks X is cleared to an all-zero word. If any way of S fails parity
       or ``cfg_broadcast`` is set, all eight cores are invalidated (cause 2).
       Otherwise the cores present in the entry for X are invalidated (cause
       0), and a line with no entry misses. The write takes an AMT entry whose
       pending mask holds the cores invalidated.
   * - Fill notice, core c
     - Needs a free AMT entry, which is reserved at the start. If any way of
       S fails parity, nothing is written. Otherwise the entry for X gets bit
       c, or X is installed with bit c in the lowest-numbered free way, or in
       the victim's way when the set is full. The victim then takes the
       reserved AMT entry and its cores are invalidated (cause 1).
   * - Evict notice, core c
     - Needs no AMT entry. If any way of S fails parity, nothing is written.
       Otherwise bit c of the entry for X is cleared. A notice that finds no
       entry or no bit is dropped.

``ntd_valid`` pulses at edge A+3 for a notice applied at A+2, whether it
changed the filter or not.

Address-match table and parking
-------------------------------

The AMT has AMT_DEPTH entries, 18 since the first synthesis (section Size),
each holding a valid bit, a kind (write or victim), the 31-bit ``addr`` and an
8-bit pending mask. A write's entry is allocated at its lookup and freed at its
write response. Write entries therefore free in order, because ``bd_valid`` is
always for the slice's oldest posted line. A victim's entry is freed when its
pending mask reaches 0. The compare of a candidate with every entry is one
cycle and stalls the filter pipeline, which is why it is done in the cycle
before the read.

The notice table has one entry for each core, since each core has one notice
outstanding, so ``nt_`` needs no back-pressure. The ``nt_`` pins pass a
register of their own (``notice_valid`` and the fields beside it), and the
table takes the notice one edge later, so that no pin reaches a clock gate
enable (section Clock gates inside the slice). The extra edge is the same as
a core port that routes the notice a cycle later. Until it is applied, a
notice has no effect and has not completed. The interface document leaves
the order of a notice and an inbound write to the same line free (section
Requests that meet), a core reads the line only after its notice has
completed and answers at once an invalidate that comes before that (core
rules 1 and 3), and the pipeline model takes a notice into the table at any
edge and counts its timing from cycle A. A later capture therefore gives only
orders that are already allowed. The notice candidate is
compared with the AMT in every cycle, but it parks only in a cycle in which the
filter is idle and an operation could start (``can_start``). If its line then
matches an AMT entry, the notice goes back to the table as parked, with the
matching entries as its wait mask, and the slot goes to the write candidate if
that may start. Whether the write starts or the slot stays empty, the notice
parks all the same.

If the write that takes the slot is for the same line, the write's new entry
joins the wait mask too. Without that, the write can miss in the filter, the
notice can be released by an older write's response while AXI still holds the
new write, and the core can then read data that the new write is about to
overwrite. The rule also covers an older write whose response arrives in the
cycle of the compare. The notice then parks on an entry that is being freed,
and the new write's entry is what keeps it waiting.

The wait mask written at parking leaves out every entry freed at that same
edge, by a write response or by a victim's last acknowledgment. The compare
still sees such an entry, but no later free would clear its bit, and the
notice and every younger write to its line would wait for ever. A parked
notice is passed over by the round robin until its wait mask is empty, and
then proceeds without a second compare. Writes to its line that have not been
looked up wait until it is applied, so a line that the device rewrites faster
than the AXI write latency cannot starve the notice.

This wait costs throughput only when both happen at once. In the bench's
workload runs with lines written again while in flight and notices for them
(``+rewrite_in_flight``, seeds 1 to 40 of ``workload`` and ``workload_random``
on commit 1fb63a0), 19 of 80 runs came out above 2.0 cycles a line, the worst at
2.0498. Every idle W cycle stood before such a line, 20 lines in all, and no
line behind one lost a cycle. The parked fill notice completes 9 to 11 cycles
after the earlier write's response, the line's lookup then finds the core
present and sends its invalidate 4 or 5 cycles later, and the core answers 14
to 58 cycles after that, once its fill has returned, as the core rules require.
Of the 436 idle W cycles, 381 are that answer time and 55 the time from the
earlier response to the invalidate. Both are what the interface asks for, so
the lookup pipeline adds no stall of its own.

Victims
-------

A victim's AMT entry keeps its line tracked until its cores have answered. An
inbound write to that line waits before its own lookup, in the same way as
behind a parked notice, and a notice for that line parks on the victim entry.

Invalidates and acknowledgments
-------------------------------

An operation that invalidates registers its request at its write-back edge
A+2, and the request joins a queue of AMT indices in creation order at A+3.
The head of the queue is loaded into ``ir_mask`` and ``ir_kind`` at an edge
where ``ir_mask`` is empty or is cleared by ``irt_accept``, so at A+4 at the
earliest. ``ir_addr`` comes from two registers that take turns: the one not
on the port follows the AMT address of the queue's head in every cycle, and
the load only flips the select between them. The request register keeps the
lookup out of the queue pointers and costs a hit one cycle. One edge after the
load, the AMT index is pushed into the acknowledgment FIFO of every core in
the mask, and the queue's head and count move at that edge too. So
``irt_accept`` reaches only the mask, the kind, the select and the push, none
of them behind a clock gate. No core can accept the
request before that edge, because the core port registers it first, so the
mask is still whole when it is pushed.

The core port has a stage for each slice that holds one request. It takes the
slice's request whole at an edge where it is empty and returns ``irt_accept``
for all the request's cores, which clears ``ir_mask`` at the next edge, and the
slice can load its next request at that edge. A request loaded at edge t is
staged at t+1, its parts leave the stage at t+2 at the earliest, and the next
request is loaded at t+2 and staged at t+3, so a slice issues one request
every two cycles, the rate of its filter. Each core's arbiter takes its part
from the stage on its own, so the slice never needs all eight arbiters to
agree in one cycle, and two slices that ask the same pair of cores cannot
deadlock each other.

``ack_valid`` and ``bd_valid`` are registered in the slice and act one edge
after they arrive, so that each reaches the AMT and the wait masks from a
register. ``ack_valid[c]`` pops core c's FIFO and clears bit c of that entry's
pending mask. A slice has at most one invalidate outstanding to a core for each
AMT entry, so each FIFO has AMT_DEPTH entries.

Parity
------

A way that fails parity on a read is poisoned. It is never written again, so
it fails at every later read until the reset sweep, and no state is kept for
it. Keeping the word as it is matters, because it can no longer say which line
it tracks. Treating it as a miss would let a write reach memory past a core
that holds the line, and freeing it would let the LRU choose a corrupt address
as a victim.

While a set has a poisoned way, every inbound write to it invalidates all
eight cores with cause 2 and still clears any good way that tracks its line. A
notice to the set completes without writing any way and takes no victim. This
is safe, because the set invalidates every core on every write until the
sweep, so a presence bit that the notice would have set or cleared changes
nothing. The parity check therefore gates only the writes, and the parity
trees run beside the hit and victim choice rather than ahead of it.

``err_parity`` pulses for every lookup that finds a poisoned way, by a write or
a notice, with the set and the lowest failing way.

Busy and the clock gate
-----------------------

Each slice's clock is gated in the spine by its own ``iocu_clock_gate``
(``u_gate0`` to ``u_gate7``) beside the slice's clock pin. The enable for slice
s is the OR of register outputs only:

``!rst_station_n | busy[s] | ig_valid[s] | snd_valid[s] | north_wake[s]``

Every slice input that carries an event comes straight from a register in the
top, so the register that drives the input in cycle k also opens the gate for
edge k+1, at which the slice takes the input. ``north_wake[s]`` is a register
beside the gate that holds ``nt_valid[s] | |ack_valid[s] | bd_valid[s]``. It is
loaded from the next state of those three registers, which stand in the north
band, about 450 um from the gates of the southern rows. The gate is clocked a
slice's insertion delay (about 400 ps) ahead of the top's registers, so an
enable driven across the die from the north band had only some 500 ps, and
missed by up to 132 ps on the routed top (top-route-4). ``bd_valid`` is
loaded from a registered response for the same reason (see the AXI port). An
assertion in the top checks that ``north_wake`` equals the OR of the three.
An invalidate acceptance needs no term of its own. It comes only while the
slice's ``ir_mask`` holds that core, and ``busy`` is 1 in every such cycle, so
the slice clock runs already. A second assertion in the top checks that
``busy[s]`` is 1 whenever ``irt_accept`` for slice s is not 0. Each assertion
was seen to fail once in the bench's reset_crossings run, the first with
``bd_next`` left out of ``north_wake`` and the second with ``ir_mask`` left out
of the invalidate unit's work term. The reset term keeps the clock
running through the reset, which the synchronous reset needs. ``scan_mode``
drives the gate's test enable and forces it open.

``busy`` is a register in the slice that resets to 1 and stays 1 through the
sweep. After the sweep it is registered from the next state of every unit, and
it is 1 while any of these holds:

* A beat arrives on ``ig_``, or a line waits for its lookup.
* A notice arrives or waits, an operation is in the pipeline, or its notice
  done or invalidate request is on its way out.
* A beat waits to be written, the post RAMs are read, or the output register
  is loaded.
* ``ir_mask`` is not 0, or a request is queued.
* ``ack_valid`` or ``bd_valid`` is high.

Because it comes from the next state, ``busy`` is still 1 in the cycle in
which an output pulse register (``pc_credit``, ``ntd_valid``, ``err_parity``,
``ob_valid``) is 1, so the pulse is cleared before the clock stops. A pulse
left high would be seen again. The ``ir_mask`` term keeps the slice awake for
``irt_accept``. An acknowledgment or a write response wakes the slice for the
edge that registers it, and its own ``busy`` term keeps the clock running for
the next edge, at which it acts. A slice that waits only for ``snd_valid``,
``ack_valid`` or ``bd_valid`` can sleep, because those inputs wake it
themselves.

Clock gates inside the slice
----------------------------

Synthesis turns every group of 8 or more flops that share an enable into an
ICGx1 clock gate. The gate takes its clock ahead of its flops, so a path that
ends on its enable has less than a cycle. In the slice every enable therefore
starts at the slice's own registers and passes at most five cells, and no
slice pin reaches one. ``make gate-enables-slice`` checks this on the
synthesized netlist, and ``make gate-enables-test`` shows that a netlist with
a pin and a six-cell path on two enables fails.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Registers
     - How the enable is kept short
   * - Notice pin register
     - Loaded in every cycle, and the notice table takes its notice from it
   * - Beat register, line address file
     - Loaded in every cycle. The file writes its slot at ``arrive_slot``,
       which holds no waiting line until an arrival moves past it.
   * - Beat queue slots
     - Every beat in the beat register is written at the tail, pushed or not.
       A beat that is not pushed finds the queue empty, and a full queue
       writes its head to the RAM at the edge that writes the tail.
   * - Wait masks, AMT pending masks, ``ir_mask``, sweep counter
     - No enable. The frees and clears come from deep in the AMT and the
       invalidate unit.
   * - Operation fields, ``err_set``, ``err_way``
     - The fields load in every idle cycle and are read only with
       ``op_valid``. ``err_set`` and ``err_way`` load with every operation
       (``op_valid``, a register) and are read only with ``err_parity``.
   * - Write and notice candidates
     - The hold select is written as gates, so the start decision reaches the
       D pins only
   * - ``order_second``, ``send_line``
     - Rebuilt from ``order_send`` and counted with an adder, which leaves the
       five bits of ``order_send`` under ``snd_valid``, too few for a gate
   * - ``ir_kind``, ``ir_addr`` select
     - ``ir_kind`` (2 flops, under the smallest bank that synthesis gates)
       takes no reset, since it counts only while ``ir_mask`` is not 0. The
       select is written as an exclusive OR with the load, not as an enable.
       The two address registers load on the select, a register.

A parking notice ORs its mask into its own, which is empty while the notice is
the candidate, and ``order_second`` is always the index after ``order_send``.
Assertions check both.

Reset sweep
-----------

When its reset ends, a slice writes an all-zero word to all four ways of each
of the 256 sets, one set an edge, and then sets ``sweep_done``. All queues and
tables are empty. Counting as edge 1 the first edge that samples
``rst_core_n`` high at the pin, the slice takes its first edge out of reset at
edge 5, writes sets 0 to 255 at edges 6 to 261, and sets ``sweep_done`` at
edge 261. The top's port-open flag rises at the next edge, and the ports open
one edge later, as the interface document gives in section Resets.

Top units
=========

The ingress port decodes ``ig_hdr[8:6]`` of beat 0 and keeps a counter of free
post slots for each slice, 32 after the reset. While the skid buffer is empty
and every slice has a free slot, an accepted beat enters the port register at
the edge that accepts it. Otherwise it passes through the skid buffer, which
costs one cycle, and a beat 0 leaves the buffer only when its own slice has a
slot. Beat 1 always follows its beat 0. The choice rests on a registered flag,
so ``ig_valid`` meets a single gate before the port register enables. A slot
is taken from the counter one edge after beat 0 enters the port register and
is given back at the slice's ``pc_credit``. The port register holds a one-hot
slice valid, the last flag, data, enables, ``addr`` and ``attr``. The ingress
port also checks the header fields.

The merge unit pushes each slice number into its order queue at edge 2, while
beat 0 is on the ingress bus. The queue is 256 deep, eight times 32 slots, so
it never fills, and its head is kept decoded in a register. Its entries are
3 bits wide, too few for synthesis to give each one a clock gate, so the whole
store is clocked through one gate of its own that a push opens. The response
order FIFO of the AXI port and each core's acknowledgment routing FIFO are
gated the same way. The unit sends to
the head's slice when that slice shows ``rdy_head`` and a line credit is free.
The head register is empty in the cycle after a send, so sends are at least
two cycles apart. ``snd_valid`` is a one-hot register.

The AXI port ORs the eight output buses, which are 0 when idle. It takes the
timing of beat 0 and beat 1 from the merge unit's send, delayed to match the
slice, so the late ``ob_`` wires feed only data registers. The W queue ends in
an output stage of two registers, a head and a skid, and ``axi_w*`` is driven
from the head through a registered select. A beat enters the stage only while
the skid is empty, and a beat that finds the six FIFO entries behind the stage
empty goes straight there, so the queue holds eight beats in all. The FIFO,
its pop and that bypass thus see registered state, and ``axi_wready`` reaches
only the stage's valid, skid and select flags. The AW entry is completed by
beat 1, with the address from beat 0's ``ob_info`` and ``ob_slice`` and the
attributes from beat 1. The AW queue has the same output stage and two FIFO
entries, four lines in all. A FIFO of 144 slice numbers (8 x AMT_DEPTH) is
pushed one edge after each AW transfer and popped at each response, which
sends ``bd_valid`` to that slice and logs a nonzero ``bresp``. The response
and its code are registered before they pop that FIFO, since ``axi_bvalid``
arrives 500 ps into the cycle, so ``bd_valid`` comes two edges after the
response is accepted.
A line credit goes back to the merge unit once a line's AW and last W beat
have both been accepted. Both acceptances are registered at the pins before
they are counted.

The core port registers each core's ``cpu_nt_valid`` at the pin. While the
ports are open and the core has no notice in progress, the notice registers
load at the edge after a valid was seen, and the notice is held if
``cpu_nt_valid`` is still high at that edge. Their enable therefore comes from
registers and stays off while no notice is presented. A notice that follows
the previous one's completion directly is still taken in its first cycle, and
one after an idle cycle in its second. The core port routes the notice to
slice ``addr[8:6]``. Each slice takes one notice a cycle, chosen round robin
among the cores, so ``nt_valid`` is registered at the edge after the capture
at the earliest. The reserved field is kept whole and judged when the notice
is routed. ``cpu_nt_ready[c]`` is registered one edge after the slice's
``ntd_valid`` for core c.

Invalidate requests from the slices first pass the stage in the north band.
Each core has an arbiter that chooses round robin among the slices whose
staged mask has its bit and loads the output register that drives
``cpu_inv_*``, which clears that bit of the stage, so ``cpu_inv_valid`` comes
two edges after the slice's request at the earliest. The register is loaded only while it is empty, so
``cpu_inv_ready`` reaches only the valid and the acceptance pulses, and a core
gets at most one invalidate every two cycles. The arbiter loads only while the core's acknowledgment routing
FIFO of 16 slice numbers has room, counting the invalidate in the output
register and a transferred one not yet pushed. A transfer is registered, and
that pulse pushes the slice number into the FIFO at the following edge. Each
``cpu_ack`` transfer is registered in the core port. At the
next edge it pops the FIFO and registers ``ack_valid[c]`` for that slice, so
the pulse comes two cycles after the cycle of the transfer. Pushes and pops
both wait one edge because ``cpu_inv_ready`` and ``cpu_ack_valid`` arrive
550 ps into the cycle and leave too little time for the FIFO's count. Since
both wait alike, an invalidate accepted at the edge of an acknowledgment is
still never the one that it answers.

An invalidate that comes from a lookup after a fill notice must reach the
core after that notice has completed, or the core would answer it as if it had
no fill in flight. A notice applied at edge A+2 has ``ntd_valid`` at A+3 and
``cpu_nt_ready`` at A+4, so it completes at A+5. The next operation writes
back at A+4 at the earliest and loads ``ir_mask`` at A+6. The core port
registers the request at A+7 and raises ``cpu_inv_valid`` at A+8, so the
earliest invalidate is transferred at A+9, with three edges to spare. A
station added to the notice-done path must keep the completion before that
edge.

Ring node and crossings
-----------------------

The ring node runs on ``clk_ring`` in the south band. It forwards every word
with one register, tracks whether the next word is a header or data, and holds
CONFIG, ERROR and ERROR_INFO. Three things cross between the domains:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Crossing
     - Method
   * - CONFIG to ``clk_core``
     - Four-phase handshake with bundled data that runs all the time. The
       ring side sends its current CONFIG again each time the previous
       transfer has been acknowledged and the acknowledge has fallen again, so
       after a reset of either side the core copy soon equals CONFIG.
   * - Error events to ``clk_ring``
     - The slices' parity reports first pass a register beside the node. A
       core-side register collects events. A second running four-phase
       handshake takes a snapshot, with the first parity error's slice, set and way,
       and the register then keeps only the events of that cycle. When
       several slices report in one cycle, the lowest slice is kept. The ring
       side ORs the snapshot into ERROR.
   * - Port-open flag to ``clk_ring``
     - Two-flop synchronizer, read as STATUS.SWEEP_DONE

The sender loads the held word and raises its request when the request and the
synchronized acknowledge are both low, and lowers the request once the
acknowledge is high. Each receiver captures when its synchronized request is high
and its own acknowledge still low, and then sets the acknowledge equal to the
request. The held word changes only at the edge that raises the request. A
sender reset only lowers the request and leaves the held word alone, so a word
in flight at the reset is captured whole or not at all, and never twice. The
minimum reset lengths keep the request low for longer than the receiver's
synchronizer and the way back, so the word is not replaced while the receiver
can still take it. The error-event sender is the tight case: its lowered
request needs up to three ``clk_ring`` edges (15 ns) to reach the receiver,
against 16 ``clk_core`` cycles of reset. A reset of 14 edges or fewer can let
the first word after it be answered by a late acknowledge of the word before,
so that word is lost, and it is always empty, since the event register is
reset with the sender. The
bundled data paths have a 1.0 ns maximum delay, which is well inside the two
receiver cycles between a request and its capture.

One round of the CONFIG handshake takes about 53 ns: 5 ns for the ring-side
request register, up to 3 ns through the core synchronizer and 1 ns to
capture, up to 15 ns back through the ring synchronizer, and the same again
for the falling request. A CONFIG write just after a round has started waits
for that round, and its value reaches ``cfg_broadcast`` about 60 ns after the
write. An error event waits at most one round of its handshake, about 49 ns,
and then about 20 ns to reach ERROR. Both stay well inside the 100 ns and
200 ns bounds of the interface document.

The ring reset passes its own two-flop synchronizer, so the node takes words
from the third ``clk_ring`` edge that samples ``rst_ring_n`` high. ERROR_INFO
reads 0 while its valid bit is 0. An error snapshot whose request is still
high when the ring reset begins is taken once the reset ends, however long the
reset is, so ERROR can then show an event raised up to one handshake round
before the reset began. The interface document allows events from 200 ns before
the reset begins.

Miss path
=========

Cycle 0 is the cycle in which beat 0 of a line is accepted, and edge n ends
cycle n-1. The line below misses and meets no other traffic.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Unit
     - Step
   * - 1
     - Ingress port
     - Port register drives the ingress bus, and the slice number goes to the
       merge unit
   * - 2
     - Slice
     - Ingress register takes beat 0, and the merge unit writes its order queue
   * - 3
     - Slice
     - Filter read, beat 0 written to the post RAMs, beat 1 in the ingress
       register
   * - 4
     - Slice
     - Filter write-back and decision, AMT entry, beat 1 written,
       ``rdy_head`` registered
   * - 5
     - Merge unit
     - Send register
   * - 6
     - Slice
     - Post RAM read of beat 0
   * - 7
     - Slice
     - Output register drives beat 0 onto the output bus
   * - 8
     - AXI port
     - W output stage, ``axi_wvalid`` high in cycle 8
   * - 9
     - AXI port
     - AW output stage, ``axi_awvalid`` high in cycle 9

The first W beat is offered in cycle 8, two cycles inside the specification's
limit of 10. Those two cycles are kept for stations on the send path or the
output bus if placed timing needs them. A station on the send or ``rdy_head``
path also delays the slice's next valid ``rdy_head`` after a send, so the merge
unit must then wait one cycle longer before it sends to the same slice again.
AW follows one cycle after W beat 0, because its entry is complete only when
beat 1 brings the attributes. AXI4 allows W before AW.

A line that hits one core follows the same steps up to its write-back at edge
4, and then waits for the core. The table counts the last acknowledgment's
transfer as edge t.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Unit
     - Step
   * - 4
     - Slice
     - Write-back, invalidate request registered
   * - 5
     - Slice
     - Request queued
   * - 6
     - Slice
     - ``ir_mask`` loaded
   * - 7
     - Core port
     - Request registered in the north band
   * - 8
     - Core port
     - Output register, ``cpu_inv_valid`` high in cycle 8 at the earliest
   * - t
     - Core port
     - Acknowledgment registered
   * - t+1
     - Core port
     - ``ack_valid`` registered
   * - t+2
     - Slice
     - Acknowledgment registered
   * - t+3
     - Slice
     - Pending bit cleared, ``rdy_head`` registered
   * - t+4
     - Merge unit
     - Send register
   * - t+7
     - AXI port
     - W output stage, ``axi_wvalid`` high in cycle t+7

With the invalidate transferred at edge 9 and answered at the next edge, t is
10 and the first W beat is offered in cycle 17.

The ingress bus has no station. A station at mid-spine would send the beats for
the two southern rows north and then back south, which doubles the bus in the
southern spine. The port register drives the whole spine in one cycle instead,
about 420 um to the northern row. On M5 with repeaters every 100 um that is
about 150 ps of wire, from the kit's 19 ohm/um and 0.17 fF/um, plus the branch
to each row, well inside the 600 ps input budget of the slice. After placement
the bus reached the far row with +124 ps of slack in top-place-1, and its worst
flat slack was +69.1 ps into slice 6 in flat-place-1, both with estimated
parasitics and ideal clocks.

Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Gated clock from the slice's clock gate in the spine
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset from the top's station
   * - ``slice_id``
     - in
     - 3
     - Tied at the top, since every slice is the same hardened block
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - The slice's five chains. ``scan_out`` is tied to 0 in RTL.
   * - ``busy``
     - out
     - 1
     - Keeps the slice clock running
   * - ``sweep_done``
     - out
     - 1
     - 1 once the reset sweep has finished
   * - ``ig_valid``
     - in
     - 1
     - Beat for this slice
   * - ``ig_last``
     - in
     - 1
     - 1 on beat 1
   * - ``ig_data``
     - in
     - 256
     - Beat data
   * - ``ig_strb``
     - in
     - 32
     - Byte enables
   * - ``ig_addr``
     - in
     - 31
     - Address bits [39:9], on both beats
   * - ``ig_attr``
     - in
     - 7
     - ``{prot[2:0], cache[3:0]}``, on both beats
   * - ``pc_credit``
     - out
     - 1
     - Pulse, one post slot freed
   * - ``snd_valid``
     - in
     - 1
     - Send command, read the head line now
   * - ``rdy_head``
     - out
     - 1
     - The oldest unsent line can be sent at the next edge
   * - ``ob_valid``
     - out
     - 1
     - Output beat valid. Every ``ob_`` output is 0 when not valid.
   * - ``ob_last``
     - out
     - 1
     - 1 on beat 1
   * - ``ob_data``
     - out
     - 256
     - Beat data
   * - ``ob_strb``
     - out
     - 32
     - Byte enables
   * - ``ob_info``
     - out
     - 31
     - Beat 0: address bits [39:9]. Beat 1: ``{24'b0, attr[6:0]}``.
   * - ``ob_slice``
     - out
     - 3
     - ``slice_id`` when valid
   * - ``nt_valid``
     - in
     - 1
     - Notice for this slice
   * - ``nt_core``
     - in
     - 3
     - Core of the notice
   * - ``nt_evict``
     - in
     - 1
     - 1 for an evict notice
   * - ``nt_addr``
     - in
     - 31
     - Address bits [39:9]
   * - ``ntd_valid``
     - out
     - 1
     - Pulse, the notice of core ``ntd_core`` has been applied
   * - ``ntd_core``
     - out
     - 3
     - Core of the applied notice
   * - ``ir_mask``
     - out
     - 8
     - Cores of the current invalidate request, until the core port has
       taken it. Not 0 means a request.
   * - ``ir_addr``
     - out
     - 31
     - Address bits [39:9] of the invalidate, meaningful only while
       ``ir_mask`` is not 0. It passes one 2-to-1 select after its
       registers.
   * - ``ir_kind``
     - out
     - 2
     - Cause, as in ``cpu_inv_data[35:34]``
   * - ``irt_accept``
     - in
     - 8
     - Pulse for each core of the request, the core port's stage has taken
       it
   * - ``ack_valid``
     - in
     - 8
     - Pulse for each core, acknowledgment of this slice's oldest
       invalidate to that core
   * - ``bd_valid``
     - in
     - 1
     - Pulse, write response for this slice's oldest posted line
   * - ``cfg_broadcast``
     - in
     - 1
     - Core-domain copy of CONFIG.BROADCAST
   * - ``err_parity``
     - out
     - 1
     - Pulse, a way failed parity on a read
   * - ``err_set``
     - out
     - 8
     - Its set, meaningful only with ``err_parity``
   * - ``err_way``
     - out
     - 2
     - Its way, meaningful only with ``err_parity``

Every slice input except ``cfg_broadcast``, ``slice_id`` and the scan inputs
comes straight from a register in the top, and every slice output except
``ir_addr`` (one select) straight from a register in the slice.

The boundary timing follows the miss path. The top's port register drives
``ig_`` at edge 1 and the slice captures it at edge 2. For ``snd_valid``
registered at edge n, the slice reads the post RAMs at n+1 and n+2, drives
``ob_`` with beat 0 in cycle n+2 and beat 1 in cycle n+3, and the AXI port
registers them at n+3 and n+4. ``rdy_head`` registered at edge k is for a send
at k+1, and after a send in cycle n the ``rdy_head`` of edge n+1 already
describes the next line. An ``irt_accept`` pulse in cycle k clears
``ir_mask`` at edge k+1, and the slice may load its next request at that edge,
so the core port must not take the same request again in cycle k. Its stage
is full in that cycle, so it does not. ``ack_valid`` and ``bd_valid`` are pulses of one cycle.

Port budgets
------------

The slice constraints give each port the part of the 1,000 ps cycle that is
used outside the slice, counted from the slice's mean clock arrival. Minimum
output delays are 0. Every input has a minimum of 40 ps, which the top keeps by
delay on its short wires (Constraints, section Slice input hold budgets).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Ports
     - Input
     - Output
     - Reason
   * - ``ig_*``
     - 600
     -
     - Port register in the south band drives up to 420 um of spine
   * - ``snd_valid``
     - 450
     -
     - Send register at mid-spine. The slice needs 550 ps to the post RAM
       enables and address.
   * - ``nt_*``, ``irt_accept``, ``ack_valid``, ``bd_valid``,
       ``cfg_broadcast``, ``rst_core_n``, ``slice_id``
     - 500
     -
     - Registers in the north band or the spine, repeated in the channels
   * - ``ob_*``
     -
     - 550
     - OR-merge of eight slices and up to 420 um of spine to the AXI port
       register
   * - ``ir_*``
     -
     - 550
     - Core links over the slice columns to the north band, then the
       arbiters
   * - ``rdy_head``, ``pc_credit``, ``ntd_*``, ``sweep_done``, ``err_*``
     -
     - 500
     - Merge unit at mid-spine, ingress port, core port and error collector
   * - ``busy``
     -
     - 600
     - Clock gate enable beside the clock pin, ORed with the wake terms

In shift mode every port has 4,000 ps of a 10,000 ps period, and in functional
mode ``scan_en`` and ``scan_mode`` are held at 0 by case analysis.

The ``busy`` budget is set by the gate. The enable must be stable before the
gate's next clock edge, which reaches the gate earlier than the slice's
registers by the slice's insertion delay, about 150 ps (planned). From the
600 ps outside the slice we take those 150 ps, about 50 ps of gate setup and
about 100 ps for the OR and the short wire, which leaves about 300 ps of
margin.

Timing budgets
==============

Filter read-modify-write
------------------------

The path from the way outputs through the tag compare, parity check, hit and
victim choice and LRU update to the way inputs has one cycle. The kit's views of
fakeram7_256x34 give 218 ps from clock to output and 50 ps of setup, and both
carry the 10% derate of a typical-only view:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 1,000
   * - Clock to output, 218 ps with 10% derate
     - -240
   * - Setup at the way inputs, 50 ps with 10% derate
     - -55
   * - Setup uncertainty
     - -30
   * - Left for logic and wire
     - 675
   * - After 5% OCV on that logic
     - about 640

The two columns of ways face each other across the filter logic, so the wires
of this path stay inside a strip about 17 um wide. The same RAMs need 55 ps of
hold with the derate, so the flops that drive them directly get hold buffers.
After placement in slice-place-2 this is the slice's worst path, with +28.4 ps.

Credit loops
------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Loop
     - Size
     - Derivation
   * - Post slots
     - 32 a slice
     - Set by the 64 beats of the post data RAM. A miss holds its slot for
       about 8 cycles, while a slice receives a line every 16 cycles of an even
       stream, so the slots serve to hide acknowledgment latency. At full rate
       32 slots hide about 16 x 32 = 512 cycles of a hit's wait, less the lines
       already waiting.
   * - Line credits
     - 4
     - A send at edge n takes a credit. Its AW and last W beat are accepted at
       n+5 with the slave ready. Both acceptances are registered at n+5, the
       return at n+6, and the credit is counted at n+7, so a send at n+8 can
       reuse it. Sends every two cycles need 4 credits for this loop of 8
       cycles. A ninth cycle would need a fifth credit, a 10-beat W FIFO and a
       5-line AW FIFO.
   * - W FIFO
     - 8 beats
     - Two beats for each credit, so it never overflows when ``axi_wready``
       is low. The output stage of 2 and 6 entries.
   * - AW FIFO
     - 4 lines
     - One for each credit. The output stage of 2 and 2 entries.
   * - Response tracking
     - 144
     - 8 x AMT_DEPTH entries of 3 bits. Every line between its AW transfer and
       its response holds an AMT entry in its slice, so the FIFO cannot
       overflow.
   * - Acknowledgment routing
     - 16 a core
     - The arbiter grants only while the FIFO, the output register and an
       accepted invalidate not yet pushed together hold fewer than 16. At full
       rate in BROADCAST mode a core gets an invalidate every two cycles, so 16
       covers answers within 32 cycles, and lines wait for eight answers
       anyway.
   * - Beat queue
     - 4 beats
     - Derived under Post buffer

The AMT depth also sets how much write-response latency the block hides. A
slice of an even stream gets a line every 16 cycles and holds each entry from
the lookup to the response, so 18 entries cover about 18 x 16 - 12 = 276
cycles of response latency.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - func period
     - shift period
     - Use
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - LPDDR5X-8000 CK, every slice and the top datapath
   * - ``clk_ring``
     - 5.0 ns
     - 10 ns
     - Ring node, asynchronous to ``clk_core``

In ``func`` the two clocks are asynchronous, and every crossing has a 1.0 ns
maximum delay with ``-ignore_clock_latency`` and no hold check. In ``shift``
``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns, and every clock
gate is open. Uncertainty is 30 ps for setup and 8 ps for hold in both modes.
Setup is timed at SS, 0.63 V and 100 C with OCV, and hold at SS and FF.

Each reset is asynchronous at its pin and passes a two-flop ``iocu_sync`` in
its own domain. The core reset then passes a station at mid-spine and a station
beside each slice and top unit, so every unit leaves reset at the same edge.
Counting as edge 1 the first edge that samples ``rst_core_n`` low, the
synchronizer output falls at edge 2 and the port-open flag at edge 3. Every
port register closes on the flag at the next edge, while the stations fall.
The units and slices take their reset values at edge 5, and the gate enable's
reset term opens the slice clocks for it. The flag rises at the edge after all
eight slices report ``sweep_done``, and the port registers open one edge
later. The ring reset passes only its synchronizer. The minimum reset lengths,
and their derivation, are in the interface document, section Resets.

Scan
====

Scan is full scan with five chains in each slice and eight in the top, 48 in
all, each with its own ``scan_in`` and ``scan_out`` pin. Slice s chain j is
bit 5s+j. The top's seven ``clk_core`` chains are bits [46:40] and its
``clk_ring`` chain is bit 47. Chains stay within one clock domain and one
level, so no lockup latch is needed.

.. list-table:: Flop counts
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Flops
     - Chains
   * - Slice
     - 5,020 at AMT_DEPTH 16 (slice-place-1), 5,442 at 18 (slice-place-2)
     - 5, of 1,089, 1,089, 1,089, 1,089 and 1,086 flops (slice-place-2). The
       beat queue (1,276), line address file (992), acknowledgment FIFOs
       (840), AMT (738) and notice table (424) are the largest parts at depth
       18, counted in the RTL.
   * - Top, ``clk_core``
     - about 7,090
     - 7. The W FIFO (2,312), order queue (768) and skid buffer (660) are the
       largest parts, counted in the RTL.
   * - Top, ``clk_ring``
     - about 80, counted in the RTL
     - 1

The top's synthesis in top-place-1 counted 7,172 flops over both clocks, and
its eight chains hold at most 1,014 flops each. The slice's four planned
chains would have held about 1,255 flops each at depth 16 (slice-place-1),
against the aim of about 1,000, so the slice has five. Each AMT entry adds
about 100 flops, and depths above 16 need one more index bit in every FIFO of
AMT indices, so at depth 18 the five chains hold about 1,089 each, still above
the aim. The scan check of the placed slice reports the lengths.

The slice's chains are stitched by location, in bands of rows, and every scan
output stands at the south end of the spine edge. In slice-route-6 the chains
ended wherever their serpentine did, up to 145 um from their output pin, and
the top's functional check of ``scan_out`` from row 3 missed by up to 44.3 ps
(top-gr-2). Each chain now walks its band towards its output, so that it ends
in the nearest strip and at the spine edge. On a trial placement of the slice
the ends came within 18 to 89 um of their pins, against 73 to 145 um, and the
chains still shift (``make scan-shift-slice`` on that netlist).

The northern slices' chain outputs still cross some 450 um of the top to the
south edge, and the functional output budget of 400 ps, which the
specification's limits give every port in the functional mode, was missed by
up to 68.4 ps at global route (top-gr-4). The top therefore ANDs each slice
chain's output with ``scan_mode``. In shift the output passes, and in the
functional mode it holds 0, so the long wire does not toggle and the
functional check sees a constant.

Verification
============

The testbench drives ``iocu_top`` at its ports only. Models of the ingress
source, the AXI slave with its memory, the eight cores and the register ring
stand around it, and each is reset with its own domain, as the interface
document asks of the peers. A scoreboard checks every transfer against a
transaction-level reference model (``model/iocu_ref.sv``). It checks the
handshake rules and the closed ports, the order, address and data of every
line on AXI, that each invalidate of cause 0 or 1 goes to a present core and
that no core is present at a line's first W beat, the limit of 16 unanswered
invalidates, and the values that a ring read of ERROR or ERROR_INFO may return
given the crossing delays. The core models obey the core rules, and a line
that reaches memory while a core still holds it is an error.

The slice has no bench of its own. Its configuration runs the same bench with
every copy of the slice as the design under test, so a slice netlist is
judged in its place in the top.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``workload``
     - 1,064 lines over all slices with about 140 hits after a backlog, at
       most 2.0 cycles a line, then an idle window for the power figure
   * - ``workload_random``
     - The same in random slice order (R2-5)
   * - ``latency``
     - The uncontended miss of every slice, at most 10 cycles. Beat 1 late by
       1 to 12 cycles on an idle block (R2-2), and single notices with idle
       gaps (DR-9). Hits on an idle block with beat 1 late by 0 to 12 cycles,
       each invalidate out in cycle 10 at the latest.
   * - ``filter``
     - One slice kept busy by notices of all cores and by writes that hit, at
       most 2.0 cycles a filter operation. Then 96 fills from each core to
       four sets of another slice, each fill after the first 16 taking a
       victim that its core answers at the next edge, at most 2.0 cycles a
       notice while all eight cores send
   * - ``stall_aw``, ``stall_w``, ``stall_b``
     - Random and long stalls on each AXI channel, slaves that order AW and W,
       and every AMT full of writes awaiting their responses (DR-3)
   * - ``races``
     - DR-1, DR-2, DR-4, DR-5, R2-1, R2-3, R2-4 and R2-6, and the
       counterexamples of the protocol models
   * - ``sets``
     - Every AMT entry of one slice as a write, as a victim and as the only
       free entry, and every slice's table full of writes in two rounds, so
       that an entry that a response fails to free holds back a line in the
       second. The victim order on one set of every slice against a model
       of the set (SP-1). The lowest and highest line addresses, a parked
       notice on every core and slice, and the parity phase (DR-7).
   * - ``ring``
     - Every register, frames for other nodes, BROADCAST, each error bit set
       and cleared, and a core that leaves 16 invalidates unanswered
   * - ``reset``
     - Each reset alone in mid-traffic and both together at the minimum
       lengths, with an access in the first cycle after the ports open (DR-6,
       DR-8)
   * - ``reset_crossings``
     - A reset of each domain at every cycle of the two crossing handshakes,
       stepped from before an error event's snapshot is loaded to after the
       next load, 72 core cycles for the core reset and 16 ring cycles for the
       ring reset. Each step starts at a fixed distance from the last
       release, so it finds both handshakes at the same point. Assertions in
       the handshake check that the held word does not change while a word is
       in flight and that no word is taken twice.

Every run starts with both resets at their minimum lengths, and the twelve
runs take about 7.2 s of processor time on the RTL.

The parked notices of ``sets`` accept either outcome that the interface
document gives a fill and a write to one line (section Requests that meet),
because with the pin registers of the core port and the slice a notice reaches
the filter compare 6 cycles after its valid rises and a line 2 cycles after its
beat 0, so a second write sent 4 cycles after the notice met it there and was
looked up first. The write now follows by 6 cycles on seven cores of each slice
and by 4 on the eighth, at least 48 of the 64 fills must park (56 do), and a
fill that no write invalidated must complete after the second write's response,
which is held 20 cycles longer than the first's.

Parity errors
-------------

No sequence at the ports makes a way fail parity, because the reset sweep
clears every word. The bench therefore brings its own model of
fakeram7_256x34 (``tb/fakeram7_256x34.sv``), which the simulation takes in
place of the kit's. It behaves as the macro, and on an event from the bench it
flips chosen bits of the word that holds a given set and tag. The word is
found by what it holds and not by its instance name, so the same phase runs on
the RTL and on a netlist. The bench picks a set and tag that only one slice
tracks, and the run fails at once if the model takes no fault, as it does when
the kit's model is compiled instead.

The phase ends the ``sets`` run. It flips a tag bit, a presence bit, a rank
bit and a parity bit, in ways 0, 1 and 2 of two slices, and checks these
outcomes:

* Every write to a poisoned set sends cause 2 to all eight cores and nothing
  else, and its line leaves only after all eight answers. This holds also for
  a line in a good way of the set.
* Six fills to the set complete and take no victim, and an evict completes.
* ERROR shows the slice, and ERROR_INFO the first error with the lowest
  failing way. ERROR_INFO is kept while ERROR[7:0] is not 0 and is cleared with
  it, and after a clear the next lookup, here by a notice, logs the error again.
* After a core reset both sets are clean. Writes to held lines send one
  invalidate of cause 0 each, and the fifth fill to the set takes a victim,
  until a new error in way 0 poisons it again.

The phase was seen to fail with the kit's model compiled in, and with each of
three faults planted in a copy of the RTL: writes that ignore a poisoned way,
notices that write it, and the highest failing way reported instead of the
lowest.

Gate-level runs
---------------

Sign-off repeats every run on the synthesized netlist from three random starts
and from all ones. The other level stays RTL, so the slice RTL runs inside the
top netlist and the top RTL around the slice netlist. The RTL's immediate
assertions start only after four edges of reset. From a random start the
reset stations hold random values for the first four edges, so a unit can see
its reset high over random state, or low for one edge while the units around
it still run on random state. Four low edges mean that the pin reset has
arrived or is next. The counter that arms them has an initial value and is read
only by assertions, so synthesis removes it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Top
     - Slice
   * - Line coverage
     - 100%, 790 of 790
     - 100%, 382 of 382
   * - Branch coverage
     - 100%, 436 of 436
     - 100%, 249 of 249
   * - Mutants over all modules
     - 28 of 30 caught, 1 more proved equivalent
     - 29 of 30 caught
   * - Mutants in control logic
     - 19 of 20 caught
     - 19 of 20 caught
   * - Synthesized netlist
     - every run passes from all four starts
     - every run passes from all four starts
   * - Final netlist
     - not run, no routed database yet
     - not run, no routed database yet

The figures are from ``signoff run ... --only lock,design,bench,mutants,coverage``
on the RTL with the changes listed under RTL freeze. At the freeze the top had
a fourth survivor, the ``irt_accept`` term of a slice's gate enable. An
acceptance for core c comes only while the slice's ``ir_mask[c]`` is set, and
``busy`` is 1 in every such cycle, so the slice clock ran already. The term
has since been taken out, and an assertion checks this.

The top's survivors cannot be seen at any port:

* ``ob_valid`` stuck at 1, alone or in the enable of the output data register.
  The top reads ``ob_valid`` only in an assertion, because the AXI port takes
  the beat timing from the merge unit's send, and the data register holds 0
  whenever it is not loaded.
* The metadata RAM's write clock inverted. The write then comes half a cycle
  early with the same registered address and data. A post RAM read never
  shares an edge with a write, and the gated clock always ran at the edge
  before a write, because ``busy`` covers a beat in the ingress register or
  the queue. Timing, not simulation, would see this fault.

The slice's survivors cannot be seen at any port either:

* ``op_valid`` stuck at 1 in the load of ``err_set`` and ``err_way``, and
  ``err_way[1]`` stuck at 0 in their hold. The two registers load with the
  operation whose lookup sets ``err_parity`` at the same edge, and the ring node
  reads them only in the cycle of that pulse, so what they hold at any other
  time is never seen.

A third survivor dropped ``ig_valid`` from the ingress unit's work term.
``busy`` then falls in the cycle after beat 0 arrives, and the lookup of a
line whose beat 1 comes late waits for beat 1. A miss cannot leave before
beat 1 anyway, so only the invalidates of a hit come later. The interface
document now bounds them (Invalidate latency, cycle 10 of beat 0), and the
latency run's hits with beat 1 held back catch this mutant (slice mutants run
on commit 67ba25b: 29 of 30 and 19 of 20 caught, the two survivors above).

RTL freeze
----------

The RTL is frozen at commit b1e1571. From there on, a change
to ``rtl/`` needs a reason from a report, a review finding or a failing test,
and is listed below with it. Coverage runs in CI from the freeze on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Core port: the invalidate transfer and the acknowledgment are
       registered before the acknowledgment-order FIFO, and the held slice is
       kept one-hot. Acknowledgments reach the slices one cycle later.
     - Sign-off of the routed top (top-route-2) missed setup by up to 93.3 ps
       at the slow corner on about 110 endpoints behind ``cpu_inv_ready`` and
       ``cpu_ack_valid``, through the FIFO's count. At placement the worst
       ``cpu_inv_ready`` path went from -5.1 to +86.2 ps.
   * - Core port: the reserved field of a notice is latched with the notice
       and reported when it is routed.
     - The same run, ``cpu_nt_data`` into the error logic. The error is still
       raised before the notice completes.
   * - Top: the notice, acknowledgment and write response terms of each
       slice's gate enable come from a register beside the gate
       (``north_wake``), loaded from their next state. The invalidate
       acceptance term is dropped, with an assertion that ``busy`` covers it.
     - Sign-off of top-route-4 missed setup by 132.1 ps at the enable of slice
       0's clock gate, from ``u_core/irt_accept[3]_reg`` in the north band, and
       by 48.8 and 30.2 ps from ``ack_valid`` and ``bd_valid``.
   * - AXI port: the write response is registered before it pops the slice
       order, so ``bd_valid`` comes one edge later.
     - The same run: ``bd_valid`` missed by 8.9 ps from ``axi_bvalid``, and its
       next state had to come from registers for ``north_wake``.
   * - Slice post buffer: the beat queue's nonempty flag, which selects the
       319 bits of the post RAMs' write word, is a register loaded from the
       queue's next count, no longer decoded from the two pointers. An
       assertion checks it against the pointers, and was seen to fail once
       with the flag loaded from a count over 1.
     - Sign-off of the slice in release-1 missed setup by 8.4 ps at the data
       RAM's ``wd_in[171]``, from ``u_post.queue_tail[1]_reg`` through the
       pointer compare (about 210 ps) and the select's fanout tree.
   * - Top: each slice chain's output is ANDed with ``scan_mode``.
     - The functional check of the northern slices' scan outputs missed by
       119.8 ps in top-route-3, 26.7 ps in top-route-4 and 68.4 ps at the
       global route of top-gr-4, which has the changes above.
   * - Reset: each station is a register of its own that synthesis keeps.
     - In the same run the stations had been merged into one register,
       ``u_reset/axi_rst_n_reg``, which drove the gate enables of four slices
       and missed by up to 60.7 ps.
   * - Slice: every clock gate enable starts at the slice's own registers and
       passes at most five cells (section Clock gates inside the slice).
       Notices enter the table from a pin register, one edge after the
       ``nt_`` pins. The other pin and deep terms left the enables as that
       section lists, and ``ir_addr``, ``ir_kind``, ``err_set`` and
       ``err_way`` lost their resets. Two assertions check the parking mask
       and ``order_second``, and each was seen to fail once on a broken copy,
       the first with parked notices compared again while they waited and the
       second with ``order_second`` rebuilt from itself.
     - Flat timing of the routed levels read -66.9 ps from
       ``u_core/nt_core[2]_reg`` to ``u_slice0/clock_gate_30/ENA``, a notice
       capture enable, and slice-gr-2 read -47.8 ps at the enables of gates
       0, 1, 2, 19, 20, 25 and 97, the notices' wait masks, from
       ``u_inval.core[5].slot[6][3]_reg`` through 13 levels. Of the 98 gates
       of the synthesized slice, 58 had a pin in the enable's cone and 21
       more were deeper than five cells, the deepest 15. Now there are 65
       gates, none behind a pin, the deepest 5 cells, and 22,432 cells
       against 22,809. At placement with ideal clocks the worst gate enable
       has +327.9 ps, from ``u_filter.op_valid_reg``, where slice-gr-2's
       placement had +34.4 ps on the wait masks, and the slice's worst setup
       slack is +26.9 ps (+26.4 ps).
   * - AXI and core ports: no input with a 500 or 550 ps budget drives a clock
       gate enable. The W and AW queues end in a head and skid register pair
       with a registered select, loaded only while the skid is empty, and
       their FIFOs shrink to 6 and 2 entries. The AW and last W acceptances
       and the response code are registered at the pins, so a line credit
       comes back one edge later. A notice's registers load at the edge after
       its valid was seen, the valid sets only the held flag, and the reserved
       field is kept whole. The invalidate output register loads only while
       it is empty, so a core gets at most one invalidate every two cycles.
       Assertions check that a word offered and not taken stays on the port
       unchanged and that a full pair takes no load. Each was seen to fail
       once, on a copy that loaded the head while it was offered and on one
       that ignored the skid.
     - The global route of top-gr-5 ended with these paths:

       .. code-block:: text

          axi_wready (in) 1245.0 ... u_axi/clock_gate_76/ENA 1413.4, gate clocked at 481.0 (mean register arrival 739.1)
          setup -17.2 ps; clock gates 76, 80 and 82 of the W store the same way
          cpu_nt_data[178] to u_core/notice_line[1][12]_reg, -16.9 ps, and eight more notice bits
          cpu_inv_ready[7] to u_core/irt_accept[7]_reg, hold -9.7 ps at the slow corner

       In the synthesized top, ``axi_awready``, ``axi_wready``,
       ``cpu_nt_valid`` and ``cpu_inv_ready`` reached clock gate enables, and
       the two AXI readies passed up to 6 and 8 gates. Now each of these
       inputs passes at most two gates and the reset gate before a register.
       The bench still gives 2.0 cycles a line, a miss latency of 8 cycles and
       2.0 cycles a filter operation. The hold miss comes from a short path to
       a register clocked late, which this change leaves as it was, so it is
       left to the flow's repair.
   * - FIFO: a store whose entries are narrower than 8 bits, the smallest
       bank that synthesis gates, is clocked through one ``iocu_clock_gate``
       of its own, opened by ``push``. Its test enable is tied low in the RTL
       and the scan step connects it to ``scan_mode``, as for the gates that
       synthesis infers. This gates the merge unit's order queue (``u_order``,
       768 flops), the AXI port's response order (``u_b_order``, 432) and the
       eight acknowledgment routing FIFOs (``u_ack_order``, 384 in all). Wider
       stores keep one inferred gate for each entry.
     - The idle standard-cell power of release-2 was 16.2% of the workload's,
       over the specification's 15%. Those 1,584 flops have 3-bit entries,
       so each entry was written through a hold mux and clocked in every
       cycle. On the routed top of release-2 at the typical corner their
       clock pins took about 2.4 mW of the 10.2 mW idle, and most of the tree
       that reaches them is in the 4.4 mW above the gates. The estimated
       saving is 3.4 to 4.5 mW idle, and no power run has been made on this
       RTL yet. In the top's synthesis the flops on the ungated ``clk_core``
       go from 2,213 to 581, the clock gates from 94 to 104, and the cells
       from 30,170 to 30,168 (30,156 to 30,154 in the statistics report). A
       second copy of each store's read pointer that synthesis had built, 48
       flops, is gone too (7,274 flops to 7,226). No placed top has been
       timed with this change. The response order's gate takes its push from
       ``aw_taken``, a register at the pin since the AXI port change above.
   * - Core port: the staged address and kind of each slice's invalidate
       request load while the staged mask is empty, not when ``ir_mask`` is
       set. The stage takes a request only while it is empty, at the same
       edge as the address and kind, so the staged copy is the request's
       whenever the staged mask is set.
     - In the ECO of top-eco-4 the enable of ``u_core/clock_gate_48`` missed
       setup by 33.2 ps, from ``u_slice1/ir_mask[1]`` through four repeaters,
       an OR4 and an OR2, and flat timing of release-1.0 missed hold there by
       14.7 ps at the fast corner. In the synthesized top the eight stage
       gates now have no port or slice output in their enable's cone, two
       cells deep. The bench gives the same invalidate latency of 8 cycles. On
       the global route of top-gr-7 the worst of the core port's 48 gate
       enables has +137.2 ps, against -10.5 ps on release-1.0's, both timed
       with a placement estimate.
   * - AXI port: the W store's head is read through a one-hot select, and the
       choice between the store's head and the bypass beat through an empty
       flag, each kept in nine copies of 33 bits' reach. The W output stage's
       select is kept in nine copies the same way. Assertions check every copy
       against the pointer, the fill level and the first copy, and the one on
       the empty flag was seen to fail once on a copy loaded from the current
       fill level instead of the next.
     - In the ECO of top-eco-4 the worst setup path (-40.5 ps) ran from one
       register of the store's read pointer, through an inverter and three
       BUFx2 fanout buffers of 15 to 24 loads each and the six-way mux, into
       ``u_w_out.entry1[120]``. In the synthesized top the cells go from
       29,708 to 28,273, and the flops from 7,273 to 7,330. On the global
       route of top-gr-7 the W skid's entries have +26.9 ps and the W outputs
       +59.5 ps, against +2.8 and +22.5 ps on release-1.0's, timed the same way.
   * - Slice and core port: the core port's stage takes a slice's invalidate
       request whole whenever it is empty and answers with ``irt_accept``, and
       each core's part leaves the stage when its output register loads it.
       The slice loads its next request at the edge that clears ``ir_mask``,
       and moves its queue head and count at the acknowledgment push one edge
       later.
     - The bench's victim stream in the ``filter`` run (every fill after the
       first 16 takes a victim, each answered at the next edge) gave 4.83
       cycles a notice against the interface's 2.0: a request held the mask
       for five cycles, the victims kept their AMT entries, all 18 filled,
       and every fill notice waited for a free entry. Now 2.0000, and every
       other run gives its old figures.
   * - Slice: ``ir_addr`` comes from two registers that take turns, the one
       not on the port following the head's AMT address, and the load flips
       the select.
     - The slice placement of release-1.3 had ``ir_addr`` read through a
       registered index and an 18-to-1 select as its worst path (+14.2 ps),
       and review finding R3-1. At placement now +25.2 ps, with no
       ``ir_addr`` path among the worst (slice-ir-1).
   * - Ring node: the CONFIG and error-event handshakes are four-phase. A
       sender reset only lowers the request, and the held word has no reset.
     - A sender reset cleared the held word while the receiver could be
       taking it, and returned the request to 0, which the receiver took as a
       new word. The reset crossing run's new assertions fail on the old
       handshake (a word taken twice at 338 ns, a held word changed in flight
       at 7,328 ns) and pass now.

Floorplan
=========

Data flows from the south edge up the spine to the slices and on to the north
edge. The ingress, ring and scan pins are on the south edge, and the AXI master
and the core channels on the north edge, facing the core cluster. Slice s
stands in row s/2, with row 0 southmost. Even slices stand west of the spine in
R0 with their pins on the east edge, and odd slices east of it in MY, so one
pin order serves both.

Slice outline
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area, um2
   * - Standard cells, 22,702 at AMT_DEPTH 18 (slice-place-2)
     - 3,742
   * - Four fakeram7_256x34 of 8.93 x 42.0 um
     - 1,500
   * - One fakeram7_64x256 of 33.25 x 46.8 um
     - 1,556
   * - One fakeregfile_64x64 of 8.36 x 28.0 um
     - 234
   * - Total
     - 7,032
   * - Outline at 54% utilization
     - about 13,020

The flow sets a square core from the synthesized area at 54% utilization. In
slice-place-2 this gave an outline of 114.102 um by 113.940 um. At RTL freeze the
frozen RTL synthesizes to 22,770 cells (3,666 um2 with the 5,442 scan flops), and
the outline is 114.156 um by 113.940 um (13,007 um2), with a core of 113.616 um
by 113.400 um (420 rows of 0.27 um). This is the outline reported for the limits.

The outlines declared at RTL freeze are goals of the specification: at most
13,020 um2 for the slice and at most 160,000 um2 for the top. The released
outlines are 114.210 um by 113.940 um (13,013 um2) and 286.632 um by 557.280 um
(159,734 um2), release-2.

Every SRAM has its signal pins on one edge. Rows shorter than 14 um beside a
macro get no taps, so every macro is either flush with an edge or has at least
14 um of rows beside it, plus its 1 um halo. Across a west slice, from west to
east:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Item
     - Width, um
     - Placement
   * - Outer filter column, ways 0 and 1
     - 8.93
     - Flush with the west edge, MY (south) and R180 (north), pins facing east
   * - Filter logic
     - 17.0
     - Tag compare, parity, LRU and write data
   * - Inner filter column, ways 2 and 3
     - 8.93
     - R0 (south) and MX (north), pins facing west across the filter logic
   * - AMT, notice table, invalidate tracking
     - about 28.4
     - What is left between the inner ways and the post RAMs
   * - Post data RAM, metadata RAM
     - 33.25
     - R180, pins facing the spine, east faces aligned
   * - Ingress register, beat queue, output register
     - 17.0
     - Between the post RAMs and the slice pins

The ways of each column stand flush with the south and north edges, and the
northern ones are flipped, so that all four take their set address near the
middle of the slice. The post data RAM is placed so that the gap between its
read data and write data pins is level with the clock pin, with the ingress
pins to the south and the output pins to the north. The metadata RAM stands
flush with the north edge above it.

Slice pins
----------

All slice pins are on the east edge, on M4 tracks at least two tracks apart
and spread evenly over each half. Bus bits run from the highest index in the
south, as the turned post data RAM's pins do. MY mirrors only x, so the order
from south to north is the same for both mirror images.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - From the south end
     - Pins
     - Contents
   * - Static and test
     - 30
     - ``scan_*``, ``slice_id``, ``rst_core_n``, ``cfg_broadcast``, ``err_*``,
       ``sweep_done``, ``pc_credit``
   * - Ingress
     - 328
     - ``ig_valid``, ``ig_last``, ``ig_attr``, ``ig_addr``, ``ig_strb``,
       ``ig_data``
   * - Middle
     - 2
     - ``busy`` and ``clk_core``, next to the clock gate
   * - Output
     - 326
     - ``ob_data``, ``ob_strb``, ``ob_info``, ``ob_slice``, ``ob_valid``,
       ``ob_last``, then ``snd_valid`` and ``rdy_head``
   * - Core links
     - 98
     - ``bd_valid``, ``ack_valid``, ``irt_accept``, ``ir_*``, ``ntd_*``,
       ``nt_*``

The 784 pins need about 75 um of the 113.9 um edge at two tracks each. The
static and ingress groups fill the southern half and the output and core-link
groups the northern half, with the clock pin at the middle.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size, um
     - Derivation
   * - Spine
     - 40.0
     - About 800 wires at the busiest point once the output buses are merged
       (ingress bus 335, output bus 324, sends, head-ready, credits, scan and
       status) against about 1,460 M5 and M7 tracks
   * - South band
     - 34.6
     - The ingress port and the ring node
   * - North band
     - 35.1
     - The AXI and core ports
   * - Channels between rows
     - 7.0
     - At most 10 um. They carry the core-link repeaters.
   * - Row pitch
     - 120.96
     - Slice height and channel, 14 times the 8.64 um pitch of the M8 and M9
       mesh
   * - Die
     - 270.378 x 546.480
     - Two slices and the spine across, four rows and two bands up

These are the figures of top-place-1, where the floorplan derives them from
the slice outline of slice-place-2. It chooses the mesh pitch and the row pitch
together, so that the channel stays at most 10 um and every slice sees the
same via pattern. Slice row r starts 120.96 r um above row 0.

The spine's wire count holds only if the eight output buses are merged as they
enter the spine. In top-place-1 the nets crossing between rows 1 and 2 and
between rows 2 and 3 came to about 1,360 and 1,960, above the about 1,460
tracks, because each slice's output bus still runs up the spine on its own to
OR gates placed near the slices. An OR stage for each row in the RTL is the
fix, and it is open.

The head of the spine, where it meets the north band, is the other narrow
point. The band's placement region keeps out every cell that is not one of its
members, and that includes the port buffers and the buffers that global
placement adds for its own timing estimates. In top-gr-1 they stood in rows
just below the band, so some 750 core and AXI bits ran down into the spine and
back up, and about 4,200 nets crossed the head of the spine against some 3,550
vertical tracks. The placement stage now removes global placement's buffers
once the regions are gone, moves the buffer at each port beside its pin and
lets repair buffer the wires again. The crossing count then falls to about
1,700 and the placed top routes globally with no overflow (top-gr-2).

On the release build (release-1) the top's global route failed after its 50
extra rounds with one GCell over capacity, at x = 129.4 um and y = 552.9 um.
The same route let through, with its congestion allowed, gave an estimated
setup slack of -1,575.9 ps against -54.0 ps on top-route-3, so those rounds had
detoured wires far. Stopped after 5 rounds instead, the route left 85 GCells
over capacity, nearly all in two columns of the north band, x = 129.4 to 130.0
um and 134.5 to 135.7 um, from y = 518 to 554 um. At x = 129.6 and 129.8 um the
top's VSS and VDD straps on M5 drop a stack of V2 to V4 vias to every rail, so
that column has fewer horizontal tracks, and the band's east-west traffic
crosses the spine's axis there. The release build also placed 70 um2 of cells
in an 11 by 9.3 um window at the edge above the core port (69%), where
top-route-3 placed 34 um2 (33%). That window is dense because global placement
diverged in the north band and went back to an earlier snapshot. With a slower
growth of its density penalty (max_phi_coef 1.03) the band converges, the
window holds 34 um2 again, and global route ends with no overflow after 6
rounds (top-gr-3).

Routing layers
--------------

Slices route signals on M1 to M5. The top routes on M1 to M7 and uses only M6
and M7 over the slices. The ingress and output buses run up the spine on M5 and
M7 with repeaters in the spine. The core links, about 100 wires for each slice,
run from the north band over the slice columns on M7, with repeaters in the
channels, and turn into the spine on M6 at their pins, so they stay out of the
spine. M8 and M9 carry power only.

Inside the slice the global route gives M5 no capacity in the gcell columns
beside each SRAM's east and west edges. A via from M5 down to M4 on either of
the two M5 tracks just outside an SRAM lands within the SRAM's 72 nm wide-metal
spacing on M4, so the SRAM pins are reached on M4 and vertical runs keep one
gcell column away from the edge. In release-1.4 the global route sent two clock
nets down the column at the post data RAM's pin edge, where the pins' own nets
held the tracks further out, and the ECO's detailed route kept those vias as
three markers.

Power grid and IR drop
----------------------

The slice grid has M1 and M2 rails along the rows and VDD and VSS straps on
M5, which also cross the SRAMs' M4 supply pins. The M5 straps are the slice's
supply pins. The top grid is a mesh of M8 (horizontal) and M9 (vertical) with
stacked vias down to the slices' M5 straps and to the top's own M5 straps,
which feed its rails in the spine and the bands. The M8 straps have a pitch
of 8.64 um, which divides the row pitch of 120.96 um, so the top's vias land at
the same place in every slice (546 stacked-via points a slice in
top-place-1). Power enters at bumps on a 50 um grid over the die, VDD and VSS
alternating. The M9 straps run at 6.25 um, an eighth of the bump pitch, so
each bump lands on a 16 um pad that joins three M9 straps of its net under it,
and the top's IR run takes its sources every 2 um along those
straps within the pad (``scripts/top_ir_sources.tcl`` writes them into the
top's sign-off configuration).

The specification allows 2.5% static drop on each rail, which is 17.5 mV of the
0.7 V supply. We give 2.0% (14.0 mV) to the top, from the bumps to the vias on
the slices' straps, and 0.5% (3.5 mV) to each slice, from those vias to its
cells and macro pins. The two parts add up only if the slice is fed where the
top feeds it, so the slice's IR run takes its sources at the top's via
positions and not along the whole length of its M5 pins. The drop along a strap
between two vias grows with the square of their spacing. Over the metadata RAM
at 2.5 mW the design review estimated 3.5 mV with vias every 13 um, the whole
slice share, so at 8.64 um it is about 3.5 x (8.64 / 13)^2 = 1.5 mV (derived),
which leaves about 2.0 mV for the rails and vias. If the slice run shows more,
the M5 straps over the SRAMs are widened. The IR runs take each
fakeram7_256x34 at 1.5 mW and each other SRAM at 2.5 mW, 11 mW for each slice.

The slice's first sign-off run (slice-route-4) read 11.3 mV at the metadata RAM.
The sign-off tool adds the 2.5 mW to the RAM's own Liberty power, so the RAM
draws about 8.7 mA over its 8.4 um, and only one 0.12 um strap pair crossed its
supply rails. The RAM is now centred on its nearest strap pair, and over it both
straps of that pair are widened to 0.984 um, away from each other, with two rows
of M4 to M5 vias on every RAM supply rail (slice-route-5). The strap pins and
their centre lines are unchanged, so the top's vias still land on them. The
sign-off tool's own solver, run on a placed database with the top's via
positions as sources, then gives 2.03 mV (0.29%) on each rail, as the routed
slice's sign-off does (release-2). The top's sign-off in release-2 fed every
M9 strap along its whole length and read 9.04 mV. Fed from the bumps, the same
routed top reads 15.8 mV (2.25%) at the slices' supply pins, over its 2.0%
(run top-ir-1). About 9 mV of it lies in the M8 straps and the stacks down to
the slices, and the rest along M9 and M8 from the bumps, so both parts fall
with the width of the M8 and M9 straps, now 1.6 um at the 8.64 um pitch.

Size
====

Slice
-----

The AMT depth moves the slice size more than any other parameter. The
specification plans 16 entries and accepts 8 to 24, and we set the depth from
the first synthesis so that the slice comes nearest the specification's
estimate of 22,000 cells. The first synthesis of the slice counted 20,900
cells and 5,020 flops at depth 16 (slice-place-1). At about 650 cells for each
entry with its compare, wait-mask bits and FIFO slots, the depth is
16 + (22,000 - 20,900) / 650 = 17.7, rounded to 18. At depth 18 the slice
counted 22,702 cells and 5,442 flops (slice-place-2). The one-cycle compare
against every entry is the path to watch as the depth grows.

Top
---

The top's synthesis in top-place-1, with the slices as black boxes, counted
30,232 cells (27,927 without buffers and ties) and 7,172 flops. An earlier
synthesis of the top RTL alone, noted in slice-place-1, gave about 25,600. The
specification's estimate was 16,000 cells, and the design review raised it to
about 19,000 (DR-12). After this first synthesis the top's estimate was corrected
to 30,000 cells, and the specification's ceiling on the top's cells is twice that,
60,000.

.. list-table:: Top cells, top-place-1
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Cells
   * - Core port
     - 10,800
   * - AXI port
     - 10,500
   * - Merge unit
     - 4,500
   * - Ingress port
     - 2,800
   * - Ring node, resets, clock gates and the rest
     - about 1,600, by difference
   * - Top
     - 30,232

Most of the difference is storage and its read multiplexers, which the first
estimate left out. The AXI port holds a W FIFO of eight 289-bit beats and the
144-entry response FIFO, and the merge unit the 256-entry order queue. The
core port registers the invalidate requests of eight slices, and each of its
eight arbiters selects a 31-bit address among them. The placed top has
5,405 um2 of cells (top-place-1), about an eighth of the die outside the
slices, so the floorplan keeps its sizes.

Estimates
=========

Every SRAM view in the kit is typical-only (0.7 V, 25 C). Timing through the
SRAMs therefore carries the 10% derate on top of OCV, and every timing, power
and IR figure that rests on them, at either level, is an estimate. This holds
for the slice's own Liberty as well, since its arcs into and out of the SRAMs
come from those views.

Placed levels
-------------

The table gives the first placement of each level, with estimated parasitics
and ideal clocks. The figures of later runs are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slice (slice-place-2)
     - Top (top-place-1)
     - Flat (flat-place-1)
   * - Setup WNS, slow corner
     - +28.4 ps
     - -3.4 ps
     - -182.9 ps
   * - Setup TNS, slow corner
     - 0
     - -36.0 ps
     - -1,260.8 ps
   * - Hold WNS
     - not run
     - +8.4 ps at the slow corner
     - -4.7 ps at the fast corner
   * - Cells after placement
     - 22,702
     - 35,785
     - as the two levels
   * - SLVT share
     - 3.1%
     - 5.7%
     -

The flat misses are the ``scan_out`` ends of the chains in slices 4 to 7,
timed in functional mode against their port budget, and the top's own paths.
Every functional bus across the slice boundary meets flat at the slow corner.
The top was placed with slice views written before the slice's clock tree,
which made slice outputs look 725 to 760 ps better than they are flat. It has
since been placed with the views of the slice's clock tree and its scan ends
rebuffered (top-place-2).

Routed levels
-------------

Release 1.0 (run release-1.0, commit a07e7d8) builds both levels from a clean
checkout in one ``make signoff``. The slice takes about 85 minutes at 14
threads, 66 of them in its detailed route and the ECO's new route, and the top
about 3 h 20 min, 150 of them in those two routes. The slice reads -5.9 ps of
setup after detailed routing and -10.0 ps after the ECO, whose new route of
every net also leaves one scan input 15.9 ps short of hold and one repair
buffer's net over the slew limit. Its clock slew is at most 58.1 ps at every
corner. The top's sign-off reads -34.6 ps of setup on the output bus into the
AXI W skid register and -9.9 ps of hold at core-channel inputs, and passes 26
checks, DRC and IR drop among them. Flat, the ingress bus into slice 6 misses
by 68.0 ps at the slow corner while the top reads it as met through the slice's
views (bus plan), and every slice input meets hold. Idle standard-cell power is
9.0% of the workload's.

The measured clock structure of release-1.0, flat across both levels at the
slow corner: ``clk_core`` reaches the registers between 637.3 and 846.5 ps
(the top's own between 646.5 and 823.9 ps), and ``clk_ring`` between 110.9 and
163.8 ps. Inside the slice the mean register arrival after its pin is 305.2 ps
at the slow corner, 229.9 ps at the typical and 187.0 ps at the fast one, and
the slice's port registers lie within -14.3 and +20.8 ps of it. One clock pin
of the top, a repeater of the global route's mend, reads 73.1 ps of slew
against the 60 ps limit.

The top's tree aims its registers at each slice's clock pin plus the slice's
mean register arrival, which the slice's views stage writes beside each timing
view and the hand-off carries. The slice's port budgets count from that mean, so
the top launches into the slices when the budgets assume it, where the view's
own clock tree path is the slice's latest register (352.0 against 300.0 ps at the
slow corner in slice-route-4).

The top's registers hang on three trees, one for each band: the south band,
the middle of the spine and the north band, which holds 553 of the 693 clock
pins of ``clk_core`` (registers and clock gates). Each tree's root stands at the
centre of its pins. The south root is fed from the port buffer, and the middle
and north roots by a trunk of five BUFx16f up the spine, beside the slices'
trunk, so a band is balanced at its root and its registers share their clock
path down to it. Given all of the top's registers at once, the builder had put
one root at mid-die, and a branch to the core port ran south before it turned
north. Its leaves ended up to 169 ps late after the global route's repairs
(top-gr-7) and 102 ps late in release-1.1, whose top missed hold by 123.5 ps at
the fast corner; with the band trees they stay within 22 ps of the mean
(top-gr-8).

The top's global route stage measures and mends its tree as the slice's does
(top-gr-6). Loads over 38 ps on the route get a repeater or a larger driver, the
register groups are balanced about the mean register arrival, and the slice trunk
gets a delay buffer for each step that the mean moves. Slew and load are repaired
on the route with margins of 29% and 14% of their limits. On release-2, a tree
pin read up to 22.0 ps more once routed and extracted than on the global route,
and 95 in 100 of the pins near their limits grew by less than those margins.
