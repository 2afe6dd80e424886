-- churn_eac lookup pipeline and miss tracker, register by register

const
  KEYS: 2;
  -- Admission holds a free entry for every lookup in flight, so with two
  -- entries no lookup ever reaches a filled entry. Three is the smallest
  -- table that shows joins to filled entries.
  ENTRIES: 3;
  -- The stream mode needs a fourth slot for a run next to a free slot. The
  -- host ops mode keeps one slot aside and uses three.
  SLOTS: 4;
  PREFETCH: 2;
  WB_PLACES: 2;
  TAIL_PLACES: 2;
  -- A list read waits for one place more than the lookups, the read in
  -- flight and a possible tail FIFO send. With two places and lookup_ready
  -- held high no read is ever issued.
  EGRESS_PLACES: 3;
  INVAL_PLACES: 1;
  OUT_MAX: 15;
  -- lookups outstanding at the transmit engine, in each mode
  HOST_OPS_LOOKUPS: 3;
  STREAM_LOOKUPS: 6;
  DRAIN_CYCLES: 64;

type
  Key: scalarset(KEYS);
  -- All keys share one tag, so a line hits every key that hashes to its set.
  -- Under one seed each key has a set of its own.
  SetId: 0..KEYS-1;
  SlotId: scalarset(SLOTS);
  EntryId: scalarset(ENTRIES);
  Count: 0..OUT_MAX;
  EntryState: enum { FREE, WAITING, FILLED, REPLAYING };
  OpKind: enum { NONE, LOOKUP, FILL, INVAL, FLUSH, SWEEP };
  ReplayState: enum { IDLE, LOAD, RUN };
  Mode: enum { HOST_OPS, STREAMS, RELEASES };
  CopyAction: enum { MARK, UNMARK };

  SlotPtr: record
    valid: boolean;
    slot: SlotId;
  end;

  -- One copy of a host mapping. bad marks a copy that a watched
  -- invalidation or flush removed.
  Copy: record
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
    send: Send;        -- lookup
    hit: boolean;      -- lookup, from S2 on
    foreign: boolean;  -- lookup hit on a line that another key filled
    mapping: Copy;     -- lookup hit
    fill: Fill;
    key: Key;          -- invalidation
    hold: boolean;     -- invalidation, from S2 on
    set: SetId;        -- array write of a used fill, invalidation or sweep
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
    -- opened by a lookup of the replaying key while another used fill
    -- waited, for the cover points only
    continuation: boolean;
  end;

  WbPlace: record
    slot: SlotId;
    payload: Send;
    park_valid: boolean;
    link_valid: boolean;
    link_address: SlotId;
  end;

  Owners: array [SlotId] of 0..3;

  Line: record
    valid: boolean;
    owner: Key;
    mapping: Copy;
  end;

  HostRequest: record
    pending: boolean;
    key: Key;
  end;

  State: record
    mode: Mode;

    -- ingress
    lookup_ready: boolean;
    port: Op;
    host_wait: 0..2;
    sweep_active: boolean;
    sweep_set: SetId;
    flush_req: boolean;
    home: array [Key] of SetId;

    -- host ports
    fill_seen: boolean;
    inval_seen: boolean;
    fill_ready: boolean;
    inval_ready: boolean;
    hop: Op;

    -- S2 and S3
    s2: Op;
    s2_parks: boolean;
    s3: Op;

    -- cache and pending-fill table
    line: array [SetId] of Line;
    entry: array [EntryId] of Entry;
    free_entry: array [0..ENTRIES-1] of EntryId;
    free_entry_count: 0..ENTRIES;
    request_queue: array [0..ENTRIES-1] of EntryId;
    request_count: 0..ENTRIES;
    replay_queue: array [0..ENTRIES-1] of EntryId;
    replay_count: 0..ENTRIES;

    -- park and link SRAMs, write buffer, free list
    park: array [SlotId] of Send;
    link: array [SlotId] of SlotId;
    wb: array [0..WB_PLACES-1] of WbPlace;
    wb_count: 0..WB_PLACES;
    wb_fresh: boolean;
    prefetched: array [0..PREFETCH-1] of SlotId;
    prefetch_count: 0..PREFETCH;
    free_head: SlotId;
    free_tail: SlotId;
    free_count: 0..SLOTS;
    prefetch_read_q: boolean;
    read_address_q: SlotId;
    link_drained_q: boolean;
    spare: SlotId;

    -- released slots waiting to go back to the free list
    run_valid: boolean;
    run_head: SlotId;
    run_tail: SlotId;
    run_count: 0..SLOTS;
    splice_pending: boolean;

    -- replay engine
    replay_state: ReplayState;
    replay_tail: SlotId;
    replay_mapping: Copy;
    replay_address: SlotId;
    replay_more: boolean;
    replay_read_q: boolean;
    parked_read_q: boolean;
    tail_read_q: boolean;
    tail_fifo: array [0..TAIL_PLACES-1] of Send;
    tail_count: 0..TAIL_PLACES;
    -- lookup_held and credit_short_q of the RTL, only ever used together
    held_short_q: boolean;
    -- checker: a lookup was held with a prefetched slot or a write buffer
    -- place short
    park_short_q: boolean;

    -- egress queue and send register
    egress: array [0..EGRESS_PLACES-1] of Send;
    egress_count: 0..EGRESS_PLACES;
    send_valid: boolean;
    send_payload: Send;

    -- host
    host_request: array [EntryId] of HostRequest;
    fill_valid: boolean;
    fill_data: Fill;
    fill_repeat: boolean;
    host_acted: boolean;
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

procedure visit_copy(var c: Copy; action: CopyAction);
begin
  c.bad := action = MARK;
end;

function holds_mapping(e: EntryId): boolean;
begin
  return st.entry[e].state = FILLED | st.entry[e].state = REPLAYING;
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

-- every live copy of key k, or of all keys
procedure visit_copies(k: Key; every_key: boolean; action: CopyAction);
begin
  for s: SetId do
    if st.line[s].valid then
      if every_key | st.line[s].owner = k then visit_copy(st.line[s].mapping, action); endif;
    endif;
  endfor;
  for e: EntryId do
    if holds_mapping(e) then
      if every_key | st.entry[e].key = k then visit_copy(st.entry[e].mapping, action); endif;
    endif;
  endfor;
  if st.replay_state = RUN then
    if every_key | st.entry[st.replay_queue[0]].key = k then
      visit_copy(st.replay_mapping, action);
    endif;
  endif;
  if st.fill_valid then
    if st.fill_data.current then
      if every_key | st.fill_data.key = k then visit_copy(st.fill_data.mapping, action); endif;
    endif;
  endif;
  visit_op(st.hop, k, every_key, action);
  visit_op(st.s2, k, every_key, action);
  visit_op(st.s3, k, every_key, action);
end;

function op_marked(var o: Op; k: Key): boolean;
begin
  if o.kind = LOOKUP then
    if !isundefined(o.hit) then
      if o.hit & o.send.key = k then return o.mapping.bad; endif;
    endif;
  elsif o.kind = FILL then
    if o.fill.current then
      if o.fill.key = k then return o.fill.mapping.bad; endif;
    endif;
  endif;
  return false;
end;

-- some copy of key k is marked
function key_marked(k: Key): boolean;
begin
  for s: SetId do
    if st.line[s].valid then
      if st.line[s].owner = k & st.line[s].mapping.bad then return true; endif;
    endif;
  endfor;
  for e: EntryId do
    if holds_mapping(e) then
      if st.entry[e].key = k & st.entry[e].mapping.bad then return true; endif;
    endif;
  endfor;
  if st.replay_state = RUN then
    if st.entry[st.replay_queue[0]].key = k & st.replay_mapping.bad then return true; endif;
  endif;
  if st.fill_valid then
    if st.fill_data.current then
      if st.fill_data.key = k & st.fill_data.mapping.bad then return true; endif;
    endif;
  endif;
  return op_marked(st.hop, k) | op_marked(st.s2, k) | op_marked(st.s3, k);
