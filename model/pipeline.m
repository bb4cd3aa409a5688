-- Cycle model of the slice filter pipeline

const
  CORES: 2;
  LINES: 2;
  WAYS: 1;
  AMT_DEPTH: 3;
  WRITES: 3;
  NOTICES: 3;
  PARITY_FAULTS: 1;

  -- Known-bug switch, 0 in every regular run.
  -- 1: a notice parked in the cycle a write to its line takes the slot does not wait for that write.
  -- 2: a wait mask written at parking keeps entries that are freed at the same edge.
  -- 3: the core port may raise cpu_nt_ready after an invalidate that the slice raised later.
  BUG: 0;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  AmtIndex: scalarset(AMT_DEPTH);
  WriteCount: 0..WRITES;
  PostSlot: 0..WRITES-1;
  QueueCount: 0..AMT_DEPTH;
  QueueSlot: 0..AMT_DEPTH-1;

  CoreMask: array [Core] of boolean;
  AmtMask: array [AmtIndex] of boolean;

  FilterEntry: record
    poisoned: boolean;
    tag: Line;
    presence: CoreMask;
  end;

  AmtKind: enum { AMT_FREE, AMT_WRITE, AMT_VICTIM };
  AmtEntry: record
    kind: AmtKind;
    line: Line;
    pending: CoreMask;
  end;

  -- post slots, unsent lines in arrival order
  PostEntry: record
    line: Line;
    sequence: PostSlot;
    looked: boolean;
    amt: AmtIndex;
  end;

  NoticeKind: enum { NOTICE_FILL, NOTICE_EVICT };
  NoticeEntry: record
    active: boolean;
    kind: NoticeKind;
    line: Line;
    parked: boolean;
    wait: AmtMask;
  end;

  IndexQueue: record
    count: QueueCount;
    slots: array [QueueSlot] of AmtIndex;
  end;

  -- operation between its read and its write-back
  Stage: enum { STAGE_IDLE, STAGE_DECIDE };
  SlotKind: enum { SLOT_NONE, SLOT_WRITE, SLOT_NOTICE };
  OpRegister: record
    stage: Stage;
    kind: SlotKind;
    core: Core;
    amt: AmtIndex;
  end;

  SliceState: record
    ways: array [Way] of FilterEntry;
    amt: array [AmtIndex] of AmtEntry;
    post_count: WriteCount;
    posts: array [PostSlot] of PostEntry;
    b_order: IndexQueue;
    notices: array [Core] of NoticeEntry;
    invalidate_queue: IndexQueue;
    ir_mask: CoreMask;
    ir_index: AmtIndex;
    push_due: boolean;
    ack_fifo: array [Core] of IndexQueue;
    op: OpRegister;
    applied_core: Core;
    ntd_core: Core;
  end;

  CopyState: enum {
    COPY_INVALID,
    COPY_FILL_NOTICE,
    COPY_FILL_READY,
    COPY_FILL_DATA,
    COPY_CLEAN,
    COPY_DIRTY,
    COPY_WB_EVICT,
    COPY_WB_INVALIDATE
  };
  CoreLine: record
    state: CopyState;
    stale: boolean;
  end;
  CoreState: record
    lines: array [Line] of CoreLine;
    waiting: boolean;
    done_due: boolean;
    inbox_count: QueueCount;
    inbox: array [QueueSlot] of Line;
  end;

  AxiEntry: record
    line: Line;
    sequence: PostSlot;
  end;

var
  s: SliceState;

  -- registered slice inputs, each a pulse at the next edge
  ack_in: CoreMask;
  irt_in: CoreMask;
  bd_in: boolean;

  cores: array [Core] of CoreState;
  axi_count: WriteCount;
  axi: array [PostSlot] of AxiEntry;
  b_due: WriteCount;
  arrived: WriteCount;
  received: WriteCount;
  notices_left: 0..NOTICES;
  faults_left: 0..PARITY_FAULTS;

-- common functions

function mask_empty(m: CoreMask): boolean;
begin
  return forall c: Core do !m[c] end;
end;

function amt_mask_empty(m: AmtMask): boolean;
begin
  return forall a: AmtIndex do !m[a] end;
end;

function entry_free(e: FilterEntry): boolean;
begin
  return !e.poisoned & mask_empty(e.presence);
end;

