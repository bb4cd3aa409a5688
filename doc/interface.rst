=========
Interface
=========

Euphonia-IOCU takes posted writes from the PCIe root complex one 64-byte line at
a time and writes them to memory over an AXI4 write master, in the order in
which they arrived. For every line it consults a snoop filter that records
which of the eight cores may hold that line. A line that no core holds goes
straight to memory. A line that some cores hold is sent only after those cores
have been invalidated and have acknowledged. The cores keep the filter up to
date with fill and evict notices, and a node on a register ring holds the
configuration and the error status.

This document covers what is seen at the ports of ``iocu_top``, which is all
that a testbench needs. How the block works inside is in the design plan.

Addresses
=========

Addresses are 40-bit byte addresses. A line is 64 bytes and travels as two
32-byte beats, beat 0 holding bytes 0 to 31. Three fields of the line address
matter at the ports, because they decide which resources two lines share.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Use
   * - slice
     - [8:6]
     - One of eight slices. Each slice has its own filter, post buffer and
       address-match table, so consecutive lines go to different slices.
   * - set
     - [16:9]
     - One of 256 filter sets in the slice, four ways each.
   * - tag
     - [39:17]
     - Kept in the filter entry.

Lines share a filter set when their bits [16:6] are equal, for example lines
128 KB apart.

Ports
=====

Every vector on the core channels has one bit, or one field, per core, and
core c uses bit c. All ports other than the clocks, the resets and the ring
ports are synchronous to ``clk_core``.

Clock and reset ports
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``clk_ring``
     - in
     - 1
     - Ring clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous at the pin
   * - ``rst_ring_n``
     - in
     - 1
     - Ring domain reset, active low, asynchronous at the pin

Ingress ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``ig_valid``
     - in
     - 1
     - Beat valid
   * - ``ig_ready``
     - out
     - 1
     - Beat accepted when high with ``ig_valid``. Driven by a register.
   * - ``ig_data``
     - in
     - 256
     - Beat data
   * - ``ig_strb``
     - in
     - 32
     - Byte enables of the beat
   * - ``ig_hdr``
     - in
     - 64
     - Line header, read on beat 0 and ignored on beat 1

AXI ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``
     - out
     - 1
     - Write address valid
   * - ``axi_awready``
     - in
     - 1
     - Write address ready
   * - ``axi_awaddr``
     - out
     - 40
     - Line address, bits [5:0] are 0
   * - ``axi_awlen``
     - out
     - 8
     - Always 1 (two beats)
   * - ``axi_awsize``
     - out
     - 3
     - Always 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``axi_awcache``
     - out
     - 4
     - ``ig_hdr[43:40]`` of the line
   * - ``axi_awprot``
     - out
     - 3
     - ``ig_hdr[46:44]`` of the line
   * - ``axi_wvalid``
     - out
     - 1
     - Write data valid
   * - ``axi_wready``
     - in
     - 1
     - Write data ready
   * - ``axi_wdata``
     - out
     - 256
     - Beat data
   * - ``axi_wstrb``
     - out
     - 32
     - Byte enables
   * - ``axi_wlast``
     - out
     - 1
     - High on beat 1
   * - ``axi_bvalid``
     - in
     - 1
     - Write response valid
   * - ``axi_bready``
     - out
     - 1
     - Write response ready
   * - ``axi_bresp``
     - in
     - 2
     - Response. A nonzero value is logged as an error.

The master has no ID, lock, QoS, region or user signals. The interconnect ties
them to 0, so every write uses the same ID.

Core channel ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpu_nt_valid``
     - in
     - 8
     - Notice valid
   * - ``cpu_nt_ready``
     - out
     - 8
     - Notice done, high for one cycle once the notice has been applied
   * - ``cpu_nt_data``
     - in
     - 320
     - Notice of core c at [40c+39:40c]
   * - ``cpu_inv_valid``
     - out
     - 8
     - Invalidate valid
   * - ``cpu_inv_ready``
     - in
     - 8
     - Invalidate ready
   * - ``cpu_inv_data``
     - out
     - 288
     - Invalidate for core c at [36c+35:36c]
   * - ``cpu_ack_valid``
     - in
     - 8
     - Acknowledgment valid
   * - ``cpu_ack_ready``
     - out
     - 8
     - Acknowledgment ready, high whenever the ports are open

