-- churn_eac lookup pipeline and miss tracker, cycle by cycle

const
  KEYS: 2;
  -- Admission holds a free entry for every lookup in flight, so with two
  -- entries no lookup ever reaches a filled entry. Three is the smallest
  -- table that shows joins to filled entries and the write buffer bypass.
  ENTRIES: 3;
  SLOTS: 3;
  PREFETCH: 3;
  WB_PLACES: 2;
  TAIL_PLACES: 2;
  EGRESS_PLACES: 2;
  FILL_PLACES: 2;
  INVAL_PLACES: 1;
  SWEEPS: 2;
  OUT_MAX: 15;
  DRAIN_CYCLES: 64;

type
  Key: scalarset(KEYS);
  SlotId: scalarset(SLOTS);
  EntryId: scalarset(ENTRIES);
  Count: 0..OUT_MAX;
  EntryState: enum { FREE, WAITING, FILLED, REPLAYING };
  OpKind: enum { NONE, LOOKUP, FILL, INVAL, SWEEP };
  Ingress: enum { OPEN, FLUSH_START, SWEEPING };
  CopyAction: enum { AGE, FLUSH, MARK, UNMARK };

  SlotPtr: record
    valid: boolean;
    slot: SlotId;
  end;

  -- One copy of a host mapping. older counts the invalidations of its key
  -- that were queued before the copy was made, removed is set once a later
  -- invalidation (or a flush) is accepted, and bad marks a copy that had
  -- been removed when the watched lookup was accepted.
  Copy: record
    older: 0..INVAL_PLACES;
    removed: boolean;
    bad: boolean;
  end;

  Send: record
    key: Key;
    watched: boolean;
  end;

  Fill: record
    id: EntryId;
    current: boolean;
    key: Key;
    mapping: Copy;
  end;

  Op: record
    kind: OpKind;
    send: Send;       -- lookup
    hit: boolean;     -- lookup, from S2 on
    mapping: Copy;    -- lookup hit, or fill
    fill: Fill;
    key: Key;         -- invalidation
    first: boolean;   -- sweep
  end;

  Stage4: record
    lookup: boolean;
    send: boolean;
    payload: Send;
  end;

  Entry: record
    state: EntryState;
    key: Key;
    stale: boolean;
    closed: boolean;
    mapping: Copy;
    head: SlotId;
    tail: SlotId;
    queued: boolean;
  end;

  WbEntry: record
    slot: SlotId;
    payload: Send;
    has_link: boolean;
    link_from: SlotId;
  end;

  CacheLine: record
    valid: boolean;
    mapping: Copy;
  end;

  HostRequest: record
    pending: boolean;
    key: Key;
  end;

  State: record
    -- ingress
    lookup_ready: boolean;
    host_ready: boolean;
    ingress: Ingress;
    bubbles: 0..2;
    sweeps_left: 0..SWEEPS;

    -- S1 to S4
    s1: Op;
    s2: Op;
    s3: Op;
    s4: Stage4;

    -- arrays and tables
    cache: array [Key] of CacheLine;
    entry: array [EntryId] of Entry;
    park: array [SlotId] of Send;
    link: array [SlotId] of SlotPtr;
    free_head: SlotPtr;
    prefetched: array [0..PREFETCH-1] of SlotId;
    prefetch_count: 0..PREFETCH;
    wb: array [0..WB_PLACES-1] of WbEntry;
    wb_count: 0..WB_PLACES;
    free_entry: array [0..ENTRIES-1] of EntryId;
    free_entry_count: 0..ENTRIES;
    request_queue: array [0..ENTRIES-1] of EntryId;
    request_count: 0..ENTRIES;

    -- replay engine
    replay_queue: array [0..ENTRIES-1] of EntryId;
    replay_count: 0..ENTRIES;
    list_done: boolean;
    next_read: SlotId;
    read_valid: boolean;
    read_slot: SlotId;
    tail_fifo: array [0..TAIL_PLACES-1] of Send;
    tail_count: 0..TAIL_PLACES;

    egress: array [0..EGRESS_PLACES-1] of Send;
    egress_count: 0..EGRESS_PLACES;

    -- host
    host_request: array [EntryId] of HostRequest;
    fill_fifo: array [0..FILL_PLACES-1] of Fill;
    fill_count: 0..FILL_PLACES;
    inval_fifo: array [0..INVAL_PLACES-1] of Key;
    inval_count: 0..INVAL_PLACES;

    -- checker
    outstanding: array [Key] of Count;
    watching: boolean;
    watched_key: Key;
    watched_rank: Count;
  end;

var
  st: State;


-- Mapping copies

procedure age_copy(var c: Copy);
begin
  if c.older > 0 then
    c.older := c.older - 1;
  else
    c.removed := true;
  endif;
end;

procedure flush_copy(var c: Copy);
begin
  c.older := 0;
  c.removed := true;
end;

function holds_mapping(e: EntryId): boolean;
begin
  return st.entry[e].state = FILLED | st.entry[e].state = REPLAYING;
