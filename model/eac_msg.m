-- Miss tracker of churn_eac and the host, at transaction level

const
  KEYS: 2;
  -- A lookup of the replaying key opens an entry of its own only while
  -- another used fill waits, so it needs a third entry.
  ENTRIES: 3;
  SLOTS: 3;
  TAIL_PLACES: 2;
  EGRESS_PLACES: 2;
  -- Copies and late fills are left to the pipeline model, and one fill and
  -- one invalidation are in flight at a time.
  FILL_PLACES: 1;
  INVAL_PLACES: 1;
  RANK_MAX: 7;  -- SLOTS + TAIL_PLACES + EGRESS_PLACES

type
  Key: scalarset(KEYS);
  EntryId: scalarset(ENTRIES);
  SlotId: scalarset(SLOTS);
  Rank: 0..RANK_MAX;
  EntryState: enum { FREE, WAITING, FILLED, REPLAYING };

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

  Entry: record
    state: EntryState;
    key: Key;
    stale: boolean;
    closed: boolean;
    mapping: Copy;
    head: SlotId;
    tail: SlotId;
    next_send: SlotPtr;
    queued: boolean;
    -- opened by a lookup of the replaying key, for the cover points only
    continuation: boolean;
  end;

  -- Fills in flight, per fill ID. Copies of the current generation answer
  -- one request, so they share key and mapping.
  Fills: record
    current: 0..FILL_PLACES;
    old: 0..FILL_PLACES;
    key: Key;
    mapping: Copy;
  end;

  HostRequest: record
    pending: boolean;
    key: Key;
  end;

  CacheLine: record
    valid: boolean;
    mapping: Copy;
  end;

  Send: record
    key: Key;
    watched: boolean;
  end;

  Owners: array [SlotId] of 0..ENTRIES+1;

var
  entry: array [EntryId] of Entry;
  parked: array [SlotId] of Send;
  link: array [SlotId] of SlotPtr;
  free_head: SlotId;
  free_tail: SlotId;
  free_empty: boolean;
  prefetched: SlotPtr;
  cache: array [Key] of CacheLine;

  -- released slots on their way back to the free list, in list order
  run_valid: boolean;
  run_head: SlotId;
  run_tail: SlotId;

  replay_queue: array [0..ENTRIES-1] of EntryId;
  replay_count: 0..ENTRIES;
  tail_fifo: array [0..TAIL_PLACES-1] of Send;
  tail_count: 0..TAIL_PLACES;
  egress: array [0..EGRESS_PLACES-1] of Send;
  egress_count: 0..EGRESS_PLACES;
  request_queue: array [0..ENTRIES-1] of EntryId;
  request_count: 0..ENTRIES;

  host_request: array [EntryId] of HostRequest;
  fills: array [EntryId] of Fills;
  inval_channel: array [0..INVAL_PLACES-1] of Key;
  inval_count: 0..INVAL_PLACES;

  -- one accepted lookup is followed for the data and order checks
  watching: boolean;
  watched_key: Key;
  watched_rank: Rank;

  -- Once traffic stops, every step must lower the drain measure, so the
  -- drain ends, and the stuck check makes sure it ends idle.
  quiet: boolean;
  drain_measure: 0..255;


-- Mapping copies

function fresh_copy(k: Key): Copy;
var c: Copy; n: 0..INVAL_PLACES;
begin
  n := 0;
  for i: 0..INVAL_PLACES-1 do
    if i < inval_count then
      if inval_channel[i] = k then n := n + 1; endif;
    endif;
  endfor;
  c.older := n;
  c.removed := false;
  c.bad := false;
  return c;
end;

procedure age_copy(var c: Copy);
begin
  if c.older > 0 then
    c.older := c.older - 1;
  else
    c.removed := true;
  endif;
end;

function holds_mapping(e: EntryId): boolean;
begin
  return entry[e].state = FILLED | entry[e].state = REPLAYING;