Ring ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - Word valid, on ``clk_ring``
   * - ``ring_in_data``
     - in
     - 32
     - Word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - Word valid, on ``clk_ring``
   * - ``ring_out_data``
     - out
     - 32
     - Word to the next node, meaningful only with ``ring_out_valid``

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode, forces every clock gate open
   * - ``scan_in``
     - in
     - 48
     - Chain inputs. Slice s chain j is bit 5s+j, bits [46:40] are the top's
       ``clk_core`` chains and bit 47 is its ``clk_ring`` chain.
   * - ``scan_out``
     - out
     - 48
     - Chain outputs, in the same order. The slices' chain outputs are 0
       unless ``scan_mode`` is 1.

In functional simulation ``scan_en`` and ``scan_mode`` are held at 0. The
chains are stitched by the flow, so in RTL ``scan_out`` is tied to 0 and only
the netlist shifts.

Field layouts
=============

.. list-table:: ``ig_hdr``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:0]
     - Byte address of the line. Bits [5:0] must be 0.
   * - [43:40]
     - Cache attribute, sent as ``axi_awcache``
   * - [46:44]
     - Protection attribute, sent as ``axi_awprot``
   * - [63:47]
     - Reserved, must be 0

A header with bits [5:0] or [63:47] not 0 sets ERROR.HEADER. The line is still
written, with address bits [5:0] taken as 0.

.. list-table:: ``cpu_nt_data``, one core
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:6]
     - Line address bits [39:6]
   * - [5:1]
     - Reserved, must be 0
   * - [0]
     - 1 for an evict notice, 0 for a fill notice

A notice with reserved bits not 0 sets ERROR.NOTICE and is applied as if they
were 0.

.. list-table:: ``cpu_inv_data``, one core
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [33:0]
     - Line address bits [39:6]
   * - [35:34]
     - Cause, see the table below

.. list-table:: Invalidate causes
   :header-rows: 1
   :widths: 10 90

   * - Cause
     - Meaning
   * - 0
     - An inbound write found the core marked present for the line.
   * - 1
     - The line was chosen as a victim by another fill to its set.
   * - 2
     - An inbound write went to a set with a poisoned way, or BROADCAST is
       set. All eight cores get it.
   * - 3
     - Never sent

Handshakes
==========

Every channel except the ring uses valid and ready in the AXI manner. A
transfer takes place at a rising edge of ``clk_core`` at which both are high.
Once valid is high it stays high, with its payload unchanged, until the
transfer. Valid never waits for ready. The IOCU drives every ready from a
register, so none of them depends on a valid in the same cycle. Peers may hold
a ready low for any number of cycles, and the IOCU may do the same on
``ig_ready``.

Four of the channels differ from plain AXI only in what a transfer means:

* On ``ig_`` a transfer moves one beat. A line is beat 0 followed by beat 1,
  with any number of idle cycles between the beats and between lines. There is
  no beat marker at the port, so the IOCU counts beats from the first transfer
  after the ports open. The source is reset with the core domain and never
  leaves a line half sent.
* On ``cpu_nt_`` the transfer completes the notice. ``cpu_nt_ready[c]`` is high
  for exactly one cycle, after the notice has been applied to the filter, and
  never while ``cpu_nt_valid[c]`` is low. The core may present its next notice
  in the following cycle. Each core therefore has at most one notice
  outstanding.
* On ``cpu_inv_`` each transfer delivers one invalidate. An invalidate is
  transferred exactly once.
* On ``cpu_ack_`` each transfer answers the oldest unanswered invalidate of that
  core. ``cpu_ack_ready`` is high whenever the ports are open.

Ingress
=======

The IOCU accepts one beat per cycle while ``ig_ready`` is high. Each slice
holds up to 32 lines that have been accepted and not yet sent. ``ig_ready``
falls only while the oldest line not yet passed to its slice finds no free
slot there, and every later line waits behind it. Byte enables are not
inspected, so a line whose enables are all 0 is still looked up, still
invalidates the cores that hold it and is still written to memory.

AXI write master
================

Every line becomes one AXI burst: one AW transfer with the fields in the port
table and two W transfers carrying exactly the data and enables of beats 0 and
1 as they were accepted. Lines are never merged, split or dropped, and leave in
the order in which their beat 0 was accepted at ``ig_``, whatever slices they
use.

