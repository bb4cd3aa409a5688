-- Message model of the snoop filter protocol

const
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  AMT_DEPTH: 2;
  WRITES: 3;
  NOTICES: 3;
  PARITY_FAULTS: 1;

  -- Known-bug switch, 0 in every regular run.
  -- 1: a core answers an invalidate while its fill is still in flight.
  -- 2: a core sends its evict notice before its write-back has had its response.
  -- 3: a core holds its answer while its own fill notice for the line waits for its handshake.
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

  -- filter set
  FilterEntry: record
    poisoned: boolean;
    tag: Line;
    presence: CoreMask;
  end;

  -- address-match table
  AmtKind: enum { AMT_FREE, AMT_WRITE, AMT_VICTIM };
  AmtEntry: record
    kind: AmtKind;
    line: Line;
    pending: CoreMask;
  end;

  -- posted lines in arrival order
  PostState: enum { POST_NEW, POST_LOOKED, POST_SENT, POST_WRITTEN };
  PostEntry: record
    line: Line;
    sequence: PostSlot;
    state: PostState;
    amt: AmtIndex;
  end;

  -- notice table, one entry for each core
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

  -- core side
  CopyState: enum {
    COPY_INVALID,
    COPY_FILL_NOTICE,
    COPY_FILL_READY,
    COPY_FILL_DATA,
    COPY_CLEAN,
    COPY_DIRTY,
    COPY_WB_EVICT,
    COPY_WB_INVALIDATE,
    COPY_WB_EARLY
  };
  CoreLine: record
    state: CopyState;
    stale: boolean;
  end;
  CoreState: record
    lines: array [Line] of CoreLine;
    inbox_count: QueueCount;
    inbox: array [QueueSlot] of Line;
  end;

var
  ways: array [Way] of FilterEntry;
  amt: array [AmtIndex] of AmtEntry;
  post_count: WriteCount;
  posts: array [PostSlot] of PostEntry;
  notices: array [Core] of NoticeEntry;
  invalidate_queue: IndexQueue;
  ir_mask: CoreMask;
  ir_index: AmtIndex;
  ack_fifo: array [Core] of IndexQueue;
  cores: array [Core] of CoreState;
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

function entry_free(w: Way): boolean;
begin
  return !ways[w].poisoned & mask_empty(ways[w].presence);
end;

function entry_holds(w: Way; x: Line): boolean;
begin
  return !ways[w].poisoned & !mask_empty(ways[w].presence) & ways[w].tag = x;
end;

function set_poisoned(): boolean;
begin
  return exists w: Way do ways[w].poisoned end;
end;

function amt_matches(a: AmtIndex; x: Line): boolean;
begin
  return amt[a].kind != AMT_FREE & amt[a].line = x;
end;

function notice_for(c: Core; x: Line): boolean;
begin
  return notices[c].active & notices[c].line = x;
end;

function notice_outstanding(c: Core): boolean;
begin
  return notices[c].active
    | exists x: Line do cores[c].lines[x].state = COPY_WB_EVICT end;
end;

function parked_on(x: Line): boolean;
begin
  return exists c: Core do notice_for(c, x) & notices[c].parked end;
end;

function notice_may_apply(c: Core): boolean;
begin
  return notices[c].active
    & (notices[c].parked
       -> amt_mask_empty(notices[c].wait))
    & (!notices[c].parked
       -> !(exists b: AmtIndex do amt_matches(b, notices[c].line) end));
end;

function holds_copy(s: CopyState): boolean;
begin
  return s = COPY_FILL_READY | s = COPY_FILL_DATA | s = COPY_CLEAN | s = COPY_DIRTY
    | s = COPY_WB_EVICT | s = COPY_WB_INVALIDATE | s = COPY_WB_EARLY;
end;

function carries_data(s: CopyState): boolean;
begin
  return s = COPY_FILL_DATA | s = COPY_CLEAN | s = COPY_DIRTY
    | s = COPY_WB_EVICT | s = COPY_WB_INVALIDATE | s = COPY_WB_EARLY;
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

procedure free_entry(a: AmtIndex);
begin
  amt[a].kind := AMT_FREE;
  undefine amt[a].line;
  for c: Core do
    amt[a].pending[c] := false;
    if notices[c].active & notices[c].parked then
      notices[c].wait[a] := false;
    end;
  end;
end;

procedure clear_way(w: Way);
begin
  undefine ways[w].tag;
  for c: Core do
    ways[w].presence[c] := false;
  end;
end;

procedure clear_notice(c: Core);
begin
  undefine notices[c];
  notices[c].active := false;
end;

procedure send_notice(c: Core; k: NoticeKind; x: Line);
begin
  notices[c].active := true;
  notices[c].kind := k;
  notices[c].line := x;
  notices[c].parked := false;
  undefine notices[c].wait;
