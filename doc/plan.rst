churn_eac design specification
==============================

churn_eac is the endpoint address resolution cache of one 400G port of our
HPC NIC. The transmit engine offers a 64-bit lookup every cycle. We hash its
36-bit key into a four-way, 256-set cache held in eight SRAMs. On a hit the
send leaves east with its 32-bit fabric address and 16-bit process identifier
attached. A send that misses is parked in SRAM behind a pending fill, and its
whole list is replayed in order when the host returns the fill. The block is
closed flat on ASAP7 with M8 and M9 removed, at 850 MHz at the slow corner
(SS, 0.63 V, 100 C). The same RTL also builds a derivative with 512 sets
for larger systems (section "512-set derivative").

The ports, registers and every outcome that the testbench checks are in the
interface specification. This document says how the block produces them.
It refines the architecture plan. The changes from the plan, each with its
reason, are listed in the last section.

Function
--------

A lookup's key is lookup_data[35:0], the 12-bit job ID over the 24-bit
endpoint number. The upper 28 key bits form the tag, and the set index comes
from the hash in the interface specification (section "Cache
organization"). The hash result depends only on the tag and the seed, so set
and tag give the key back exactly under one seed. The seed only changes at
the start of a flush, when no lookup is left to hash under the old seed, and
every set is cleared before the next lookup, so no line ever outlives the
seed that placed it.

Each way has one tag SRAM (256x34) and one data SRAM (256x64):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - tag
     - [27:0]
     - tag (key[35:8])
   * - tag
     - [28]
     - valid
   * - tag
     - [29]
     - reserved, written 0
   * - tag
     - [33:30]
     - even parity: bit 30+i covers tag[7i+6:7i] for i = 0 to 2, bit 33 covers tag[27:21] and valid
   * - data
     - [31:0]
     - fabric address
   * - data
     - [47:32]
     - process identifier
   * - data
     - [53:48]
     - even parity: bit 48+i covers data[8i+7:8i] for i = 0 to 5
   * - data
     - [63:54]
     - reserved, written 0

A way holds a key when its line is valid and its tag equals the key's. It
hits when it holds the key and both parity checks pass. A way that holds the
key with a parity failure is counted in PARITY_ERRORS and does not hit. No
two ways of a set ever hold the same key, because a fill always writes the
way that already holds its tag, and an invalidation clears every way that
holds it.

Pseudo-LRU state is a three-bit tree per set in flops, with the update and
victim rules of the interface specification.

Pipeline
--------

One operation enters the pipeline per cycle at most: a lookup, a fill op, an
invalidation op or a sweep op. Stage names count from the lookup's
acceptance at edge a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Captured at
     - Work
   * - S0
     - a
     - lookup accepted into its port register
   * - S1
     - a+1
     - slot choice, hash, the SRAMs capture the set index (or a write)
   * - S2
     - a+2
     - SRAM read, 392 bits into the two compare channels, tag compare, parity, way select, channel merge
   * - S3
     - a+3
     - resolve: pending-fill search with allocate, join or tail-FIFO entry; PLRU update; park and link writes into the write buffer; array writes of fill, invalidation and sweep ops
   * - S4
     - a+4
     - send register, offered from edge a+4

The SRAM outputs hold a word for one cycle only, so the compare, select and
merge finish in the read cycle, and S1 to S3 never stall. Every wait happens
before a lookup is accepted. The hit latency is 4 cycles against the limit of
6.

An array write is captured at the op's S3 edge, which is the read edge of
the op two slots behind. Ingress therefore leaves the two slots after every
fill and invalidation op empty. Sweep ops only write, so they run back to
back, and the two slots after the last one stay empty.

Admission
~~~~~~~~~

lookup_ready comes from a register. Ingress sets it for the next cycle only
when a lookup accepted then can reach the send register without waiting:

- its S1 slot is not taken by a host op, a bubble or the sweep,
- and, counting every lookup that may already be in S0 to S3 (the one that
  the current lookup_ready may accept included), there is one more of each
  of: a free pending-fill entry, a prefetched free park slot, a write-buffer
  place, a tail-FIFO place and an egress-queue place.

Ingress cannot tell hits from misses before S2, so every lookup holds one of
each credit until it resolves. The pools are eight deep (entries aside), so
the count of at most five never limits a stream of hits.

Ingress also closes lookup_ready for the replay engine in two cases. While
the engine has work, lookup_ready falls for one cycle after each accepted
lookup (section "Replay slots"). While the tail FIFO drains after a released
list, lookup_ready stays low until the FIFO is empty (section "Miss
tracker").

Host operations
~~~~~~~~~~~~~~~

fill_valid and inval_valid are sampled into port registers every cycle. When
ingress sees one, it closes lookup_ready for the operation's S1 slot and the
two bubbles behind it, and only then raises the port's ready for one cycle.
A fill seen at edge e0 is granted at e1 when nothing else waits, transferred
at e2 and enters S1 at e3. The samples taken at e1 and e2 still show that
fill's valid, so they are ignored. The last lookup that can be accepted
ahead of it is accepted at e1, and the next one at e5. Because the grant
follows lookup_ready, no lookup accepted after a host operation can need a
slot ahead of it.

Ingress grants only while it is open, with no sweep running, no flush
requested and no earlier host op whose bubbles are still to come. When fills
and invalidations both wait, it alternates between them. A lookup that finds
lookup_ready low while the credits would admit it is owed a slot
(``lookup_owed``). Ingress then holds the grant back for that cycle and opens
lookup_ready for the next one, in which the grant is made and the lookup is
accepted. This keeps a stream of host ops from holding off the lookups. While
the tail FIFO drains after a released list, lookup_ready stays low, so an
owed lookup stays owed and the grant waits for the end of the drain.

A fill or invalidation seen at e0 is therefore granted between e1 and e15,
as long as no flush is requested and the post-reset sweeps have ended. The
longest wait comes when the op is seen in the cycle in which the last list
read of a replay returns, with a lookup owed and an op of the other port
waiting as well. The cycles after e0 then go as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycles
     - Wait
   * - 9
     - The tail FIFO drains: the cycle in which the last list read returns,
       seven tail FIFO sends, and one cycle in which a lookup at S3 holds the
       egress write.
   * - 1
     - lookup_ready is still low in the first cycle after the drain, so the
       lookup is owed its slot.
   * - 1
     - lookup_ready is high, and the other port's op is granted, since the
       last grant went to this port.
   * - 2
     - The bubbles of the other port's op.
   * - 1
     - lookup_ready is low after the bubbles, so a lookup is owed a slot
       again.

The grant is made in the next cycle, and ready rises at e15. Without a drain
the first row goes and the second is a plain owed cycle, so ready rises by
e6.

The drain term rests on the eight places of the tail FIFO. A lookup is only
owed while the credits admit one more lookup, so when the drain starts to
hold a grant, a tail FIFO place is still free and at most seven sends are in
the FIFO or on their way into it. The same credit leaves an egress place
beyond the lookups in flight, so every owed cycle of the drain releases a
send, except the cycle in which the last list read returns and cycles in
which S3 holds a lookup. lookup_ready alternates before the drain and is low
from its start, so at most two such cycles fall in the part of the drain
that holds the grant, which therefore lasts at most nine cycles. The bound
holds whatever send_ready does. When the egress queue fills up, the credit
fails, no lookup is owed and the grant goes ahead.

A flush holds every grant from its request until its sweep of the 256 sets
has ended, and the post-reset sweeps hold them in the same way. A flush
written during the sweep of the one before starts as soon as that sweep
ends, so flushes written back to back hold the grants for as long as they go
on, with no bound.

Replay slots
~~~~~~~~~~~~

Released sends use egress writes that no accepted lookup holds. A lookup
accepted at a holds the egress write at edge a+3, from which the send
register is loaded at a+4. A replay read of the park buffer captured at edge
r writes the egress queue at r+1, so it is issued only when the op in S2
during that cycle makes no write at r+1. That is the case when S2 is empty or
holds a host op, and also when it holds a lookup of the key whose list is
being read. Such a lookup always parks at S3: it joins the list or its
continuation, or it misses, because an invalidation that closed the list
also removed the key from the cache. Ingress marks it in S1, by comparing
its key with the key that the table holds for the replay queue head in that
cycle. The head changes at the edge at which the replaying entry is freed,
and the next list read comes three edges later, so a lookup marked against
the old head has resolved before that read. After a read in a marked
lookup's place, the next cycle with S2 free goes to the write buffer if it
holds two writes or more and another lookup is in S1, so a stream of
joins is written back while the list is read. Lookups of the key accepted every other cycle then
take the edges between the list's sends, and no edge carries neither a
send nor an accepted lookup. The rate is the same as without the mark, one
send and one join in every two cycles, since each join needs a park write,
but the sends no longer fall on the edges of the acceptances. With no
lookup behind, the list goes on at one read per cycle, and the few joins
accepted just ahead of a release wait in the buffer. Each lookup accepted
just ahead of a release can still cost the list one edge, as the interface
specification allows (section "Timing at the ports"). A lookup of another
key that parks holds S2 in a cycle that no list read can take, and a join
can bring the turn or reach the tail FIFO. A tail FIFO send is written in
the cycle it is released, so it needs a cycle in which S3 holds no lookup
and no list read is in flight. While the replay engine has work and lookup_valid is high,
ingress sets lookup_ready only on every other cycle, so lookups and replays
each get half. Either alone runs at one per cycle. Once the list has been
read, lookup_ready stays low until the tail FIFO is empty.

Miss tracker
------------

The pending-fill table has PENDING_ENTRIES entries (48, the size nearest the planned cell count). Each entry holds its
key, state, stale and closed flags, request generation, list head, list tail
and list length, and, once filled, its mapping. Its fill ID is its index.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - unused
   * - waiting
     - a miss request is queued or outstanding; may be stale
   * - filled
     - its fill was used and cached, or it continues the replaying entry of its key (rule 1 below); its mapping is held; it waits in the replay queue; may be closed
   * - replaying
     - at the head of the replay queue, releasing its list, which may still grow, and then its tail FIFO; may be closed

A key matches an entry when the entry is waiting, filled or replaying, not
closed, and holds that key. At most one entry matches a key.

Every table decision is taken when the op is at S3, in slot order:

1. Lookup. A match on a waiting or filled entry joins its list: a free park
   slot is taken, the lookup word is written to the park buffer, and the
   link of the previous tail is written, both through the write buffer. A
   match on the replaying entry joins its list in the same way while the
   list is still being read and its tail FIFO is empty, and goes into the
   tail FIFO (flops, eight places) after the last read. While another entry
   waits in the replay queue, a match on the replaying entry instead takes
   the lowest-numbered free entry, which becomes filled, with its stale and
   closed flags clear, the replaying entry's mapping and the lookup as its
   list head, and enters the replay queue. This entry continues the
   replaying one: its generation stays, no miss request is queued, and the
   lookup counts as a join. The replaying entry becomes closed, so later
   lookups of the key join the new entry. All of this holds even when the
   cache hits.
   With no match, a hit goes to the egress queue. A miss takes the
   lowest-numbered free entry, which becomes waiting with the lookup as its
   list head, advances its generation and queues a miss request.
2. Fill op. It is used only when the entry named by its fill ID is waiting
   with the same generation and key. Otherwise it is dropped and counted.
   A used fill on a stale entry makes no array write and no replay: stale
   clears, the generation advances and the same ID is queued again, with
   the list intact. Otherwise the fill writes the way that holds its tag,
   else the lowest invalid way, else the PLRU victim. The entry becomes
   filled, keeps the mapping and enters the replay queue.
3. Invalidation op. A waiting match becomes stale. A filled or replaying
   match becomes closed. The op's array write clears every way that holds
   the key, as read at S2.
4. Flush. The first sweep op does to every entry what an invalidation does
   to a match. The sweep then clears all 256 sets and their PLRU bits (in
   churn_eac_512, 256 set indices in both banks and the PLRU bits of sets 0
   to 255, section "512-set derivative"). A
   flush starts when lookup_ready is low, the lookup port register is empty,
   no host op is granted or has bubbles to come, and no fill or
   invalidation is at S2 or S3. Lookups can still be at S2 and S3. They
   hashed and read the array under the old seed, and they resolve at S3
   ahead of the first sweep op, so they count before the flush. The seed is
   loaded as the first sweep op enters S1.
5. Replay. The replay queue holds filled entries in the order their fills
   were used or, for an entry that continues a replaying one, in the order
   it was opened. The head entry replays: its list leaves at up to one send per
   cycle, then its tail FIFO. It is freed when both are empty and the lookup
   at S3 in that cycle, if any, does not match it. Lookups of its key that
   reach S3 while its list is read join the list, so they take alternate
   cycles with its sends like any other lookup. Only lookups that reach S3
   after the last list read, while no other entry waits in the replay
   queue, go into the tail FIFO. Once the list has been released, ingress closes
   lookup_ready while the tail FIFO is not empty, so that a stream of
   lookups of the same key cannot keep the FIFO filled for ever. The FIFO
   then drains at one per cycle, and the entry is freed within about twelve
   cycles. A host grant waits for the drain while a lookup is owed a slot
   (section "Host operations"). The next entry then replays.

   A stream of lookups of the replaying key keeps its list going for as long
   as the stream lasts, at one send and one lookup in every two cycles. That
   is why the list stops taking joins once another entry waits behind it.
   The key's later lookups park on the entry that continues it (rule 1) at
   the same rate, behind the waiting one, so a replaying list stops growing
   as soon as anything waits behind it, and the key's sends keep their
   order. For example, with 120 sends of A released and B's used fill
   queued, a stream of A's lookups takes alternate cycles with A's sends,
   and the entry it opens releases after B's list. A filled entry that is
   not yet replaying still takes joins, so B's list can grow while A's is
   released, and the entries behind B wait for it too.

A used fill's entry starts to replay two cycles after it reaches the head of
the replay queue (the head, tail and mapping are copied in the second). The
queue takes the entry at the fill op's S3 edge, the engine starts one edge
later, copies at the next and issues the first list read at the one after,
and the send reaches the send register two edges after the read. So the
first parked send of an idle engine is offered five cycles after the fill op
resolves: a fill transferred at edge f resolves at f+3, and send_valid rises
at f+8.

The request queue holds PENDING_ENTRIES IDs and every entry has at most one
request queued, so allocation never waits for miss_ready. miss_data carries
the entry's key and its generation at the time the request leaves the queue,
which is the generation at which it was queued, since an entry cannot be
requested twice before its fill.

The generation is six bits and starts at 0 after a core reset. Every request
of an entry advances it by one, so the first request carries 1.

Park buffer and links
~~~~~~~~~~~~~~~~~~~~~

The park buffer (256x64) holds parked lookup words. The link SRAM (256x32)
holds, for each slot, the next slot of the list it is on, in bits [7:0], and
even parity of those bits in bit 8. Its other bits are written 0. The link
parity is checked by an assertion in simulation only, since a corrupt link
has no recovery short of a core reset. Free slots
form one more list through the same link field.

Both SRAMs are single-port. Joins and allocations go into a write buffer of
eight places, which drains in cycles that the replay leaves free. A replay
read of a slot whose park or link write is still buffered, and a prefetch
read of a buffered link, take the youngest buffered value. The buffer is
searched in the cycle in which the read data comes back, so a write that
enters it at the read's own edge is found too. This is the case when a join
of the replaying key links the list tail at the edge at which the replay
reads that tail. A newer write to the same address replaces an older one in
the buffer one cycle later, and until then the last write in wins.

The free list keeps its next eight slots prefetched in registers. It is
walked like a replayed list: the link that comes back from a prefetch read
addresses the next one, so the prefetch can read in every cycle. The free
list's length is kept in a register, which says when its head is the last
slot, whose link is never read. The link port goes first to a list read,
then to a splice (below), and then a link write of the write buffer and a
prefetch read that both wait take it in turns. The walk takes no slot in a
splice cycle, so a splice never meets a free list that empties at the same
edge.

A slot that the replay has read is free, and while the prefetch has room and
no older released slot waits, it goes straight into the prefetch, with no
link access. The other released slots form a run in list order, which goes
back to the tail of the free list with one link write: at the end of the
list, one cycle after the entry is freed, or earlier, in the first cycle
without a list read once the prefetch has room again. The write is made
directly and not through the write buffer, since the run is still chained,
and it cancels any older buffered link write to the same slot. If the free
list in SRAM is empty at that moment, the run becomes the free list by its
head and tail registers alone, with no write, because the old tail slot may
already be in use on another list. After a core reset, a sweep of the link
SRAM chains all 256 slots into the free list, in parallel with the tag
sweep.

A join costs one link write and a free slot. Outside a release the slot
comes from a prefetch read, so the link SRAM sustains joins at one per two
cycles, with writes and reads in turn. During a release the slots read by
the replay come back into the prefetch as they are read, so joins and
released sends can take alternate cycles for as long as both wait. A miss
parks its lookup with a park write alone, so the prefetch refills at one
slot per cycle and a stream of misses is accepted at one per cycle. The
credits on the write buffer and the prefetch hold admission to these rates.
Lookups that hit the cache and join nothing are not limited by it.

Replay engine
~~~~~~~~~~~~~

The replaying entry's list is read head first, one slot per cycle: the park
buffer gives the lookup word and the link SRAM the next slot, which is used
as the next read address. The send is the lookup word with the entry's
mapping. When the whole list has been read, the tail FIFO drains with the
same mapping, one send in every cycle in which S3 holds no lookup, no list
read is in flight and the egress queue has a place beyond the lookups in
flight. The engine asks ingress for alternate slots while it reads the list,
and ingress keeps lookup_ready low while the FIFO drains. While a lookup is
held at the port and the prefetched slots or write-buffer places fall short,
the engine reads at most every other cycle, so that the write buffer drains
and the prefetch refills in the cycles between. Otherwise those credits
would come back only after the whole list had been read. A short tail FIFO
does not slow the engine, since the FIFO drains only after the list.

Egress
------

The egress queue holds eight sends and feeds the send register, which is
clocked without a gate, so rst_early always clears it. It takes at
most one write per cycle: a hit from S3 or a released send. A lookup holds a
place from acceptance, and a list read from the cycle it is issued.

A tail FIFO send may be released when S3 holds no lookup, no list read is in
flight and the free places exceed the lookups in S0 to S3 (the one that the
current lookup_ready may accept included). This condition is
``rp_slot_now``. A list read is issued only when S2 holds no lookup, or a
lookup marked as parking (section "Replay slots"), and the free places exceed the lookups in S0 to S3, the read in flight, and one more
place whenever rp_slot_now holds. That place is counted for a tail FIFO send
although none leaves before the whole list has been read, so a list read
waits for one free place more than it uses. This only slows a list when
sends back up in the queue with send_ready low. Admission counts the read in
flight, the read issued and a tail FIFO send written in the same cycle as
well. The queue therefore never overflows and never refuses a write, also
with send_ready held low during a long replay.

Register block
--------------

The registers live in the core_clk domain. The register port crosses from
reg_clk with a four-phase handshake. On the reg_clk side, csr_addr,
csr_write and csr_wdata are captured when an access starts and held until it
ends. The reg_clk side raises its request only when it sees the core side's
acknowledge low, its busy level low and its up level high, each through a
two-flop synchronizer. The core side is up once it is out of reset and its
post-reset sweep has ended, and busy from taking a request until it lowers
its acknowledge. It takes a request only while up, performs the access,
holds the read data in a register that is never reset, and raises its
acknowledge. The reg_clk side sees the acknowledge, captures the read data,
pulses csr_ack for one cycle and lowers its request. The core side then
lowers its acknowledge and busy level. Address, data and read data are held
stable for the whole time that the other side can sample them, so they need
no synchronizer.

The busy and up levels make the handshake safe against either reset alone.
If the reg_clk side is reset while the core side serves a flush that waits
for a sweep, the next access waits until busy falls, so it cannot take the
old acknowledge for its own. If the core is reset while the reg_clk side
waits for an acknowledge, the up level falls for at least the 256 cycles of
the post-reset sweep, which the reg_clk side always sees. It lowers its
request, waits for up, and raises the request again for the same access,
which the core side then performs once on its registers as they are after
the reset.

A flush or seed write is handed to ingress, which closes lookup_ready and
host grants, waits for the slot, and starts the sweep. The core side
acknowledges the access once the sweep has started. A flush that arrives
while a sweep runs waits for it to end.

Counters count events from S3, ingress and the host ports, each one bit wide
per cycle and registered once on the way, so a count lags its event by a
cycle or two. A clear wins over an event in the same cycle.

Resets
------

Both resets are synchronized in their own domains, for assertion as well as
release. In each domain a two-flop synchronizer gives the signal rst_early.
The port registers (every ready and valid output, and csr_ack) are cleared
by rst_early. One flop later, rst_early gives rst, which resets the rest of
the domain's logic. The ports therefore stop one edge before the logic
behind them is reset, and they change only on their own clock's edge, so a
neighbour that is still running never sees a ready or an acknowledge change
between edges. Every reset in the block is synchronous, so scan controls
the resets through the synchronizer flops in its chains, and the
synchronizers have no bypass.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - core_rst_n
     - the core: pipeline, table, park lists (by the link sweep), request queue, egress queue, registers, the core side of the register handshake; then sweeps the tags
     - 8 core_clk cycles
   * - reg_rst_n
     - the reg_clk side of the register handshake
     - 4 reg_clk cycles

A pin asserted at any phase reaches the first synchronizer stage at the
first or second edge after it, and rst_early one edge later. The port
registers clear at the next edge, the third or fourth after the pin fell, and
rst is high from that edge, so the logic is reset at the fourth or fifth. The
minimum lengths cover that with margin, and the pin must only be caught once,
since the synchronizer then holds the reset for as long as the pin is low. The post-reset sweeps
(256 cycles) start when rst falls. Ports stay closed until both sweeps end,
within 270 cycles, which the interface specification rounds up to 300.

The register crossing behaves under either reset alone as the Register block
section describes: the reg_clk side lowers a waiting request while the core
is down and raises it again once the core is up, and starts an access only
when the core side is idle. When the reg_clk side sees the acknowledge high
on the same edge as the up level low, it takes the acknowledge, since the
core performed the access before it went down. The three synchronizers into
reg_clk reset to their closed values (acknowledge 0, busy 0, up 0), and the
held address, write flag and write data are never reset, so an access cut by
a register port reset can never be seen by the core as a different one.

Clocks, scan and clock gating
-----------------------------

core_clk has one tree, for registers and the ten SRAM clock pins (eighteen
in churn_eac_512). reg_clk
serves the reg_clk side of the register port only. The two are asynchronous.
Every crossing is a two-flop synchronizer or data held stable under one.

Full scan: every flop is a scan flop. Eight core_clk chains and one reg_clk
chain are stitched by location after global placement, which fixes each
chain's registers and length. Once the clock tree stands, each chain is put
in order again by the clock net at its registers, so that most links from QN
to the next SI join registers on one leaf of the tree. Links between leaves
see the tree's skew and need hold delay cells at the fast corner, and in
location order nearly three links in four were of that kind. The reorder
comes after the tree and before timing repair, so hold repair pads only the
links that are left. It moves each synchronizer's stages as one unit in
stage order (the stitch already keeps them together in one chain), keeps the
scan ports, and takes the leaf groups in the order of their mean position
along the stitched chain, so a chain still runs across the die as it was
stitched. Every flop is rising-edge, so no chain needs a lockup latch. A
register that an ECO adds is a spare flop, already on a chain. scan_mode
disables every SRAM, so that shifting and capture never write the arrays. The reset
synchronizers' first stages never end a chain. Clock gates are the kit's
integrated clock gate behind eac_clock_gate, with the test enable on
scan_en. They serve the pending-fill entries, the PLRU groups of 16 sets, the
counters, the tail FIFO and the egress queue, and from release 1.3 each SRAM
has one of its own inside its wrapper (section "Power recovery"). Every register gate's enable includes
rst, because the resets are synchronous and a gated group must see its reset
edge. The SRAM gates need no such term, since the SRAMs hold no reset state. In the shift mode both clocks run at 10 ns and scan_en is high.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - churn_eac
     - top level, port registers' wiring, reset distribution
   * - eac_ingress
     - lookup port register, admission credits, host grants, slot choice, sweep sequencer, the S1 and S2 pipeline registers
   * - eac_hash
     - set index from key and seed, and the active seed register
   * - eac_way (x4, x8 in churn_eac_512)
     - one tag SRAM and one data SRAM, with their address, enable and write multiplexing
   * - eac_compare (x2, x4 in churn_eac_512)
     - tag match, parity checks and way select for a pair of ways
   * - eac_plru
     - 3-bit tree pseudo-LRU of every set, read at S2, updated at S3, with forwarding of an S3 update to S2
   * - eac_resolve
     - S3 decisions that use the array: hit send, fill way choice, invalidation ways, array write data
   * - eac_pending
     - pending-fill table, S3 search, allocate, join, stale and closed marking, replay queue, request queue
   * - eac_park
     - park buffer and link SRAMs, write buffer, free-list prefetch, replay engine, tail FIFO
   * - eac_egress
     - egress queue and send register
   * - eac_host
     - fill and invalidation port registers and grants, miss request register
   * - eac_csr
     - reg_clk handshake side, core side, registers and counters
   * - eac_sync, eac_reset_sync, eac_clock_gate, eac_sram_256x34, eac_sram_256x64, eac_sram_256x32
     - wrappers around synchronizers, reset synchronizers, integrated clock gates and the SRAM macros

The SRAM macros are fakeram7_256x34 (four tag arrays), fakeram_256x64 (four
data arrays and the park buffer) and fakeram7_256x32 (links and free list).
The kit's Verilog models OR a write into the old word and keep their output
when idle, so we simulate the macros with models of our own, in which a write
replaces the word and the output is unknown in every cycle after a clock
edge that did not read.

Floorplan
---------

The first outline was a rectangle of about 164 by 117 um (1.40:1, at least
431 rows), sized at RTL freeze from 56% utilization of standard cells and
macros together. Release 1.5 measured the layouts in it and moved both
grades to a smaller outline with the same arrangement (section "Area
recovery"), and the figures in this section are those of the first
outline. All macros are two high (84 um plus halos) and flush with the south
core edge, so that a band of about 30 um stays free along the north edge for
the host interface, register block, ingress and sweep logic. From west to
east:

.. code-block:: text

    north: miss_ fill_ inval_ csr_ clocks resets
    +-----------------------------------------------------------------+
    |  host interface, register block, ingress, flush       (30 um)   |
    |------+-----+---------+-----+-----+---------+-----+-----+--------|
    | PFT  | T1> | compare | <D1 | T3> | compare | <D3 | K>  | replay |
    | hash |-----| ways0,1 |-----|-----| ways2,3 |-----|-----| egress |
    |input | T0> |         | <D0 | T2> |         | <D2 | P>  |        |
    +-----------------------------------------------------------------+
    west: lookup_          south: scan_                  east: send_

T is a tag array, D a data array, P the park buffer and K the link SRAM. The
macros' pins are all on one edge. ``>`` marks pins facing east (mirrored,
MY) and ``<`` pins facing west (R0). Each compare channel, about 22 um wide,
has one pair of ways' tag pins on one wall and data pins on the other, so it
takes 196 of the 392 read bits over a few microns of M4. Only the hit vector
and one 48-bit mapping per channel travel on, about 50 um, to the merge.
Back-to-back macro pairs keep a 2 um halo. The west column holds the
pending-fill table (about 1,950 um2 of cells at 48 entries) and needs about
36 um. Macros are placed by script on the M4 and M5 track grids.

.. list-table:: Widths west to east (first estimate)
   :header-rows: 1

   * - Column
     - Width (um)
   * - pending-fill table, hash, lookup input
     - 36
   * - tag arrays of ways 0 and 1
     - 8.93
   * - compare channel, ways 0 and 1
     - 22
   * - data arrays of ways 0 and 1, halo, tag arrays of ways 2 and 3
     - 16.72 + 2 + 8.93
   * - compare channel, ways 2 and 3
     - 22
   * - data arrays of ways 2 and 3, halo, link SRAM over park buffer
     - 16.72 + 2 + 16.72
   * - replay engine, egress
     - about 13
   * - total
     - about 164

Macro area is 42 um times (4 x 8.93 + 5 x 16.72 + 8.36), or 5,363 um2. At
164 by 117 um (19,188 um2) and 56%, standard cells get about 5,380 um2. A
count of the flops alone gives about 8,400 scan flops at 32 entries (about
3,100 um2), so the standard cells will take more than that, and the outline
is sized from the synthesized area, not from this first estimate. The west
and east columns grow with it. At 48 entries synthesis gives about 30,000
standard cells (5,170 um2, cells average 0.17 um2) and the routed layout
about 34,000 to 36,500, not the 50,000 first estimated, and the core comes out at 162.9 by
116.4 um (run records, "Sizing the pending-fill table").

Power
-----

M1 and M2 rails follow the rows. M5 stripes at 5.4 um pitch cross the SRAMs'
M4 supply pins. M6 (horizontal) and M7 (vertical) straps carry the grid, each
on at most 20% of its layer's tracks. Supply enters only at feed points on the
M7 straps: three rows 50 um apart, the outer ones within 10 um of the north
and south core edges, where every M7 strap carries a short supply pin. Those
pins are the block's only supply pins, so the chip connects there, and the
IR analysis is fed there. For IR we count 4 mW per 256x64 SRAM and 2.5 mW per
other SRAM on top of each SRAM's own Liberty power, 32.5 mW in all, which
counts the SRAMs high. With three feed rows the estimate is under 2% of drop
per rail, against the limit of 3%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS, LVT (ps)
   * - period, less 35 setup uncertainty and about 55 of 5% derate
     - 1176, 1086 usable
   * - S1: port register, slot multiplexer, hash (6 levels), address multiplexer, about 100 um to eight SRAMs, SRAM setup
     - about 550
   * - S2: SRAM clock to output 218 (typical-only model, 10% derate), about 95 um of wire, 28-bit compare, parity, 4:1 select, merge
     - about 740
   * - S3: 36-bit key against 32 entries from a local key register, priority encode, write enables
     - about 700
   * - replay: link SRAM output back to its address pins
     - about 450
   * - input ports: 470 ps outside, straight into a flop
     - 600 left
   * - output ports: flop to pin
     - about 100 of 646

Hold is met at FF with 8 ps of uncertainty. The SRAMs need 50 ps of hold at
every corner, so each channel keeps room for about five delay cells per SRAM
input. SLVT is held to 25% of cells, and LVT is free.

RTL freeze
----------

The RTL is frozen at the commit that removed the reset synchronizers' scan
bypass, which the first full sign-off run called for (run records, "First
full sign-off"). From then on every RTL change names its reason. The changes
since are the split of the ready port registers for the 1.0 GHz grade
(section "Speed grades"), WAY_DISABLE, which WAY_DISABLE_PRESENT = 0
leaves out of the base (section "Way disable"), and the SRAM clock gates of
release 1.3 (section "Power recovery"), and the parity way log, folded in
from release 1.4's patch (section "Parity way log"). The outline was fixed
from 56% utilization of the frozen design's standard cells and SRAMs: a
core of 431 rows by 3,017 sites, 162.918 by 116.370 um (18,959 um2), in a
die of 167.238 by 120.690 um (20,184 um2), 1.40:1 with the wide edges north
and south. The 431-row minimum set the height, and the synthesized cells
and SRAMs filled 55.3% of that core. Release 1.5 replaced it with a core of
398 rows by 2,921 sites in a die of 162.054 by 111.780 um (18,114 um2),
sized from the routed layouts of release 1.4 (section "Area recovery").

Speed grades
------------

The same block is closed twice. churn_eac runs core_clk at 1.176 ns
(850 MHz) and churn_eac_1ghz at 1.000 ns, for a faster SKU that drops into
the same place on the chip. Both grades share the RTL, pins and pin order,
outline, SRAM columns, power grid and flow. A grade differs only in its
design description (design.json or designs/churn_eac_1ghz.json), which
gives the clock periods to the constraints, the bench and the power
workload, in the SRAM power counted for IR (the 850 MHz figures scaled by
1000/850), and in its build folder, sign-off configuration and hand-off
folder. ``make GRADE=churn_eac_1ghz`` selects the faster grade. The flow's
settings are the same for both grades, because the faster one closed without
a setting of its own.

At 1.000 ns the budget is 1000 ps, less 35 ps of setup uncertainty and
about 50 ps of derate, so about 915 ps are usable. Port budgets stay in ps,
because the neighbours' paths do not shrink with the clock. Inside the block
a host port keeps 1000 - 650 - 35 = 315 ps from the mean clock arrival, a
send port 435 ps and a lookup port 495 ps.

Where the time came from
~~~~~~~~~~~~~~~~~~~~~~~~

Timing the release-1.0 layout at 1.000 ns showed what was missing: 1,646
endpoints failed, with the S3 key search into the queue counters, the link
SRAM's write data and four host port paths worst. We then synthesized and
laid out the same RTL at 1.000 ns (run grade-1) and, after the port register
change below, again (run grade-2). All figures are the flow's timing at SS on
extracted wires after the ECO stage, worst slack in ps of each class.

.. list-table::
   :header-rows: 1

   * - Path class
     - release-1.0 layout at 1.000 ns
     - grade-1, RTL of release 1.0
     - grade-2, port registers split
   * - S3 key search into the queue counters (core_clk, register to register)
     - -89.3
     - +30.5
     - +58.3
   * - S2 read bus: SRAM output through compare and select
     - -9.7
     - +67.5
     - +115.1
   * - write data into the link SRAM
     - -72.3
     - +48.0
     - +102.1
   * - inval_ready, flop to pin
     - -84.2
     - +93.1
     - +109.0
   * - fill_ready, flop to pin
     - -21.6
     - +94.4
     - +95.8
   * - miss_ready into the miss request register
     - -52.6
     - +32.5
     - +55.2
   * - inval_valid and inval_data into the host registers
     - -27.2
     - +26.7
     - +57.7
   * - send_ready into the egress queue
     - -5.1
     - +38.7
     - +52.7
   * - fill_data into hop_data
     - -2.3
     - +33.7
     - +68.1
   * - endpoints failing, endpoints within 176 ps
     - 1,646, 4,166
     - 0, 3,728
     - 0, 3,201

The release-1.0 netlist was mapped for 1.176 ns. Synthesized for 1.000 ns,
the same RTL maps its deep cones to faster structures, and the flow's repair
finishes the job with the levers in the order of the plan: LVT as the main
library of the critical cones, SLVT only where LVT is not enough, then
sizing and buffering. Run grade-2 used 4,142 LVT and 796 SLVT cells (2.3% of
the cells, against 0.37% in release 1.0) and about 1% more cell area than
release 1.0. Its layout is the one that release 1.1 signs off, rebuilt
exactly from the same inputs.
Placement was left as it is, and so was the clock tree, whose spread at SS
(41.6 ps on the routed layout of grade-2) is inside the skew limit of 5% of
the period, 50 ps. No useful skew is used. The two grade runs differ by more
than the port register change explains on paths that it does not touch (the
queue counters, the link SRAM), because a changed netlist takes another path
through placement and repair. So only the port rows are read as its effect.

Port paths
~~~~~~~~~~

Port paths are a class of their own, since their budgets stay in ps while
the period shrinks. At 1.000 ns synthesis estimated inval_ready at -5.7 ps
and fill_ready at -0.7 ps, its two worst paths, because each ready register
also drove logic inside: inval_ready selected the 96-bit host operation
multiplexer. Each ready output (lookup_ready, fill_ready, inval_ready) is now
driven by a register whose only load is its pin, and a second register with
the same reset and next state (lookup_open, fill_open, inval_open) drives
the logic inside. No cycle changes at any port. A proof of eac_host and
eac_ingress, each against its release-1.0 RTL with every input free, shows
equal outputs in every cycle (tb/README.rst, "Proofs"), and the bench passes
unchanged. Both grades are built from this RTL, so release 1.1 signs off the
850 MHz grade again on it.

Data inputs go into registers at their pins, except that fill_data and the
key of inval_data pass one 2:1 multiplexer in front of hop_data. Ready
inputs act in the cycle they arrive: miss_ready steers the enables of the
miss request register and its spare, and send_ready those of the egress
queue. The flow buffers both from the pin. They are the worst paths of the
1.000 ns layout in sign-off's timing, with 57.5 ps (send_ready) and 60.7 ps
(miss_ready) to spare in run release-1.1.

The chip reads the hand-off SDC and the Liberty models, not our constraints.
The hand-off SDC counts output delays from the early reference arrival and
gives outputs about 39 ps less slack at SS than sign-off's reading, and the
models read up to 19 ps pessimistic at some host inputs. The hand-off
read-back therefore fails when any port path has negative slack under the
hand-off files or under the models at SS, TT or FF, and when a model's
core_clk minimum period exceeds the grade's period. That minimum period is
the period less the worst register-to-register setup slack, uncertainty and
derates included.

Hold and the bench
~~~~~~~~~~~~~~~~~~

Faster cells thin the hold margin. The hold delay cells are counted by
endpoint class (``make hold-classes``): 899 in run grade-2 against 933 in
release 1.0, most of them on scan shift paths (470), then register paths
(223), SRAM inputs (107) and input ports (97).

The bench is the one released with 1.0 and passes at either period. It
takes the period of the grade's design description, so every run and the
power workload of the faster grade run at 1.000 ns. reg_clk is then exactly
five core_clk periods, so each run sees one phase relation between the
clocks, set by its seed. The figures at 1.000 ns are the same as at
1.176 ns: one lookup per cycle, one replay per cycle, and a hit latency of 4.

Way disable
-----------

WAY_DISABLE (0x0018) lets software fence off a way whose SRAM misbehaves.
The interface specification states what is seen at the ports. Inside, the
register sits in eac_csr with an active copy beside it. The copy is loaded
at the edge at which a flush starts, the same edge that loads the hash
seed, and every unit reads only the copy (``way_off``). At that edge no fill
or invalidation is in S2 or S3, and a lookup that read its set before it
resolves with the old ways. Every write of WAY_DISABLE starts a flush, so a
way that comes back into service comes back empty.

A way out of service is removed at four places:

- In eac_compare the way's valid bit is gated before the tag match, so the
  way never holds the key. The hit, the mapping select, the channel merge,
  the fill's choice of the way that holds its tag, the invalidation's write
  and the parity event all follow from that match, and none sees the way.
- In eac_resolve a way out of service counts as taken when the fill looks
  for the lowest invalid way.
- The PLRU bits are steered as eac_resolve captures them. Each node turns to
  its other side when the side that it points at has no way in service, so
  the victim is in service whenever any way is. The steered bits are what a
  hit or fill updates and writes back.
- In eac_way the SRAM write enables of a way out of service are held low,
  for fills, invalidations and the sweep alike. With all four ways out a
  fill therefore writes nothing, and eac_resolve then leaves ERROR_INJECT
  armed.

For example, with way 0 out of service the first fill of a set after the
flush takes way 1, the lowest invalid way in service. Once ways 1 to 3 are
valid, a set whose PLRU bits read 0 (victim way 0) is steered to way 1.

The hit latency, the throughput and the miss tracker are unchanged. The new
logic sits on the S2 read-bus path only as one gate on each SRAM's valid
bit, which arrives early against the 28-bit tag compare.

Base and spare cells
~~~~~~~~~~~~~~~~~~~~

This subsection and the next describe release 1.2. Release 1.3 lays out
the product RTL directly (section "Power recovery").

The base of release 1.2 is release 1.1's function laid out again with
spare cells, and it is the layout whose base masks are made. WAY_DISABLE
then goes in as a metal-only ECO on it, and later changes can go in the same
way. The RTL at the head of the repository is the product, with
WAY_DISABLE. A top-level parameter,
WAY_DISABLE_PRESENT, which the design description sets through the define
EAC_WAY_DISABLE_PRESENT, builds the base: with 0 the register is absent,
0x0018 is an unlisted address and the function is release 1.1's. Each grade
has a base design description (designs/churn_eac_base.json,
designs/churn_eac_1ghz_base.json) that sets the define to 0 and lists only
release 1.1's bench runs, so the base is signed off on a bench that it can
pass.

The base is laid out with spare cells by the flow's spares stage, between
global placement and scan stitching. A spare group holds two scan flops,
two inverters, two NAND2, two NOR2, a NAND3, a NOR3, an AND2, an OR2, an
AOI21, an OAI21, an AOI22, an XOR2, an XNOR2, a buffer and two hold delay
cells, with LVT gates, because an ECO gate may land on the SRAM read path.
The groups amount to about 1.5% of the placed cells. They are dealt to a
grid of bins over the core in proportion to each bin's placed cells, so
they follow the logic and not any planned change, and no group lies in a
macro halo. Every input of a group, the flops' scan inputs and scan
enables aside, is tied low by one tie cell that the whole group shares, so
an ECO that takes some cells of a group never leaves a tie cell driving
nothing. Spare flops take core_clk from the tree
and sit on the scan chains with D tied low, so a flop that an ECO takes is
already a tree sink and on a chain. Spare gates are marked dont_touch, so
repair never removes or resizes them. Spare flops are not, since the tree
builder stops on a dont_touch sink.

Size of the change
~~~~~~~~~~~~~~~~~~

Synthesis of both at 1.176 ns gives 29,926 cells for the base (release
1.1's count exactly) and 30,163 cells with 8 more flops for the product,
12.4 um2 more standard-cell area. At 1.000 ns the figures are 30,007 and
30,240. Most of the 237-cell difference is synthesis choosing other
inverters and gates for unchanged logic. What the ECO adds is smaller: the
patch (eco/way_disable/patch.sv) is the new logic written against nets of
the base, 8 flops and 95 gates when synthesized onto the spare masters alone
(eco/way_disable/patch.sdc gives it a 400 ps clock, so that its logic stays
shallow), and 8 flops and 75 gates on every cell that the flow uses. The
first fits the spares in count, 95 of 437 spare gates, but not in place (see
below).

The ECO
~~~~~~~

The ECO is a make stage on each grade's base database (flow/eco.mk). The
patch's ports name nets and pins of the base (eco/way_disable/anchors.txt):
register outputs and next-state pins, the SRAMs' valid outputs and write
enables. Registers are found by their RTL names, so one anchor table serves
both grades. The patch also rebuilds the flush start from the ingress
registers, since that net has no name of its own in the base. A mapping
script writes each grade's connection list from its own base
(eco/way_disable/GRADE.connections.tcl), which is committed and read like
RTL, and the stage applies it. Then only the touched nets are routed: every
other net, the clock nets included, is held as special wiring in a scratch
session, and the new wiring is spliced back into the layout, which fails if
any held shape changed. A repair pass then puts a new delay cell before any
pin that misses hold at the fast corner, and routes what that changed in the
same way.

The aim was a metal-only change on the spares. Three attempts missed setup
by 300 ps or more (runs/eco_1_2.rst): the spares follow cell density, so the
register block and the two compare channels, where the change lands, hold
only two or three groups each, and a mask that must reach four places on the
die through x1 spare cells cannot make the cycle. As the plan allows, both
grades therefore take the change as an ECO that places new cells and moves
no base cell. The gates are new cells placed where their pins pull them,
the eight registers are spare flops (already tree sinks on the chains), and
each mask flop drives a strong buffer beside it. The new cells are legalized
with every base cell locked, and nets whose M1 or M2 wires lie over a new
cell are routed again, clock nets aside. Touched nets may use M2 to M7, since
a rewired write enable that lost its M6 route came back 50 ps slower.
Sign-off's frozen check holds ports, pins and their order, the outline, the
placement of every base cell and the clock tree; the spare flops that became
registers are listed with a reason, because they were renamed.

Power recovery
--------------

Release 1.3 takes power out of both grades and leaves every cycle at the
ports as release 1.2 has it: hit latency 4, one lookup and one replay per
cycle, three lookup slots per fill or invalidation, and the register timing.
The testbench of release 1.2 runs unchanged. Levels, clocks, pins, outline,
the SRAM columns, the power grid and every limit stay too. The release is a
new layout of all masks in each grade, built from the head RTL with
WAY_DISABLE in it, so it is not an ECO.

The target is power_mw at the workload at most 10% under release 1.2:
58.4 mW at 850 MHz (64.9) and 68.9 mW at 1.0 GHz (76.6). Each grade's
sign-off configuration holds power_mw to that figure. The SRAM additions of
the limits (32.5 mW at 850 MHz, 38.3 mW at 1.0 GHz) stay in the figure and
nothing here moves them, so the 10% is about 20% of what the design controls.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Sign-off writes the power of every instance (power/instances.tsv), and
scripts/power_split.py sums it by kind of cell and by unit. For release 1.2
(run release-1.2, in mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - churn_eac
     - churn_eac_1ghz
   * - SRAMs, own Liberty power
     - 24.34
     - 28.42
   * - flip-flops (10,243)
     - 3.88
     - 4.58
   * - clock tree buffers
     - 1.87
     - 2.41
   * - logic
     - 2.15
     - 2.63
   * - clock gates, hold cells, port buffers
     - 0.20
     - 0.23
   * - SRAM additions of the limits
     - 32.50
     - 38.30
   * - power_mw
     - 64.93
     - 76.57

Of the SRAMs' 24.3 mW, 22.9 mW is internal power of the clock pins. The
Liberty models charge 1.345 pJ at each edge of the clock whether ce is high
or not, and all ten SRAM clocks ran in every cycle. The workload keeps ce
high in a much smaller share of cycles (sign-off's activity of release
1.2):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Cycles with ce high
   * - tag arrays (each)
     - 66%
   * - data arrays (each)
     - 57%
   * - park buffer
     - 19%
   * - link SRAM
     - 33%

Stopping each SRAM clock outside those cycles was therefore worth about
10 mW at 850 MHz, more than the target asks. The flip-flops come next at
3.9 mW. About three in four of them (7,552 of the 10,205 that synthesis
gives) already sit behind a clock gate. The roughly 2,650 that load every
cycle drew 2.79 mW, and the largest groups are the pending table's tail,
replay-queue, request-queue and generation registers (1.28 mW together), the
S2, S3 and port data registers of ingress (0.38 mW) and the send register
(0.16 mW).

Measures taken
~~~~~~~~~~~~~~

SRAM clock gating is the one measure of this release. Each SRAM wrapper
(eac_sram_256x34, 256x64, 256x32) clocks its macro through its own
integrated clock gate, an ICGx5 (eac_clock_gate with STRONG set), and the
caller gives it a clock enable that must be high in every cycle in which ce
may be high. Each wrapper asserts that rule. The enables come from flops, not from the ce and write-enable
decisions, because a fill's write enable is the S3 search of the pending
table ORed over every entry and reaches ce late, and a gate's enable needs
more setup than ce against a clock pin that sits one gate later:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock enable
     - Cycles clocked but not accessed
   * - tag array of way i
     - way i in service, and a lookup or host op in S1 (tag_read), or a fill, invalidation or sweep op in S3
     - a fill that is dropped, stale or writes another way, an invalidation that finds no copy in way i
   * - data array of way i
     - way i in service, and a lookup in S1 (data_read), or a fill op in S3
     - a fill that is dropped, stale or writes another way
   * - park buffer, link SRAM
     - ce itself (replay read, write-buffer drain, link splice, free-list prefetch, link sweep after reset)
     - none

The park and link decisions are a few gates from flops (the replay engine's
state, the egress count and the write buffer head), so their ce serves as
the enable unchanged. A way out of service is neither clocked nor enabled
(release 1.2 still read it and ignored the word). Compare ignores its words
in any case, and the active mask cannot change between a lookup's S1 and
S2, because it is loaded only at the edge that takes a flush op out of S1. An SRAM that is not clocked keeps its last read
word on its outputs, where release 1.2's model showed an unknown. No
register takes a word that was not read in the cycle before, so that
changes nothing, and the testbench's models keep the unknown for a clocked
cycle without a read. In scan shift scan_en opens every SRAM gate, as it
does every other gate, and scan_mode keeps ce low.

The x5 gate drives 25 fF with about 50 ps of slew at TT, where the x4
reaches about 59 ps against the 60 ps that sign-off allows a clock pin
(kit Liberty, 30 ps input slew). In the layout each SRAM gate is placed on
the row site nearest its macro's clock pin, 1.7 to 2.0 um from it (cell
centre to pin). The tree builder puts a BUFx16f behind each gate and taps
the gate early enough that the macro pin arrives with the flip-flops:
15.1 ps before to 4.6 ps after their mean at SS, FF and TT in both grades
(run release-1.3), against the 5% of the period that the flow's clock check
allows an SRAM pin. The gate's delay therefore moves neither the S1 capture
nor the S2 launch of the read data, and the SRAM clock pins see 15.5 to
19.9 ps of slew at TT.

Run power-1 (the unchanged flow on the first gated RTL) gave 55.2 mW at
850 MHz, 9.7 mW under release 1.2, and 65.0 mW at 1.0 GHz, 11.6 mW under.
The SRAMs' own power fell from 24.3 to 14.6 mW and from 28.4 to 17.1 mW.

Measures left
~~~~~~~~~~~~~

Reading only the hit way's data array would save three of every four data
reads, about 4 mW at 850 MHz. The hit is decided at the end of S2, so the
data array would read one edge later, the array write slots would move, and
data parity, which is part of the hit today, would be decided inside S3.
The target is met without it, so the pipeline stays as it is.

Register clock gating of the free-running groups above could take out at
most about 2 mW. Its hazards are known (the S3 key serves fills and
invalidations too, so it must load whenever S2 holds any op, and no port
input may reach a gate's enable), but the target is met without it, so
those registers load every cycle as before, and the share of flops behind a
gate stays at 74%.

Flow
~~~~

Downsizing after routing was tried in the timing ECO stage: the router's
power recovery on every path with slack, SLVT barred, stopping 10 ps above
the setup margin, with hold repaired after it. It resized 2,048 and 2,589
cells and took 0.28 and 0.49 mW off the flow's own estimate at TT (0.7% and
1.1%), and sign-off's setup fell to +29.4 and +11.4 ps, where the hand-off
files and models read port paths up to 39 and 19 ps worse than sign-off
(run power-recovery, runs/release_1_3.rst). That margin is worth more than
the power, so the ECO stage repairs only what is left, as before. Hold
cells are counted by endpoint class as before, and the tree's own power is
taken from sign-off's instance table.

Spare cells
~~~~~~~~~~~

The layouts keep spare cells at about 1.5% of the placed cells (23
groups), under a rule revised after the metal-only attempts of release 1.2.
Five groups are placed at the register block and four at each compare
channel, spread over the anchor's cells, and the other ten are dealt by
cell density as before. Synthesis leaves the compare logic without instance
names, so a channel's cells are found as the loads of its four SRAMs' read
outputs. The spares stage fails if any anchor cell lies more than 20 um
from a group. Every group holds an AND2, an OR2 and a BUFx4f, so that a
later metal-only ECO finds drive and gates near the logic that it changes.
No ECO is run on them in this release. Release 1.5 keeps the anchors and
places the other groups by covering instead of by density (section "Area
recovery").

Parity way log
--------------

PARITY_WAYS (0x001C) tells software which way failed parity, so that it
can fence that way off with WAY_DISABLE. The interface specification gives
what is seen at the registers. The register also changed the ID to
0x0EAC0002.

The per-way event is the term that forms the PARITY_ERRORS event in
eac_resolve: way i failed when ``hold_q[i] & ~hit_q[i]`` in a lookup's S3
cycle. hold_q is the S3 copy of the way's tag match (valid, in service and
the tag equal), and hit_q is the same with parity good, qualified by the
lookup kind. eac_resolve passes the four terms to eac_csr, where four
sticky flops capture them at the same edge as the PARITY_ERRORS event
register:

.. code-block:: text

   parity_ways[i] <= core_up ? event[i] | (parity_ways[i] & ~clear[i]) : 0
   clear[i]        = write_start & (address == 0x001C) & write_data[i]

The event term is ORed after the clear, so a set and a clear at the same
edge leave the bit set. The read value of bits 0 to 3 takes the four flops
at 0x001C.

The flops clear while the core is not up (``core_up``, from the core reset
until the tag sweep after it ends) rather than on the reset itself. Release
1.4 added the log as a metal-only ECO on spare flops, which have no reset
pin, and the RTL keeps that clear. A clear on the reset alone would look
the same at the ports, since no lookup runs and no register access starts
while the core is down, but its next state would differ in those cycles,
and the equivalence proof against release 1.4 pairs registers. A register
port reset alone leaves the core side running, and the log keeps its value
like every other register.

Release 1.4 delivered the log as a patch of release 1.3's RTL and a
metal-only ECO on the spare cells of release 1.3's layouts in both grades
(runs/eco_1_4.rst). Release 1.5 lays out every mask again, so the patch is
folded into the RTL, and release 1.4 builds from commit 548733d. The folded
RTL is compared with release 1.4's patched RTL from that commit, cycle by
cycle at every port with no address exempt (make lockstep), and proved
equal to it (make eq-release).

Area recovery
-------------

Release 1.5 puts both grades into one outline at least 10% smaller than
release 1.4's die of 167.238 by 120.690 um (20,184 um2), for the chip's
next spin. The function is release 1.4's, every port cycle is release
1.4's, and every target stays. The outline comes from the layouts of
release 1.4, measured region by region, and not from a utilization target.

Where the area was
~~~~~~~~~~~~~~~~~~

scripts/report_regions.tcl splits the core into the regions of the
floorplan: the north band above the SRAMs and their halos, and under it the
west column, the two compare channels, the two back-to-back gaps and the east
column. For each region it gives the row area, the placed standard cells
(taps, fill and decaps left out) and the usage of a fresh global route, as
the router's congestion map (percent of capacity in tiles of 0.57 um).
On release 1.4's routed layouts (run release-1.4) it reads:

.. list-table:: Release 1.4, 850 MHz (1.0 GHz in brackets)
   :header-rows: 1

   * - Region
     - Width or depth (um)
     - Rows (um2)
     - Cells (um2)
     - Density
     - Route usage, mean and 95th percentile
   * - west column
     - 33.39
     - 2,760
     - 1,321 (1,347)
     - 47.9% (48.8%)
     - 33% and 54% (34% and 56%)
   * - channel of ways 0 and 1
     - 20.41
     - 1,568
     - 819 (813)
     - 52.2% (51.8%)
     - 44% and 73% (44% and 70%)
   * - channel of ways 2 and 3
     - 20.41
     - 1,564
     - 853 (845)
     - 54.5% (54.0%)
     - 42% and 65% (42% and 61%)
   * - east column
     - 16.70
     - 1,368
     - 734 (749)
     - 53.7% (54.7%)
     - 37% and 60% (43% and 65%)
   * - north band
     - 31.10
     - 5,072
     - 2,549 (2,591)
     - 50.3% (51.1%)
     - 38% and 61% (38% and 59%)

No tile of either global route was over capacity. The cells of the routed
layouts take 6,436 and 6,507 um2, and with the SRAMs (5,363 um2) 62.2% and
62.6% of the core. The rows are therefore only about half full in every
region, and the outline carries the 431-row minimum and the 56% target of
RTL freeze rather than the room that the logic needs.

The pending-fill table is not where the first floorplan put it. Its
registers (cells named u_pending.*) take 2,181 um2 at 850 MHz, and only 419
um2 of them lie in the west column (427 at 1.0 GHz): the placer puts each entry's registers
beside the logic that reads them, in the band, the channels and the west
column alike. The table's comparators have no names of their own after
flat synthesis and are not counted here. So the table needs no
region of its own, and a fence over the west column would pull 80% of its
registers away from their loads. The density below applies to every region.

Sizing
~~~~~~

The SRAM stack is fixed: two SRAMs of 42.096 um and the 1.08 um halo over
the upper one take 85.27 um from the south core edge. The height is taken
first, since the band has the most room. At the widest allowed aspect,
1.45:1, an outline of 18,165 um2 is about 162.3 by 111.9 um, and whole rows
and sites give a core of 398 rows (107.460 um) by 2,921 sites (157.734 um)
in a die of 162.054 by 111.780 um, 18,114 um2 and 1.4498:1. The band is then
107.460 - 85.27 = 22.19 um deep, and the width is 5.18 um narrower than
release 1.4's:

.. list-table:: Columns of release 1.5
   :header-rows: 1

   * - Region
     - Width or depth (um)
     - Rows (um2)
     - Reason
   * - west column
     - 28.59
     - 2,350
     - takes what the others leave
   * - compare channels
     - 20.41 each
     - 1,564 each
     - held: their route usage was the highest of any region (95th percentile 61 to 73%, tiles at capacity beside the SRAM pins), and they need room for about five delay cells per SRAM input
   * - east column
     - 16.30
     - 1,336
     - its floor: 14 um of rows, the 1.0 um margin of row cutting, the 1.0 um halo, and 0.3 um for snapping the SRAMs to their M5 tracks
   * - north band
     - 22.19
     - 3,505
     - what the height leaves above the SRAM stack

The rows outside the halos then hold 10,318 um2 in the regions above and
308 um2 beside the link SRAM, which is narrower than the park buffer under
it and which the region report counts with the east column that those rows
adjoin. The cells of release 1.4 would fill them
to about 61% on average after routing. We take 70% as the highest density that a
region may reach on the routed layout, and 65% once placed, since the
tree, repair and hold cells add about 5% after detailed placement. Release
1.4's regions had 95th percentiles of route usage of 54 to 73% at 48 to
55% density, and the outline below reached 56 to 65% with no tile over
capacity at global route in both grades (runs/release_1_5.rst). ``make
check-regions`` holds both limits, and CI holds the first on its placed
design. The band's cells of release 1.4 (2,549 um2 at 850 MHz, 2,591 um2
at 1.0 GHz) would fill it to 73 and 74% if they all stayed there, so some
of the host interface and register block goes into the columns below it,
as the placer decides.

The synthesized cells and SRAMs take 61.9% of the new core (62.0% at
1.0 GHz), against 55.4% in release 1.4. Three rules of the old outline are
replaced, each set once in flow/settings.tcl and checked by the floorplan
check (scripts/check_floorplan.tcl), which rejects a core one row short.
The utilization window's top, 63%, left the synthesized cells 3.6% of
growth, so that release 1.4's growth from synthesis to the routed layout
(1.27 times) keeps the rows' average near 64% and under the regions' limit.
The miss tracker's admission logic of releases 1.7 and 1.8 used that room:
the 1.0 GHz grade's synthesized cells and SRAMs take 63.03% of the core at
release 1.8. The top is therefore 64% from release 1.8. The regions'
density limits, which ``make check-regions`` holds on every routed layout,
remain the guard on routing.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.4
     - Release 1.5
   * - core height
     - at least 431 rows
     - exactly 398 rows of 2,921 sites, die 1.35:1 to 1.45:1
   * - utilization of the core by the synthesized cells and SRAMs
     - 54 to 60%
     - 58 to 63% (61.9% and 62.0% measured), 58 to 64% from release 1.8 (63.03% at 1.0 GHz)
   * - global placement density
     - 0.60
     - 0.72, keeping release 1.4's ratio of 1.2 between the target and the rows' average at global placement (about 60% now, 50% then)

Power grid
~~~~~~~~~~

The M5, M6 and M7 straps keep their widths and pitches, so each layer keeps
about its share of tracks (15.7% on M6 and 14.7% on M7 by the own check,
against 15.7% and 15.0% in release 1.4). At a
core 157.7 um wide each net has 18 M7 straps instead of 19, so there are 54
feed pins per row set instead of 57. The M7 straps end on the outermost M6
straps, and those lie at different heights for the two nets, so the three
feed rows are centred on the span that the straps of both nets cover and
every feed pin lies whole on its strap. The rows stay 50 um apart, and the
outer ones lie within 10 um of the north and south core edges.

Spare cells
~~~~~~~~~~~

The anchored groups of release 1.3 stay (five at the register block and four
at each compare channel). Every placed standard cell must now have a spare
group within 20 um (Manhattan, cell centre to group centre), so the groups
beyond the anchors are placed to cover the cells that the anchors leave, and
their number and share are results rather than settings. The stage aims at
18 um, on a diamond lattice over the cells that the anchors leave, and adds
groups for cells that snapping to free rows left out. It keeps 2 um for the
cells that later stages add or move: the port buffers that the tree stage
puts at the core edge reached 19.7 um in a trial with no margin.

In release 1.4 the tie cell of a group fed all twenty spares, and its wiring
ran over 237 of the 483 spare cells' free input pins (637 pins at 850 MHz),
so a spare that an ECO took could leave its pin under wiring that stays,
which is how that ECO lost two spares. A tie shared by two neighbours still
left 236 pins under such wiring in a trial. So every spare now has a tie
cell of its own on its west side, and an ECO that takes the spare takes its
whole tie net with it. The tie then drives nothing and stays in place as a
physical cell, and the hand-off netlist allows an idle tie only when it is a
spare's. A group is therefore 40 cells on four rows, 3.40 um wide. In this
outline the stage places 45 groups at 850 MHz and 47 at 1.0 GHz. On the
final layouts they are 5.0% and 5.2% of the placed cells with their ties,
and 2.4% and 2.5% of the cell area (158 and 165 um2).
The own check (scripts/check_spares.tcl) measures the farthest cell from a
group and the spare pins under tie wiring that would stay on the final
layout, since the tree and hold repair add cells after the spares stage.

Budgets
~~~~~~~

The S2 path, the channels and the SRAM columns keep their sizes, so no path
gets shorter wires. The squeezed regions hold the 1.0 GHz grade's worst
endpoints (u_host.fill_seen in the band, the S3 key search in the table),
and that grade is budgeted from the worse of its readings in release 1.4:
+19 ps in the flow at global route (u_host.hop_data[16]) and the SS model's
minimum period of 981.0 ps, not sign-off's +29.9 ps. Each candidate outline
is judged at placement and global route in both grades by the worst slack
of each class of path (scripts/report_path_classes.tcl) and by the region
report, and only then routed (runs/release_1_5.rst).

512-set derivative
------------------

The NIC's large-system SKU resolves more endpoints per port than the 1,024
lines of the grades can hold. For it we build churn_eac_512, a third product
beside the two grades: the same block with 512 sets of four ways (2,048
lines) in eighteen SRAMs, at 850 MHz. It keeps churn_eac's ports, port
budgets, clocks, modes, throughput and hit latency, and the block's
floorplan rules (a rectangle of about 1.4:1 with the wide edges north and
south, the same pin edges, supply only at feed points on the M7 straps).

.. list-table::
   :header-rows: 1

   * - Item
     - churn_eac_512
   * - level and top module
     - churn_eac_512, which has churn_eac's ports and holds churn_eac with SETS = 512 as u_eac
   * - design description
     - designs/churn_eac_512.json
   * - sign-off configuration
     - signoff/churn_eac_512.toml, with its limits in signoff/churn_eac_512.limits.toml
   * - build
     - ``make GRADE=churn_eac_512``, in build/churn_eac_512
   * - clocks, resets, modes, port prefixes, bench figures
     - as churn_eac (core_clk 1.176 ns, reg_clk 5.0 ns, func and shift)

The RTL takes the set count as a parameter, SETS, which is 256 by default.
The testbench takes it from the design description (the define
EAC_TB_SETS) and never from a parameter override.

Hash and tag
~~~~~~~~~~~~

At 512 sets the set index has nine bits and the tag is key[35:9], 27 bits:

.. code-block:: text

   x   = key[35:9] ^ seed[26:0]
   f   = x[8:0] ^ x[17:9] ^ x[26:18]
   h   = f rotated left by seed[30:28]
   set = key[8:0] ^ h

The tag folds into three whole 9-bit pieces, so no padding is needed. As in
the grades, h depends only on the tag and the seed, so set and tag give the
key back under one seed. seed[27] and seed[31] are unused.

The tag word keeps its 34 bits and its four parity groups. The tag is one
bit shorter, so the word has two free bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents in churn_eac_512
   * - [26:0]
     - tag (key[35:9])
   * - [27]
     - written 0, inside the 28-bit tag compare and parity group 3
   * - [28]
     - valid
   * - [29]
     - reserved, written 0, as in the grades
   * - [33:30]
     - even parity as in the grades, bit 33 covering bits [27:21] and valid

Keeping bit 27 inside the compare leaves eac_compare and the parity logic as
they are in the grades, with a 0 on the key side of the compare. A flipped
bit 27 fails parity group 3, but it also makes the line hold no key at all,
because no key has a tag with that bit set. A flip of any other tag bit
names another key, whose lookup then counts the parity error. A flip of bit
27 is never counted in PARITY_ERRORS or PARITY_WAYS. The line never hits
and stays valid until a fill takes it as the victim or a flush clears it.

Banks
~~~~~

Each way has two banks, and bank = set[8]. A bank is one tag SRAM (256x34)
and one data SRAM (256x64), both addressed by set[7:0]. The upper bank's
four eac_way instances and two eac_compare instances are generated only at
SETS = 512, so churn_eac_512 has eight eac_way and four eac_compare
instances. An access enables only the
addressed bank's SRAMs, through release 1.3's SRAM clock gates, one per
macro:

.. list-table::
   :header-rows: 1

   * - Access
     - SRAM enable and clock gate enable of bank b
   * - read at S1 (lookup, fill op, invalidation op)
     - tag_read or data_read, while bit 8 of the S1 hash equals b
   * - write at S3 (fill, invalidation)
     - the write, while bit 8 of the S3 set (s3_set) equals b
   * - write at S3 (sweep op)
     - the write, in both banks

A lookup therefore reads eight macros, the four tag and four data SRAMs of
one bank, as in release 1.5, and the SRAM read power per lookup stays the
same. The write terms come from flops (the S3 op kind and s3_set[8]), as
the grades' SRAM gate enables do. The read term does not, because it
carries the hash's bit 8, which settles with the address bits (section
"Budgets of the derivative").

The merge takes each pair's valid, hold, hit and mapping from the bank
that was read, by bit 8 of the S2 set register (s2_set), before eac_resolve
captures them. It never uses the unread bank's outputs, whose SRAMs were
not clocked and still show an older word, so every later use of a match
(the hit, the fill way, the invalidation write and the parity event) sees
only the bank that was read. For example, keys 0x300 and 0x200 share tag 1
and fall in sets 257 and 1 under SEED 0. With a bad-parity line of 0x300 in
the upper bank, a lookup of 0x200 reads only the lower bank and counts no
parity error, although the upper bank's SRAMs still show that word.
WAY_DISABLE, ERROR_INJECT and PARITY_WAYS act on ways, so a way out of
service is neither read nor written in either bank, and a parity failure in
the bank that was read sets that way's bit.

Flush and pseudo-LRU
~~~~~~~~~~~~~~~~~~~~

The sweep keeps its 256 steps. Each step writes set index s in the tag
SRAMs of both banks at once, so a flush holds lookups and host operations
for as long as in the grades, and every bound that follows from the 256
steps stays. Among them are the 300 cycles after a core reset and the 61
reg_clk cycles that a register write can wait for a running sweep.

The pseudo-LRU holds 512 x 3 bits in flops, in 32 clock-gated groups of 16
sets. The sweep writes it with its own 8-bit set index, so it clears sets 0
to 255 only. Sets 256 to 511 keep their bits through a flush and hold
whatever the flops power up with after a core reset. This cannot be seen at
the ports, where the interface specification's rule (all bits 0 after a
core reset and after a flush) still holds. A victim is chosen only when
every way in service in the set is valid, and each of those ways was
written by a fill since the last flush or core reset. Every fill of way w
writes bit 0 and the bit of w's half (bit 1 or bit 2), so every bit that
the choice reads after the steering of section "Way disable" was written
since then, and the
victim is the one that cleared bits would give. For example, in set 300
with bit 2 left at 1, the first four fills take ways 0 to 3 in turn, and the
fill of way 2 writes bit 2 before any victim is chosen. Clearing the upper
half too would need a second pseudo-LRU write in every sweep step and would
change nothing at the ports.

Pipeline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth stays at four cycles with no added stage, as in section
"Pipeline", and the hit latency is 4. The bank is known from the hash in
S1, the compare channels and the bank merge finish in S2, and S3 takes the
decisions of the grades.

A stage on the read path would be an architecture change, not a timing fix.
With a register after the channels, a fill or invalidation read at edge e
would write the array at e+3 instead of e+2, while ingress leaves only two
empty slots behind it, so the next lookup's read would be captured at the
same edge as the write on a single-port SRAM. Two hits to one set in
consecutive slots would lose a pseudo-LRU update, because the forward from
S3 to S2 is one deep. A hit would write the egress queue at a+4, in a slot
that may be reserved for a replay. Every bound of the interface
specification that counts cycles would move, and so would the bench's
checks of them. A stage could therefore go only ahead of the SRAMs, with
the set address and the enables registered together and the write address
still from S3. The pipeline model would be run at that depth before the RTL
changed, the bench would take the latency from the design description, and
the change would get a design review of its own.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eighteen SRAMs two high would need about 255 um of core width, a die of
about 2.3:1, or at 1.4:1 a band far deeper than the logic can fill. So the
SRAMs stand three high on the south edge, in three groups of a tag column,
a compare channel and a data column:

.. code-block:: text

    north: miss_ fill_ inval_ csr_ clocks resets
    +----------------------------------------------------------------------------------+
    |  host interface, register block, ingress, sweep, and the S3 logic at the middle  |
    |------+------+-----+------+---+------+-----+------+---+------+-----+------+-------|
    |      | T2L> |     | <D2L |   | T1H> |     | <D1H |   |  K>  |     |  <P  |       |
    | west | T1L> |  A  | <D1L |   | T0H> |  B  | <D0H |   | T3H> |  C  | <D3H | east  |
    |      | T0L> |     | <D0L |   | T3L> |     | <D3L |   | T2H> |     | <D2H |       |
    +----------------------------------------------------------------------------------+
    west: lookup_                      south: scan_                         east: send_

L and H are the lower and upper banks. ``>`` marks pins facing east (MY)
and ``<`` pins facing west (R0). Each channel has three tag SRAMs on its
west wall and three data SRAMs on its east wall, so channels A and B each
take 294 read bits. Channel C takes 196 and also serves the replay
engine's link SRAM (K) and park buffer (P). The compare pairs of the RTL no
longer match the channels one to one: the lower bank's ways 2 and 3 sit in
channels A and B, which no arrangement of nine SRAM pairs in three channels
avoids for some pair. Between the two channels there are no rows (a data
column, a gap and a tag column, 27.65 um), so the pair's select goes into
channel B or the band beside the bank merge, and way 2's results cross
that width.

The SRAM stack is 3 x 42.096 um plus the 1.08 um halo over the top row,
127.368 um. We take the height first and keep release 1.5's band of
22.19 um, since the band holds the same host interface, register block,
ingress and sweep logic and the same north pins, and now also the S3 logic
at its middle (section "Budgets of the derivative"). 127.368 + 22.19 um
rounds up to 554 rows (149.580 um), and the band is 22.21 um deep.

.. list-table:: Columns of churn_eac_512, west to east
   :header-rows: 1

   * - Column
     - Width (um)
     - West edge (um)
     - Holds
   * - west column
     - 28.60
     - 0
     - lookup input and hash, as in release 1.5
   * - tag column 1
     - 8.93
     - 28.60
     - T0L, T1L, T2L
   * - channel A
     - 20.41
     - 37.53
     - compare of the lower bank's ways 0 to 2
   * - data column 1
     - 16.72
     - 57.94
     - D0L, D1L, D2L
   * - back-to-back gap
     - 2.00
     - 74.66
     -
   * - tag column 2
     - 8.93
     - 76.66
     - T3L, T0H, T1H
   * - channel B
     - 20.41
     - 85.59
     - compare of the lower bank's way 3 and the upper bank's ways 0 and 1, bank merge
   * - data column 2
     - 16.72
     - 106.00
     - D3L, D0H, D1H
   * - back-to-back gap
     - 2.00
     - 122.72
     -
   * - tag column 3
     - 8.93
     - 124.72
     - T2H, T3H, K
   * - channel C
     - 20.41
     - 133.65
     - compare of the upper bank's ways 2 and 3, replay engine
   * - data column 3
     - 16.72
     - 154.06
     - D2H, D3H, P
   * - east column
     - 16.30
     - 170.78
     - egress, the rest of the replay engine
   * - total
     - 187.08
     -
     -

A tag column is as wide as fakeram7_256x34's LEF outline (8.93 um) and a
data column as fakeram_256x64's (16.72 um). The link SRAM (fakeram7_256x32)
is 8.36 um wide and takes the top of the third tag column. It stands flush
with the channel wall, so that its pins meet channel C at the same x as the
tag SRAMs below it, and the 0.57 um left on its west side joins the
back-to-back gap, which holds no rows. The park buffer is a fakeram_256x64
and takes the top of the third data column like a data SRAM. The west
column keeps release 1.5's width and the east column stays at its floor.

The die is the core plus 2.16 um on each side, so it is 153.900 um high,
and at 1.35:1 it must be at least 207.765 um wide. Whole sites give a core
of 3,768 sites (203.472 um), 16.39 um wider than the columns need.

.. list-table:: Outline of churn_eac_512
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 554 rows (149.580 um) by 3,768 sites (203.472 um), 30,435 um2
   * - die
     - 207.792 by 153.900 um, 31,979 um2, 1.3502:1
   * - north band
     - 22.21 um
   * - width beyond the columns
     - 16.39 um, split by the layout run
   * - utilization by the synthesized cells and SRAMs
     - 50.3% (release 1.5: 61.9%)

The synthesized cells (5,628 um2) and the SRAMs (9,672 um2 by their LEF
outlines, as the floorplan check counts them) fill 50.3% of the core.
Synthesis reports the SRAMs at their Liberty area of 9,459.6 um2, which
gives 49.6%. The aspect sets the width, not the cells. The die_area_um2
goal in the derivative's sign-off configuration is this die, 31,979 um2,
under the locked bound of 33,200 um2 (three high at 1.35:1 with a band up
to 25 um deep). The grades' utilization window of 58 to 63% does not apply
to this core, so the derivative's rows, sites and window are set for it
alone, with the split below.

The 16.39 um go where the measured densities need them, so that every
region stays at most 65% placed and 70% routed. The candidates are the west
column and the channels. Channels A and B each hold three ways' compare,
parity and hold delay cells in 1.5 times the rows of a release 1.5 channel,
which held two ways, so they can be expected near release 1.5's channel
density. A channel was release 1.5's densest region at global route (64.9%,
run release-1.5, candidate A). The layout run decides the split from
release 1.5's measured region densities, and its record gives the split and
the densities. Until then the columns above stand as drawn.