AXI4 allows write data ahead of its address, and the IOCU uses that. The first
W beat of a line normally comes one cycle before its AW, and when
``axi_awready`` is held low the W channel can run up to four lines ahead of the
AW channel. Each channel can run up to four lines ahead of the other and then
waits, because a line holds one of four credits from its send until both its AW
and its last W beat are accepted. A slave that holds ``axi_wready`` low until it
has the address works as well.

``axi_bready`` is high whenever the ports are open. Each response belongs to the
oldest line whose AW has been accepted and that has no response yet. A slave
must send it only after both the AW and the last W beat of that line, as AXI4
requires. At most 144 lines wait for a response at once, 18 for each slice. A
nonzero ``axi_bresp`` sets ERROR.BRESP. The line is not sent again.

Core channels
=============

A fill notice marks the core present for the line, and an evict notice clears
that mark. A notice that finds nothing to clear is dropped and still completes.
A notice to a set with a poisoned way completes without changing the filter,
because every inbound write to such a set invalidates all cores anyway.

The IOCU sends an invalidate when an inbound write finds the line held, when a
fill to a full set takes a victim, and in the two cases of cause 2. It sends
at most 16 invalidates to one core that have not been acknowledged, and then
waits for an acknowledgment before sending that core another. Two invalidates
to one core are transferred at least two cycles apart. Invalidates to
one core are transferred in the order they were issued, and invalidates from
different slices can reach a core in any order.

Obligations of the cores and peers
----------------------------------

The IOCU is correct only if the cores and the other peers obey these rules. The
testbench core models must obey them, and a checker that flags a violation by
a model is useful.

1. A core sends a fill notice before it reads the line from memory, and issues
   the read only after the notice has completed.
2. A core sends an evict notice when it drops a line other than in answer to
   an invalidate, and for a dirty line only after the write-back has had its
   write response. It stops using the line, clean or dirty, before it sends
   the notice, because a copy kept after the notice is applied has no
   presence mark. A missing evict notice is not an error, but the stale mark
   costs needless invalidates and victims.
3. A core answers every invalidate, whether it holds the line or not, and
   never waits on its own notice channel to accept or answer one. It answers
   in the order the invalidates arrived, once for each, and at a later edge
   than the invalidate's transfer. A dirty line is answered only after its
   write-back has had its write response. A fill is in flight from the
   completion of its notice until its data returns, even while the read has
   not yet been issued. For a line with a fill in flight the core waits for
   the data, completes the load or store that caused the fill using that data
   once, writes back any store, drops the line and only then answers. A line
   whose fill notice has not yet completed has no fill in flight, and an
   invalidate for it is answered at once. Holding that answer until the fill
   deadlocks, because the notice can be waiting for the very write that sent
   the invalidate.
4. ``rst_core_n`` is also the reset of the AXI interconnect, the core cluster
   and the PCIe bridge, in the way that one ARESETn resets both AXI master
   and slave. A core reset therefore never leaves a peer in mid-transfer. The
   testbench resets its ingress source, AXI slave and core models with it.

The last clause of rule 3 keeps cores that fill lines of one set from cancelling
each other's fills for ever. For example, eight cores that fill eight lines of
one set (addresses 128 KB apart) victimize each other's fills in flight. If a
core dropped its data unused and retried, no core would ever complete its
access.

Coherence and ordering guarantees
---------------------------------

We say that core c is present for line X from the completion of its fill
notice for X until the first of these: the completion of its evict notice for
X, or its acknowledgment of an invalidate of X. With the cores obeying the
rules above, the IOCU guarantees:

* When the first W beat of a line to X is transferred, no core is present
  for X.
* A fill notice for X never completes while a line to X has had its first W
  beat transferred and has not yet had its response.
* An invalidate of cause 0 or 1 goes only to a core that is present for that
  line when the invalidate is transferred.
* An invalidate of X to core c that follows core c's fill notice for X in the
  filter is transferred at a later edge than that notice's completion. A core
  therefore never sees an invalidate that needs its fill before the fill
  notice has completed.
* Lines leave on AXI in the order they were accepted, as stated above.