end;

-- ingress

ruleset x: Line do
  rule "ingress line arrives"
    arrived < WRITES
  ==>
  begin
    posts[post_count].line := x;
    posts[post_count].sequence := arrived;
    posts[post_count].state := POST_NEW;
    undefine posts[post_count].amt;
    post_count := post_count + 1;
    arrived := arrived + 1;
  end;
end;

-- filter operation of a write

ruleset p: PostSlot; a: AmtIndex do
  rule "write lookup"
    p < post_count
    & posts[p].state = POST_NEW
    & (forall q: PostSlot do q < p -> posts[q].state != POST_NEW end)
    & amt[a].kind = AMT_FREE
    & !(exists b: AmtIndex do amt_matches(b, posts[p].line) & amt[b].kind = AMT_VICTIM end)
    & !parked_on(posts[p].line)
  ==>
  var x: Line; targets: CoreMask;
  begin
    x := posts[p].line;
    for c: Core do
      targets[c] := false;
    end;

    if set_poisoned() then
      for c: Core do
        targets[c] := true;
      end;
      for w: Way do
        if entry_holds(w, x) then
          clear_way(w);
        end;
      end;
    else
      for w: Way do
        if entry_holds(w, x) then
          targets := ways[w].presence;
          clear_way(w);
        end;
      end;
    end;

    amt[a].kind := AMT_WRITE;
    amt[a].line := x;
    amt[a].pending := targets;
    if !mask_empty(targets) then
      queue_push(invalidate_queue, a);
    end;
    posts[p].state := POST_LOOKED;
    posts[p].amt := a;
  end;
end;

-- filter operation of a notice

ruleset c: Core do
  rule "notice parks"
    notices[c].active
    & !notices[c].parked
    & (exists a: AmtIndex do amt_matches(a, notices[c].line) end)
  ==>
  begin
    notices[c].parked := true;
    for a: AmtIndex do
      notices[c].wait[a] := amt_matches(a, notices[c].line);
    end;
  end;
end;

ruleset c: Core; w: Way; a: AmtIndex do
  rule "fill notice applied"
    notice_may_apply(c)
    & notices[c].kind = NOTICE_FILL
    & amt[a].kind = AMT_FREE
    & !ways[w].poisoned
    & ((exists v: Way do entry_holds(v, notices[c].line) end)
       -> entry_holds(w, notices[c].line))
    & ((!(exists v: Way do entry_holds(v, notices[c].line) end) & (exists v: Way do entry_free(v) end))
       -> entry_free(w))
  ==>
  var x: Line;
  begin
    x := notices[c].line;
    if entry_holds(w, x) then
      ways[w].presence[c] := true;
    elsif entry_free(w) then
      ways[w].tag := x;
      ways[w].presence[c] := true;
    else
      amt[a].kind := AMT_VICTIM;
      amt[a].line := ways[w].tag;
      amt[a].pending := ways[w].presence;
      queue_push(invalidate_queue, a);
      clear_way(w);
      ways[w].tag := x;
      ways[w].presence[c] := true;
    end;
    clear_notice(c);
    cores[c].lines[x].state := COPY_FILL_READY;
  end;
end;

-- A set whose ways all failed parity counts every core as present, so the fill is not recorded.
ruleset c: Core; a: AmtIndex do
  rule "fill notice dropped"
    notice_may_apply(c)
    & notices[c].kind = NOTICE_FILL
    & amt[a].kind = AMT_FREE
    & (forall v: Way do ways[v].poisoned end)
  ==>
  var x: Line;
  begin
    x := notices[c].line;
    clear_notice(c);
    cores[c].lines[x].state := COPY_FILL_READY;
  end;
end;

ruleset c: Core do
  rule "evict notice applied"
    notice_may_apply(c)
    & notices[c].kind = NOTICE_EVICT
  ==>
  var x: Line;
  begin
    x := notices[c].line;
    for w: Way do
      if entry_holds(w, x) then
        ways[w].presence[c] := false;
        if mask_empty(ways[w].presence) then
          undefine ways[w].tag;
        end;
      end;
    end;
    clear_notice(c);
  end;
end;

-- invalidate request and acceptance

rule "invalidate request loaded"
  mask_empty(ir_mask) & invalidate_queue.count > 0
==>
var a: AmtIndex;
begin
  a := invalidate_queue.slots[0];
  queue_pop(invalidate_queue);
  if amt[a].kind = AMT_FREE | mask_empty(amt[a].pending) then
    error "invalidate queued for an entry with nothing pending";
  end;
  ir_mask := amt[a].pending;
  ir_index := a;
  for c: Core do
    if ir_mask[c] then
      queue_push(ack_fifo[c], a);
    end;
  end;