end;

-- every live copy of key k, or of all keys
procedure visit_copy(var c: Copy; action: CopyAction);
begin
  switch action
  case AGE: age_copy(c);
  case FLUSH: flush_copy(c);
  case MARK: c.bad := c.removed;
  case UNMARK: c.bad := false;
  endswitch;
end;

procedure visit_op(var o: Op; k: Key; every_key: boolean; action: CopyAction);
begin
  if o.kind = LOOKUP then
    if !isundefined(o.hit) then
      if o.hit & (every_key | o.send.key = k) then visit_copy(o.mapping, action); endif;
    endif;
  elsif o.kind = FILL then
    if o.fill.current then
      if every_key | o.fill.key = k then visit_copy(o.fill.mapping, action); endif;
    endif;
  endif;
end;

procedure visit_copies(k: Key; every_key: boolean; action: CopyAction);
begin
  for j: Key do
    if st.cache[j].valid & (every_key | j = k) then visit_copy(st.cache[j].mapping, action); endif;
  endfor;
  for e: EntryId do
    if holds_mapping(e) then
      if every_key | st.entry[e].key = k then visit_copy(st.entry[e].mapping, action); endif;
    endif;
  endfor;
  for i: 0..FILL_PLACES-1 do
    if i < st.fill_count then
      if st.fill_fifo[i].current then
        if every_key | st.fill_fifo[i].key = k then
          visit_copy(st.fill_fifo[i].mapping, action);
        endif;
      endif;
    endif;
  endfor;
  visit_op(st.s1, k, every_key, action);
  visit_op(st.s2, k, every_key, action);
  visit_op(st.s3, k, every_key, action);
end;

function fresh_copy(k: Key): Copy;
var c: Copy; n: 0..INVAL_PLACES;
begin
  n := 0;
  for i: 0..INVAL_PLACES-1 do
    if i < st.inval_count then
      if st.inval_fifo[i] = k then n := n + 1; endif;
    endif;
  endfor;
  c.older := n;
  c.removed := false;
  c.bad := false;
  return c;
end;

procedure clear_watch();
var any: Key;
begin
  st.watching := false;
  undefine st.watched_key;
  undefine st.watched_rank;
  visit_copies(any, true, UNMARK);
end;

procedure check_data(s: Send; c: Copy);
begin
  if s.watched then
    assert !c.bad "send carries a mapping removed before its lookup was accepted";
  endif;
end;


-- Small helpers

procedure clear_op(var o: Op);
begin
  undefine o;
  o.kind := NONE;
end;

procedure age_fills(e: EntryId);
begin
  for i: 0..FILL_PLACES-1 do
    if i < st.fill_count then
      if st.fill_fifo[i].id = e & st.fill_fifo[i].current then
        st.fill_fifo[i].current := false;
        undefine st.fill_fifo[i].key;
        undefine st.fill_fifo[i].mapping;
      endif;
    endif;
  endfor;
end;

procedure age_fill_op(var o: Op; e: EntryId);
begin
  if o.kind = FILL then
    if o.fill.id = e & o.fill.current then
      o.fill.current := false;
      undefine o.fill.key;
      undefine o.fill.mapping;
    endif;
  endif;
end;

-- a new generation turns every fill in flight for the entry into a late one
procedure request_fill(e: EntryId);
begin
  assert !st.entry[e].queued "second miss request queued for one entry";
  assert st.request_count < ENTRIES "miss request queue overflow";
  age_fills(e);
  age_fill_op(st.s2, e);
  age_fill_op(st.s3, e);
  st.request_queue[st.request_count] := e;
  st.request_count := st.request_count + 1;
  st.entry[e].queued := true;
end;

-- S3 decides on the table as it stands in its cycle
function matched_in(o: State; e: EntryId; k: Key): boolean;
begin
  if o.entry[e].state = FREE | o.entry[e].closed then return false; endif;
  return o.entry[e].key = k;
end;

-- Free entries are kept in a FIFO, so the choice of entry at allocation
-- does not depend on entry numbers.
function take_free_entry(): EntryId;
var e: EntryId;
begin
  assert st.free_entry_count > 0 "no free entry at allocation";
  e := st.free_entry[0];
  for i: 0..ENTRIES-1 do
    if i + 1 < st.free_entry_count then
      st.free_entry[i] := st.free_entry[i + 1];
    endif;
  endfor;
  st.free_entry_count := st.free_entry_count - 1;
  undefine st.free_entry[st.free_entry_count];
  return e;
end;

procedure release_entry(e: EntryId);
begin
  undefine st.entry[e];
  st.entry[e].state := FREE;
  st.entry[e].stale := false;
  st.entry[e].closed := false;
  st.entry[e].queued := false;
  st.free_entry[st.free_entry_count] := e;
  st.free_entry_count := st.free_entry_count + 1;
end;