The first two guarantees mean that a core never keeps data older than a line
that has reached memory. The order of a fill notice and a write to the same
line is otherwise free: either the notice completes after the line's response
and the core reads the new data, or the line is held until the core has been
invalidated and has answered.

Ring node
=========

The ring carries frames of two words, a header word and then a data word, each
with ``ring_in_valid`` high. Idle cycles may come between the two words and
between frames. The node passes every word on with exactly one cycle of
``clk_ring`` latency and changes only the frames addressed to it.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:24]
     - Node address. This block's address is 8'h1C.
   * - [23]
     - 1 for a write, 0 for a read
   * - [22]
     - Done flag
   * - [21:8]
     - Reserved, 0. The node ignores and forwards them.
   * - [7:0]
     - Register index

A frame with node address 8'h1C and the done flag at 0 is executed. A write
stores the data word into the register and forwards the data word unchanged. A
read replaces the data word with the value that the register holds at the
``clk_ring`` edge that samples the data word. In both cases the header is forwarded with the done flag
set. Frames with the done flag set, or for another address, pass unchanged. A
write to an unknown index or to a read-only register is ignored, and a read of
an unknown index returns 0, with the done flag set in both cases. The node
takes the first word after a ring reset as a header, and from then on
alternates header and data.

For example, a read of ERROR enters as the header 32'h1C00_0002 followed by
any data word, and leaves as 32'h1C40_0002 followed by the value of ERROR.
Setting BROADCAST is the frame 32'h1C80_0001, 32'h0000_0001, which leaves as
32'h1CC0_0001, 32'h0000_0001.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Index
     - Name
     - Access
     - Contents
   * - 0
     - ID
     - RO
     - 32'h10C0_0001
   * - 1
     - CONFIG
     - RW
     - [0] BROADCAST: every inbound write invalidates all eight cores. Reset
       value 0. Bits [31:1] read as 0.
   * - 2
     - ERROR
     - W1C
     - [7:0] PARITY, one bit per slice. [8] BRESP. [9] HEADER. [10] NOTICE.
       Bits [31:11] read as 0. Every bit is sticky.
   * - 3
     - ERROR_INFO
     - RO
     - The first parity error logged while ERROR[7:0] was 0: [31] valid,
       [12:11] way, [10:3] set, [2:0] slice. Other bits read as 0, and the
       whole register reads 0 while [31] is 0. Cleared when ERROR[7:0]
       becomes 0.
   * - 4
     - STATUS
     - RO
     - [0] SWEEP_DONE: the core-side ports are open, seen through a two-flop
       synchronizer on ``clk_ring``. Bits [31:1] read as 0.

Writing 1 to an ERROR bit clears it. An event that arrives in the same cycle as
the clearing write sets the bit again, so no event is lost to a clear. Events
of one kind are not counted, and ERROR_INFO keeps only the first. A lookup that
finds several poisoned ways reports the lowest of them, and when several slices
report in the same cycle, ERROR_INFO takes the lowest slice.

Error events are raised in the core domain and cross to the ring domain. An
event is visible in ERROR to every read whose data word passes the node more
than 200 ns after the port transfer that reveals it: the ``ig_`` transfer of a
bad header, the completion of a bad notice, the ``axi_b`` transfer of an error
response, or, for a parity error, the first W beat of the inbound write whose
lookup found it or the completion of the notice that found it.

A write to CONFIG takes effect in the core domain within 100 ns after the
``clk_ring`` edge that samples its data word. A line whose beat 0 is accepted later than that uses the
new value, and a line accepted earlier may use either value.

Requests that meet
==================