end;

ruleset c: Core do
  rule "invalidate accepted by core"
    ir_mask[c]
  ==>
  begin
    if cores[c].inbox_count = AMT_DEPTH then
      error "core invalidate inbox overflow";
    end;
    cores[c].inbox[cores[c].inbox_count] := amt[ir_index].line;
    cores[c].inbox_count := cores[c].inbox_count + 1;
    ir_mask[c] := false;
    if mask_empty(ir_mask) then
      undefine ir_index;
    end;
  end;
end;

-- acknowledgment, applied by the slice as it arrives

procedure acknowledge(c: Core);
var x: Line; a: AmtIndex;
begin
  x := cores[c].inbox[0];
  for i: QueueSlot do
    if i + 1 < cores[c].inbox_count then
      cores[c].inbox[i] := cores[c].inbox[i + 1];
    end;
  end;
  cores[c].inbox_count := cores[c].inbox_count - 1;
  undefine cores[c].inbox[cores[c].inbox_count];

  if ack_fifo[c].count = 0 then
    error "acknowledgment with no invalidate outstanding";
  end;
  a := ack_fifo[c].slots[0];
  queue_pop(ack_fifo[c]);
  if amt[a].kind = AMT_FREE then
    error "acknowledgment for a free address-match entry";
  end;
  if !amt[a].pending[c] | amt[a].line != x then
    error "acknowledgment does not match the oldest invalidate";
  end;
  amt[a].pending[c] := false;
  if amt[a].kind = AMT_VICTIM & mask_empty(amt[a].pending) then
    free_entry(a);
  end;
end;

ruleset c: Core do
  rule "core answers invalidate"
    cores[c].inbox_count > 0
    & (cores[c].lines[cores[c].inbox[0]].state = COPY_INVALID
       | (BUG != 3 & cores[c].lines[cores[c].inbox[0]].state = COPY_FILL_NOTICE)
       | cores[c].lines[cores[c].inbox[0]].state = COPY_CLEAN
       | (BUG = 1 & (cores[c].lines[cores[c].inbox[0]].state = COPY_FILL_READY
                     | cores[c].lines[cores[c].inbox[0]].state = COPY_FILL_DATA)))
  ==>
  var x: Line;
  begin
    x := cores[c].inbox[0];
    if cores[c].lines[x].state = COPY_CLEAN then
      cores[c].lines[x].state := COPY_INVALID;
      undefine cores[c].lines[x].stale;
    end;
    acknowledge(c);
  end;

  rule "core writes back for invalidate"
    cores[c].inbox_count > 0
    & cores[c].lines[cores[c].inbox[0]].state = COPY_DIRTY
  ==>
  begin
    cores[c].lines[cores[c].inbox[0]].state := COPY_WB_INVALIDATE;
  end;
end;

-- core fills, uses, stores and evicts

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

  -- The copy is dropped before the notice goes out, so no copy outlives its presence bit.
  rule "core evicts clean line with notice"
    notices_left > 0 & !notice_outstanding(c) & cores[c].lines[x].state = COPY_CLEAN
  ==>
  begin
    notices_left := notices_left - 1;
    cores[c].lines[x].state := COPY_INVALID;
    undefine cores[c].lines[x].stale;
    send_notice(c, NOTICE_EVICT, x);
  end;

  rule "core starts dirty eviction"
    notices_left > 0 & !notice_outstanding(c) & cores[c].lines[x].state = COPY_DIRTY
  ==>
  begin
    notices_left := notices_left - 1;
    if BUG = 2 then
      cores[c].lines[x].state := COPY_WB_EARLY;
      send_notice(c, NOTICE_EVICT, x);
    else
      cores[c].lines[x].state := COPY_WB_EVICT;
    end;
  end;

  rule "write-back response"
    cores[c].lines[x].state = COPY_WB_EVICT
    | cores[c].lines[x].state = COPY_WB_INVALIDATE
    | cores[c].lines[x].state = COPY_WB_EARLY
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

-- The core uses the returned data once, for the load or store that caused the fill.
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

-- AXI write, memory and response

ruleset p: PostSlot do
  rule "line sent on AXI"
    p < post_count
    & posts[p].state = POST_LOOKED
    & mask_empty(amt[posts[p].amt].pending)
    & (forall q: PostSlot do q < p -> (posts[q].state = POST_SENT | posts[q].state = POST_WRITTEN) end)
  ==>
  begin
    posts[p].state := POST_SENT;
  end;

  rule "memory receives line"
    p < post_count
    & posts[p].state = POST_SENT
    & (forall q: PostSlot do q < p -> posts[q].state = POST_WRITTEN end)
  ==>
  var x: Line;
  begin
    if posts[p].sequence != received then
      error "memory received lines out of ingress order";
    end;
    received := received + 1;
    posts[p].state := POST_WRITTEN;
    x := posts[p].line;
    for c: Core do
      if carries_data(cores[c].lines[x].state) then
        cores[c].lines[x].stale := true;
      end;
    end;
  end;