function take_prefetched(): SlotId;
var s: SlotId;
begin
  assert st.prefetch_count > 0 "no prefetched park slot at S3";
  s := st.prefetched[0];
  for i: 0..PREFETCH-1 do
    if i + 1 < st.prefetch_count then
      st.prefetched[i] := st.prefetched[i + 1];
    endif;
  endfor;
  st.prefetch_count := st.prefetch_count - 1;
  undefine st.prefetched[st.prefetch_count];
  return s;
end;

procedure wb_push(slot: SlotId; payload: Send; has_link: boolean; from: SlotId);
begin
  assert st.wb_count < WB_PLACES "write buffer overflow";
  st.wb[st.wb_count].slot := slot;
  st.wb[st.wb_count].payload := payload;
  st.wb[st.wb_count].has_link := has_link;
  if has_link then
    st.wb[st.wb_count].link_from := from;
  else
    undefine st.wb[st.wb_count].link_from;
  endif;
  st.wb_count := st.wb_count + 1;
end;

procedure egress_push(s: Send);
begin
  assert st.egress_count < EGRESS_PLACES "egress queue overflow";
  st.egress[st.egress_count] := s;
  st.egress_count := st.egress_count + 1;
end;

procedure replay_pop();
begin
  for i: 0..ENTRIES-1 do
    if i + 1 < st.replay_count then
      st.replay_queue[i] := st.replay_queue[i + 1];
    endif;
  endfor;
  st.replay_count := st.replay_count - 1;
  undefine st.replay_queue[st.replay_count];
end;

function head_replaying(): boolean;
begin
  if st.replay_count = 0 then return false; endif;
  return st.entry[st.replay_queue[0]].state = REPLAYING;
end;

function replay_waiting(): boolean;
var e: EntryId;
begin
  if st.replay_count = 0 then return false; endif;
  e := st.replay_queue[0];
  if st.entry[e].state = FILLED then return true; endif;
  return st.entry[e].state = REPLAYING & (!st.list_done | st.tail_count > 0);
end;

procedure remove_entry_mapping(e: EntryId);
begin
  if st.entry[e].state = WAITING then
    st.entry[e].stale := true;
  elsif st.entry[e].state != FREE then
    st.entry[e].closed := true;
  endif;
end;

function lookups_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if st.s1.kind = LOOKUP then n := n + 1; endif;
  if st.s2.kind = LOOKUP then n := n + 1; endif;
  if st.s3.kind = LOOKUP then n := n + 1; endif;
  return n;
end;

-- Egress places that accepted lookups may still need. A replay write must
-- leave these free, otherwise a hit reaching S4 finds the queue full.
function egress_reserved(o: State): 0..4;
var n: 0..4;
begin
  n := 0;
  if o.s1.kind = LOOKUP then n := n + 1; endif;
  if o.s2.kind = LOOKUP then n := n + 1; endif;
  if o.s3.kind = LOOKUP then n := n + 1; endif;
  if o.lookup_ready then n := n + 1; endif;
  return n;
end;

-- lookup_ready: credits for the new lookup and every lookup in S1 to S3
function credits_ok(): boolean;
var n: 0..4; egress_free: -2..EGRESS_PLACES;
begin
  n := lookups_in_flight() + 1;
  egress_free := EGRESS_PLACES - st.egress_count;
  if st.s4.send then egress_free := egress_free - 1; endif;
  if st.read_valid then egress_free := egress_free - 1; endif;
  return st.free_entry_count >= n
    & st.prefetch_count >= n
    & WB_PLACES - st.wb_count >= n
    & TAIL_PLACES - st.tail_count >= n
    & egress_free >= n;
end;


-- Reset

procedure reset_block();
var first: boolean; previous: SlotId;
begin
  st.lookup_ready := false;
  st.host_ready := false;
  st.ingress := OPEN;
  st.bubbles := 0;
  st.sweeps_left := 0;
  clear_op(st.s1);
  clear_op(st.s2);
  clear_op(st.s3);
  undefine st.s4;
  st.s4.lookup := false;
  st.s4.send := false;
  undefine st.cache;
  for k: Key do st.cache[k].valid := false; endfor;
  undefine st.entry;
  undefine st.free_entry;
  st.free_entry_count := 0;
  for e: EntryId do release_entry(e); endfor;
  undefine st.park;
  undefine st.link;
  first := true;
  for s: SlotId do
    if first then
      st.free_head.valid := true;
      st.free_head.slot := s;
      first := false;
    else
      st.link[previous].valid := true;
      st.link[previous].slot := s;
    endif;
    previous := s;
  endfor;
  st.link[previous].valid := false;
  undefine st.prefetched;
  st.prefetch_count := 0;
  undefine st.wb;
  st.wb_count := 0;
  undefine st.request_queue;
  st.request_count := 0;
  undefine st.replay_queue;
  st.replay_count := 0;
  st.list_done := false;
  undefine st.next_read;
  st.read_valid := false;
  undefine st.read_slot;
  undefine st.tail_fifo;
  st.tail_count := 0;
  undefine st.egress;
  st.egress_count := 0;
  for k: Key do st.outstanding[k] := 0; endfor;
  st.watching := false;
  undefine st.watched_key;
  undefine st.watched_rank;