This table gives the outcome wherever two requests can meet on one line or one
resource. Where it says that the order is free, the testbench must accept
either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two inbound writes to one line
     - Both are written, in the order accepted. The second does not wait for
       the first's response. Apart from the cases of cause 2, it invalidates
       only the cores that became present after the first was looked up.
   * - An inbound write and a fill notice for the same line
     - The order is free, with the two outcomes given under the coherence
       guarantees. This holds also when the notice and the write reach the
       filter in the same cycle.
   * - An inbound write and an evict notice for the same line
     - The order is free. If the evict is applied first, the write does not
       invalidate that core. Otherwise the core gets an invalidate of cause 0
       for a line it has dropped and must answer it, and its evict notice
       completes only after the write's response.
   * - An inbound write and a victim invalidate of the same line
     - The write is looked up only after every core invalidated for the victim
       has answered. Every later line waits behind it on AXI.
   * - A notice for a line with a victim invalidate or an inbound write in
       progress
     - The notice completes only after all the victim's acknowledgments have
       come back, or after the write's response. Inbound writes to that line
       that are not yet looked up wait until the notice has been applied, and
       a fill is then seen by them. The exception is a write looked up in the
       same cycle in which the notice starts to wait, and the notice then
       also waits for that write's response.
   * - Fills to a full set
     - The victim is the tracked line of the set whose last fill is the
       oldest. A fill notice that finds its line already tracked counts as a
       fill of it. Evict notices and inbound writes leave the order of the
       other lines as it was.
   * - Notices of two cores on one line
     - The order is free. Each notice acts on its own core's mark, and both
       complete. Two fills of a line not yet tracked install it once.
   * - An acknowledgment and a later invalidate to the same core
     - The acknowledgment answers the oldest unanswered invalidate of that
       core, whichever slice sent it. An invalidate transferred at the same
       edge as an acknowledgment is not answered by it.
   * - Invalidates from several slices to one core
     - The order is free. At most 16 are unanswered.
   * - A fill notice and a slice whose 18 address-match entries are all held
       by writes waiting for their responses or by victims waiting for answers
     - The notice waits until an entry is freed. Evict notices do not wait.
   * - A send and an ingress beat on a slice's post buffer
     - No effect at the ports. Data and byte enables on AXI are always those
       accepted at ``ig_``.
   * - Any request to a set with a poisoned way
     - Every inbound write to the set invalidates all eight cores with cause 2
       and waits for all eight answers. Every notice to the set completes
       without changing the filter, so no fill there takes a victim. Every
       lookup of the set, by a write or a notice, logs the parity error again.
       The way stays poisoned until the next core reset.
   * - BROADCAST set
     - Every inbound write invalidates all eight cores with cause 2 and waits
       for all eight answers. Notices are applied as usual.
   * - Error events and a clearing write to ERROR
     - The event wins, as described under Registers.

Resets
======

Each domain has its own reset, asynchronous at the pin and synchronized inside.
A reset must be held low for its minimum length with its clock running. A
shorter reset is not allowed, because it can leave part of the domain out of
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - What it does alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Discards every line, notice, invalidate and acknowledgment in flight,
       together with the peers that it also resets. Clears the filter,
       including poisoned ways, with a sweep of 256 cycles after the reset
       ends. Error events not yet passed to the ring domain are lost. The ring
       registers keep their values, and STATUS.SWEEP_DONE reads 0 until the
       sweep ends. Every line accepted after the ports open uses the current
       CONFIG.
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - Returns CONFIG, ERROR and ERROR_INFO to 0 and drops any frame in
       progress. Core traffic goes on. The core domain takes CONFIG = 0 within
       100 ns after the reset ends. Error events raised during the reset, or
       within 200 ns before it begins, may appear in ERROR afterwards or may
       be lost, however long the reset lasts.

With both resets together the block starts as at power-up, from any state.

The minimum lengths are derived from what each reset must pass through. The
core reset needs up to 3 edges in its synchronizer and 2 in the reset
stations, and then one edge at which every unit and slice takes its reset
value. The reset itself keeps the slice clocks running for that edge. That is
6 cycles, in which every port closes and every register of the domain is
reset. We double it and round up to 16, so that more stations can be added
without changing this document. The error-event handshake to the ring domain
needs 15 of the 16 cycles, for its lowered request to pass three ``clk_ring``
edges, so the minimum cannot be made shorter. The ring reset needs up to 3 edges in its
synchronizer and one for the node's registers, 4 cycles, doubled to 8.

Closed ports
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Value while closed
   * - ``ig_ready``, ``cpu_nt_ready``, ``cpu_ack_ready``, ``axi_bready``
     - 0
   * - ``axi_awvalid``, ``axi_wvalid``, ``cpu_inv_valid``
     - 0
   * - ``ring_out_valid``
     - 0 while the ring domain is in reset, and ``ring_in`` is ignored