function entry_holds(e: FilterEntry; x: Line): boolean;
begin
  return !e.poisoned & !mask_empty(e.presence) & e.tag = x;
end;

function amt_matches(e: AmtEntry; x: Line): boolean;
begin
  return e.kind != AMT_FREE & e.line = x;
end;

function amt_has_free(): boolean;
begin
  return exists a: AmtIndex do s.amt[a].kind = AMT_FREE end;
end;

function holds_copy(state: CopyState): boolean;
begin
  return state = COPY_FILL_READY | state = COPY_FILL_DATA | state = COPY_CLEAN | state = COPY_DIRTY
    | state = COPY_WB_EVICT | state = COPY_WB_INVALIDATE;
end;

function carries_data(state: CopyState): boolean;
begin
  return state = COPY_FILL_DATA | state = COPY_CLEAN | state = COPY_DIRTY
    | state = COPY_WB_EVICT | state = COPY_WB_INVALIDATE;
end;

function notice_outstanding(c: Core): boolean;
begin
  return cores[c].waiting
    | exists x: Line do cores[c].lines[x].state = COPY_WB_EVICT end;
end;

procedure queue_push(var q: IndexQueue; a: AmtIndex);
begin
  if q.count = AMT_DEPTH then
    error "index queue overflow";
  end;
  q.slots[q.count] := a;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: IndexQueue);