The north pins keep release 1.5's order, and the west and east pins keep
theirs, on edges that are now 207.8 and 153.9 um long. The core is 149.6 um
high, and three feed rows at most 50 um apart span at most 100 um, so
their outer rows cannot both lie within 10 um of the north and south edges.
We use four rows, within 50 um of each other and within 10 um of both
edges. Centred on the span of both nets' M7 straps as
in release 1.5, they lie about 46 um apart. The straps keep their widths
and pitches, and therefore their share of tracks. At 203.5 um of core width
each net has 24 M7 straps, 96 feed pins in four rows (an estimate that the
grid stage confirms). IR is figured with the limits' SRAM power on all
eighteen SRAMs (58.5 mW), which counts every bank as busy and errs safe.
Spares follow release 1.5's rule (a group within 20 um of every cell, one
tie per spare), and their count again follows from coverage.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

No stage can relieve a path, so each leg is budgeted from the geometry
above, before the 16.39 um are placed, which can add up to that much to a
leg. Routes are Manhattan, and we count 10 to 20 ps for every 20 um of
route added to release 1.5's, which is pessimistic for buffered wire on M4
to M7. All figures are estimates at SS with LVT, against 1,086 ps usable.

.. list-table::
   :header-rows: 1

   * - Path
     - Route in release 1.5 (um)
     - Route in churn_eac_512 (um)
     - Estimate (ps)
   * - S1: port register, hash, address pins of the farthest array SRAM
     - about 125
     - about 190
     - about 550 + 35 to 65
   * - S1: hash bit 8 to the farthest SRAM clock gate enable
     - none
     - about 190
     - about 100 more than the address pins
   * - S2: SRAM output, channel, compare, select, bank merge
     - about 50 to the merge, plus 43 up the channel from the bottom row
     - about 50 to the merge, plus 85 up the channel from the bottom row, and 28 across for the split pair's way 2
     - about 740 + 25 to 55
   * - S3: table search to the fill and invalidation SRAM enables
     - about 90
     - about 150
     - about 700 + 30 to 60
   * - S3: hit and no match to the egress and park writes
     - about 130
     - about 150
     - 10 to 20 more than in release 1.5

