===============
Protocol models
===============

We check the snoop filter protocol with two small Murphi models in ``model/``,
at the smallest sizes at which requests collide. ``protocol.m`` follows the
messages between the cores, one slice and memory, and takes each message as
one atomic step. ``pipeline.m`` follows the same slice one clock edge at a
time, with the tables and timing of the design plan (section Slice operation),
and lets the cores, the core port and AXI act at any time between edges. Both
models run under Rumur, which explores every reachable state, and both use the
same core behaviour, the core rules of the interface document (section
Obligations of the cores and peers).

Running them
============

``model/run_models.sh [build_dir] [model.CONSTANT=value ...]`` builds and
checks both models, and ``make model`` runs it. The build folder defaults to
``build/model``. For each model the script has ``rumur`` (Debian package
``rumur``) write a C verifier, compiles it with ``cc -O2 -mcx16 -lpthread``
and runs it with four threads and a limit of 300 s. It prints the constants
and the result of each model, with the trace of any failure, and exits non-zero on a property violation, a deadlock, a cover
that was not reached, a verifier error, a missing tool or the time limit. A
model that needs more than 300 s must be cut down, not given more time.

Each model keeps its sizes and a known-bug switch ``BUG`` as constants at its
top. Arguments change them in a copy in the build folder, and only the models
named are then checked. For example, this repeats the first pipeline
counterexample below:

.. code-block:: sh

   model/run_models.sh build/model pipeline.BUG=1

The message model
=================

Every step of ``protocol.m`` is one message or one local action.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - What is modelled
   * - Ingress
     - Writes arrive one at a time to any line, in order, each with a sequence
       number.
   * - Filter
     - One set of the slice, with a tag and presence bits in each way. A free
       way has no presence bit. One way may fail parity at any time, after
       which it holds nothing and is never written.
   * - Filter operations
     - A write lookup on the oldest line not yet looked up, and the
       application of one core's notice, each as one step with the effects in
       the design plan (section Filter pipeline). A notice that matches an AMT
       entry parks first, as a step of its own.
   * - AMT
     - Write and victim entries with their pending masks. A write entry is
       freed by its write response, a victim entry when its last
       acknowledgment arrives. Every free clears that entry from the parked
       notices' wait masks.
   * - Invalidates
     - The queue of AMT indices, the request register with its core mask,
       acceptance by each core on its own, and each core's acknowledgment FIFO
       in the slice.
   * - Cores
     - Each line of each core is invalid, waiting for its fill notice, ready
       to read (notice complete, read not yet sent), waiting for fill data,
       clean, dirty, or being written back for an eviction or for an
       invalidate. A core answers invalidates in arrival order under rule 3,
       including the fill window of review cases R2-3 and R2-4.
   * - AXI and memory
     - A line is sent when it is the oldest unsent line and its pending mask
       is empty. Memory takes lines in sending order, and responses return in
       that order.

The notice handshake completes in the step that applies the notice, since
ready means done, and the slice applies an acknowledgment in the step that
sends it. The pipeline model below checks that the real latencies keep these
orders.

Data is tracked without version numbers. Each fill in flight, copy and
write-back carries a flag that is set when an inbound write to its line
reaches memory. The flag is the same as "older than memory", because memory's
version changes only when an inbound write reaches it. Core write-backs update
memory but do not mark other cores' copies, since coherence among the cores
is the cluster's own job.

The pipeline model
==================

``pipeline.m`` holds the slice's registers and tables and changes them only at
a clock edge. Every decision at an edge is computed from the registers of the
cycle before it, and the new values are written together.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Table or register
     - Contents in the model
   * - Filter set
     - As in the message model
   * - AMT
     - Kind, line and pending mask of each entry
   * - Notice table
     - One entry for each core, with kind, line, parked flag and wait mask
   * - Line order
     - Unsent lines in arrival order, each with its lookup flag and AMT index
   * - B order
     - AMT indices of sent lines in sending order, popped by ``bd_valid``
   * - Invalidate queue, request
     - AMT indices in creation order, ``ir_mask`` and ``ir_index``
   * - Acknowledgment FIFOs
     - One for each core, pushed when a request is loaded
   * - Operation register
     - The operation between its compare and its write-back, with its
       reserved AMT index
   * - Notice done
     - The core applied at A+2, ``ntd_valid`` at A+3