Edges of ``clk_core`` are counted from the first rising edge that samples
``rst_core_n`` low, which is edge 1. The core-side ports take their closed
values at edge 4 and keep them through the reset and the sweep, so the last
transfer before the reset can take place at edge 4. After the reset, edges are
counted again from the first edge that samples ``rst_core_n`` high. The ports
open at edge 263, at which ``ig_ready``, ``cpu_ack_ready`` and ``axi_bready``
rise together. A beat or a notice can be transferred in the first cycle after
the ports open. A notice presented while they are closed waits and is taken
once they open.

The ring node counts edges of ``clk_ring`` in the same way. ``ring_out_valid``
is 0 from edge 3 of the ring reset. After the ring reset the node drops the
words sampled at edges 1 and 2 without passing them on, and takes every word
from edge 3 on. An edge
close to a change of a reset pin may sample it either way, so the testbench
should move the pin away from the clock edges.

Timing
======

Cycle 0 is the cycle in which beat 0 of a line is accepted, so the transfer
takes place at the edge that ends cycle 0. The figures below are what a
testbench can rely on. Where the RTL does better than a limit, its figure is
given beside the limit, and the testbench checks the limit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Value and conditions
   * - Miss latency
     - ``axi_wvalid`` is high for the line's first beat in cycle 10 at the
       latest. The RTL gives cycle 8, with ``axi_awvalid`` in cycle 9. This
       holds for a line that no core holds, with both beats back to back,
       with no other line, notice, invalidate or response in progress, and
       with ``axi_wready`` high. It holds also when the slice was idle with
       its clock stopped.
   * - Sustained throughput
     - One line every two cycles, measured as the cycles from the first W
       transfer to the last, divided by the number of lines, over at least
       1,000 lines. This holds with lines offered back to back, no filter
       hits, ``axi_awready`` and ``axi_wready`` high, each response within 32
       cycles of its line's last W beat, and the slices used in turn or each
       group of eight lines spread over all eight slices in any order. In the
       second case up to two cycles can be lost at the start of the stream. When
       each line's slice is drawn independently at random, two lines of one
       slice can meet on its single-port post buffer, and the figure is at
       most 2.03 cycles a line over the first 1,000 lines from empty buffers
       and at most 2.01 over 16,000 lines or more. The W stream then falls
       behind ingress by 3 to 7 cycles in 1,000 lines, so in a long stream
       at full rate the post buffers fill slowly. ``ig_ready`` stays high
       until a slice's 32 post slots are full, and from then on it falls at
       times, so that ingress keeps to the output rate.
   * - Filter rate
     - Each slice completes one filter operation, a line's lookup or a notice,
       every two cycles when it is kept busy. Notices from all eight cores to
       lines of one slice complete at that rate, as long as the cores answer
       victim invalidates within a few cycles. A notice that waits for a
       victim or a write of its own line (Requests that meet) is not counted,
       and the filter loses the cycle in which it starts to wait.
   * - One slice alone
     - A stream of lines all to one slice cannot exceed one line every four
       cycles, because each line's two beats are written and read through a
       single-port buffer.
   * - Invalidate latency
     - The invalidates that a line's lookup sends (cause 0 or 2) have
       ``cpu_inv_valid`` high in cycle 10 at the latest, however late beat 1
       comes. The RTL gives cycle 8. The lookup starts on beat 0 alone, so a
       late beat 1 delays the line's W beats but not its invalidates. This
       holds with no other line, notice, invalidate or response in progress,
       also when the slice was idle with its clock stopped.
   * - Hit latency
     - A line that some cores hold waits for their answers, and every later
       line waits behind it on AXI. The RTL offers its first W beat in cycle
       t+7 at the earliest, where t is the edge at which the last answer is
       transferred. Ingress goes on accepting as long as each arriving line
       finds a free post slot in its slice. The AXI output does not make up
       the lost time, because its rate equals the ingress rate.
   * - Outstanding writes
     - At most 144 lines wait for a response, as stated above.
   * - Ring latency
     - Exactly one ``clk_ring`` cycle for every word.

For example, with an even stream at full rate and empty buffers, a hit whose
cores answer after 100 cycles holds the output back by 100 cycles. About 50
lines arrive meanwhile, six or seven for each slice, so ingress does not stall.
The same stream with a 600-cycle answer fills a slice's 32 slots and
``ig_ready`` falls.