begin
  for i: QueueSlot do
    if i + 1 < q.count then
      q.slots[i] := q.slots[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slots[q.count];
end;

procedure clear_way(var e: FilterEntry);
begin
  undefine e.tag;
  for c: Core do
    e.presence[c] := false;
  end;
end;

procedure clear_notice(var n: NoticeEntry);
begin
  undefine n;
  n.active := false;
end;

procedure clear_op(var op: OpRegister);
begin
  undefine op;
  op.stage := STAGE_IDLE;
end;

-- candidate choice, evaluated on the registers of cycle A

function write_waiting(): boolean;
begin
  return exists p: PostSlot do p < s.post_count & !s.posts[p].looked end;
end;

function write_line(): Line;
var found: boolean; x: Line;
begin
  found := false;
  for p: PostSlot do
    if !found & p < s.post_count then
      if !s.posts[p].looked then
        x := s.posts[p].line;
        found := true;
      end;
    end;
  end;
  return x;
end;

-- A write waits behind a victim entry or a parked notice for its line, and so does every younger write.
function write_may_start(): boolean;
var x: Line;
begin
  if !write_waiting() | !amt_has_free() then
    return false;
  end;
  x := write_line();
  return !(exists a: AmtIndex do s.amt[a].kind = AMT_VICTIM & s.amt[a].line = x end)
    & !(exists c: Core do s.notices[c].active & s.notices[c].parked & s.notices[c].line = x end);
end;

function notice_candidate(c: Core): boolean;
begin
  return s.notices[c].active
    & (s.notices[c].parked -> amt_mask_empty(s.notices[c].wait));
end;

function notice_parks(c: Core): boolean;
begin
  return !s.notices[c].parked
    & exists a: AmtIndex do amt_matches(s.amt[a], s.notices[c].line) end;
end;

function notice_may_start(c: Core): boolean;
begin
  return notice_candidate(c)
    & !notice_parks(c)
    & (s.notices[c].kind = NOTICE_EVICT | amt_has_free());
end;

function slot_choice(with_notice: boolean; c: Core; notice_wins: boolean): SlotKind;
var write_ok: boolean; notice_ok: boolean;
begin
  if s.op.stage != STAGE_IDLE then
    return SLOT_NONE;
  end;
  write_ok := write_may_start();
  notice_ok := with_notice & notice_may_start(c);
  if notice_ok & (!write_ok | notice_wins) then
    return SLOT_NOTICE;
  end;
  if write_ok then
    return SLOT_WRITE;
  end;
  return SLOT_NONE;
end;

function slot_needs_entry(slot: SlotKind; c: Core): boolean;
begin
  return slot = SLOT_WRITE | (slot = SLOT_NOTICE & s.notices[c].kind = NOTICE_FILL);
end;

-- filter operations at the write-back edge

procedure write_operation(a: AmtIndex);
var x: Line; targets: CoreMask; poisoned: boolean; found: boolean;
begin
  found := false;
  for p: PostSlot do
    if !found & p < s.post_count then
      if !s.posts[p].looked then
        x := s.posts[p].line;
        s.posts[p].looked := true;
        s.posts[p].amt := a;
        found := true;
      end;
    end;
  end;
  if !found then
    error "write operation without a waiting line";
  end;

  for c: Core do
    targets[c] := false;
  end;
  poisoned := exists w: Way do s.ways[w].poisoned end;
  for w: Way do
    if entry_holds(s.ways[w], x) then
      if !poisoned then
        targets := s.ways[w].presence;
      end;
      clear_way(s.ways[w]);
    end;
  end;
  if poisoned then
    for c: Core do
      targets[c] := true;
    end;
  end;

  if s.amt[a].kind != AMT_FREE then
    error "address-match entry taken twice";
  end;
  s.amt[a].kind := AMT_WRITE;
  s.amt[a].line := x;
  s.amt[a].pending := targets;
  if !mask_empty(targets) then
    queue_push(s.invalidate_queue, a);
  end;
end;

procedure notice_operation(c: Core; a: AmtIndex; victim_way: Way);
var x: Line; done: boolean;
begin
  x := s.notices[c].line;
  done := false;

  if s.notices[c].kind = NOTICE_EVICT then
    for w: Way do
      if entry_holds(s.ways[w], x) then
        s.ways[w].presence[c] := false;
        if mask_empty(s.ways[w].presence) then
          undefine s.ways[w].tag;
        end;
      end;
    end;
    done := true;
  end;

  if !done then
    for w: Way do
      if !done & entry_holds(s.ways[w], x) then
        s.ways[w].presence[c] := true;
        done := true;
      end;
    end;
  end;

  if !done then
    for w: Way do
      if !done & entry_free(s.ways[w]) then
        s.ways[w].tag := x;
        s.ways[w].presence[c] := true;
        done := true;
      end;
    end;
  end;

  -- a set whose ways all failed parity keeps no record, every core counts as present
  if !done & forall w: Way do s.ways[w].poisoned end then
    done := true;
  end;

  if !done then
    if s.ways[victim_way].poisoned then
      error "victim chosen from a way that failed parity";
    end;
    if s.amt[a].kind != AMT_FREE then
      error "address-match entry taken twice";
    end;
    s.amt[a].kind := AMT_VICTIM;
    s.amt[a].line := s.ways[victim_way].tag;
    s.amt[a].pending := s.ways[victim_way].presence;
    queue_push(s.invalidate_queue, a);
    clear_way(s.ways[victim_way]);
    s.ways[victim_way].tag := x;
    s.ways[victim_way].presence[c] := true;
  end;

  clear_notice(s.notices[c]);
  s.applied_core := c;
end;

procedure notice_done(c: Core);
begin
  if !cores[c].waiting then
    error "notice done for a core with no notice outstanding";
  end;
  cores[c].waiting := false;
  for x: Line do
    if cores[c].lines[x].state = COPY_FILL_NOTICE then
      cores[c].lines[x].state := COPY_FILL_READY;
    end;
  end;
end;

-- one rising edge of the slice clock

procedure clock_edge(with_notice: boolean; n: Core; a: AmtIndex; notice_wins: boolean; victim_way: Way);
var
  old: SliceState;
  slot: SlotKind;
  freed: AmtMask;
  parked_now: boolean;
  head: AmtIndex;
begin
  old := s;
  slot := slot_choice(with_notice, n, notice_wins);
  parked_now := false;
  for b: AmtIndex do
    freed[b] := false;
  end;

  -- filter operation started in cycle A writes back at edge A+2
  undefine s.applied_core;
  if old.op.stage = STAGE_DECIDE then
    if old.op.kind = SLOT_WRITE then
      write_operation(old.op.amt);
    else
      notice_operation(old.op.core, old.op.amt, victim_way);
    end;
    clear_op(s.op);
  end;

  -- candidate compare in cycle A, registered at edge A+1
  if old.op.stage = STAGE_IDLE then
    if with_notice then
      if !old.notices[n].parked & (exists b: AmtIndex do amt_matches(old.amt[b], old.notices[n].line) end) then
        parked_now := true;
        s.notices[n].parked := true;
        for b: AmtIndex do
          s.notices[n].wait[b] := amt_matches(old.amt[b], old.notices[n].line);
        end;
        if BUG != 1 & slot = SLOT_WRITE then
          if write_line() = old.notices[n].line then
            s.notices[n].wait[a] := true;
          end;
        end;
      end;
    end;
    if slot != SLOT_NONE then
      s.op.stage := STAGE_DECIDE;
      s.op.kind := slot;
      if slot = SLOT_NOTICE then
        s.op.core := n;
      end;
      if slot_needs_entry(slot, n) then
        s.op.amt := a;
      end;
    end;
  end;

  -- notice done goes to the core port, which raises cpu_nt_ready one edge later
  if !isundefined(old.ntd_core) then
    if BUG = 3 then
      cores[old.ntd_core].done_due := true;
    else
      notice_done(old.ntd_core);
    end;
  end;
  if isundefined(old.applied_core) then
    undefine s.ntd_core;
  else
    s.ntd_core := old.applied_core;
  end;

  -- acknowledgments, acceptances and write responses of cycle k act at edge k+1
  for c: Core do
    if ack_in[c] then
      if s.ack_fifo[c].count = 0 then
        error "acknowledgment with no invalidate outstanding";
      end;
      head := s.ack_fifo[c].slots[0];
      queue_pop(s.ack_fifo[c]);
      if s.amt[head].kind = AMT_FREE | !s.amt[head].pending[c] then
        error "acknowledgment for an entry that does not wait for it";
      end;
      s.amt[head].pending[c] := false;
      if s.amt[head].kind = AMT_VICTIM & mask_empty(s.amt[head].pending) then
        freed[head] := true;
      end;
      ack_in[c] := false;
    end;
    if irt_in[c] then
      if !old.ir_mask[c] then
        error "invalidate accepted twice";
      end;
      s.ir_mask[c] := false;
      irt_in[c] := false;
    end;
  end;
  if bd_in then
    if s.b_order.count = 0 then
      error "write response with no line outstanding";
    end;
    head := s.b_order.slots[0];
    queue_pop(s.b_order);
    if s.amt[head].kind != AMT_WRITE | !mask_empty(s.amt[head].pending) then
      error "write response for an entry that is not a finished write";
    end;
    freed[head] := true;
    bd_in := false;
  end;

  for b: AmtIndex do
    if freed[b] then
      s.amt[b].kind := AMT_FREE;
      undefine s.amt[b].line;
      for c: Core do
        s.amt[b].pending[c] := false;
        if s.notices[c].active & s.notices[c].parked then
          if !(BUG = 2 & parked_now & c = n) then
            s.notices[c].wait[b] := false;
          end;
        end;
      end;
    end;
  end;

  -- acknowledgment FIFO push, one edge after the load, with the whole mask
  if old.push_due then
    for c: Core do
      if old.ir_mask[c] then
        queue_push(s.ack_fifo[c], old.ir_index);
      end;
    end;
    s.push_due := false;
  end;

  -- next invalidate request at the edge at which every core has taken the current one
  if mask_empty(s.ir_mask) & !old.push_due & old.invalidate_queue.count > 0 then
    head := s.invalidate_queue.slots[0];
    queue_pop(s.invalidate_queue);
    if s.amt[head].kind = AMT_FREE | mask_empty(s.amt[head].pending) then
      error "invalidate request for an entry with nothing pending";
    end;
    s.ir_mask := s.amt[head].pending;
    s.ir_index := head;
    s.push_due := true;
  elsif mask_empty(s.ir_mask) & !s.push_due then
    undefine s.ir_index;
  end;
end;

-- An edge that would change nothing is left out, as the slice clock gate would stop it. Without
-- this a stuck slice would still tick and never show up as a deadlock.
function edge_has_work(with_notice: boolean; n: Core; notice_wins: boolean): boolean;
begin
  return s.op.stage = STAGE_DECIDE
    | slot_choice(with_notice, n, notice_wins) != SLOT_NONE
    | (with_notice & notice_parks(n))
    | bd_in
    | (exists c: Core do ack_in[c] | irt_in[c] end)
    | !isundefined(s.applied_core)
    | !isundefined(s.ntd_core)
    | s.push_due
    | (mask_empty(s.ir_mask) & s.invalidate_queue.count > 0);
end;

-- The victim way is chosen here among the good ways, which covers every LRU state.
function victim_ok(w: Way): boolean;
begin
  return !s.ways[w].poisoned | forall v: Way do s.ways[v].poisoned end;
end;

ruleset n: Core; a: AmtIndex; notice_wins: boolean; w: Way do
  rule "clock edge with a notice candidate"
    s.op.stage = STAGE_IDLE
    & notice_candidate(n)
    & (notice_wins -> (write_may_start() & notice_may_start(n)))
    & edge_has_work(true, n, notice_wins)
    & (slot_needs_entry(slot_choice(true, n, notice_wins), n) -> s.amt[a].kind = AMT_FREE)
    & victim_ok(w)
  ==>
  begin
    clock_edge(true, n, a, notice_wins, w);
  end;
end;

ruleset n: Core; a: AmtIndex; w: Way do
  rule "clock edge"
    (s.op.stage = STAGE_DECIDE | !(exists c: Core do notice_candidate(c) end))
    & edge_has_work(false, n, false)
    & (slot_needs_entry(slot_choice(false, n, false), n) -> s.amt[a].kind = AMT_FREE)
    & victim_ok(w)
  ==>
  begin
    clock_edge(false, n, a, false, w);
  end;
end;

-- ingress and AXI

ruleset x: Line do
  rule "ingress line reaches the slice"
    arrived < WRITES
  ==>
  begin
    s.posts[s.post_count].line := x;
    s.posts[s.post_count].sequence := arrived;
    s.posts[s.post_count].looked := false;
    undefine s.posts[s.post_count].amt;
    s.post_count := s.post_count + 1;
    arrived := arrived + 1;
  end;
end;

rule "merge unit sends the head line"
  s.post_count > 0
  & s.posts[0].looked
  & mask_empty(s.amt[s.posts[0].amt].pending)
==>
begin
  queue_push(s.b_order, s.posts[0].amt);
  axi[axi_count].line := s.posts[0].line;
  axi[axi_count].sequence := s.posts[0].sequence;
  axi_count := axi_count + 1;
  for p: PostSlot do
    if p + 1 < s.post_count then
      s.posts[p] := s.posts[p + 1];
    end;
  end;
  s.post_count := s.post_count - 1;
  undefine s.posts[s.post_count];
end;

rule "memory receives line"
  axi_count > 0
==>
var x: Line;
begin
  if axi[0].sequence != received then
    error "memory received lines out of ingress order";
  end;
  received := received + 1;
  x := axi[0].line;
  for c: Core do
    if carries_data(cores[c].lines[x].state) then
      cores[c].lines[x].stale := true;
    end;
  end;
  for p: PostSlot do
    if p + 1 < axi_count then
      axi[p] := axi[p + 1];
    end;
  end;
  axi_count := axi_count - 1;
  undefine axi[axi_count];
  b_due := b_due + 1;
end;

rule "write response"
  b_due > 0 & !bd_in
==>
begin
  b_due := b_due - 1;
  bd_in := true;
end;

-- core port and cores

ruleset c: Core do
  -- The core port takes a request one edge after its load at the earliest.
  rule "invalidate accepted by core"
    s.ir_mask[c] & !irt_in[c] & !s.push_due
  ==>
  begin
    if cores[c].inbox_count = AMT_DEPTH then
      error "core invalidate inbox overflow";
    end;
    cores[c].inbox[cores[c].inbox_count] := s.amt[s.ir_index].line;
    cores[c].inbox_count := cores[c].inbox_count + 1;
    irt_in[c] := true;
  end;

  rule "core answers invalidate"
    !ack_in[c]
    & cores[c].inbox_count > 0
    & (cores[c].lines[cores[c].inbox[0]].state = COPY_INVALID
       | cores[c].lines[cores[c].inbox[0]].state = COPY_FILL_NOTICE
       | cores[c].lines[cores[c].inbox[0]].state = COPY_CLEAN)
  ==>
  var x: Line;
  begin
    x := cores[c].inbox[0];
    if cores[c].lines[x].state = COPY_CLEAN then
      cores[c].lines[x].state := COPY_INVALID;
      undefine cores[c].lines[x].stale;
    end;
    for i: QueueSlot do
      if i + 1 < cores[c].inbox_count then
        cores[c].inbox[i] := cores[c].inbox[i + 1];
      end;
    end;
    cores[c].inbox_count := cores[c].inbox_count - 1;
    undefine cores[c].inbox[cores[c].inbox_count];
    ack_in[c] := true;
  end;

  rule "core writes back for invalidate"
    cores[c].inbox_count > 0
    & cores[c].lines[cores[c].inbox[0]].state = COPY_DIRTY
  ==>
  begin
    cores[c].lines[cores[c].inbox[0]].state := COPY_WB_INVALIDATE;
  end;
end;

rule "core port raises a delayed notice done"
  exists c: Core do cores[c].done_due end
==>
begin
  for c: Core do
    if cores[c].done_due then
      cores[c].done_due := false;
      notice_done(c);
    end;
  end;
end;

procedure send_notice(c: Core; k: NoticeKind; x: Line);
begin
  if s.notices[c].active then
    error "notice table entry overwritten";
  end;
  cores[c].waiting := true;
  s.notices[c].active := true;
  s.notices[c].kind := k;
  s.notices[c].line := x;
  s.notices[c].parked := false;
  undefine s.notices[c].wait;
end;

ruleset c: Core; x: Line do
  rule "core sends fill notice"
    notices_left > 0 & !notice_outstanding(c) & cores[c].lines[x].state = COPY_INVALID
  ==>
  begin
    notices_left := notices_left - 1;
    cores[c].lines[x].state := COPY_FILL_NOTICE;
    send_notice(c, NOTICE_FILL, x);
  end;

  rule "core reads memory"
    cores[c].lines[x].state = COPY_FILL_READY
  ==>
  begin
    cores[c].lines[x].state := COPY_FILL_DATA;
    cores[c].lines[x].stale := false;
  end;

  rule "core store"
    cores[c].lines[x].state = COPY_CLEAN
  ==>
  begin
    cores[c].lines[x].state := COPY_DIRTY;
  end;

  rule "core drops clean line"
    cores[c].lines[x].state = COPY_CLEAN
  ==>
  begin
    cores[c].lines[x].state := COPY_INVALID;
    undefine cores[c].lines[x].stale;
  end;

  rule "core starts dirty eviction"
    notices_left > 0 & !notice_outstanding(c) & cores[c].lines[x].state = COPY_DIRTY
  ==>
  begin
    notices_left := notices_left - 1;
    cores[c].lines[x].state := COPY_WB_EVICT;
  end;

  rule "write-back response"
    cores[c].lines[x].state = COPY_WB_EVICT
    | cores[c].lines[x].state = COPY_WB_INVALIDATE
  ==>
  var evict: boolean;
  begin
    if cores[c].lines[x].stale then
      error "core write-back overwrote a newer inbound write";
    end;
    evict := cores[c].lines[x].state = COPY_WB_EVICT;
    cores[c].lines[x].state := COPY_INVALID;
    undefine cores[c].lines[x].stale;
    if evict then
      send_notice(c, NOTICE_EVICT, x);
    end;
  end;
end;

ruleset c: Core; x: Line; store: boolean do
  rule "fill data returns"
    cores[c].lines[x].state = COPY_FILL_DATA
  ==>
  begin
    if cores[c].lines[x].stale then
      error "core used a fill older than memory";
    end;
    if store then
      cores[c].lines[x].state := COPY_DIRTY;
    else
      cores[c].lines[x].state := COPY_CLEAN;
    end;
  end;
end;

ruleset w: Way do
  rule "way fails parity"
    faults_left > 0 & !s.ways[w].poisoned
  ==>
  begin
    faults_left := faults_left - 1;
    s.ways[w].poisoned := true;
    clear_way(s.ways[w]);
  end;
end;

-- Notices are counted, so every run ends. A final state that is not quiet is a deadlock.
rule "quiet"
  arrived = WRITES
  & s.post_count = 0
  & s.b_order.count = 0
  & axi_count = 0
  & b_due = 0
  & !bd_in
  & s.op.stage = STAGE_IDLE
  & s.invalidate_queue.count = 0
  & mask_empty(s.ir_mask)
  & !s.push_due
  & (forall c: Core do
       !notice_outstanding(c)
       & !s.notices[c].active
       & cores[c].inbox_count = 0
       & !ack_in[c]
       & !irt_in[c]
       & forall x: Line do cores[c].lines[x].state != COPY_WB_INVALIDATE end
     end)
==>
begin
end;

startstate
begin
  for w: Way do
    s.ways[w].poisoned := false;
    clear_way(s.ways[w]);
  end;
  for a: AmtIndex do
    s.amt[a].kind := AMT_FREE;
    undefine s.amt[a].line;
    for c: Core do
      s.amt[a].pending[c] := false;
    end;
  end;
  s.post_count := 0;
  undefine s.posts;
  s.b_order.count := 0;
  undefine s.b_order.slots;
  s.invalidate_queue.count := 0;
  undefine s.invalidate_queue.slots;
  undefine s.ir_index;
  s.push_due := false;
  clear_op(s.op);
  undefine s.applied_core;
  undefine s.ntd_core;
  bd_in := false;
  for c: Core do
    clear_notice(s.notices[c]);
    s.ir_mask[c] := false;
    s.ack_fifo[c].count := 0;
    undefine s.ack_fifo[c].slots;
    ack_in[c] := false;
    irt_in[c] := false;
    for x: Line do
      cores[c].lines[x].state := COPY_INVALID;
      undefine cores[c].lines[x].stale;
    end;
    cores[c].waiting := false;
    cores[c].done_due := false;
    cores[c].inbox_count := 0;
    undefine cores[c].inbox;
  end;
  axi_count := 0;
  undefine axi;
  b_due := 0;
  arrived := 0;
  received := 0;
  notices_left := NOTICES;
  faults_left := PARITY_FAULTS;
end;

-- properties

invariant "filter marks every core that can use a copy"
  forall c: Core do forall x: Line do
    holds_copy(cores[c].lines[x].state)
    -> ((exists w: Way do entry_holds(s.ways[w], x) & s.ways[w].presence[c] end)
        | (exists w: Way do s.ways[w].poisoned end)
        | (exists a: AmtIndex do amt_matches(s.amt[a], x) & s.amt[a].pending[c] end))
  end end;

invariant "no core holds a copy older than memory"
  forall c: Core do forall x: Line do
    (cores[c].lines[x].state = COPY_CLEAN | cores[c].lines[x].state = COPY_DIRTY)
    -> !cores[c].lines[x].stale
  end end;

-- collisions that the run must reach

cover "a write hits a line that a core holds"
  !(exists w: Way do s.ways[w].poisoned end)
  & exists a: AmtIndex do s.amt[a].kind = AMT_WRITE & !mask_empty(s.amt[a].pending) end;

cover "a write to a set with a failed way"
  (exists w: Way do s.ways[w].poisoned end)
  & exists a: AmtIndex do s.amt[a].kind = AMT_WRITE & !mask_empty(s.amt[a].pending) end;

cover "a victim still held by a core"
  exists a: AmtIndex do s.amt[a].kind = AMT_VICTIM end;

cover "a victim held by two cores"
  exists a: AmtIndex do s.amt[a].kind = AMT_VICTIM
    & exists c: Core do exists d: Core do c != d & s.amt[a].pending[c] & s.amt[a].pending[d] end end
  end;

cover "a notice parks behind the write that takes its slot"
  s.op.stage = STAGE_DECIDE & s.op.kind = SLOT_WRITE
  & exists c: Core do s.notices[c].active & s.notices[c].parked & s.notices[c].wait[s.op.amt] end;

cover "a notice parked behind a victim"
  exists c: Core do s.notices[c].active & s.notices[c].parked
    & exists a: AmtIndex do s.notices[c].wait[a] & s.amt[a].kind = AMT_VICTIM end
  end;

cover "a write stalls behind a parked notice"
  s.op.stage = STAGE_IDLE & write_waiting()
  & exists c: Core do s.notices[c].active & s.notices[c].parked & s.notices[c].line = write_line() end;

cover "a write stalls behind a victim entry"
  s.op.stage = STAGE_IDLE & write_waiting()
  & exists a: AmtIndex do s.amt[a].kind = AMT_VICTIM & s.amt[a].line = write_line() end;

cover "an invalidate waits for a fill in flight"
  exists c: Core do cores[c].inbox_count > 0
    & (cores[c].lines[cores[c].inbox[0]].state = COPY_FILL_READY
       | cores[c].lines[cores[c].inbox[0]].state = COPY_FILL_DATA)
  end;

cover "an invalidate waits for a write-back"
  exists c: Core do cores[c].inbox_count > 0
    & (cores[c].lines[cores[c].inbox[0]].state = COPY_WB_INVALIDATE
       | cores[c].lines[cores[c].inbox[0]].state = COPY_WB_EVICT)
  end;