end;

rule "write response"
  post_count > 0 & posts[0].state = POST_WRITTEN
==>
var a: AmtIndex;
begin
  a := posts[0].amt;
  if amt[a].kind != AMT_WRITE | !mask_empty(amt[a].pending) then
    error "write response for an entry that is not a finished write";
  end;
  free_entry(a);
  for p: PostSlot do
    if p + 1 < post_count then
      posts[p] := posts[p + 1];
    end;
  end;
  post_count := post_count - 1;
  undefine posts[post_count];
end;

-- parity failure of one way

ruleset w: Way do
  rule "way fails parity"
    faults_left > 0 & !ways[w].poisoned
  ==>
  begin
    faults_left := faults_left - 1;
    ways[w].poisoned := true;
    clear_way(w);
  end;
end;

startstate
begin
  for w: Way do
    ways[w].poisoned := false;
    clear_way(w);
  end;
  for a: AmtIndex do
    amt[a].kind := AMT_FREE;
    undefine amt[a].line;
    for c: Core do
      amt[a].pending[c] := false;
    end;
  end;
  post_count := 0;
  undefine posts;
  for c: Core do
    clear_notice(c);
  end;
  invalidate_queue.count := 0;
  undefine invalidate_queue.slots;
  for c: Core do
    ir_mask[c] := false;
    ack_fifo[c].count := 0;
    undefine ack_fifo[c].slots;
    for x: Line do
      cores[c].lines[x].state := COPY_INVALID;
      undefine cores[c].lines[x].stale;
    end;
    cores[c].inbox_count := 0;
    undefine cores[c].inbox;
  end;
  undefine ir_index;
  arrived := 0;
  received := 0;
  notices_left := NOTICES;
  faults_left := PARITY_FAULTS;
end;

-- properties

invariant "filter marks every core that can use a copy"
  forall c: Core do forall x: Line do
    holds_copy(cores[c].lines[x].state)
    -> ((exists w: Way do entry_holds(w, x) & ways[w].presence[c] end)
        | set_poisoned()
        | (exists a: AmtIndex do amt_matches(a, x) & amt[a].pending[c] end))
  end end;

invariant "no core holds a copy older than memory"
  forall c: Core do forall x: Line do
    (cores[c].lines[x].state = COPY_CLEAN | cores[c].lines[x].state = COPY_DIRTY)
    -> !cores[c].lines[x].stale
  end end;

-- Notices are counted, so every run ends. A final state that is not quiet is a deadlock.
rule "quiet"
  arrived = WRITES
  & post_count = 0
  & invalidate_queue.count = 0
  & mask_empty(ir_mask)
  & (forall c: Core do
       !notice_outstanding(c)
       & cores[c].inbox_count = 0
       & forall x: Line do
           cores[c].lines[x].state != COPY_WB_INVALIDATE & cores[c].lines[x].state != COPY_WB_EARLY
         end
     end)
==>
begin
end;

-- collisions that the run must reach

cover "a write hits a line that a core holds"
  !set_poisoned() & exists a: AmtIndex do amt[a].kind = AMT_WRITE & !mask_empty(amt[a].pending) end;

cover "a write to a set with a failed way"
  set_poisoned() & exists a: AmtIndex do amt[a].kind = AMT_WRITE & !mask_empty(amt[a].pending) end;

cover "two writes to one line in the table"
  exists a: AmtIndex do exists b: AmtIndex do
    a != b & amt[a].kind = AMT_WRITE & amt[b].kind = AMT_WRITE & amt[a].line = amt[b].line
  end end;

cover "a victim still held by a core"
  exists a: AmtIndex do amt[a].kind = AMT_VICTIM end;

cover "a victim held by two cores"
  exists a: AmtIndex do amt[a].kind = AMT_VICTIM
    & exists c: Core do exists d: Core do c != d & amt[a].pending[c] & amt[a].pending[d] end end
  end;

cover "a notice parked behind a write"
  exists c: Core do notices[c].active & notices[c].parked
    & exists a: AmtIndex do notices[c].wait[a] & amt[a].kind = AMT_WRITE end
  end;

cover "a notice parked behind a victim"
  exists c: Core do notices[c].active & notices[c].parked
    & exists a: AmtIndex do notices[c].wait[a] & amt[a].kind = AMT_VICTIM end
  end;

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