The timing follows the design plan. In cycle A the write candidate and one
notice candidate are compared with the AMT and the parked notices, and the
operation and any parking are registered at edge A+1. The read and the
decision are done together at edge A+2, with the write-back and the AMT
allocation, because nothing else writes the set between A+1 and A+2. A parity
failure in cycle A+1 is then seen by the operation itself, which is the same
as a failure just before the read. The next compare is in cycle A+2 and sees
the write-back. ``ntd_valid`` is registered at A+3, and the core sees
``cpu_nt_ready`` in cycle A+4, one register later in the core port.
``ack_valid``, ``irt_accept`` and ``bd_valid`` are registered
pulses that act at the next edge, so a free can meet a compare in the same
cycle. A new request is loaded into ``ir_mask`` at the edge at which the
last acceptance clears it, and the acknowledgment FIFOs are pushed one edge
later, before any core can accept it.

Which notice is the candidate, and whether the write or the notice takes the
slot when both may go, is left free at every edge. That covers round robin and
alternation in any phase. At every edge at which the filter is idle, a waiting
notice is the candidate, is compared, and parks on a match whether the slot
then goes to the write or stays empty. The RTL compares only the notice in its
candidate register, and parks it only in a cycle in which the filter could
start an operation (design plan, section Address-match table and parking).
The model therefore checks the stricter rule, since every edge at which the
RTL can park a notice is one at which the model can, with any waiting notice
in that place. A notice that the RTL compares a cycle later, while its
candidate register loads, sees every entry allocated meanwhile and waits for
at least as much. The victim is any good way of a full set, which covers every
state of the LRU ranks. An edge that would change nothing is
left out, as the slice clock gate would stop it, so that a slice that is
stuck shows up as a deadlock.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Model
     - Cores
     - Lines
     - Ways
     - AMT entries
     - Writes
     - Notices
   * - ``protocol.m``
     - 2
     - 3
     - 2
     - 2
     - 3
     - 3
   * - ``pipeline.m``
     - 2
     - 2
     - 1
     - 3
     - 3
     - 3

All lines are in one set of one slice. Writes and notices are totals for a
run, so every run ends. At most one way fails parity. Cores, lines, ways and
AMT indices are symmetric (Murphi scalarsets), and every field of a free entry
or an empty slot is undefined, which keeps the state count down.

Properties
==========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - How it is checked
   * - Ownership
     - An invariant, checked in every state. A core with a fill in flight, a
       copy or a write-back in flight has its presence bit in a good way, or
       the set has a failed way, or an AMT entry for the line still waits for
       that core's acknowledgment.
   * - Data
     - An invariant holds that no clean or dirty copy is older than memory.
       A fill that returns older than memory is an error, because the core
       uses it once. A core write-back that reaches memory after a newer
       inbound write is an error.
   * - Order
     - Memory receives lines in ingress order. Each acknowledgment must match
       the line and AMT entry of the oldest unanswered invalidate of its core.
       A write response must free the oldest sent line's entry, which must be
       a write with nothing pending.
   * - Deadlock
     - Every run ends because writes and notices are counted. A final state
       in which any line, notice, invalidate or write-back is still open is
       reported as a deadlock.
   * - Unexpected messages
     - An acknowledgment with no invalidate outstanding, an acknowledgment for
       an entry that does not wait for it, a response with no line
       outstanding, a notice done with no notice outstanding and an invalidate
       accepted twice are errors.
   * - Overflow
     - Pushing a full invalidate queue, acknowledgment FIFO, B order or core
       inbox, and allocating an AMT entry that is not free, are errors.
   * - Collisions reached
     - Cover properties name the collisions that each run must reach, such as
       a write hitting a held line, a victim held by two cores, a notice parked
       behind a write and behind a victim, a write stalled behind a parked
       notice, and an invalidate waiting for a fill or a write-back. A cover
       that is never reached fails the run.