end;

function fresh_copy(): Copy;
var c: Copy;
begin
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


-- Small functions

procedure clear_op(var o: Op);
begin
  undefine o;
  o.kind := NONE;
end;

procedure age_fill(var f: Fill; e: EntryId);
begin
  if f.id = e & f.current then
    f.current := false;
    undefine f.key;
    undefine f.mapping;
  endif;
end;

-- A new generation turns every fill in flight for the entry into a late one.
procedure request_fill(e: EntryId);
begin
  assert !st.entry[e].queued "second miss request queued for one entry";
  assert st.request_count < ENTRIES "miss request queue overflow";
  if st.fill_valid then age_fill(st.fill_data, e); endif;
  if st.hop.kind = FILL then age_fill(st.hop.fill, e); endif;
  if st.s2.kind = FILL then age_fill(st.s2.fill, e); endif;
  if st.s3.kind = FILL then age_fill(st.s3.fill, e); endif;
  st.request_queue[st.request_count] := e;
  st.request_count := st.request_count + 1;
  st.entry[e].queued := true;
end;

function matched_in(var o: State; e: EntryId; k: Key): boolean;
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

procedure egress_push(s: Send);
begin
  assert st.egress_count < EGRESS_PLACES "egress queue overflow";
  st.egress[st.egress_count] := s;
  st.egress_count := st.egress_count + 1;
end;

function lookups_in_flight(var o: State): 0..3;
var n: 0..3;
begin
  n := 0;
  if o.port.kind = LOOKUP then n := n + 1; endif;
  if o.s2.kind = LOOKUP then n := n + 1; endif;
  if o.s3.kind = LOOKUP then n := n + 1; endif;
  return n;
end;

function head_replaying(): boolean;
begin
  return st.replay_state != IDLE;
end;

-- Link of a slot as it will end in the SRAM: the youngest live buffered
-- write, else the SRAM. The invariants follow links this way, and a read
-- checks on its own that the RTL forwards the same value.
function forwarded_link(var o: State; s: SlotId): SlotPtr;
var p: SlotPtr; hits: 0..WB_PLACES;
begin
  p.valid := false;
  hits := 0;
  for i: 0..WB_PLACES-1 do
    if i < o.wb_count then
      if o.wb[i].link_valid then
        if o.wb[i].link_address = s then
          p.valid := true;
          p.slot := o.wb[i].slot;
          hits := hits + 1;
        endif;
      endif;
    endif;
  endfor;
  if hits = 0 & !isundefined(o.link[s]) then
    p.valid := true;
    p.slot := o.link[s];
  endif;
  return p;
end;

function buffered_links(var o: State; s: SlotId): 0..WB_PLACES;
var hits: 0..WB_PLACES;
begin
  hits := 0;
  for i: 0..WB_PLACES-1 do
    if i < o.wb_count then
      if o.wb[i].link_valid then
        if o.wb[i].link_address = s then hits := hits + 1; endif;
      endif;
    endif;
  endfor;
  return hits;
end;

-- RTL's link forward (eac_write_buffer): in the cycle after an insert, the
-- last insert wins if it links the slot. Otherwise every live buffered link
-- to the slot is ORed, which is right only while they agree.
function last_link_match(var o: State; s: SlotId): boolean;
begin
  if o.wb_fresh then
    if o.wb[o.wb_count - 1].link_valid then
      return o.wb[o.wb_count - 1].link_address = s;
    endif;
  endif;
  return false;
end;

function forward_ors_links(var o: State; s: SlotId): boolean;
begin
  if last_link_match(o, s) then return false; endif;
  for i: 0..WB_PLACES-1 do
    for j: 0..WB_PLACES-1 do
      if i < o.wb_count & j < o.wb_count then
        if o.wb[i].link_valid & o.wb[j].link_valid then
          if o.wb[i].link_address = s & o.wb[j].link_address = s then
            if o.wb[i].slot != o.wb[j].slot then return true; endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- value the RTL forwards, once forward_ors_links is false
function rtl_forwarded_link(var o: State; s: SlotId): SlotPtr;
var p: SlotPtr;
begin
  if last_link_match(o, s) then
    p.valid := true;
    p.slot := o.wb[o.wb_count - 1].slot;
    return p;
  endif;
  p.valid := false;
  for i: 0..WB_PLACES-1 do
    if i < o.wb_count then
      if o.wb[i].link_valid then
        if o.wb[i].link_address = s then
          p.valid := true;
          p.slot := o.wb[i].slot;
        endif;
      endif;
    endif;
  endfor;
  if !p.valid & !isundefined(o.link[s]) then
    p.valid := true;
    p.slot := o.link[s];
  endif;
  return p;
end;

-- A link read: the RTL's forward must give the youngest write.
function read_link(var o: State; s: SlotId): SlotPtr;
var p: SlotPtr; q: SlotPtr;
begin
  assert !forward_ors_links(o, s) "link read ORs two different buffered links";
  p := rtl_forwarded_link(o, s);
  q := forwarded_link(o, s);
  assert p.valid = q.valid "link forward is not the youngest write";
  if p.valid then
    assert p.slot = q.slot "link forward is not the youngest write";
  endif;
  return p;
end;

function buffered_parks(var o: State; s: SlotId): 0..WB_PLACES;
var hits: 0..WB_PLACES;
begin
  hits := 0;
  for i: 0..WB_PLACES-1 do
    if i < o.wb_count then
      if o.wb[i].park_valid then
        if o.wb[i].slot = s then hits := hits + 1; endif;
      endif;
    endif;
  endfor;
  return hits;
end;


-- First slot of an entry's list that the replay has not released. The
-- replaying entry's list starts at the read in flight or the next read.
function list_start(var o: State; e: EntryId): SlotPtr;
var p: SlotPtr;
begin
  p.valid := true;
  if o.entry[e].state = REPLAYING & o.replay_state = RUN then
    if o.replay_read_q then
      p.slot := o.read_address_q;
    elsif o.replay_more then
      p.slot := o.replay_address;
    else
      p.valid := false;
    endif;
  else
    p.slot := o.entry[e].head;
  endif;
  return p;
end;

-- The free list in the SRAM. While a prefetch read is in flight, its head
-- register holds the slot just taken, and the link being read names the
-- next one.
function free_start(var o: State): SlotPtr;
var p: SlotPtr;
begin
  p.valid := o.free_count > 0;
  if p.valid then
    if o.prefetch_read_q then
      p := forwarded_link(o, o.free_head);
    else
      p.slot := o.free_head;
    endif;
  endif;
  return p;
end;

procedure mark_chain(var live_link: array [SlotId] of boolean; start: SlotPtr; count: 0..SLOTS);
var p: SlotPtr; steps: 1..SLOTS;
begin
  p := start;
  steps := 1;
  while p.valid & steps < count do
    live_link[p.slot] := true;
    p := forwarded_link(st, p.slot);
    steps := steps + 1;
  end;
end;


-- Dead SRAM words and registers are made undefined after every edge, so
-- states that differ only in them are merged. A read of a dead word is then
-- an error.

procedure normalize();
var
  live_link: array [SlotId] of boolean;
  live_park: array [SlotId] of boolean;
  p: SlotPtr;
  steps: 0..SLOTS;