end;

procedure invalidate_copies(k: Key);
begin
  if cache[k].valid then age_copy(cache[k].mapping); endif;
  for e: EntryId do
    if holds_mapping(e) then
      if entry[e].key = k then age_copy(entry[e].mapping); endif;
    endif;
    if fills[e].current > 0 then
      if fills[e].key = k then age_copy(fills[e].mapping); endif;
    endif;
  endfor;
end;

procedure flush_copies();
begin
  for e: EntryId do
    if holds_mapping(e) then
      entry[e].mapping.removed := true;
      entry[e].mapping.older := 0;
    endif;
    if fills[e].current > 0 then
      fills[e].mapping.removed := true;
      fills[e].mapping.older := 0;
    endif;
  endfor;
end;

procedure mark_copies_for_watch(k: Key);
begin
  if cache[k].valid then cache[k].mapping.bad := cache[k].mapping.removed; endif;
  for e: EntryId do
    if holds_mapping(e) then
      if entry[e].key = k then entry[e].mapping.bad := entry[e].mapping.removed; endif;
    endif;
    if fills[e].current > 0 then
      if fills[e].key = k then fills[e].mapping.bad := fills[e].mapping.removed; endif;
    endif;
  endfor;
end;

procedure clear_watch();
begin
  watching := false;
  undefine watched_key;
  undefine watched_rank;
  for k: Key do
    if cache[k].valid then cache[k].mapping.bad := false; endif;
  endfor;
  for e: EntryId do
    if holds_mapping(e) then entry[e].mapping.bad := false; endif;
    if fills[e].current > 0 then fills[e].mapping.bad := false; endif;
  endfor;
end;


-- Block functions

function fill_count(): 0..2*ENTRIES*FILL_PLACES;
var n: 0..2*ENTRIES*FILL_PLACES;
begin
  n := 0;
  for e: EntryId do
    n := n + fills[e].current + fills[e].old;
  endfor;
  return n;
end;

function outstanding(k: Key): 0..RANK_MAX+1;
var n: 0..RANK_MAX+1;
begin
  n := 0;
  for s: SlotId do
    if !isundefined(parked[s].key) then
      if parked[s].key = k then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..TAIL_PLACES-1 do
    if i < tail_count then
      if tail_fifo[i].key = k then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..EGRESS_PLACES-1 do
    if i < egress_count then
      if egress[i].key = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure send_to_egress(s: Send; c: Copy);
begin
  if s.watched then
    assert !c.bad "send carries a mapping removed before its lookup was accepted";
  endif;
  assert egress_count < EGRESS_PLACES "egress overflow";
  egress[egress_count] := s;
  egress_count := egress_count + 1;
end;

-- a new generation turns every fill in flight for the entry into a late one
procedure request_fill(e: EntryId);
begin
  assert !entry[e].queued "second miss request queued for one entry";
  fills[e].old := fills[e].old + fills[e].current;
  fills[e].current := 0;
  undefine fills[e].key;
  undefine fills[e].mapping;
  request_queue[request_count] := e;
  request_count := request_count + 1;
  entry[e].queued := true;
end;

-- A released slot in the prefetch register is taken first.
function pop_free(): SlotId;
var s: SlotId;
begin
  if prefetched.valid then
    s := prefetched.slot;
    prefetched.valid := false;
    undefine prefetched.slot;
    return s;
  endif;
  assert !free_empty "free list empty";
  s := free_head;
  if s = free_tail then
    free_empty := true;
    undefine free_head;
    undefine free_tail;
  else
    assert link[s].valid "free list ends before its tail";
    free_head := link[s].slot;
  endif;
  return s;
end;