The clock gate enable needs about 100 ps more than an address pin, because
the gate has about 50 ps of setup at SS in the kit's Liberty and the tree
taps it early by its own delay and that of the buffer behind it.

S3 has the two long legs. The fill's SRAM enables come from the search of
the pending-fill table, and the egress and park writes from hit and no
match. We place the table's search logic, eac_resolve and the S3 key
register (u_eac.u_ingress.s3_data) in the middle of the band, above channel
B, midway between the outermost array SRAM pin walls (95.8 um from the west
core edge), so that the enable legs to the first tag column and to the
third data column are equally long. The longest enable then runs about 150 um, to the bottom row of
the first tag column or the third data column, and the egress write about
150 um, to the east column. Moving the logic east would shorten the egress
leg only by lengthening the enable leg to the western SRAMs as much. The
path-class report gives the worst setup slack of each S3 leg at placement
and in the release run. If either leg misses, the S3 logic gets a region
of its own at the middle of the band.

Cells and area
~~~~~~~~~~~~~~

Synthesis of the RTL of 7acd0d4 gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - churn_eac
     - churn_eac_512
   * - standard cells
     - 29,967
     - 33,882
   * - standard-cell area (um2)
     - 5,131
     - 5,628
   * - flip-flops
     - 10,209
     - 10,978
   * - clock gates
     - 156
     - 180
   * - SRAMs, LEF area (um2)
     - 10, 5,363
     - 18, 9,672