begin
  for s: SlotId do
    live_link[s] := false;
    live_park[s] := false;
  endfor;

  -- entry lists
  for f: EntryId do
    if st.entry[f].state != FREE then
      p := list_start(st, f);
      steps := 0;
      while p.valid & steps < SLOTS do
        live_park[p.slot] := true;
        if p.slot = st.entry[f].tail then
          p.valid := false;
        else
          live_link[p.slot] := true;
          p := forwarded_link(st, p.slot);
          steps := steps + 1;
        endif;
      end;
    endif;
  endfor;

  -- run and free list
  -- The run's tail still links to the rest of the list while the list is
  -- read, since the next slot read joins the run.
  if st.run_valid then
    if st.replay_state = RUN then
      p := list_start(st, st.replay_queue[0]);
      if p.valid then live_link[st.run_tail] := true; endif;
    endif;
    p.valid := true;
    p.slot := st.run_head;
    mark_chain(live_link, p, st.run_count);
  else
    undefine st.run_head;
    undefine st.run_tail;
    st.run_count := 0;
  endif;
  if st.free_count > 0 then
    if st.prefetch_read_q then live_link[st.free_head] := true; endif;
    mark_chain(live_link, free_start(st), st.free_count);
  else
    undefine st.free_head;
    undefine st.free_tail;
  endif;

  for s: SlotId do
    if !live_link[s] | buffered_links(st, s) > 0 then undefine st.link[s]; endif;
    if !live_park[s] | buffered_parks(st, s) > 0 then undefine st.park[s]; endif;
  endfor;
  for i: 0..WB_PLACES-1 do
    if i < st.wb_count then
      if !st.wb[i].park_valid | !live_park[st.wb[i].slot] then
        undefine st.wb[i].payload;
      endif;
    endif;
  endfor;

  -- registers read only next to others
  if st.wb_count = 0 then st.link_drained_q := false; endif;
  if !st.replay_read_q then
    st.held_short_q := false;
    st.park_short_q := false;
  endif;
  if st.replay_state = RUN then
    undefine st.entry[st.replay_queue[0]].head;
    p := list_start(st, st.replay_queue[0]);
    if !p.valid then
      undefine st.entry[st.replay_queue[0]].tail;
      undefine st.replay_tail;
    endif;
  endif;
end;


-- Reset

procedure reset_block();
var first: boolean; previous: SlotId; n: 0..KEYS;
begin
  st.lookup_ready := false;
  clear_op(st.port);
  st.host_wait := 0;
  st.sweep_active := false;
  st.sweep_set := 0;
  st.flush_req := false;
  n := 0;
  for k: Key do
    st.home[k] := n;
    n := n + 1;
  endfor;
  st.fill_seen := false;
  st.inval_seen := false;
  st.fill_ready := false;
  st.inval_ready := false;
  clear_op(st.hop);
  clear_op(st.s2);
  st.s2_parks := false;
  clear_op(st.s3);

  undefine st.line;
  for s: SetId do st.line[s].valid := false; endfor;
  undefine st.entry;
  undefine st.free_entry;
  st.free_entry_count := 0;
  for e: EntryId do release_entry(e); endfor;
  undefine st.request_queue;
  st.request_count := 0;
  undefine st.replay_queue;
  st.replay_count := 0;

  undefine st.park;
  undefine st.link;
  undefine st.spare;
  st.free_count := 0;
  first := true;
  for s: SlotId do
    if st.mode = HOST_OPS & isundefined(st.spare) then
      st.spare := s;
    else
      if first then
        st.free_head := s;
        first := false;
      else
        st.link[previous] := s;
      endif;
      previous := s;
      st.free_count := st.free_count + 1;
    endif;
  endfor;
  st.free_tail := previous;
  undefine st.wb;
  st.wb_count := 0;
  st.wb_fresh := false;
  undefine st.prefetched;
  st.prefetch_count := 0;
  st.prefetch_read_q := false;
  undefine st.read_address_q;
  st.link_drained_q := false;
  st.run_valid := false;
  undefine st.run_head;
  undefine st.run_tail;
  st.run_count := 0;
  st.splice_pending := false;

  st.replay_state := IDLE;
  undefine st.replay_tail;
  undefine st.replay_mapping;
  undefine st.replay_address;
  undefine st.replay_more;
  st.replay_read_q := false;
  st.parked_read_q := false;
  undefine st.tail_read_q;
  undefine st.tail_fifo;
  st.tail_count := 0;
  st.held_short_q := false;
  st.park_short_q := false;

  undefine st.egress;
  st.egress_count := 0;
  st.send_valid := false;
  undefine st.send_payload;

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
  st.fill_valid := false;
  undefine st.fill_data;
  undefine st.fill_repeat;
  st.host_acted := false;
end;


-- The releases mode fills one prefetch register only, so that a run meets
-- free slots and splices early with four slots.
function prefetch_places(var o: State): 1..PREFETCH;
begin
  if o.mode = RELEASES then return 1; endif;
  return PREFETCH;
end;


-- One clock edge. Every signal of the cycle before the edge is worked out
-- from old, the registers as they stood, and the inputs of that cycle.

procedure clock(lookup_valid: boolean; key: Key; watch: boolean;
                send_ready: boolean; fill_first: boolean; mark: boolean; hold: boolean);
var
  old: State;
  o: Op;
  slot_op: Op;
  e: EntryId;
  match_entry: EntryId;
  matched: boolean;
  slot: SlotId;
  payload: Send;
  link_next: SlotPtr;
  list_address: SlotId;
  k3: Key;

  -- S1 slot and flush
  write_ahead: boolean;
  flush_start: boolean;
  reads: boolean;

  -- S3 outcome
  s2_lookup: boolean;
  s3_lookup: boolean;
  tail_push: boolean;
  split: boolean;
  rq_more: boolean;
  join: boolean;
  join_replay: boolean;
  list_open: boolean;
  send_hit: boolean;
  alloc: boolean;

  -- replay engine and egress slots
  running: boolean;
  list_pending: boolean;
  inflight: 0..4;
  free_places: 0..EGRESS_PLACES;
  slot_now: boolean;
  slot_next: boolean;
  rp_read: boolean;
  tail_release: boolean;
  rp_free: boolean;
  rp_drain: boolean;
  rp_busy: boolean;
  rp_start: boolean;
  replay_yield: boolean;
  buffer_turn: boolean;
  egress_credit: boolean;

  -- released slots and free list
  places: 1..PREFETCH;
  recycle: boolean;
  append: boolean;
  splice: boolean;
  spliced_tail: SlotId;
  free_empty: boolean;
  head_now: SlotPtr;

  -- park and link ports
  splice_write: boolean;
  park_idle: boolean;
  link_idle: boolean;
  head_park: boolean;
  head_link: boolean;
  wb_drain: boolean;
  free_last: boolean;
  prefetch_take: boolean;
  prefetch_read: boolean;
  insert: boolean;

  -- admission and grants
  needed: 0..5;
  park_credit: boolean;
  tail_credit: boolean;
  credit_ok: boolean;
  open: boolean;
  lookup_owed: boolean;
  grant: boolean;
  grant_fill: boolean;
  ready_next: boolean;
  fill_valid: boolean;
  inval_valid: boolean;
  inval_accepted: boolean;
  accepted: boolean;
  pop: boolean;
  fresh: 0..WB_PLACES-1;
  watch_done: boolean;