procedure free_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].stale := false;
  entry[e].closed := false;
  entry[e].queued := false;
  for i: 0..ENTRIES-1 do
    if i + 1 < replay_count then
      replay_queue[i] := replay_queue[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay_queue[replay_count];
end;

procedure remove_entry_mapping(e: EntryId);
begin
  if entry[e].state = WAITING then
    entry[e].stale := true;
  elsif entry[e].state != FREE then
    entry[e].closed := true;
  endif;
end;

procedure reset_block();
var first: boolean; previous: SlotId;
begin
  undefine entry;
  for e: EntryId do
    entry[e].state := FREE;
    entry[e].stale := false;
    entry[e].closed := false;
    entry[e].queued := false;
  endfor;
  undefine parked;
  first := true;
  for s: SlotId do
    if first then
      free_head := s;
      first := false;
    else
      link[previous].valid := true;
      link[previous].slot := s;
    endif;
    previous := s;
  endfor;
  link[previous].valid := false;
  undefine link[previous].slot;
  free_tail := previous;
  free_empty := false;
  prefetched.valid := false;
  undefine prefetched.slot;
  run_valid := false;
  undefine run_head;
  undefine run_tail;
  undefine cache;
  for k: Key do
    cache[k].valid := false;
  endfor;
  undefine replay_queue;
  replay_count := 0;
  undefine tail_fifo;
  tail_count := 0;
  undefine egress;
  egress_count := 0;
  undefine request_queue;
  request_count := 0;
  watching := false;
  undefine watched_key;
  undefine watched_rank;
end;

-- The host drops its outstanding requests with the core, as it must not
-- answer a request made before a reset.
procedure reset_host_side();
begin
  undefine host_request;
  undefine fills;
  for e: EntryId do
    host_request[e].pending := false;
    fills[e].current := 0;
    fills[e].old := 0;
  endfor;
end;

function matches(e: EntryId; k: Key): boolean;
begin
  if entry[e].state = FREE | entry[e].closed then return false; endif;
  return entry[e].key = k;
end;


-- Drain measure

function entry_weight(e: EntryId): 0..31;
begin
  switch entry[e].state
  case FREE: return 0;
  case REPLAYING: return 8;
  case FILLED: return 9;
  case WAITING:
    return 10 + (entry[e].stale ? 4 : 0)
      + (entry[e].queued ? 3 : (host_request[e].pending ? 2 : 0));
  endswitch;
end;

function measure(): 0..255;
var n: 0..255;
begin
  n := 5 * inval_count + egress_count + 3 * tail_count + fill_count() + (run_valid ? 1 : 0);
  for e: EntryId do
    n := n + entry_weight(e);
  endfor;
  for s: SlotId do
    if !isundefined(parked[s].key) then n := n + 3; endif;
  endfor;
  return n;
end;

procedure drain_step();
begin
  if quiet then
    assert measure() < drain_measure "drain makes no progress";
    drain_measure := measure();
  endif;
end;


startstate "reset"
begin
  reset_block();
  reset_host_side();
  undefine inval_channel;
  inval_count := 0;
  quiet := false;
  undefine drain_measure;
end;


-- Lookups

-- Once the replaying entry's list has left, ingress takes no lookup until
-- its tail FIFO is empty.
function tail_draining(): boolean;
begin
  if replay_count = 0 then return false; endif;
  return entry[replay_queue[0]].state = REPLAYING
    & !entry[replay_queue[0]].next_send.valid & tail_count > 0;
end;

-- A lookup of the replaying entry's key joins its list while sends are left
-- on it and its tail FIFO is empty.
function list_open(e: EntryId): boolean;
begin
  return entry[e].next_send.valid & tail_count = 0;
end;

-- A miss is only offered while at most one entry is in use, so the third
-- entry is only ever opened by a lookup of the replaying key.
function miss_allowed(k: Key): boolean;
var used: 0..ENTRIES;
begin
  if cache[k].valid then return true; endif;
  for f: EntryId do
    if matches(f, k) then return true; endif;
  endfor;
  used := 0;
  for f: EntryId do
    if entry[f].state != FREE then used := used + 1; endif;
  endfor;
  return used < ENTRIES - 1;
end;

-- The lookup takes its credits before acceptance: a free entry (named e,
-- used only if it allocates), a free park slot, a tail FIFO place and an
-- egress place.
ruleset k: Key; e: EntryId; watch: boolean do
  rule "lookup"
    !quiet
    & (!watch | !watching)
    & entry[e].state = FREE
    & (prefetched.valid | !free_empty)
    & tail_count < TAIL_PLACES
    & egress_count < EGRESS_PLACES
    & !tail_draining()
    & miss_allowed(k)
  ==>
  var
    s: Send;
    joined: boolean;
    slot: SlotId;
    m: EntryId;
    queue_before: array [0..ENTRIES-1] of EntryId;
    count_before: 0..ENTRIES;
  begin
    s.key := k;
    s.watched := watch;
    if watch then
      watching := true;
      watched_key := k;
      watched_rank := outstanding(k);
      mark_copies_for_watch(k);
    endif;
    joined := false;
    for f: EntryId do
      if matches(f, k) then
        joined := true;
        m := f;
      endif;
    endfor;
    queue_before := replay_queue;
    count_before := replay_count;
    if joined then
      cover "join to a stale entry" entry[m].stale;
      cover "join to a filled entry" entry[m].state = FILLED;
      cover "join to a continuation entry" entry[m].state = FILLED & entry[m].continuation;
      cover "lookup into the tail FIFO" entry[m].state = REPLAYING & replay_count = 1 & !list_open(m);
      cover "join to the replaying entry's list" entry[m].state = REPLAYING & replay_count = 1 & list_open(m);
      if entry[m].state = REPLAYING & replay_count > 1 then
        -- With another used fill waiting, the lookup opens a filled entry
        -- with the replaying mapping at the back of the replay queue, and
        -- the replaying entry closes.
        cover "lookup of the replaying key opens a filled entry as its list is sent"
          entry[m].next_send.valid;
        cover "lookup of the replaying key opens a filled entry after its list"
          !entry[m].next_send.valid;
        cover "lookup of a continuation's key opens another continuation" entry[m].continuation;
        slot := pop_free();
        parked[slot] := s;
        link[slot].valid := false;
        undefine link[slot].slot;
        entry[e].state := FILLED;
        entry[e].key := k;
        entry[e].stale := false;
        entry[e].closed := false;
        entry[e].queued := false;
        entry[e].continuation := true;
        entry[e].mapping := entry[m].mapping;
        entry[e].head := slot;
        entry[e].tail := slot;
        replay_queue[replay_count] := e;
        replay_count := replay_count + 1;
        entry[m].closed := true;
      elsif entry[m].state = REPLAYING & !list_open(m) then
        tail_fifo[tail_count] := s;
        tail_count := tail_count + 1;
      else
        slot := pop_free();
        parked[slot] := s;
        link[slot].valid := false;
        undefine link[slot].slot;
        link[entry[m].tail].valid := true;
        link[entry[m].tail].slot := slot;
        entry[m].tail := slot;
      endif;
    endif;
    for i: 0..ENTRIES-1 do
      if i < count_before then
        assert replay_queue[i] = queue_before[i] "used fill overtaken in the replay queue";
      endif;
    endfor;
    if !joined then
      if cache[k].valid then
        send_to_egress(s, cache[k].mapping);
      else
        cover "miss while a closed entry of the key waits"
          exists f: EntryId do entry[f].state != FREE & entry[f].closed & entry[f].key = k endexists;
        slot := pop_free();
        parked[slot] := s;
        link[slot].valid := false;
        undefine link[slot].slot;
        entry[e].state := WAITING;
        entry[e].key := k;
        entry[e].stale := false;
        entry[e].closed := false;
        entry[e].continuation := false;
        entry[e].head := slot;
        entry[e].tail := slot;
        request_fill(e);
      endif;
    endif;
  end;
endruleset;


-- Miss requests to the host

rule "miss request taken by the host"
  request_count > 0 & !host_request[request_queue[0]].pending
==>
var e: EntryId;
begin
  e := request_queue[0];
  host_request[e].pending := true;
  host_request[e].key := entry[e].key;
  entry[e].queued := false;
  for i: 0..ENTRIES-1 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine request_queue[request_count];
  drain_step();
end;

rule "miss request for a fill ID the host still holds"
  request_count > 0 & host_request[request_queue[0]].pending
==>
begin
  error "host received a second miss request for an outstanding fill ID";
end;


-- Host

ruleset e: EntryId do
  rule "host answers a miss request"
    host_request[e].pending & fill_count() < FILL_PLACES
  ==>
  begin
    assert fills[e].current = 0 "host answers a request twice";
    fills[e].current := 1;
    fills[e].key := host_request[e].key;
    fills[e].mapping := fresh_copy(host_request[e].key);
    host_request[e].pending := false;
    undefine host_request[e].key;
    drain_step();
  end;

  rule "host sends a fill again"
    !quiet & fills[e].current > 0 & fill_count() < FILL_PLACES
  ==>
  begin
    fills[e].current := fills[e].current + 1;
  end;
endruleset;

-- The host changes its mapping first, so every copy made before this point
-- is superseded once the invalidation is accepted.
ruleset k: Key do
  rule "host changes a mapping and invalidates it"
    !quiet & inval_count < INVAL_PLACES
  ==>
  begin
    inval_channel[inval_count] := k;
    inval_count := inval_count + 1;
  end;
endruleset;


-- Fills and invalidations

ruleset e: EntryId do
  rule "fill of the current generation accepted"
    fills[e].current > 0
  ==>
  var k: Key; c: Copy;
  begin
    k := fills[e].key;
    c := fills[e].mapping;
    fills[e].current := fills[e].current - 1;
    if fills[e].current = 0 then
      undefine fills[e].key;
      undefine fills[e].mapping;
    endif;
    if entry[e].state = WAITING then
      assert entry[e].key = k "fill of the current generation for another key";
      if entry[e].stale then
        cover "fill for a stale entry" true;
        entry[e].stale := false;
        request_fill(e);
      else
        cache[k].valid := true;
        cache[k].mapping := c;
        entry[e].state := FILLED;
        entry[e].mapping := c;
        replay_queue[replay_count] := e;
        replay_count := replay_count + 1;
      endif;
    endif;
    drain_step();
  end;

  rule "late fill dropped"
    fills[e].old > 0
  ==>
  begin
    fills[e].old := fills[e].old - 1;
    drain_step();
  end;
endruleset;

rule "invalidation accepted"
  inval_count > 0
==>
var k: Key;
begin
  k := inval_channel[0];
  for j: 0..INVAL_PLACES-1 do
    if j + 1 < inval_count then
      inval_channel[j] := inval_channel[j + 1];
    endif;
  endfor;
  inval_count := inval_count - 1;
  undefine inval_channel[inval_count];
  invalidate_copies(k);
  for e: EntryId do
    cover "invalidation closes the replaying entry"
      matches(e, k) & entry[e].state = REPLAYING & tail_count > 0;
    cover "invalidation closes a continuation entry" matches(e, k) & entry[e].continuation;
    if matches(e, k) then remove_entry_mapping(e); endif;
  endfor;
  cache[k].valid := false;
  undefine cache[k].mapping;
  drain_step();
end;

-- A flush counts as a change of every mapping at its acceptance.
rule "flush"
  !quiet
==>
begin
  flush_copies();
  for e: EntryId do
    if !entry[e].closed then remove_entry_mapping(e); endif;
  endfor;
  undefine cache;
  for k: Key do
    cache[k].valid := false;
  endfor;
end;

ruleset k: Key do
  rule "line evicted"
    !quiet & cache[k].valid
  ==>
  begin
    cache[k].valid := false;
    undefine cache[k].mapping;
  end;
endruleset;

rule "core reset"
  !quiet
==>
begin
  cover "core reset with sends parked" exists s: SlotId do !isundefined(parked[s].key) endexists;
  reset_block();
  reset_host_side();
end;


-- Replay

rule "replay starts"
  replay_count > 0 & entry[replay_queue[0]].state = FILLED & !run_valid
==>
var e: EntryId;
begin
  e := replay_queue[0];
  cover "continuation entry starts replaying" entry[e].continuation;
  entry[e].state := REPLAYING;
  entry[e].next_send.valid := true;
  entry[e].next_send.slot := entry[e].head;
  drain_step();
end;

rule "replay sends from the list"
  replay_count > 0 & entry[replay_queue[0]].state = REPLAYING
  & entry[replay_queue[0]].next_send.valid
  & egress_count < EGRESS_PLACES
==>
var e: EntryId; s: SlotId;
begin
  e := replay_queue[0];
  s := entry[e].next_send.slot;
  send_to_egress(parked[s], entry[e].mapping);
  undefine parked[s];
  if s = entry[e].tail then
    entry[e].next_send.valid := false;
    undefine entry[e].next_send.slot;
  else
    entry[e].next_send := link[s];
  endif;
  if !run_valid & !prefetched.valid then
    prefetched.valid := true;
    prefetched.slot := s;
  else
    cover "released slot waits in a run behind another" run_valid;
    if !run_valid then run_head := s; endif;
    run_tail := s;
    run_valid := true;
  endif;
  drain_step();
end;

rule "replay sends from the tail FIFO"
  replay_count > 0 & entry[replay_queue[0]].state = REPLAYING
  & !entry[replay_queue[0]].next_send.valid
  & tail_count > 0 & egress_count < EGRESS_PLACES
==>
begin
  send_to_egress(tail_fifo[0], entry[replay_queue[0]].mapping);
  for j: 0..TAIL_PLACES-1 do
    if j + 1 < tail_count then
      tail_fifo[j] := tail_fifo[j + 1];
    endif;
  endfor;
  tail_count := tail_count - 1;
  undefine tail_fifo[tail_count];
  drain_step();
end;

rule "replayed entry freed"
  replay_count > 0 & entry[replay_queue[0]].state = REPLAYING
  & !entry[replay_queue[0]].next_send.valid & tail_count = 0
==>
begin
  cover "closed entry freed while its continuation waits"
    exists f: EntryId do
      entry[f].state = FILLED & entry[f].continuation & entry[f].key = entry[replay_queue[0]].key
    endexists;
  free_entry(replay_queue[0]);
  drain_step();
end;

-- The run joins the free list at its tail, while its list is still sent or
-- once it has left. With the free list empty it becomes the free list by
-- its head and tail alone.
rule "run returned to the free list"
  run_valid
==>
begin
  cover "run returned while its list is still sent"
    replay_count > 0 & entry[replay_queue[0]].state = REPLAYING
    & entry[replay_queue[0]].next_send.valid;
  if free_empty then
    cover "run becomes the whole free list" true;
    free_head := run_head;
    free_empty := false;
  else
    cover "run joins the free list behind a free slot" true;
    link[free_tail].valid := true;
    link[free_tail].slot := run_head;
  endif;
  free_tail := run_tail;
  run_valid := false;
  undefine run_head;
  undefine run_tail;
  drain_step();
end;

rule "replay queue names an entry that is not filled"
  replay_count > 0
  & entry[replay_queue[0]].state != FILLED & entry[replay_queue[0]].state != REPLAYING
==>
begin
  error "replay queue holds an entry that is neither filled nor replaying";
end;

rule "tail FIFO holds sends with no replaying entry"
  tail_count > 0
  & (replay_count = 0 | entry[replay_queue[0]].state != REPLAYING)
==>
begin
  error "tail FIFO holds sends but no entry is replaying";
end;


-- Egress

rule "send leaves"
  egress_count > 0
==>
var s: Send;
begin
  s := egress[0];
  for j: 0..EGRESS_PLACES-1 do
    if j + 1 < egress_count then
      egress[j] := egress[j + 1];
    endif;
  endfor;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
  if s.watched then
    assert watched_rank = 0 "send left ahead of an older send of its key";
    clear_watch();
  elsif watching then
    if s.key = watched_key then
      assert watched_rank > 0 "send left ahead of an older send of its key";
      cover "older send of the watched key leaves first" true;
      watched_rank := watched_rank - 1;
    endif;
  endif;
  drain_step();
end;


-- Drain

function idle(): boolean;
begin
  for e: EntryId do
    if entry[e].state != FREE then return false; endif;
  endfor;
  return tail_count = 0 & egress_count = 0 & !run_valid;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
  drain_measure := measure();
end;

-- keeps a drained state from counting as stuck
rule "drained"
  quiet & idle()
==>
begin
end;


-- Ownership

procedure own_list(var owners: Owners; head: SlotId; tail: SlotId);
var p: SlotPtr; steps: 0..SLOTS+1;
begin
  p.valid := true;
  p.slot := head;
  steps := 0;
  while p.valid & steps <= SLOTS do
    if owners[p.slot] <= ENTRIES then owners[p.slot] := owners[p.slot] + 1; endif;
    if p.slot = tail then p.valid := false; else p := link[p.slot]; endif;
    steps := steps + 1;
  end;
end;

function lists_own_each_slot_once(): boolean;
var owners: Owners;
begin
  for s: SlotId do owners[s] := 0; endfor;
  if !free_empty then own_list(owners, free_head, free_tail); endif;
  if run_valid then own_list(owners, run_head, run_tail); endif;
  if prefetched.valid then
    if owners[prefetched.slot] <= ENTRIES then owners[prefetched.slot] := owners[prefetched.slot] + 1; endif;
  endif;
  for e: EntryId do
    if entry[e].state = REPLAYING then
      if entry[e].next_send.valid then own_list(owners, entry[e].next_send.slot, entry[e].tail); endif;
    elsif entry[e].state != FREE then
      own_list(owners, entry[e].head, entry[e].tail);
    endif;
  endfor;
  for s: SlotId do
    if owners[s] != 1 then return false; endif;
  endfor;
  return true;
end;

invariant "every park slot is on exactly one list, the run or the prefetch register"
  lists_own_each_slot_once();

invariant "entry state, flags and queues agree"
  forall e: EntryId do
    (entry[e].stale -> entry[e].state = WAITING)
    & (entry[e].closed -> holds_mapping(e))
    & (entry[e].queued -> entry[e].state = WAITING)
    & (entry[e].state = WAITING
       -> (entry[e].queued | host_request[e].pending | fills[e].current > 0))
    & (holds_mapping(e)
       = exists i: 0..ENTRIES-1 do i < replay_count & replay_queue[i] = e endexists)
    & (entry[e].state = REPLAYING -> replay_queue[0] = e)
    & ((entry[e].state = WAITING | entry[e].state = FILLED)
       -> (!isundefined(parked[entry[e].head].key)
           & parked[entry[e].head].key = entry[e].key))
    & forall f: EntryId do
        (e != f & entry[e].state != FREE & entry[f].state != FREE
         & !entry[e].closed & !entry[f].closed) -> entry[e].key != entry[f].key
      endforall
  endforall;

cover "two miss requests held back"
  request_count = 2;

cover "full table and empty free list"
  free_empty & !prefetched.valid & forall e: EntryId do entry[e].state != FREE endforall;

cover "tail FIFO drains with lookups held off"
  tail_draining();