end;

-- The host drops its outstanding requests with the core, as it must not
-- answer a request made before a reset.
procedure reset_host_side();
begin
  undefine st.host_request;
  for e: EntryId do st.host_request[e].pending := false; endfor;
  undefine st.fill_fifo;
  st.fill_count := 0;
end;


-- One clock edge. The inputs are sampled at the edge, every register takes
-- its next value from the state of the cycle before.

procedure clock(lookup: boolean; key: Key; watch: boolean; flush: boolean;
                send_ready: boolean; miss_ready: boolean);
var
  old: State;
  o: Op;
  e: EntryId;
  slot: SlotId;
  replay_write: boolean;
  link_busy: boolean;
  park_busy: boolean;
  freeing: boolean;
  payload: Send;
  nxt: SlotPtr;
  new_s1: Op;
  accepted_lookup: boolean;
  buffered: boolean;
  bypass_index: 0..WB_PLACES-1;
begin
  old := st;
  replay_write := false;
  link_busy := false;
  park_busy := false;
  freeing := false;

  -- egress and send
  if send_ready & old.egress_count > 0 then
    payload := st.egress[0];
    for i: 0..EGRESS_PLACES-1 do
      if i + 1 < st.egress_count then st.egress[i] := st.egress[i + 1]; endif;
    endfor;
    st.egress_count := st.egress_count - 1;
    undefine st.egress[st.egress_count];
    st.outstanding[payload.key] := st.outstanding[payload.key] - 1;
    if payload.watched then
      cover "watched send leaves after an older send of its key" st.outstanding[payload.key] > 0;
      assert st.watched_rank = 0 "send left ahead of an older send of its key";
      clear_watch();
    elsif st.watching then
      if payload.key = st.watched_key then
        assert st.watched_rank > 0 "send left ahead of an older send of its key";
        st.watched_rank := st.watched_rank - 1;
      endif;
    endif;
  endif;

  -- S4 holds the egress write slot of its lookup
  if old.s4.send then
    egress_push(old.s4.payload);
  endif;

  -- replay read data, with the write buffer bypass
  if old.read_valid then
    assert !old.s4.lookup "replay write in a slot held by a lookup";
    e := old.replay_queue[0];
    slot := old.read_slot;
    buffered := false;
    undefine nxt;
    for i: 0..WB_PLACES-1 do
      if i < old.wb_count then
        if old.wb[i].slot = slot then
          buffered := true;
          bypass_index := i;
        endif;
        if old.wb[i].has_link then
          if old.wb[i].link_from = slot then
            cover "replay takes a buffered link" true;
            nxt.valid := true;
            nxt.slot := old.wb[i].slot;
          endif;
        endif;
      endif;
    endfor;
    if buffered then
      cover "replay takes a buffered send" true;
      assert !isundefined(old.wb[bypass_index].payload.key) "replay read a park slot that holds no send";
      payload := old.wb[bypass_index].payload;
      undefine st.wb[bypass_index].payload;
    else
      assert !isundefined(old.park[slot].key) "replay read a park slot that holds no send";
      payload := old.park[slot];
    endif;
    assert payload.key = old.entry[e].key "replay read a send of another key";
    check_data(payload, old.entry[e].mapping);
    egress_push(payload);
    replay_write := true;
    undefine st.park[slot];
    st.read_valid := false;
    undefine st.read_slot;
    if slot = old.entry[e].tail then
      st.list_done := true;
      undefine st.next_read;
    else
      if isundefined(nxt.valid) then
        assert !isundefined(old.link[slot].valid) "replay followed a link that was never written";
        nxt := old.link[slot];
      endif;
      assert nxt.valid "list ends before its tail";
      st.next_read := nxt.slot;
    endif;
  endif;

  -- replay from the tail FIFO, in a free egress slot
  if !replay_write & head_replaying() & old.list_done & !old.read_valid
     & old.tail_count > 0 & !old.s4.lookup
     & st.egress_count + egress_reserved(old) < EGRESS_PLACES then
    e := old.replay_queue[0];
    payload := st.tail_fifo[0];
    assert payload.key = old.entry[e].key "tail FIFO holds a send of another key";
    check_data(payload, old.entry[e].mapping);
    egress_push(payload);
    replay_write := true;
    for i: 0..TAIL_PLACES-1 do
      if i + 1 < st.tail_count then st.tail_fifo[i] := st.tail_fifo[i + 1]; endif;
    endfor;
    st.tail_count := st.tail_count - 1;
    undefine st.tail_fifo[st.tail_count];
  endif;

  -- freeing: list and tail FIFO empty, and no lookup at S3 joins the entry
  if head_replaying() & old.list_done & !old.read_valid & old.tail_count = 0 then
    e := old.replay_queue[0];
    freeing := true;
    if old.s3.kind = LOOKUP then
      if old.s3.send.key = old.entry[e].key & !old.entry[e].closed then
        freeing := false;
      endif;
    endif;
    if freeing then
      st.link[old.entry[e].tail] := old.free_head;
      st.free_head.valid := true;
      st.free_head.slot := old.entry[e].head;
      link_busy := true;
      release_entry(e);
      replay_pop();
      st.list_done := false;
      undefine st.next_read;
    endif;
  endif;

  -- S1 to S2 with the array read, S2 to S3
  o := old.s3;
  st.s3 := old.s2;
  st.s2 := old.s1;
  if old.s1.kind = LOOKUP then
    st.s2.hit := old.cache[old.s1.send.key].valid;
    if st.s2.hit then st.s2.mapping := old.cache[old.s1.send.key].mapping; endif;
  endif;

  -- S3
  undefine st.s4;
  st.s4.lookup := false;
  st.s4.send := false;
  switch o.kind
  case LOOKUP:
    st.s4.lookup := true;
    if exists m: EntryId do matched_in(old, m, o.send.key) endexists then
      for m: EntryId do
        if matched_in(old, m, o.send.key) then
          e := m;
        endif;
      endfor;
      if old.entry[e].state = REPLAYING then
        cover "lookup joins the tail FIFO behind another" old.tail_count > 0;
        cover "lookup into the tail FIFO as its list is read" !old.list_done;
        assert st.tail_count < TAIL_PLACES "tail FIFO overflow";
        st.tail_fifo[st.tail_count] := o.send;
        st.tail_count := st.tail_count + 1;
      else
        cover "join to a stale entry" old.entry[e].stale;
        cover "join to a filled entry" old.entry[e].state = FILLED;
        slot := take_prefetched();
        wb_push(slot, o.send, true, st.entry[e].tail);
        st.entry[e].tail := slot;
      endif;
    elsif o.hit then
      cover "hit while a replayed entry waits to be freed"
        old.replay_count > 0 & old.list_done & old.tail_count = 0
        & old.entry[old.replay_queue[0]].key != o.send.key;
      cover "watched hit" o.send.watched;
      check_data(o.send, o.mapping);
      st.s4.send := true;
      st.s4.payload := o.send;
    else
      cover "back-to-back misses to one key"
        old.s2.kind = LOOKUP & old.s2.send.key = o.send.key & !old.s2.hit;
      cover "miss while a closed entry of the key waits"
        exists f: EntryId do
          old.entry[f].state != FREE & old.entry[f].closed & old.entry[f].key = o.send.key
        endexists;
      e := take_free_entry();
      slot := take_prefetched();
      wb_push(slot, o.send, false, slot);
      st.entry[e].state := WAITING;
      st.entry[e].key := o.send.key;
      st.entry[e].stale := false;
      st.entry[e].closed := false;
      st.entry[e].head := slot;
      st.entry[e].tail := slot;
      request_fill(e);
    endif;
  case FILL:
    e := o.fill.id;
    cover "late fill while the entry waits again" st.entry[e].state = WAITING & !o.fill.current;
    cover "duplicate fill for a filled or replaying entry" holds_mapping(e) & o.fill.current;
    cover "fill for a free entry" st.entry[e].state = FREE;
    if st.entry[e].state = WAITING & o.fill.current then
      assert st.entry[e].key = o.fill.key "fill of the current generation for another key";
      cover "fill while another entry replays" head_replaying();
      if st.entry[e].stale then
        cover "fill for a stale entry" true;
        st.entry[e].stale := false;
        request_fill(e);
      else
        st.cache[o.fill.key].valid := true;
        st.cache[o.fill.key].mapping := o.fill.mapping;
        st.entry[e].state := FILLED;
        st.entry[e].mapping := o.fill.mapping;
        st.replay_queue[st.replay_count] := e;
        st.replay_count := st.replay_count + 1;
      endif;
    endif;
  case INVAL:
    for m: EntryId do
      if matched_in(old, m, o.key) then
        cover "invalidation closes the replaying entry" old.entry[m].state = REPLAYING;
        remove_entry_mapping(m);
      endif;
    endfor;
    st.cache[o.key].valid := false;
    undefine st.cache[o.key].mapping;
  case SWEEP:
    if o.first then
      cover "flush with an entry waiting" exists f: EntryId do old.entry[f].state = WAITING endexists;
      for f: EntryId do
        if !st.entry[f].closed then remove_entry_mapping(f); endif;
      endfor;
    endif;
    undefine st.cache;
    for k: Key do st.cache[k].valid := false; endfor;
  endswitch;

  -- replay start and list reads; a read holds the egress slot of the next edge
  if !freeing & st.replay_count > 0 & !head_replaying() then
    e := st.replay_queue[0];
    if old.replay_count > 0 then
      if old.replay_queue[0] = e & old.entry[e].state = FILLED then
        st.entry[e].state := REPLAYING;
        st.list_done := false;
        st.next_read := old.entry[e].head;
        cover "join at the edge its entry starts replaying"
          old.s3.kind = LOOKUP & old.s3.send.key = old.entry[e].key & !old.entry[e].closed;
      endif;
    endif;
  endif;
  if head_replaying() & !st.list_done & !st.read_valid & !isundefined(st.next_read)
     & old.s3.kind != LOOKUP & !freeing
     & st.egress_count + egress_reserved(old) < EGRESS_PLACES then
    st.read_valid := true;
    st.read_slot := st.next_read;
    undefine st.next_read;
    link_busy := true;
    park_busy := true;
  endif;

  -- write buffer drain in a free port cycle
  if !link_busy & !park_busy & old.wb_count > 0 then
    if isundefined(st.wb[0].payload.key) then
      undefine st.park[st.wb[0].slot];
    else
      st.park[st.wb[0].slot] := st.wb[0].payload;
    endif;
    if st.wb[0].has_link then
      st.link[st.wb[0].link_from].valid := true;
      st.link[st.wb[0].link_from].slot := st.wb[0].slot;
    endif;
    for i: 0..WB_PLACES-1 do
      if i + 1 < st.wb_count then st.wb[i] := st.wb[i + 1]; endif;
    endfor;
    st.wb_count := st.wb_count - 1;
    undefine st.wb[st.wb_count];
    link_busy := true;
    park_busy := true;
  endif;

  -- free list prefetch, a plain link read
  if !link_busy & old.free_head.valid & st.free_head.valid & st.prefetch_count < PREFETCH then
    slot := st.free_head.slot;
    assert !isundefined(st.link[slot].valid) "free list link read before it was written";
    st.prefetched[st.prefetch_count] := slot;
    st.prefetch_count := st.prefetch_count + 1;
    st.free_head := st.link[slot];
    undefine st.link[slot];
  endif;

  -- miss requests to the host
  if miss_ready & old.request_count > 0 then
    e := st.request_queue[0];
    assert !st.host_request[e].pending "host received a second miss request for an outstanding fill ID";
    st.host_request[e].pending := true;
    st.host_request[e].key := st.entry[e].key;
    st.entry[e].queued := false;
    for i: 0..ENTRIES-1 do
      if i + 1 < st.request_count then st.request_queue[i] := st.request_queue[i + 1]; endif;
    endfor;
    st.request_count := st.request_count - 1;
    undefine st.request_queue[st.request_count];
  endif;

  -- ingress: acceptance at this edge
  clear_op(new_s1);
  accepted_lookup := false;
  if old.lookup_ready & lookup then
    new_s1.kind := LOOKUP;
    new_s1.send.key := key;
    new_s1.send.watched := watch;
    accepted_lookup := true;
  elsif old.host_ready then
    if st.inval_count > 0 then
      new_s1.kind := INVAL;
      new_s1.key := st.inval_fifo[0];
      for i: 0..INVAL_PLACES-1 do
        if i + 1 < st.inval_count then st.inval_fifo[i] := st.inval_fifo[i + 1]; endif;
      endfor;
      st.inval_count := st.inval_count - 1;
      undefine st.inval_fifo[st.inval_count];
    else
      assert st.fill_count > 0 "host ready raised with no host op";
      new_s1.kind := FILL;
      new_s1.fill := st.fill_fifo[0];
      for i: 0..FILL_PLACES-1 do
        if i + 1 < st.fill_count then st.fill_fifo[i] := st.fill_fifo[i + 1]; endif;
      endfor;
      st.fill_count := st.fill_count - 1;
      undefine st.fill_fifo[st.fill_count];
    endif;
    st.bubbles := 2;
  elsif old.ingress = FLUSH_START | old.ingress = SWEEPING then
    new_s1.kind := SWEEP;
    new_s1.first := old.ingress = FLUSH_START;
    if new_s1.first then
      st.sweeps_left := SWEEPS - 1;
    else
      st.sweeps_left := st.sweeps_left - 1;
    endif;
    if st.sweeps_left = 0 then st.bubbles := 2; endif;
  endif;
  st.s1 := new_s1;

  cover "invalidation accepted as a fill of its key writes the array"
    new_s1.kind = INVAL & old.s3.kind = FILL & old.s3.fill.current
    & old.s3.fill.key = new_s1.key;
  cover "lookup right behind an invalidation of its key"
    new_s1.kind = LOOKUP & old.s3.kind = INVAL & old.s3.key = key;
  cover "invalidation one slot after a lookup of its key as its entry replays"
    new_s1.kind = INVAL & old.s1.kind = LOOKUP & old.s1.send.key = new_s1.key
    & head_replaying() & st.entry[st.replay_queue[0]].key = new_s1.key;
  cover "fill accepted three slots after another fill"
    new_s1.kind = FILL & old.s3.kind = FILL;

  -- copies of the mapping are removed when the host op or flush is accepted
  if new_s1.kind = INVAL then
    visit_copies(new_s1.key, false, AGE);
  elsif new_s1.kind = SWEEP & new_s1.first then
    visit_copies(key, true, FLUSH);
  endif;
  if accepted_lookup then
    if watch then
      st.watching := true;
      st.watched_key := key;
      st.watched_rank := st.outstanding[key];
      visit_copies(key, false, MARK);
    endif;
    assert st.outstanding[key] < OUT_MAX "too many lookups outstanding";
    st.outstanding[key] := st.outstanding[key] + 1;
  endif;

  -- ingress: ready for the next edge (sample first for host ops)
  st.host_ready := false;
  st.lookup_ready := false;
  if new_s1.kind = SWEEP then
    if st.sweeps_left > 0 then
      st.ingress := SWEEPING;
    else
      st.ingress := OPEN;
    endif;
  else
    st.ingress := OPEN;
  endif;
  if st.ingress = OPEN then
    if new_s1.kind = FILL | new_s1.kind = INVAL | new_s1.kind = SWEEP then
      -- first bubble follows
    elsif st.bubbles = 2 then
      st.bubbles := 1;
    else
      st.bubbles := 0;
      if flush then
        st.ingress := FLUSH_START;
      elsif st.inval_count > 0 | st.fill_count > 0 then
        st.host_ready := true;
      else
        st.lookup_ready := credits_ok() & !(accepted_lookup & replay_waiting());
      endif;
    endif;
  endif;