begin
  old := st;
  watch_done := false;
  st.host_acted := false;

  -- S1 slot
  write_ahead := old.s2.kind = FILL | old.s2.kind = INVAL | old.s3.kind = FILL | old.s3.kind = INVAL;
  flush_start := old.flush_req & !old.sweep_active & !old.lookup_ready & old.port.kind = NONE
                 & old.host_wait = 0 & !write_ahead;
  clear_op(slot_op);
  if old.sweep_active | flush_start then
    assert old.port.kind = NONE & old.hop.kind = NONE "two ops in one S1 slot";
    if flush_start then slot_op.kind := FLUSH; else slot_op.kind := SWEEP; endif;
    slot_op.set := old.sweep_set;
  elsif old.port.kind = LOOKUP then
    assert old.hop.kind = NONE "two ops in one S1 slot";
    slot_op := old.port;
  else
    slot_op := old.hop;
  endif;
  reads := old.port.kind = LOOKUP | old.hop.kind != NONE;
  assert !(reads & (old.s3.kind = FILL | old.s3.kind = INVAL | old.s3.kind = FLUSH | old.s3.kind = SWEEP))
    "array read in the slot of an array write";

  -- S3 search, one port for every op
  o := old.s3;
  matched := false;
  if o.kind = LOOKUP | o.kind = INVAL then
    if o.kind = LOOKUP then k3 := o.send.key; else k3 := o.key; endif;
    for m: EntryId do
      if matched_in(old, m, k3) then
        assert !matched "two open entries for one key";
        matched := true;
        match_entry := m;
      endif;
    endfor;
  endif;

  -- replay engine state
  running := old.replay_state = RUN;
  if old.replay_read_q then
    list_pending := !old.tail_read_q;
  else
    list_pending := running & old.replay_more;
  endif;
  list_open := (old.replay_state = LOAD | (running & list_pending)) & old.tail_count = 0;

  -- S3 outcome
  s2_lookup := old.s2.kind = LOOKUP;
  s3_lookup := o.kind = LOOKUP;
  rq_more := old.replay_count > 1;
  tail_push := false;
  join_replay := false;
  split := false;
  if s3_lookup & matched then
    if old.entry[match_entry].state = REPLAYING then
      split := rq_more;
      join_replay := list_open & !rq_more;
      tail_push := !list_open & !rq_more;
    endif;
  endif;
  join := s3_lookup & matched & !tail_push & !split;
  send_hit := s3_lookup & !matched & o.hit;
  alloc := s3_lookup & !matched & !o.hit;

  -- egress slots and the replay
  inflight := lookups_in_flight(old) + (old.lookup_ready ? 1 : 0);
  free_places := EGRESS_PLACES - old.egress_count;
  slot_now := !s3_lookup & !old.replay_read_q & free_places > inflight;
  slot_next := (!s2_lookup | old.s2_parks)
               & free_places > inflight + (old.replay_read_q ? 1 : 0) + (slot_now ? 1 : 0);
  replay_yield := old.replay_read_q & old.held_short_q;
  -- A read given up must let the write buffer drain or the prefetch refill.
  -- A short tail FIFO only drains after the list.
  assert !(running & list_pending & slot_next & replay_yield & !old.park_short_q)
    "replay yields a cycle that brings back no credit";
  -- After a read in a parking lookup's place, the next cycle without one
  -- goes to the write buffer while a lookup follows in S1, so that joins
  -- drain while the list is read.
  buffer_turn := old.parked_read_q & !old.s2_parks & old.port.kind = LOOKUP & old.wb_count > 0;
  rp_read := running & list_pending & slot_next & !replay_yield & !buffer_turn;
  tail_release := running & !list_pending & !old.replay_read_q & slot_now & old.tail_count > 0;
  rp_free := running & !list_pending & old.tail_count = 0 & !tail_push;
  rp_drain := running & !list_pending & old.tail_count > 0;
  rp_busy := (old.replay_state = IDLE & old.replay_count > 0) | old.replay_state = LOAD
             | (running & (list_pending | old.tail_count > 0));
  rp_start := old.replay_state = IDLE & old.replay_count > 0;
  egress_credit := free_places > inflight + (old.replay_read_q ? 1 : 0)
                   + (tail_release ? 1 : 0) + (rp_read ? 1 : 0);
  cover "replay yields a cycle to a lookup held for park credits"
    running & list_pending & slot_next & replay_yield;
  cover "list read in the place of a parking lookup" rp_read & s2_lookup;

  -- released slots
  places := prefetch_places(old);
  recycle := old.replay_read_q & !old.run_valid & old.prefetch_count < places;
  append := old.replay_read_q & !recycle;
  free_empty := old.free_count = 0;
  free_last := old.free_count = 1;
  splice := old.run_valid
            & (old.splice_pending | (old.prefetch_count < places & (free_empty | !rp_read)));
  if append then
    spliced_tail := old.read_address_q;
  elsif old.run_valid then
    spliced_tail := old.run_tail;
  endif;
  splice_write := splice & !free_empty;

  -- free list head, from the link that a prefetch read has just returned
  head_now.valid := !free_empty;
  if old.prefetch_read_q then
    slot := old.read_address_q;
    head_now := read_link(old, slot);
    assert head_now.valid "free list link read before it was written";
    assert !(splice & free_empty) "splice into an empty free list with a prefetch read in flight";
  elsif !free_empty then
    head_now.slot := old.free_head;
  endif;

  -- park and link ports
  park_idle := !rp_read;
  link_idle := park_idle & !splice_write;
  head_park := false;
  head_link := false;
  if old.wb_count > 0 then
    head_park := old.wb[0].park_valid;
    head_link := old.wb[0].link_valid;
  endif;
  prefetch_take := !free_empty & !splice & !recycle & !hold & old.prefetch_count < places
                   & (free_last | (link_idle & !(head_link & !old.link_drained_q)));
  prefetch_read := prefetch_take & !free_last;
  wb_drain := old.wb_count > 0 & (!head_park | park_idle) & (!head_link | (link_idle & !prefetch_read))
              & !hold;
  insert := alloc | split | join;
  if insert then
    cover "lookup parks in a slot whose last park write is still buffered"
      buffered_parks(old, old.prefetched[0]) > 0;
  endif;
  assert (rp_read ? 1 : 0) + (splice_write ? 1 : 0) + (wb_drain & head_link ? 1 : 0)
         + (prefetch_read ? 1 : 0) <= 1 "two accesses to the link port in one cycle";
  assert !(rp_read & wb_drain & head_park) "two accesses to the park port in one cycle";
  cover "prefetch read follows a prefetch read" prefetch_read & old.prefetch_read_q;
  cover "last free slot taken as a prefetch read returns" prefetch_take & free_last & old.prefetch_read_q;
  cover "prefetch read takes its turn ahead of a buffered link write"
    prefetch_read & head_link & old.link_drained_q;

  -- admission and host grants
  needed := inflight + 1;
  park_credit := old.prefetch_count >= needed & WB_PLACES - old.wb_count >= needed;
  tail_credit := TAIL_PLACES - old.tail_count >= needed;
  credit_ok := park_credit & tail_credit
               & (ENTRIES - old.free_entry_count) + needed <= ENTRIES
               & egress_credit;
  open := !old.sweep_active & !old.flush_req & old.host_wait = 0;
  lookup_owed := lookup_valid & !old.lookup_ready & credit_ok;
  grant := open & (old.fill_seen | old.inval_seen) & !lookup_owed;
  grant_fill := old.fill_seen & (!old.inval_seen | fill_first);
  ready_next := open & !grant & credit_ok & !rp_drain & !(rp_busy & lookup_valid & old.lookup_ready);
  st.held_short_q := lookup_valid & !old.lookup_ready & !park_credit;
  st.park_short_q := lookup_valid & !old.lookup_ready & !park_credit;
  cover "host grant held back for a lookup that found the port closed"
    open & (old.fill_seen | old.inval_seen) & lookup_owed;
  cover "invalidation granted while a fill waits"
    grant & !grant_fill & old.fill_seen;
  cover "lookup_ready closed while the tail FIFO drains"
    rp_drain & open & credit_ok & !grant;


  -- send port
  if old.send_valid & send_ready then
    payload := old.send_payload;
    st.outstanding[payload.key] := st.outstanding[payload.key] - 1;
    if payload.watched then
      cover "watched send leaves after an older send of its key" st.outstanding[payload.key] > 0;
      assert st.watched_rank = 0 "send left ahead of an older send of its key";
      watch_done := true;
    elsif st.watching then
      if payload.key = st.watched_key then
        assert st.watched_rank > 0 "send left ahead of an older send of its key";
        st.watched_rank := st.watched_rank - 1;
      endif;
    endif;
  endif;
  pop := old.egress_count > 0 & (!old.send_valid | send_ready);
  if pop then
    st.send_valid := true;
    st.send_payload := old.egress[0];
    for i: 0..EGRESS_PLACES-1 do
      if i + 1 < old.egress_count then st.egress[i] := old.egress[i + 1]; endif;
    endfor;
    st.egress_count := old.egress_count - 1;
    undefine st.egress[st.egress_count];
  elsif send_ready then
    st.send_valid := false;
    undefine st.send_payload;
  endif;

  -- egress writes: a hit from S3, a list read or a tail FIFO send
  assert !(send_hit & (old.replay_read_q | tail_release)) "two egress writes in one cycle";
  if old.replay_read_q then
    e := old.replay_queue[0];
    slot := old.read_address_q;
    assert buffered_parks(old, slot) <= 1 "park read matches two buffered writes";
    if buffered_parks(old, slot) = 1 then
      cover "replay takes a buffered send" true;
      for i: 0..WB_PLACES-1 do
        if i < old.wb_count then
          if old.wb[i].park_valid & old.wb[i].slot = slot then payload := old.wb[i].payload; endif;
        endif;
      endfor;
    else
      assert !isundefined(old.park[slot].key) "replay read a park slot that holds no send";
      payload := old.park[slot];
    endif;
    assert !isundefined(payload.key) "replay read a park slot that holds no send";
    assert payload.key = old.entry[e].key "replay read a send of another key";
    check_data(payload, old.replay_mapping);
    egress_push(payload);
    undefine link_next;
    if !old.tail_read_q then
      cover "replay takes a buffered link" buffered_links(old, slot) = 1;
      link_next := read_link(old, slot);
      assert link_next.valid "replay followed a link that was never written";
    endif;
  elsif tail_release then
    e := old.replay_queue[0];
    payload := old.tail_fifo[0];
    assert payload.key = old.entry[e].key "tail FIFO holds a send of another key";
    check_data(payload, old.replay_mapping);
    egress_push(payload);
    for i: 0..TAIL_PLACES-1 do
      if i + 1 < old.tail_count then st.tail_fifo[i] := old.tail_fifo[i + 1]; endif;
    endfor;
    st.tail_count := old.tail_count - 1;
    undefine st.tail_fifo[st.tail_count];
  endif;

  -- host ports: sample, grant, transfer
  fill_valid := old.fill_valid;
  inval_valid := old.inval_count > 0;
  assert !(old.fill_ready & old.inval_ready) "two host ports ready at once";
  st.fill_seen := fill_valid & !old.fill_ready & !(grant & grant_fill);
  st.inval_seen := inval_valid & !old.inval_ready & !(grant & !grant_fill);
  st.fill_ready := grant & grant_fill;
  st.inval_ready := grant & !grant_fill;
  clear_op(st.hop);
  inval_accepted := false;
  if old.fill_ready & fill_valid then
    st.hop.kind := FILL;
    st.hop.fill := old.fill_data;
    if old.fill_repeat then
      st.fill_repeat := false;
    else
      st.fill_valid := false;
      undefine st.fill_data;
      undefine st.fill_repeat;
    endif;
  elsif old.inval_ready & inval_valid then
    st.hop.kind := INVAL;
    st.hop.key := old.inval_fifo[0];
    for i: 0..INVAL_PLACES-1 do
      if i + 1 < old.inval_count then st.inval_fifo[i] := old.inval_fifo[i + 1]; endif;
    endfor;
    st.inval_count := old.inval_count - 1;
    undefine st.inval_fifo[st.inval_count];
    inval_accepted := true;
  endif;
  if grant then
    st.host_wait := 2;
  elsif old.host_wait > 0 then
    st.host_wait := old.host_wait - 1;
  endif;

  cover "invalidation accepted as a fill of its key writes the array"
    st.hop.kind = INVAL & o.kind = FILL & o.fill.current & o.fill.key = st.hop.key;
  cover "invalidation one slot after a lookup of its key as its entry replays"
    st.hop.kind = INVAL & old.port.kind = LOOKUP & old.port.send.key = st.hop.key
    & head_replaying() & st.entry[st.replay_queue[0]].key = st.hop.key;
  cover "fill accepted three slots after another fill"
    st.hop.kind = FILL & o.kind = FILL;

  -- lookup port
  accepted := old.lookup_ready & lookup_valid;
  clear_op(st.port);
  if accepted then
    st.port.kind := LOOKUP;
    st.port.send.key := key;
    st.port.send.watched := watch;
  endif;
  st.lookup_ready := ready_next;
  cover "lookup right behind an invalidation of its key"
    accepted & o.kind = INVAL & o.key = key;

  -- sweep sequencer and seed
  if old.sweep_active | flush_start then
    st.sweep_active := old.sweep_set != KEYS - 1;
    st.sweep_set := (old.sweep_set + 1) % KEYS;
  endif;
  if flush_start then
    cover "flush starts with a lookup at S2 or S3" old.s2.kind = LOOKUP | old.s3.kind = LOOKUP;
    cover "flush starts while a key is cached" exists s: SetId do old.line[s].valid endexists;
    for k: Key do st.home[k] := KEYS - 1 - old.home[k]; endfor;
    st.flush_req := false;
  endif;

  -- S1 to S2 with the array read, S2 to S3
  st.s3 := old.s2;
  st.s2 := slot_op;
  st.s2_parks := false;
  if slot_op.kind = LOOKUP & old.replay_count > 0 then
    st.s2_parks := slot_op.send.key = old.entry[old.replay_queue[0]].key;
  endif;
  switch slot_op.kind
  case LOOKUP:
    st.s2.hit := old.line[old.home[slot_op.send.key]].valid;
    if st.s2.hit then
      st.s2.mapping := old.line[old.home[slot_op.send.key]].mapping;
      st.s2.foreign := old.line[old.home[slot_op.send.key]].owner != slot_op.send.key;
    endif;
  case FILL:
    if slot_op.fill.current then st.s2.set := old.home[slot_op.fill.key]; endif;
  case INVAL:
    st.s2.set := old.home[slot_op.key];
    st.s2.hold := old.line[st.s2.set].valid;
  endswitch;

  -- S3 decisions on the table as it stood
  switch o.kind
  case LOOKUP:
    if tail_push then
      cover "lookup into the tail FIFO as the last list read returns" old.replay_read_q;
      assert st.tail_count < TAIL_PLACES "tail FIFO overflow";
      st.tail_fifo[st.tail_count] := o.send;
      st.tail_count := st.tail_count + 1;
    elsif split then
      -- The lookup opens a filled entry with the replaying mapping at the
      -- back of the replay queue, and the replaying entry closes.
      cover "lookup of the replaying key opens a filled entry while another used fill waits" true;
      cover "lookup of a continuation's key opens another continuation"
        old.entry[match_entry].continuation;
      e := take_free_entry();
      st.entry[e].state := FILLED;
      st.entry[e].key := o.send.key;
      st.entry[e].stale := false;
      st.entry[e].closed := false;
      st.entry[e].queued := false;
      st.entry[e].continuation := true;
      st.entry[e].head := old.prefetched[0];
      st.entry[e].tail := old.prefetched[0];
      st.entry[e].mapping := old.entry[match_entry].mapping;
      st.replay_queue[st.replay_count] := e;
      st.replay_count := st.replay_count + 1;
      st.entry[match_entry].closed := true;
    elsif join then
      cover "join to a stale entry" old.entry[match_entry].stale;
      cover "join to a filled entry" old.entry[match_entry].state = FILLED;
      cover "join to a continuation entry" old.entry[match_entry].continuation;
      cover "join at the edge its entry starts replaying"
        rp_start & old.replay_queue[0] = match_entry & !old.entry[match_entry].closed;
      cover "join to the replaying entry in its load cycle" join_replay & old.replay_state = LOAD;
      cover "join to the replaying entry as its list is read" join_replay & running;
      st.entry[match_entry].tail := old.prefetched[0];
    elsif send_hit then
      cover "watched hit" o.send.watched;
      assert !o.foreign "hit on a line that another key filled";
      check_data(o.send, o.mapping);
      egress_push(o.send);
    else
      cover "back-to-back misses to one key"
        old.s2.kind = LOOKUP & old.s2.send.key = o.send.key & !old.s2.hit;
      cover "parking lookup misses behind its closed replaying entry" old.parked_read_q;
      cover "miss while a closed entry of the key waits"
        exists f: EntryId do
          old.entry[f].state != FREE & old.entry[f].closed & old.entry[f].key = o.send.key
        endexists;
      e := take_free_entry();
      st.entry[e].state := WAITING;
      st.entry[e].key := o.send.key;
      st.entry[e].stale := false;
      st.entry[e].closed := false;
      st.entry[e].continuation := false;
      st.entry[e].head := old.prefetched[0];
      st.entry[e].tail := old.prefetched[0];
      request_fill(e);
    endif;
  case FILL:
    e := o.fill.id;
    cover "late fill while the entry waits again" old.entry[e].state = WAITING & !o.fill.current;
    cover "duplicate fill for a filled or replaying entry"
      (old.entry[e].state = FILLED | old.entry[e].state = REPLAYING) & o.fill.current;
    cover "fill for a free entry" old.entry[e].state = FREE;
    if old.entry[e].state = WAITING & o.fill.current then
      assert old.entry[e].key = o.fill.key "fill of the current generation for another key";
      cover "fill while another entry replays" old.replay_state != IDLE;
      st.entry[e].stale := false;
      if old.entry[e].stale then
        cover "fill for a stale entry" true;
        request_fill(e);
      else
        st.line[o.set].valid := true;
        st.line[o.set].owner := o.fill.key;
        st.line[o.set].mapping := o.fill.mapping;
        st.entry[e].state := FILLED;
        st.entry[e].mapping := o.fill.mapping;
        st.replay_queue[st.replay_count] := e;
        st.replay_count := st.replay_count + 1;
      endif;
    endif;
  case INVAL:
    if matched then
      cover "invalidation closes the replaying entry" old.entry[match_entry].state = REPLAYING;
      if old.entry[match_entry].state = WAITING then
        st.entry[match_entry].stale := true;
      else
        st.entry[match_entry].closed := true;
      endif;
    endif;
    if o.hold then
      st.line[o.set].valid := false;
      undefine st.line[o.set].owner;
      undefine st.line[o.set].mapping;
    endif;
  case FLUSH:
    cover "flush with an entry waiting" exists f: EntryId do old.entry[f].state = WAITING endexists;
    for f: EntryId do
      if old.entry[f].state = WAITING then
        st.entry[f].stale := true;
      elsif old.entry[f].state != FREE then
        st.entry[f].closed := true;
      endif;
    endfor;
    undefine st.line[o.set];
    st.line[o.set].valid := false;
  case SWEEP:
    undefine st.line[o.set];
    st.line[o.set].valid := false;
  endswitch;

  -- replay engine
  if rp_start then
    e := old.replay_queue[0];
    cover "continuation entry starts replaying" old.entry[e].continuation;
    st.entry[e].state := REPLAYING;
    st.replay_state := LOAD;
  elsif old.replay_state = LOAD then
    -- The tail is taken one edge after the start, since a lookup at S3 may
    -- still join the filled entry at the start edge. From then on it follows
    -- the joins of the replaying key.
    e := old.replay_queue[0];
    st.replay_state := RUN;
    if join_replay then
      st.replay_tail := old.prefetched[0];
    else
      st.replay_tail := old.entry[e].tail;
    endif;
    st.replay_mapping := old.entry[e].mapping;
    st.replay_address := old.entry[e].head;
    st.replay_more := true;
  elsif running then
    if join_replay then st.replay_tail := old.prefetched[0]; endif;
    if old.replay_read_q then
      if list_pending then list_address := link_next.slot; endif;
    elsif list_pending then
      list_address := old.replay_address;
    endif;
    if rp_read then
      undefine st.replay_address;
    else
      st.replay_more := list_pending;
      if list_pending then
        st.replay_address := list_address;
      else
        undefine st.replay_address;
      endif;
    endif;
    if rp_free then
      e := old.replay_queue[0];
      cover "entry freed as its last list read returns" old.replay_read_q;
      cover "entry freed with a lookup of another key at S3" s3_lookup;
      cover "closed entry freed while its continuation waits"
        exists f: EntryId do
          st.entry[f].state = FILLED & st.entry[f].continuation & st.entry[f].key = old.entry[e].key
        endexists;
      release_entry(e);
      for i: 0..ENTRIES-1 do
        if i + 1 < st.replay_count then st.replay_queue[i] := st.replay_queue[i + 1]; endif;
      endfor;
      st.replay_count := st.replay_count - 1;
      undefine st.replay_queue[st.replay_count];
      st.replay_state := IDLE;
      undefine st.replay_mapping;
      undefine st.replay_address;
      undefine st.replay_more;
    endif;
  endif;
  st.replay_read_q := rp_read;
  st.parked_read_q := rp_read & old.s2_parks;
  undefine st.tail_read_q;
  undefine st.read_address_q;
  if rp_read then
    cover "join of the replaying key as the replay reads the list tail"
      join_replay & list_address = old.replay_tail;
    st.tail_read_q := list_address = old.replay_tail & !join_replay;
    st.read_address_q := list_address;
  elsif prefetch_read then
    st.read_address_q := head_now.slot;
  endif;

  -- write buffer: supersede, splice cancel, drain, insert
  if old.wb_fresh then
    fresh := old.wb_count - 1;
    for i: 0..WB_PLACES-1 do
      if i < fresh then
        if st.wb[i].slot = old.wb[fresh].slot & st.wb[i].park_valid then
          st.wb[i].park_valid := false;
        endif;
        if old.wb[fresh].link_valid & st.wb[i].link_valid then
          if st.wb[i].link_address = old.wb[fresh].link_address then
            st.wb[i].link_valid := false;
          endif;
        endif;
      endif;
    endfor;
  endif;
  if splice_write then
    for i: 0..WB_PLACES-1 do
      if i < old.wb_count then
        if st.wb[i].link_valid & st.wb[i].link_address = old.free_tail then
          st.wb[i].link_valid := false;
        endif;
      endif;
    endfor;
  endif;
  if wb_drain then
    if head_park then
      if isundefined(old.wb[0].payload.key) then
        undefine st.park[old.wb[0].slot];
      else
        st.park[old.wb[0].slot] := old.wb[0].payload;
      endif;
    endif;
    if head_link then
      st.link[old.wb[0].link_address] := old.wb[0].slot;
    endif;
    for i: 0..WB_PLACES-1 do
      if i + 1 < old.wb_count then st.wb[i] := st.wb[i + 1]; endif;
    endfor;
    st.wb_count := st.wb_count - 1;
    undefine st.wb[st.wb_count];
  endif;
  if insert then
    assert old.prefetch_count > 0 "no prefetched park slot at S3";
    assert st.wb_count < WB_PLACES "write buffer overflow";
    undefine st.wb[st.wb_count];
    st.wb[st.wb_count].slot := old.prefetched[0];
    st.wb[st.wb_count].payload := o.send;
    st.wb[st.wb_count].park_valid := true;
    st.wb[st.wb_count].link_valid := join;
    if join then st.wb[st.wb_count].link_address := old.entry[match_entry].tail; endif;
    st.wb_count := st.wb_count + 1;
  endif;
  st.wb_fresh := insert;

  -- prefetch registers
  if insert then
    for i: 0..PREFETCH-1 do
      if i + 1 < old.prefetch_count then st.prefetched[i] := old.prefetched[i + 1]; endif;
    endfor;
    st.prefetch_count := old.prefetch_count - 1;
    undefine st.prefetched[st.prefetch_count];
  endif;
  if recycle then
    cover "slot read by the replay goes straight into the prefetch" true;
    st.prefetched[st.prefetch_count] := old.read_address_q;
    st.prefetch_count := st.prefetch_count + 1;
  elsif prefetch_take then
    st.prefetched[st.prefetch_count] := head_now.slot;
    st.prefetch_count := st.prefetch_count + 1;
  endif;

  -- free list
  if head_now.valid then st.free_head := head_now.slot; endif;
  st.free_count := old.free_count - (prefetch_take ? 1 : 0);
  st.prefetch_read_q := prefetch_read;
  st.link_drained_q := wb_drain & head_link;

  -- run, and its splice back to the free list
  if splice then
    cover "splice takes the slot read in its cycle" append;
    if free_empty then
      if old.splice_pending then
        cover "run becomes the free list at the end of its list" true;
      else
        cover "run becomes the free list early" true;
      endif;
      st.free_head := old.run_head;
    else
      if old.splice_pending then
        cover "run joins the free list behind a free slot at the end of its list" true;
      else
        cover "run joins the free list behind a free slot early" true;
      endif;
      st.link[old.free_tail] := old.run_head;
    endif;
    st.free_tail := spliced_tail;
    st.free_count := st.free_count + old.run_count + (append ? 1 : 0);
    st.run_valid := false;
  elsif append then
    cover "released slot waits in a run behind another" old.run_valid;
    if !old.run_valid then st.run_head := old.read_address_q; endif;
    st.run_tail := old.read_address_q;
    st.run_count := old.run_count + 1;
    st.run_valid := true;
  endif;
  st.splice_pending := rp_free;

  -- replay queue order
  for i: 0..ENTRIES-1 do
    if i + (rp_free ? 1 : 0) < old.replay_count then
      assert st.replay_queue[i] = old.replay_queue[i + (rp_free ? 1 : 0)]
        "used fill overtaken in the replay queue";
    endif;
  endfor;

  -- checker: a watched invalidation or flush marks the copies it removes
  if watch_done then clear_watch(); endif;
  if mark then
    assert !st.watching "copies marked while a lookup is watched";
    if inval_accepted then
      visit_copies(st.hop.key, false, MARK);
    elsif flush_start then
      visit_copies(key, true, MARK);
    endif;
  endif;
  if accepted then
    if watch then
      st.watching := true;
      st.watched_key := key;
      st.watched_rank := st.outstanding[key];
    endif;
    assert st.outstanding[key] < OUT_MAX "too many lookups outstanding";
    st.outstanding[key] := st.outstanding[key] + 1;
  endif;

  normalize();