The 3,915 more cells are mostly the upper half of the pseudo-LRU (768
flops and 16 group clock gates, with its read multiplexer), then the upper bank's two
compare channels, the bank merge, the eight new SRAM clock gates and the
9-bit hash. On the routed layout of release 1.5 (run release-1.5) the tree,
buffers and hold repair added 14% to the synthesized cells, and the spares
took 1,800 cells in 158 um2. Scaling the first with the cells and the
spares with the rows that they must cover (about 1.8 times) gives about
42,000 placed cells and about 7,300 um2 of cells for churn_eac_512, and the
routed core about 56% full with the SRAMs. These are estimates until the
layout run.

The derivative has no power goal of its own. The specification's limits
add 58.5 mW for its eighteen SRAMs to the power that sign-off reports,
which alone is over churn_eac's goal of 58.4 mW and counts every bank as
busy, while a lookup reads one bank. Its power at the workload is reported
as an estimate, like the grades'.

The grades
~~~~~~~~~~

The bank logic, the 9-bit hash and the upper pseudo-LRU groups elaborate
only at SETS = 512. At 256 every set signal keeps its eight bits, and
synthesis of the RTL of 7acd0d4 gives netlists that are byte for byte those
of 858d0db (release 1.5) in both grades. Their layouts, records and hand-off
views therefore rebuild as released at the pinned thread count. The release
run compares each grade's synthesized netlist with release 1.5's, and a
grade whose netlist differs is closed again like a new layout, with the
three-attempt rule and every attempt in the run record. The grades' function
is compared with release 1.5's RTL, taken from 858d0db, in two ways: a
lockstep at every port with no register address exempt, and an equivalence
proof of each grade's netlist against that RTL. Their ID and CONFIG read as
in release 1.5. These comparisons passed at 5201956 (release 1.6). From
release 1.7 on, the miss tracker admits lookups of a releasing key at the
rates of the interface specification, so the grades' lookup_ready,
STATUS and netlists differ from release 1.5 by design and the comparisons
are no longer part of the release run. ID still reads 0x0EAC0002.