end;


startstate "reset"
begin
  undefine st;
  reset_block();
  reset_host_side();
  undefine st.inval_fifo;
  st.inval_count := 0;
end;


-- Clock edges

-- A flush write is only seen when ingress starts the flush, so the write is
-- modelled as an input at the edges where ingress can start it.
function flush_can_start(): boolean;
begin
  return st.ingress = OPEN & !st.host_ready & st.bubbles < 2;
end;

ruleset send_ready: boolean; miss_ready: boolean; flush: boolean do
  rule "edge, no lookup"
    (st.egress_count > 0 | !send_ready) & (st.request_count > 0 | !miss_ready)
    & (flush_can_start() | !flush)
  ==>
  var any: Key;
  begin
    clock(false, any, false, flush, send_ready, miss_ready);
  end;

  ruleset key: Key; watch: boolean do
    rule "edge with a lookup"
      st.lookup_ready & (!watch | !st.watching)
      & (st.egress_count > 0 | !send_ready) & (st.request_count > 0 | !miss_ready)
      & (flush_can_start() | !flush)
    ==>
    begin
      clock(true, key, watch, flush, send_ready, miss_ready);
    end;
  endruleset;
endruleset;


-- Host and software, between edges

ruleset e: EntryId do
  rule "host answers a miss request"
    st.host_request[e].pending & st.fill_count < FILL_PLACES
  ==>
  begin
    st.fill_fifo[st.fill_count].id := e;
    st.fill_fifo[st.fill_count].current := true;
    st.fill_fifo[st.fill_count].key := st.host_request[e].key;
    st.fill_fifo[st.fill_count].mapping := fresh_copy(st.host_request[e].key);
    st.fill_count := st.fill_count + 1;
    st.host_request[e].pending := false;
    undefine st.host_request[e].key;
  end;