end;


-- Three modes keep the run short. Host ops: invalidations, repeated fills
-- and flushes with few lookups and three slots. Streams: no host op but
-- fills, more lookups outstanding, and write buffer drains that can be held
-- back. Releases: as streams, with one prefetch register.
ruleset mode: Mode do
  startstate "reset"
  begin
    undefine st;
    st.mode := mode;
    reset_block();
    reset_host_side();
    undefine st.inval_fifo;
    st.inval_count := 0;
  end;
endruleset;


-- Clock edges. An input is given a choice only where the block can see it:
-- send_ready while send_valid is high, and lookup_valid with lookup_ready low
-- only while a host grant could follow. The host takes miss requests between
-- edges.
-- The RTL takes fills and invalidations by turns when both wait. The model
-- lets either go first, which keeps the turn out of the state.

function lookups_outstanding(): 0..2*OUT_MAX;
var n: 0..2*OUT_MAX;
begin
  n := 0;
  for k: Key do n := n + st.outstanding[k]; endfor;
  return n;
end;

function both_seen(): boolean;
begin
  return st.fill_seen & st.inval_seen;
end;

-- An invalidation or flush is watched by marking every copy that it removes
-- when it is transferred or starts. Copies are only marked while no lookup
-- is watched, so the next watched lookup was accepted after the marking.
function can_mark(): boolean;
begin
  if st.watching then return false; endif;
  if st.inval_ready & st.inval_count > 0 then return true; endif;
  return st.flush_req & !st.sweep_active & !st.lookup_ready & st.port.kind = NONE
    & st.host_wait = 0
    & st.s2.kind != FILL & st.s2.kind != INVAL & st.s3.kind != FILL & st.s3.kind != INVAL;