Changes from the architecture plan
----------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Host ports sample valid first and raise ready only after ingress has closed lookup_ready for the op's slot and its two bubbles.
     - With a registered lookup_ready and skid buffers, a lookup accepted one cycle after an invalidation needed a slot ahead of it, or took 7 cycles.
   * - Table decisions of invalidations and flushes are taken at S3, in slot order, with one search port shared by every op. The second search port is gone.
     - Closing a replaying entry at the invalidation's acceptance let an earlier lookup of the same key, still in S1 or S2, miss the entry and overtake its parked sends.
   * - A filled state holds a used fill's mapping until the replay engine takes the entry. Lookups join a filled entry's list, and only the replaying entry uses the tail FIFO, for lookups that come after its last list read while no other entry waits.
     - Without it, two fills used back to back either deadlocked on the single tail FIFO or let an invalidation mark a consumed fill stale.
   * - An entry is freed when its list and tail FIFO are empty and the lookup at S3 does not match it. Lookups in S1 and S2 no longer hold it.
     - Steady hit traffic kept a lookup in S1 to S3 at every cycle, so a replayed entry was never freed and later replays starved.
   * - lookup_ready stays low while the tail FIFO drains after a released list. A lookup that finds lookup_ready low with credits available gets one slot before the next host grant. A host grant can therefore wait for both, and ready rises at most 15 edges after valid is first seen.
     - A stream of lookups of the replaying key kept the tail FIFO filled, so the entry was never freed and the filled entries behind it waited as long as the stream lasted. Without the owed slot, back-to-back host ops would keep lookup_ready low.
   * - Lookups of the replaying key join its list while it is read. While another entry waits behind it, they open a filled entry of their own with the same mapping behind that fill instead. Slots read by the replay go straight back into the prefetch, the free list is walked with back-to-back reads, link writes and prefetch reads take turns, and the replay leaves every other cycle free while a lookup waits for prefetched slots or write-buffer places. A list read takes the egress place of a lookup of the list's key, which always parks.
     - With only the tail FIFO, lookups of the replaying key filled it while the list was read and every lookup waited for the rest of the list. A list that kept taking joins would hold the fills behind it for as long as its key streams. Without the read in a parking lookup's place, the list's sends fell on the edges at which those lookups were accepted, and every other edge carried neither. Joins during a release used up the prefetch and the write buffer, which refilled only in cycles without a list read, and a prefetch read could not follow a prefetch read, so misses were accepted at one per two cycles and joins at three per seven.
   * - The hash seed changes only at the first op of a flush, when no lookup is left to hash under the old seed.
     - A seed that changed under an accepted lookup could read another key's line in a set not yet swept, with a matching tag.
   * - Resets are synchronized on assertion too. Port registers are cleared by the first synchronized stage, the rest of the logic one edge later. No output is gated asynchronously, and the timing exception for that gating is gone.
     - An asynchronously gated ready or acknowledge could change inside the setup window of a neighbour that was still running.
   * - The reset synchronizers have no scan bypass. scan_mode disables the SRAMs instead.
     - With synchronous resets the bypass served no test purpose, and synthesis merged its multiplexer into the register port's logic, where the raw reg_rst_n pin then reached flops other than its synchronizer.
   * - The hash result feeds the SRAM address pins directly, without a spare register.
     - The S1 path estimate is about 550 ps, so the spare cycles stay spare and the hit latency is 4.
   * - eac_resolve is a unit of its own, beside eac_pending.
     - It keeps the array-side S3 decisions apart from the table.
   * - Release 1.5 draws no region for the pending-fill table.
     - Release 1.4's layouts had only 20% of the table's registers in the west column, beside their loads elsewhere, and every region under 55% density.
   * - Release 1.5 gives every spare its own tie cell, so the spares and their ties are 5.0% and 5.2% of the cells, not about 2%.
     - A tie shared by a group or a pair left free pins of spares under wiring that stays after an ECO (637 pins in release 1.4, 236 in a trial with pairs).
   * - Release 1.5 centres the feed rows on the span of both nets' M7 straps, not on the core.
     - Centred on the core, the south row's VDD pins hung 0.21 um off their straps, which end on the outermost M6 strap.
   * - In churn_eac_512 the flush sweep clears the pseudo-LRU bits of sets 0 to 255 only.
     - The sweep keeps its 256 steps with one pseudo-LRU write each, and no victim choice reads a bit of an upper set before a fill has written it since the flush, so the ports see every set cleared.