endruleset;

ruleset i: 0..FILL_PLACES-1 do
  rule "host sends a fill again"
    i < st.fill_count & st.fill_count < FILL_PLACES
  ==>
  begin
    st.fill_fifo[st.fill_count] := st.fill_fifo[i];
    st.fill_count := st.fill_count + 1;
  end;
endruleset;

-- The host changes its mapping first, so every copy made before this point
-- is superseded once the invalidation is accepted.
ruleset k: Key do
  rule "host changes a mapping and invalidates it"
    st.inval_count < INVAL_PLACES
  ==>
  begin
    st.inval_fifo[st.inval_count] := k;
    st.inval_count := st.inval_count + 1;
  end;
endruleset;

rule "core reset"
  true
==>
begin
  cover "core reset with lookups in S1 to S3" lookups_in_flight() > 0;
  cover "core reset with a replay running" head_replaying();
  reset_block();
  reset_host_side();
end;


-- Drain: with no new work, the host answering at once and send_ready high,
-- every accepted lookup must leave within DRAIN_CYCLES edges. The drain runs
-- on a copy and the state is put back, so it adds no states.

function idle(): boolean;
begin
  for e: EntryId do
    if st.entry[e].state != FREE then return false; endif;
  endfor;
  for k: Key do
    if st.outstanding[k] != 0 then return false; endif;
  endfor;
  return true;