end;

-- A lookup held at the port changes the replay's pace only while the list
-- is read and a prefetched slot or a write buffer place falls short.
function park_credit_short(): boolean;
var needed: 1..5; pending: boolean;
begin
  if st.replay_state != RUN then return false; endif;
  if st.replay_read_q then pending := !st.tail_read_q; else pending := st.replay_more; endif;
  if !pending then return false; endif;
  needed := lookups_in_flight(st) + (st.lookup_ready ? 1 : 0) + 1;
  return st.prefetch_count < needed | WB_PLACES - st.wb_count < needed;
end;

function lookup_limit(): 0..STREAM_LOOKUPS;
begin
  if st.mode = HOST_OPS then return HOST_OPS_LOOKUPS; endif;
  return STREAM_LOOKUPS;
end;

-- In the streams and releases modes the write buffer drain and the
-- prefetch can be held back, as they are in a larger table while a long list is read or the
-- prefetch registers are full. Reads then find their writes still buffered,
-- and a run finds free slots left in the SRAM. A hold is offered
-- while a replay is queued or a run waits, and while the buffer holds a
-- write that is already dead.
function can_hold(): boolean;
begin
  if st.mode = HOST_OPS then return false; endif;
  if st.wb_count = 0 & (st.free_count = 0 | st.prefetch_count = prefetch_places(st)) then return false; endif;
  if st.replay_count > 0 | st.run_valid | st.prefetch_read_q then return true; endif;
  for i: 0..WB_PLACES-1 do
    if i < st.wb_count then
      if st.wb[i].park_valid & isundefined(st.wb[i].payload.key) then return true; endif;
    endif;
  endfor;
  return false;