Results
=======

These runs used Rumur 2025.02.02 and GCC 12.4 with four threads, and every
cover was reached in each passing run. The pipeline rows are from the model
whose invalidate requests load at the edge that clears ``ir_mask`` (this
commit's ``make model``), the protocol rows from the model as it has stood
since the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 10 10

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``protocol.m`` as committed
     - 5,052,862
     - 29,012,866
     - 70 s
     - pass
   * - ``pipeline.m`` as committed
     - 4,769,941
     - 38,766,152
     - 112 s
     - pass
   * - ``protocol.CORES=3 protocol.WRITES=2``
     - 3,261,803
     - 19,735,327
     - 60 s
     - pass
   * - ``pipeline.CORES=3 pipeline.AMT_DEPTH=2 pipeline.WRITES=2``
     - 3,826,697
     - 32,407,103
     - 103 s
     - pass

Each known bug below was switched on and failed as expected, in each of two
runs. With four threads the number of states explored before the first error
changes from run to run, so both counts are given. Every failure came within
12 s.

.. list-table::
   :header-rows: 1
   :widths: 22 44 18 16

   * - Switch
     - Bug
     - First failure
     - States before it
   * - ``protocol.BUG=1``
     - A core answers an invalidate while its fill is in flight (review
       cases DR-2 and R2-4)
     - ownership invariant
     - 1,934 and 5,585
   * - ``protocol.BUG=2``
     - A core sends its evict notice before its write-back has its response
       (DR-2)
     - ownership invariant
     - 2,803 and 2,240
   * - ``protocol.BUG=3``
     - A core holds its answer while its own fill notice for the line waits
       to complete
     - deadlock
     - 65,297 and 388,983
   * - ``pipeline.BUG=1``
     - The parking rule without the R2-1 fix
     - stale fill used
     - 602,189 and 413,830
   * - ``pipeline.BUG=2``
     - A wait mask written at parking keeps an entry freed at that edge
     - deadlock
     - 220,769 and 251,115
   * - ``pipeline.BUG=3``
     - The core port may complete a notice after an invalidate from a later
       lookup
     - ownership invariant
     - 13,230 and 14,402

Findings and decisions
======================

With the rules of the design plan and the interface document, and the
decisions below, neither model found a violation at the sizes above. The
known-bug runs show which rules carry the weight. These are the points where
the models needed a decision. Points 1 to 3 and 5 are slice behaviour, stated
in the design plan (sections Address-match table and parking, and Top units).
Points 4 and 6 are core rules 2 and 3 of the interface document (section
Obligations of the cores and peers).

1. A wait mask written when a notice parks leaves out every AMT entry freed at
   that same edge, by a write response or by the last acknowledgment of a
   victim. The compare in cycle A still sees the entry, and if its bit entered
   the wait mask nothing would ever clear it. The notice would wait for ever,
   and so would every younger write to its line (``pipeline.BUG=2``). The RTL
   masks the new wait mask with the entries freed at that edge
   (``wait_next`` in ``iocu_slice_filter``).
2. Without the R2-1 fix the model reaches the case as the review describes
   it, and also a variant in which W1's response arrives in the very cycle of
   the compare. There the notice parks on W1 while W1 is being freed, W2 takes
   the slot, and the notice goes ahead at the next operation with nothing to
   wait for (``pipeline.BUG=1``). With the fix the notice waits for W2 in
   both.
3. A notice is parked on a match whether the slot goes to the write or to no
   one, and the R2-1 rule applies to the write that takes that slot. The RTL
   parks only in a cycle in which the filter could start, and the model at
   every idle edge with any waiting notice, which is the stricter rule.
4. A core answers at once an invalidate for a line whose fill notice has not
   yet completed, because that fill is not in flight. If it held the answer
   until the fill, the notice would stay parked behind the write that sent the
   invalidate, and that write waits for the answer (``protocol.BUG=3``). The
   counterexample uses a way that failed parity, and BROADCAST gives the same
   case. Rule 3 implies this, and the interface document states it
   outright.
5. The notice handshake must reach the core before any invalidate that a later
   lookup raises for that core (``pipeline.BUG=3``). In the design plan
   (section Top units) the notice completes at A+5 and the earliest such
   invalidate is transferred at A+9, three edges later. The model is tighter,
   with ``cpu_nt_ready`` in cycle A+4 and the invalidate taken as early as
   cycle A+5, and still finds no violation.
6. A core stops using a clean line before it sends the evict notice for it,
   as it does for a dirty line once its write-back has its response. A copy
   kept after the notice is applied has no presence bit.

The models choose the victim freely among the good ways and do not check the
LRU ranks. The design plan keeps the ranks of the valid ways distinct
(section Addresses and the filter entry), which is a matter of hit rate, not
of correctness.

Directed tests for the testbench
================================

Each counterexample gives one directed test. X is address ``0x00_0002_0000``
(slice 0, set 0, tag 1). D0 is memory's data for X at the start, and D1 and D2
are the data of inbound writes. The bench core models obey the core rules, so
each test checks that the IOCU leaves them nothing to get wrong. Every test
also runs the scoreboard's data and order checks, and a test that does not
finish within its bound fails.

The bench runs these sequences on lines of its own, with the slice, set, tag
and core varied from round to round rather than fixed at X and core 0. Its
reference model checks the ordering points below as presence. A first W beat
while a core is still present, a fill notice completed while a line to its
address waits for its response, and an invalidate of cause 0 or 1 to a core
that is not present each fail the run. The table gives the run and the
sequence in the testbench that contain each test.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Test
     - Bench run
     - Sequence and differences
   * - ``late_read``
     - ``races``
     - ``race_late_read``, 16 rounds. The read follows the notice's completion
       by up to 40 cycles at random, not exactly 40, and the write arrives 0
       to 4 cycles after the completion.
   * - ``late_evict``
     - ``races``
     - ``race_late_evict``, eight rounds with a write-back response of 30
       cycles and the inbound write 2 to 9 cycles after the evict starts.
       Memory's final data is checked directly.
   * - ``park_broadcast``
     - ``ring``
     - The BROADCAST part of ``test_ring``, eight rounds. Only BROADCAST is
       used, because no run corrupts a filter word yet.
   * - ``park_race``
     - ``races``
     - ``race_park``. The notice is swept over -6 to +6 cycles against W2 and
       W1's response over -6 to +6 cycles against the notice, and then AW and
       W are both held for 50 cycles. ``park_everywhere`` in the run ``sets``
       repeats a simpler form on every core and slice.
   * - ``park_release_edge``
     - ``races``
     - ``race_park_release_edge``. W1's response is released 0 to 11 cycles
       after the core model is told to send the notice, which spans the edge
       at which it parks, and the notice must complete within 20 cycles of
       that response.
   * - ``fill_then_hit``
     - ``races``
     - ``race_notice_then_hit``, with the write 0 to 15 cycles after the
       notice. The victim form below has no run, for the reason given there.

``test=late_read`` (``protocol.BUG=1``, R2-4)
   Core 0 sends a fill notice for X and ``cpu_nt_ready[0]`` completes it.
   Core 0 holds its memory read for 40 cycles. An inbound write of D1 to X is
   accepted at ``ig_``. Expect ``cpu_inv_valid[0]`` for X with cause 0. Core 0
   answers only after its fill returns D0 and it has used it once. Check that
   the AW and first W beat for X come after that ``cpu_ack_valid[0]``, and
   that core 0's next fill of X reads D1.

``test=late_evict`` (``protocol.BUG=2``, DR-2)
   Core 0 fills X, stores to it and starts its write-back, whose response the
   bench memory holds for 30 cycles. An inbound write of D1 to X is then
   accepted. Expect ``cpu_inv_valid[0]`` for X with cause 0, since core 0 is
   still present. Core 0 answers after the write-back's response and then
   sends its evict notice for X, which parks and completes only after the
   write's response. Check that the AW for X comes after ``cpu_ack_valid[0]``
   and that memory ends with D1.

``test=park_broadcast`` (``protocol.BUG=3``)
   Set CONFIG.BROADCAST through the ring. Accept an inbound write of D1 to X,
   and in the next cycles let cores 0 and 1 send fill notices for X. Expect an
   invalidate of X with cause 2 to all eight cores, which answer at once.
   Check that the write goes out, that ``cpu_nt_ready[0]`` and
   ``cpu_nt_ready[1]`` come only after its response, and that both cores then
   read D1. A poisoned way of set 0 gives the same case once a run can corrupt
   a filter word through the RAM model.

``test=park_race`` (``pipeline.BUG=1``, R2-1)
   Accept an inbound write W1 of D1 to X and let its AW and W go out. Accept a
   second write W2 of D2 to X, and let core 0 send a fill notice for X so that
   the notice and W2 are candidates in the same cycle. Return W1's response in
   that same cycle or earlier, and then hold ``axi_awready`` low for 50
   cycles. Expect either ``cpu_nt_ready[0]`` only after W2's response, or an
   invalidate of X to core 0 before W2's AW. Core 0's read after its notice
   completes must return D2 unless it was invalidated. Sweep the offset of the
   notice against W2's beat 0 and against W1's response over six cycles each
   way, because the collision is exact to the cycle.

``test=park_release_edge`` (``pipeline.BUG=2``)
   Accept an inbound write W1 to X and let it go out, holding its response.
   Let core 0 send a fill notice for X, and return W1's response at each
   offset from three cycles before to three cycles after the notice reaches
   the slice. Accept a second write to X after the notice. Expect
   ``cpu_nt_ready[0]`` within 20 cycles of W1's response at every offset, and
   the second write's AW after it.

``test=fill_then_hit`` (``pipeline.BUG=3``)
   Let core 0 send a fill notice for X, and two cycles later accept an inbound
   write to X, so that its lookup is the next filter operation after the
   notice. Check that ``cpu_nt_ready[0]`` comes at an earlier edge than the
   transfer on ``cpu_inv_valid[0]`` for X, and that the write goes out only
   after core 0's fill has returned and it has answered.

   The model also reaches this case through a victim, when the next fill to
   the set takes the line just filled. The RTL cannot, because the line just
   filled has rank 0 while the victim has rank 3, and a set with a poisoned
   way takes no victim at all. This form therefore has no bench test.

What the models leave out
=========================

* Only one slice, so crossed grants between slices (DR-4), the merge unit,
  the AXI port's FIFOs and credits and the top's acknowledgment routing FIFOs
  are not modelled. The core port is a fixed register for notice completion
  and a free delay for invalidates.
* The post buffer, the beat queue and ``rdy_head`` (R2-2 and R2-5), ``busy``
  and the slice clock gate (R2-6), resets and the sweep, the ring,
  CONFIG.BROADCAST, byte enables and the ``ig_`` beats. A line is sent once
  its pending mask is empty.
* The LRU ranks, as said above, and the parity bit itself. A parity failure
  is a way that holds nothing from then on.
* Coherence among the cores, and ordering of a core's own reads and writes
  other than its fills and write-backs.
* Runs longer than the write and notice totals. The R2-3 livelock needs many
  rounds of fills and has no bad state to find, so it is excluded by the core
  rule rather than checked.
* Sizes above those in the tables. Two cores, one or two ways and three
  writes are enough for every collision named under Properties, and the
  three-core runs repeat the checks with a third core.