end;

rule "drain check"
  !idle() & st.s1.kind = NONE & st.s2.kind = NONE & st.s3.kind = NONE
==>
var saved: State; cycles: 0..DRAIN_CYCLES; any: Key;
begin
  saved := st;
  cycles := 0;
  while !idle() & cycles < DRAIN_CYCLES do
    for e: EntryId do
      if st.host_request[e].pending & st.fill_count < FILL_PLACES then
        st.fill_fifo[st.fill_count].id := e;
        st.fill_fifo[st.fill_count].current := true;
        st.fill_fifo[st.fill_count].key := st.host_request[e].key;
        st.fill_fifo[st.fill_count].mapping := fresh_copy(st.host_request[e].key);
        st.fill_count := st.fill_count + 1;
        st.host_request[e].pending := false;
        undefine st.host_request[e].key;
      endif;
    endfor;
    clock(false, any, false, false, st.egress_count > 0, st.request_count > 0);
    cycles := cycles + 1;
  end;
  assert idle() "accepted lookups not sent within the drain bound";
  st := saved;
end;


cover "full table and empty free list"
  !st.free_head.valid & st.prefetch_count = 0
  & forall e: EntryId do st.entry[e].state != FREE endforall;

cover "two miss requests held back"
  st.request_count >= 2;