end;

ruleset send_ready: boolean; fill_first: boolean; mark: boolean; hold: boolean do
  rule "edge, no lookup"
    (!send_ready | st.send_valid)
    & (fill_first | both_seen()) & (!mark | can_mark()) & (!hold | can_hold())
  ==>
  var any: Key;
  begin
    clock(false, any, false, send_ready, fill_first, mark, hold);
  end;

  rule "edge, lookup offered while lookup_ready is low"
    !st.lookup_ready
    & ((st.fill_seen | st.inval_seen) & st.host_wait = 0 & !st.sweep_active & !st.flush_req
       | park_credit_short())
    & (!send_ready | st.send_valid)
    & (fill_first | both_seen()) & (!mark | can_mark()) & (!hold | can_hold())
  ==>
  var any: Key;
  begin
    clock(true, any, false, send_ready, fill_first, mark, hold);
  end;

  -- A lookup is only worth watching with an older send of its key
  -- outstanding or a marked copy of its key. A lookup that overtakes an older
  -- one is caught by watching the younger.
  ruleset key: Key; watch: boolean do
    rule "edge with a lookup"
      st.lookup_ready
      & (!watch | (!st.watching & (st.outstanding[key] > 0 | key_marked(key))))
      & lookups_outstanding() < lookup_limit()
      & (!send_ready | st.send_valid)
      & (fill_first | both_seen()) & (!mark | can_mark()) & (!hold | can_hold())
    ==>
    begin
      clock(true, key, watch, send_ready, fill_first, mark, hold);
    end;
  endruleset;
endruleset;


-- Host and software, between edges

-- The host answers only into an empty fill port, because a second fill is
-- not seen before the first is transferred. A repeated fill follows its
-- first copy at once.
procedure host_answers(e: EntryId; repeat: boolean);
begin
  st.fill_valid := true;
  st.fill_data.id := e;
  st.fill_data.current := true;
  st.fill_data.key := st.host_request[e].key;
  st.fill_data.mapping := fresh_copy();
  st.fill_repeat := repeat;
  st.host_request[e].pending := false;
  undefine st.host_request[e].key;
end;

procedure host_takes_request();
var e: EntryId;
begin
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
end;

-- The host and the register port act at most once between two edges.

rule "host takes a miss request"
  !st.host_acted & st.request_count > 0
==>
begin
  host_takes_request();
  st.host_acted := true;
end;

ruleset e: EntryId; repeat: boolean do
  rule "host answers a miss request"
    !st.host_acted & st.host_request[e].pending & !st.fill_valid
    & (!repeat | st.mode = HOST_OPS & !st.watching)
  ==>
  begin
    host_answers(e, repeat);
    st.host_acted := true;
  end;
endruleset;

-- The host changes its mapping first, so every copy made before this point
-- is superseded once the invalidation is accepted. It only invalidates a
-- key that the block holds in an entry or a line, since any other
-- invalidation does no more than a dropped fill.
function key_present(k: Key): boolean;
begin
  for e: EntryId do
    if st.entry[e].state != FREE then
      if st.entry[e].key = k then return true; endif;
    endif;
  endfor;
  for s: SetId do
    if st.line[s].valid then
      if st.line[s].owner = k then return true; endif;
    endif;
  endfor;
  return false;
end;

ruleset k: Key do
  rule "host changes a mapping and invalidates it"
    !st.host_acted & st.inval_count < INVAL_PLACES & st.mode = HOST_OPS & key_present(k)
  ==>
  begin
    st.inval_fifo[st.inval_count] := k;
    st.inval_count := st.inval_count + 1;
    st.host_acted := true;
  end;
endruleset;

-- Every flush is a seed write that moves each key to the other set. A line
-- read under the wrong seed then hits for another key, which is caught on
-- every lookup, watched or not.
rule "flush written"
  !st.host_acted & !st.flush_req & !st.watching & st.mode = HOST_OPS
==>
begin
  st.flush_req := true;
  st.host_acted := true;
end;

rule "core reset"
  true
==>
begin
  cover "core reset with lookups in S1 to S3" lookups_in_flight(st) > 0;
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
  !idle() & st.port.kind = NONE & st.hop.kind = NONE & st.s2.kind = NONE & st.s3.kind = NONE
==>
var saved: State; cycles: 0..DRAIN_CYCLES; any: Key;
begin
  saved := st;
  cycles := 0;
  while !idle() & cycles < DRAIN_CYCLES do
    for e: EntryId do
      if st.host_request[e].pending & !st.fill_valid then host_answers(e, false); endif;
    endfor;
    if st.request_count > 0 then host_takes_request(); endif;
    clock(false, any, false, true, true, false, false);
    cycles := cycles + 1;
  end;
  assert idle() "accepted lookups not sent within the drain bound";
  st := saved;
end;


cover "two miss requests held back"
  st.request_count >= 2;

cover "filled entry waits behind a replaying entry"
  st.replay_count = 2 & head_replaying()
  & st.entry[st.replay_queue[1]].state = FILLED;


-- Ownership

-- Links are followed as a read sees them, the write buffer ahead of the
-- link SRAM. A list given by its length must end at its tail register.
procedure own_list(var owners: Owners; start: SlotPtr; tail: SlotId; var broken: boolean);
var p: SlotPtr; steps: 0..SLOTS;
begin
  p := start;
  steps := 0;
  while p.valid do
    if owners[p.slot] < 3 then owners[p.slot] := owners[p.slot] + 1; endif;
    if p.slot = tail then
      p.valid := false;
    elsif steps = SLOTS - 1 then
      broken := true;
      p.valid := false;
    else
      p := forwarded_link(st, p.slot);
      if !p.valid then broken := true; endif;
      steps := steps + 1;
    endif;
  end;
end;

procedure own_counted(var owners: Owners; start: SlotPtr; count: 0..SLOTS; tail: SlotId; var broken: boolean);
var p: SlotPtr; steps: 1..SLOTS;
begin
  p := start;
  steps := 1;
  while p.valid do
    if owners[p.slot] < 3 then owners[p.slot] := owners[p.slot] + 1; endif;
    if steps = count then
      if p.slot != tail then broken := true; endif;
      p.valid := false;
    else
      p := forwarded_link(st, p.slot);
      if !p.valid then broken := true; endif;
      steps := steps + 1;
    endif;
  end;
end;

-- Every slot is in exactly one place: the free list, the run, the prefetch
-- registers, an entry's list from its first unreleased slot, or the replay
-- read in flight, which heads the replaying entry's list. A run that waits
-- while its list is read links to the next slot the replay reads.
function slots_owned_once(): boolean;
var
  owners: Owners;
  broken: boolean;
  p: SlotPtr;
  next: SlotPtr;
begin
  broken := false;
  for s: SlotId do owners[s] := 0; endfor;
  if st.mode = HOST_OPS then owners[st.spare] := 1; endif;
  for i: 0..PREFETCH-1 do
    if i < st.prefetch_count then
      owners[st.prefetched[i]] := owners[st.prefetched[i]] + 1;
    endif;
  endfor;
  if st.free_count > 0 then
    p := free_start(st);
    if !p.valid then return false; endif;
    own_counted(owners, p, st.free_count, st.free_tail, broken);
  endif;
  if st.run_valid then
    if st.run_count = 0 then return false; endif;
    p.valid := true;
    p.slot := st.run_head;
    own_counted(owners, p, st.run_count, st.run_tail, broken);
    if st.replay_state = RUN then
      p := list_start(st, st.replay_queue[0]);
      if p.valid then
        next := forwarded_link(st, st.run_tail);
        if !next.valid then return false; endif;
        if next.slot != p.slot then return false; endif;
      endif;
    endif;
  endif;
  for e: EntryId do
    if st.entry[e].state != FREE then
      p := list_start(st, e);
      if p.valid then own_list(owners, p, st.entry[e].tail, broken); endif;
    endif;
  endfor;
  if broken then return false; endif;
  for s: SlotId do
    if owners[s] != 1 then return false; endif;
  endfor;
  return true;
end;

invariant "every park slot is on exactly one list, the run or a prefetch register"
  slots_owned_once();

function request_out(e: EntryId): boolean;
begin
  if st.entry[e].queued | st.host_request[e].pending then return true; endif;
  if st.fill_valid then
    if st.fill_data.id = e & st.fill_data.current then return true; endif;
  endif;
  return (st.hop.kind = FILL & st.hop.fill.id = e & st.hop.fill.current)
    | (st.s2.kind = FILL & st.s2.fill.id = e & st.s2.fill.current)
    | (st.s3.kind = FILL & st.s3.fill.id = e & st.s3.fill.current);
end;

function entries_consistent(): boolean;
var
  free_seen: array [EntryId] of boolean;
  queued_seen: array [EntryId] of boolean;
  open_key: array [Key] of boolean;
  p: SlotPtr;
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
    if st.entry[e].state = REPLAYING & (st.replay_queue[0] != e | st.replay_state = IDLE) then return false; endif;
    if st.entry[e].state != FREE & !st.entry[e].closed then
      if open_key[st.entry[e].key] then return false; endif;
      open_key[st.entry[e].key] := true;
    endif;
  endfor;
  if st.replay_state != IDLE then
    if st.entry[st.replay_queue[0]].state != REPLAYING then return false; endif;
  endif;
  if st.replay_state = RUN then
    p := list_start(st, st.replay_queue[0]);
    if p.valid then
      if st.replay_tail != st.entry[st.replay_queue[0]].tail then return false; endif;
    endif;
  endif;
  if st.tail_count > 0 & !head_replaying() then return false; endif;
  return true;
end;

invariant "every entry is in exactly one state, queue and list"
  entries_consistent();