cover "filled entry waits behind a replaying entry"
  st.replay_count = 2 & head_replaying()
  & st.entry[st.replay_queue[1]].state = FILLED;


-- Ownership

-- Links are followed as the replay sees them, the write buffer ahead of the
-- link SRAM.
function slots_owned_once(): boolean;
var
  owners: array [SlotId] of 0..3;
  next: array [SlotId] of SlotPtr;
  p: SlotPtr;
  steps: 0..SLOTS+1;
begin
  for s: SlotId do
    owners[s] := 0;
    if isundefined(st.link[s].valid) then
      next[s].valid := false;
    else
      next[s] := st.link[s];
    endif;
  endfor;
  for i: 0..WB_PLACES-1 do
    if i < st.wb_count then
      if st.wb[i].has_link then
        next[st.wb[i].link_from].valid := true;
        next[st.wb[i].link_from].slot := st.wb[i].slot;
      endif;
    endif;
  endfor;
  for i: 0..PREFETCH-1 do
    if i < st.prefetch_count then
      owners[st.prefetched[i]] := owners[st.prefetched[i]] + 1;
    endif;
  endfor;
  p := st.free_head;
  steps := 0;
  while p.valid & steps < SLOTS do
    if owners[p.slot] < 3 then owners[p.slot] := owners[p.slot] + 1; endif;
    p := next[p.slot];
    steps := steps + 1;
  end;
  for e: EntryId do
    if st.entry[e].state != FREE then
      p.valid := true;
      p.slot := st.entry[e].head;
      steps := 0;
      while p.valid & steps < SLOTS do
        if owners[p.slot] < 3 then owners[p.slot] := owners[p.slot] + 1; endif;
        if p.slot = st.entry[e].tail then
          p.valid := false;
        else
          p := next[p.slot];
          steps := steps + 1;
        endif;
      end;
    endif;
  endfor;
  for s: SlotId do
    if owners[s] != 1 then return false; endif;
  endfor;
  return true;
end;

invariant "every park slot is on exactly one list, the free list or a prefetch register"
  slots_owned_once();

function request_out(e: EntryId): boolean;
begin
  if st.entry[e].queued | st.host_request[e].pending then return true; endif;
  for i: 0..FILL_PLACES-1 do
    if i < st.fill_count then
      if st.fill_fifo[i].id = e & st.fill_fifo[i].current then return true; endif;
    endif;
  endfor;
  return (st.s1.kind = FILL & st.s1.fill.id = e & st.s1.fill.current)
    | (st.s2.kind = FILL & st.s2.fill.id = e & st.s2.fill.current)
    | (st.s3.kind = FILL & st.s3.fill.id = e & st.s3.fill.current);
end;

function entries_consistent(): boolean;
var free_seen: array [EntryId] of boolean; queued_seen: array [EntryId] of boolean; open_key: array [Key] of boolean;
begin
  for e: EntryId do
    free_seen[e] := false;
    queued_seen[e] := false;
  endfor;
  for k: Key do open_key[k] := false; endfor;
  for i: 0..ENTRIES-1 do
    if i < st.free_entry_count then free_seen[st.free_entry[i]] := true; endif;
    if i < st.replay_count then queued_seen[st.replay_queue[i]] := true; endif;
  endfor;
  for e: EntryId do
    if (st.entry[e].state = FREE) != free_seen[e] then return false; endif;
    if holds_mapping(e) != queued_seen[e] then return false; endif;
    if st.entry[e].stale & st.entry[e].state != WAITING then return false; endif;
    if st.entry[e].closed & !holds_mapping(e) then return false; endif;
    if st.entry[e].queued & st.entry[e].state != WAITING then return false; endif;
    if st.entry[e].state = WAITING & !request_out(e) then return false; endif;
    if st.entry[e].state = REPLAYING & st.replay_queue[0] != e then return false; endif;
    if st.entry[e].state = REPLAYING & st.list_done & st.read_valid then return false; endif;
    if st.entry[e].state != FREE & !st.entry[e].closed then
      if open_key[st.entry[e].key] then return false; endif;
      open_key[st.entry[e].key] := true;
    endif;
  endfor;
  if st.tail_count > 0 & !head_replaying() then return false; endif;
  return true;
end;

invariant "every entry is in exactly one state, queue and list"
  entries_consistent();
