Miss tracker models
===================

We check the miss tracker's protocol with two Murphi models and the rumur
model checker. The message model holds the pending-fill table, the park
lists and the host at transaction level, with every operation taking effect
at once. The pipeline model follows the RTL register by register: ingress
and the host ports, S1 to S3, the table, the park and link SRAMs with the
write buffer and the free list, the replay engine, the egress queue and the
send register. Both explore every reachable state of a small configuration,
so a rule that fails for some interleaving fails there, with a trace.

``make model`` builds and runs both models and fails if either reports an
error, misses a cover point, or does not finish within 300 s of checking.
``make check-model-fails`` breaks one rule at a time and requires the
checker to catch each break. The models are run by hand, not in CI. Files
are under ``model/`` and results under ``build/model/``.

In the pipeline model, S1 is the slot that the lookup port register, the
host op register or the sweep fills in a cycle, and S2 and S3 are the RTL's
``s2`` and ``s3`` registers. A table decision is taken on the edge that ends
the op's S3 cycle.

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - How it is checked
   * - Ownership
     - An invariant walks the free list, the run of released slots, every
       entry's list from its first slot not yet released, and the prefetch
       registers, and requires each park slot exactly once. In the pipeline
       model it follows links as a read sees them, write buffer first. The
       free list and the run are walked by their length registers and must
       end at their tail registers, and a run that waits while its list is
       read must link to the next slot the replay reads. A replay read in
       flight heads its entry's list. A second invariant requires that every entry is in exactly one state and one
       queue: free entries in the free pool, filled and replaying ones in
       the replay queue, the replaying one at its head, stale only on
       waiting entries, closed only on filled or replaying ones, a miss
       request out for every waiting entry, and at most one open entry per
       key. The pipeline model adds that the replay engine's tail register
       equals the entry's tail while the list is read.
   * - Data
     - In the message model, one accepted lookup at a time is watched,
       chosen freely at acceptance. Every copy of a mapping carries a
       removed flag, set when an invalidation sent after the copy was made,
       or a flush, is accepted. The watched send must not carry a copy that
       was removed when its lookup was accepted. The pipeline model turns
       this round: an invalidation (at its transfer) or a flush (at its
       start) may be watched, which marks every copy it removes, and a
       lookup accepted later and watched must not leave with a marked copy.
       Every pair of invalidation and later lookup is checked on some path.
   * - Seed
     - Both keys share one tag in the pipeline model, so a line hits any
       key that hashes to its set, and every flush writes a seed that moves
       each key to the other set. A hit on a line that another key filled
       is an error for every lookup, watched or not.
   * - Order
     - The watched lookup records how many lookups of its key are
       outstanding. Each send of that key that leaves before it must find
       that count above zero, and the watched send must find it at zero.
   * - Replay order
     - No used fill is overtaken. At every step the entries already in the
       replay queue keep their order, the head leaves only when it is
       freed, and a new entry goes to the back.
   * - Deadlock
     - In the message model, once the model stops taking new work, every
       step must lower a progress measure (parked and queued sends, entry
       states, requests and fills in flight, a run), and no state
       may be stuck short of idle. In the pipeline model, from every state
       with S1 to S3 empty, the drain is run on a copy of the state with no
       new lookups, the host taking requests and answering at once and
       send_ready high, and every accepted lookup must leave within 64
       edges.
   * - RTL checks
     - The pipeline model asserts what the RTL asserts about its slots and
       queues: one op per S1 slot, no array read in the slot of an array
       write, one egress write per cycle, no overflow of the egress queue,
       tail FIFO, write buffer or request queue, a prefetched slot for every
       write buffer insert, no splice into an empty free list while a
       prefetch read is in flight, and at most one access to each SRAM port
       in a cycle. A link read must get the youngest live buffered write
       to its address. The RTL gives the last insert priority in the cycle
       after it came in and ORs the live matches otherwise, so two live
       links to the read address that differ, with the last insert not
       among them, are an error. A park read that finds two live buffered
       writes to its slot is an error, since the RTL ORs them. A list read
       may only be given up for a held lookup if a prefetched slot or a
       write buffer place was short in the cycle before, since the skipped
       cycle brings back nothing else. The one-write check is also what
       tests the list read in a parking lookup's place (section "Reads in a
       parking lookup's place").
   * - Hazards
     - A cover point for each hazard in the table below. A cover point that
       is never hit fails the run.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Hazard
     - Cover points
   * - A join of the replaying key in the cycle the replay reads the list
       tail
     - pipeline: join of the replaying key as the replay reads the list
       tail, join to the replaying entry in its load cycle, join at the edge
       its entry starts replaying, join to the replaying entry as its list
       is read, replay takes a buffered link, replay takes a buffered send.
       Message: join to the replaying entry's list
   * - A recycled slot taken by a lookup while its previous write is still
       buffered
     - pipeline: slot read by the replay goes straight into the prefetch,
       lookup parks in a slot whose last park write is still buffered
   * - A run spliced early and at the end of its list, into an empty and a
       non-empty free list
     - pipeline: released slot waits in a run behind another, run becomes
       the free list early, run becomes the free list at the end of its
       list, run joins the free list behind a free slot early, run joins
       the free list behind a free slot at the end of its list, splice
       takes the slot read in its cycle. Message: run returned while its
       list is still sent, run becomes the whole free list, run joins the
       free list behind a free slot
   * - Prefetch reads back to back down to the last free slot
     - pipeline: prefetch read follows a prefetch read, last free slot taken
       as a prefetch read returns, prefetch read takes its turn ahead of a
       buffered link write
   * - A lookup of the replaying key while another used fill waits
     - pipeline: lookup of the replaying key opens a filled entry while
       another used fill waits, lookup of a continuation's key opens another
       continuation, join to a continuation entry, closed entry freed while
       its continuation waits, continuation entry starts replaying, filled
       entry waits behind a replaying entry. Message: lookup of the
       replaying key opens a filled entry as its list is sent, and after its
       list, lookup of a continuation's key opens another continuation, join
       to a continuation entry, invalidation closes a continuation entry,
       closed entry freed while its continuation waits, continuation entry
       starts replaying
   * - A lookup held for park credits while the list is read
     - pipeline: replay yields a cycle to a lookup held for park credits
   * - An invalidation between a fill's acceptance and its array write
     - pipeline: invalidation accepted as a fill of its key writes the array
   * - A lookup right behind an invalidation
     - pipeline: lookup right behind an invalidation of its key. Both: miss
       while a closed entry of the key waits
   * - Back-to-back misses to one key
     - pipeline: back-to-back misses to one key
   * - Lookups of one key streaming through a fill and its replay
     - pipeline: join to a filled entry, lookup into the tail FIFO as the
       last list read returns, lookup_ready closed while the tail FIFO
       drains. Message: lookup into the tail FIFO, tail FIFO drains with
       lookups held off
   * - A list read in the place of a lookup of the replaying key
     - pipeline: list read in the place of a parking lookup, parking lookup
       misses behind its closed replaying entry, lookup into the tail FIFO
       as the last list read returns. The write buffer's turn is not
       reached (section "Results")
   * - Joins to a stale entry
     - both: join to a stale entry, fill for a stale entry
   * - A full table and an empty free list together
     - message: full table and empty free list. Not reached in the
       pipeline model
   * - miss_ready held low
     - both: two miss requests held back
   * - Late and duplicate fills
     - pipeline: late fill while the entry waits again, duplicate fill for
       a filled or replaying entry, fill for a free entry
   * - Two fills back to back while the first entry replays
     - pipeline: fill accepted three slots after another fill, fill while
       another entry replays, filled entry waits behind a replaying entry
   * - Hit traffic to another key as a replayed entry is freed
     - pipeline: entry freed as its last list read returns, entry freed
       with a lookup of another key at S3
   * - An invalidation one slot after a lookup of its key while that key's
       entry replays
     - pipeline: invalidation one slot after a lookup of its key as its
       entry replays. Both: invalidation closes the replaying entry
   * - Host ops against a waiting lookup and each other
     - pipeline: host grant held back for a lookup that found the port
       closed, invalidation granted while a fill waits
   * - A flush behind lookups, and a seed change with lines cached
     - pipeline: flush starts with a lookup at S2 or S3, flush starts while
       a key is cached, flush with an entry waiting
   * - A core reset at any point
     - the reset rule is enabled in every state. Message: core reset with
       sends parked. Pipeline: core reset with lookups in S1 to S3, core
       reset with a replay running

A lookup of the replaying key that reaches S3 in the cycle the replay reads
the list tail joins the list, and the read then does not end it (the RTL's
``tail_read_q`` is cleared by ``pk_join_replay``). The next read follows the
link that the join has just put into the write buffer, so it is forwarded.
A lookup of the key that reaches S3 one cycle later, as the last read
returns, goes into the tail FIFO. The FIFO then drains with lookup_ready
low, and the entry is freed once it is empty.

While another used fill waits in the replay queue (``rq_more``), a lookup
of the replaying key opens a continuation instead of joining. It takes the
lowest free entry and a prefetched slot as a miss does, writes its word as
the new list's head with no link write, and the new entry is filled at once
with the replaying entry's mapping and goes to the back of the replay
queue. No miss request is queued. The replaying entry is closed at the same
edge and finishes its list as an invalidated entry does. Later lookups of
the key join the continuation like any filled entry. As an example, take
entry 0 of key A replaying and entry 1 of key B filled behind it. A lookup
of A at S3 takes entry 2, which holds A's mapping and waits behind entry 1.
Entry 0 is freed after its list, entry 1 replays, and entry 2 then releases
the lookups of A that joined it in the meantime. If a fill of key C is used
while entry 2 replays, the next lookup of A opens a continuation of entry 2
in the same way.

The continuation counts as a join and not as a miss, and its entry's
generation advances as at any allocation. A copy of the fill of the
entry's last use that is still in flight is dropped either way, because it
finds the entry filled. Neither model keeps the event counters.

Reads in a parking lookup's place
---------------------------------

A list read captured at edge r writes the egress queue at r+1. That is the
edge at which the lookup at S2 during the read's issue cycle resolves at S3
and, if it hits, writes the egress queue as well. A list read is therefore
issued only when S2 holds no lookup or a lookup that parks. Ingress
registers ``s2_parks`` as a lookup leaves S1, set when its key equals the key
of the replay queue's head entry (``rq_key``). While that entry's list is
read, such a lookup never writes the egress queue at S3. It always parks in
one of these ways:

* it joins the replaying list, while the list is read and the tail FIFO is
  empty,
* it goes into the tail FIFO, when the read in its place was the list's
  last,
* it opens a continuation while another used fill waits, or joins the
  continuation once one is open,
* it misses and allocates an entry, or joins the entry that a later miss of
  its key opened, when an invalidation or a flush has closed the replaying
  entry.

A marked lookup cannot hit without a match. A split closes the replaying
entry and leaves the continuation open for the key. An invalidation or a
flush that closes it also clears the key's line, and only a used fill
writes the line again. The fill's entry then matches the key until it is
closed, by a split that leaves a continuation or by an op that clears the
line once more, or until it is freed, which happens only after the
replaying entry, since it waits behind it in the replay queue. The head in
the lookup's S1 cycle is also the head in its S2 cycle whenever a read is
issued, because a new head needs a start edge and a load edge before its
first read.


A read in a parking lookup's place is registered in ``parked_read_q``. The
next cycle in which S2 holds no parking lookup, another lookup is in S1
and the write buffer holds a write is the buffer's turn (``buffer_turn``),
and no list read is issued in it. With no lookup behind, the list is read
in every cycle, so that lookups accepted just before a list's first send
cost it no edge. As an example, take entry 0 of key A replaying with a list of four
sends, and a lookup of A accepted at every other edge. The replay reads in
each cycle in which a lookup of A is at S2, that lookup joins at S3 as the
read returns, and in each cycle between the write buffer writes back a
join. Without the turn the list would be read in every cycle, and the joins
would wait in the buffer until the replay yields for a short credit.

The pipeline model tests this with its existing checks: a hit at
S3 in the cycle a list read returns fails ``two egress writes in one
cycle``, and a lookup that is lost or overtaken fails ownership, order or
the drain bound. None fails (section "Results"). The message model has no
cycles or egress slots and is unchanged.


Message model
-------------

``model/eac_msg.m`` holds the entries (state, key, stale and closed flags,
mapping, list head and tail, release pointer, request queued, and for the
cover points whether the entry is a continuation), the park slots with their
links, the free list by its head and tail, one prefetch register, the run of
released slots by its head and tail, one cache line per key, the replay
queue, the tail FIFO, the egress queue and the request queue. The host holds
one outstanding request per fill ID, the fills in flight (counted per fill
ID as current or late, since copies of one fill are alike) and a FIFO of
invalidations. A fill in flight can be accepted in any order, copied, or
arrive after its entry has moved on, although at the committed size one fill
is in flight at a time and none is copied. A line can be evicted at any
time, in place of the fills of keys outside the model.

A lookup of the replaying entry's key opens a continuation while another
used fill waits. Otherwise it joins the list while sends are left on it and
its tail FIFO is empty, and goes into the tail FIFO after the list. A lookup
is accepted and decided in one step, so the message model also reaches a
lookup that goes into the tail FIFO behind another, which the pipeline model
does not. A slot whose send has left goes
into the prefetch register when that is empty and no run waits, and is added
to the run otherwise. The run goes back in a step of its own, at any time,
at the tail of the free list with one link write, or as the whole free list
when that is empty. The next entry starts to replay only once the run is
back. A lookup takes the prefetched slot first. While the replaying entry's
list has left and its tail FIFO still holds sends, no lookup is accepted.

Messages the rules do not handle are error rules: a second miss request for
a fill ID the host still holds, a replay queue whose head is neither filled
nor replaying, and a tail FIFO with sends while no entry replays.

Pipeline model
--------------

``model/eac_pipe.m`` clocks the block one edge per rule. The inputs of each
cycle are lookup_valid with its key and send_ready. Between edges the host
can take a miss request, answer one into the fill port, or queue an
invalidation, and software can write a flush, at most one of these per
cycle. A core reset can come at any point.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - As modelled
   * - Ingress
     - lookup_ready is a register. It is set for the next cycle when ingress
       is open (no sweep, no flush request, no host op in its three slots),
       no host op is granted, and there is one more of each credit than
       lookups in S1 to S3 plus the one lookup_ready may accept. It stays
       low while the tail FIFO drains after the list, and it is closed for
       a cycle after each accepted lookup while the replay has work. A
       lookup offered while lookup_ready is low is registered together
       with a shortfall of prefetched slots or write buffer places
       (lookup_held and credit_short_q).
   * - Host ports
     - fill_valid and inval_valid are sampled first, and a grant follows
       only from the sample. ready is high in the next cycle, the op is in
       S1 one cycle after its transfer, and two empty slots follow it. A
       lookup that found lookup_ready low with credits available gets the
       next slot before a grant.
   * - S1 to S3
     - The array is read at the S1 to S2 edge. Every table decision is
       taken at S3 on the table of that cycle, with one search for every
       op. An invalidation marks a waiting match stale and a filled or
       replaying match closed, and clears the line it found at S2. A
       lookup of the replaying key joins its list while the list is read
       and no other used fill waits, and opens a continuation while one
       does. ``s2_parks`` is registered at the S1 to S2 edge from the
       lookup's key and the key of the replay queue's head.
   * - Flush and seed
     - A flush starts when the flush request is up, no sweep runs,
       lookup_ready is low, the lookup port register is empty, no host op
       has slots to come and no fill or invalidation is in S2 or S3. The
       seed is loaded at that edge. The first sweep op marks every entry and
       clears one set, the second clears the other, and two empty slots
       follow.
   * - Park and link SRAMs
     - Single port each. A replay read takes both and a splice write the
       link port. The write buffer drains its oldest place in a cycle that
       leaves the ports it needs free, and a link write and a prefetch read
       that both wait take the link port in turns. A read returns at the next edge and
       takes the youngest live buffered write to its address ahead of the
       SRAM. A newer write supersedes an older one to the same address one
       edge after its insert, and a splice cancels older buffered writes to
       its link. In the cycle after an insert, the link forward takes the
       last insert when it matches, as the RTL does, and otherwise the one
       live match.
   * - Free list
     - A chain through the link SRAM from a head to a tail register, with
       its length in free_count, and two prefetch registers. A prefetch read
       is addressed by the link that the last one returned, so reads follow
       back to back, and the last slot is taken without a read.
   * - Released slots
     - A slot whose list read has returned goes into the prefetch when it
       has room and no run waits. Otherwise it is added to the run (head,
       tail and count). The run is spliced one edge after its entry is
       freed, or earlier once the prefetch has room: into an empty free
       list in any cycle, and with a link write only in a cycle without a
       list read. A slot read in the splice
       cycle is spliced with the run. The splice is one direct link write
       at the free list's tail, or the head and tail registers alone when
       the free list in the SRAM is empty.
   * - Replay
     - The head of the replay queue starts at the edge after it gets there,
       takes its head, tail and mapping one edge later, and from then on
       reads one slot per edge where S2 holds no lookup or a parking one
       and the egress has room beyond the places that lookups and reads in
       flight hold, using the link just read as the next address. After a
       read in a parking lookup's place, the next cycle without one at S2
       is left to a non-empty write buffer. Its tail register follows the
       joins of its key, and a join in the cycle of the tail read keeps the
       list going. The read
       after a returning read is skipped while a lookup was held with a
       prefetched slot or a write buffer place short. The tail FIFO's
       places are not counted for this. It then sends its tail FIFO in
       free egress slots. It is freed when its list has been read, its
       tail FIFO is empty and the lookup at S3 does not go to its tail
       FIFO.
   * - Egress
     - A queue of three places and the send register. A hit from S3, a list
       read and a tail FIFO send each take one write, one per cycle.

Sizes
-----

Both models use two keys, the smallest number at which requests collide, and
three entries. A continuation needs a third entry next to the replaying one
and the fill behind it. In the pipeline model admission also holds a free
entry for every lookup in flight, and with two entries no lookup ever
reaches a filled entry. Its egress queue needs three places, because a list
read is only issued with one place more than the lookups, a read in flight
and a possible tail FIFO send. With two places and lookup_ready held high,
no read is ever issued.

The message model keeps three park slots. The pipeline model now has four,
and its host ops mode keeps one of them aside and uses three. A run that
goes back to the free list behind a free slot at the end of its list needs
the two prefetch registers full, a free slot and the run's own slot, so
four slots is the smallest size that reaches it. An early splice behind a
free slot needs a fifth slot for the rest of the list being read, so the
releases mode fills one prefetch register only.

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
   * - Keys (and sets)
     - 2
     - 2
   * - Entries
     - 3, of which misses take 2
     - 3
   * - Park slots
     - 3
     - 4, of which 3 in the host ops mode
   * - Tail FIFO places
     - 2
     - 2
   * - Egress queue places
     - 2
     - 3, and the send register
   * - Write buffer places
     - not modelled
     - 2
   * - Prefetch registers
     - 1
     - 2, of which 1 in the releases mode
   * - Fills in flight
     - 1
     - 1 in the fill port, which may be sent twice
   * - Invalidations in flight
     - 1
     - 1 queued at the host
   * - Sweep ops per flush
     - not modelled
     - 2
   * - Lookups outstanding
     - not limited
     - 3 with host ops, 6 in streams and releases

How the models are cut down
---------------------------

The message model with a third entry and, as before, two fills and two
invalidations in flight ran past 300 s on 4 threads (18.3 million states,
the queue still growing). Copies of the model tried on the way to its size,
before f99482e:

.. list-table::
   :header-rows: 1

   * - Message model, three entries
     - Threads
     - Result
   * - Two fills, two invalidations
     - 4
     - stopped at 300 s, 18.3 million states
   * - As above, misses held to two entries
     - 2
     - stopped at 300 s, 8.8 million states
   * - As above, one invalidation
     - 2
     - stopped at 300 s, 8.8 million states
   * - Misses held to two entries, one fill, two invalidations
     - 2
     - stopped at 300 s, 7.7 million states
   * - Two modes, one with two fills and no continuation, one with one
       fill, one invalidation in both
     - 2
     - stopped at 353 s, 9.6 million states
   * - Misses held to two entries, one fill, one invalidation
     - 2
     - 2,476,614 states in 89 s, no error

The model now offers a miss only while at most one entry is in use, so the
third entry is only taken by a continuation, and it keeps one fill and one
invalidation in flight, with no copies of a fill. Duplicate and late fills
are therefore left to the pipeline model, and their three cover points were
taken out of the message model.

An early version of the pipeline model, with no limit on lookups
outstanding and the host free to act between any two edges, ran past
2,400 s and 48 million states without finishing. With four slots and
flushes in every mode, the present model ran for 387 s and 9.5 million
states. The model is cut down as follows. The cover points above are hit,
and the cases the model does not reach are listed in section "What the
models leave out".

The run has three modes, chosen at the start state and kept through a core
reset. In the host ops mode, invalidations, repeated fills and flushes are
allowed, one slot is kept aside and at most three lookups are outstanding.
In the streams mode there are no invalidations, repeated fills or flushes,
at most six lookups are outstanding, and the write buffer drain and the
prefetch can be held back in a cycle while a replay is queued, while a run
waits, while a prefetch read is in flight and while the buffer holds a dead
write. This stands in for the longer lists of the full table, during which
reads take the ports, and for its full prefetch registers. Without the hold
few reads find their write still buffered, because the cycles between list
reads leave the ports free. The releases mode is the streams mode with one
prefetch register, so that a run waits and is spliced early next to free
slots. A join to a filled entry needs five lookups outstanding.

The inputs are restricted to where the block can see them. send_ready is
only chosen while send_valid is high. lookup_valid with lookup_ready low is
only offered while a host grant could follow, or while the list is read and
a prefetched slot or a write buffer place falls short, where it paces the
replay. The host and software act at most once between two edges. The host
only answers into an empty fill port, and a repeated fill follows its first
copy at once. An invalidation is only sent for a key that the block holds in
an entry or a line. A flush is only written while no lookup is watched. When
a fill and an invalidation are both seen, either may be granted, which
covers the RTL's turns. Each flush moves every key to the other set. A flush
that leaves the keys in place can only show the same hazards as a removed
copy.

Dead words are made undefined after every edge: the park word of every slot
that is free or already read, the link of every list tail and of the free
list's last slot, the link of the run's tail once its list has been read, a
SRAM word while a live buffered write covers it, and the payload of a dead
buffered write. A read of such a word is an error, so this loses nothing.
Registers that are only read next to another are made undefined or cleared
with it: the run's head and tail while no run waits, the free list's head
and tail while it is empty, the replaying entry's head once its list is
taken, its tail once the list has been read, link_drained_q while the
write buffer is empty and the held lookup's credit shortfall while no list
read returns.
A lookup is only watched with an older send of its key outstanding or a
marked copy of its key, because a lookup that overtakes an older one is
caught by watching the younger.

What the models leave out
-------------------------

Neither model has the hash, ways or PLRU bits. In the pipeline model each
set holds one line, which a used fill writes and an invalidation or sweep
clears. The generation is compared for equality only, so a wrap of the
six-bit counter is not modelled. The drop counter of unused fills is not
kept. The message model has no timing at all.

The pipeline model is not run again for churn_eac_512, because its sets
are only the home sets of its two keys, one line each, and the derivative
changes the hash, the tag width, the banks and the pseudo-LRU, which the
model does not hold, while it keeps the slots, credits and sweep steps of
the grades.

The pipeline model has no line evictions, which the message model covers.
The miss request register and its spare place are folded into the request
queue, which the host empties between edges. The RTL takes the lowest free
entry, while the model takes free entries in the order they were freed, so
that entries stay interchangeable. The post-reset sweeps of the tags and
links are not modelled, and a core reset clears the block at once.

A recycled slot now comes round while the park write of its last use is
still buffered (cover "lookup parks in a slot whose last park write is
still buffered"), so the park supersede is exercised. Two cases are not
reached at this size, and their cover points were taken out so that the
run can pass:

* A prefetch read of a link that is still buffered. A free slot's link is
  buffered only inside a run that went back to the free list, and the link
  write is then at the head of the write buffer, where it drains before
  the prefetch may read, unless a link write drained in the cycle before.
  The check that the prefetch read takes the buffered link is therefore not
  put to the test, and its broken rule below is not caught.
* A full table with an empty free list and empty prefetch registers. With
  released slots going straight back into the prefetch, the host ops mode
  (three slots and three lookups) no longer gets there, and the other modes
  have no invalidation or flush to close a third entry.

Six cover points of the pipeline model were taken out with the split. Two
of them, "lookup_ready closed while the tail FIFO drains" and "entry freed
with a lookup of another key at S3", are back and hit since the read in a
parking lookup's place, and a tail FIFO push is covered again as "lookup
into the tail FIFO as the last list read returns". Three stay out because
the split makes them unreachable: "lookup into the tail FIFO as its list is
read", "lookup into the tail FIFO while another used fill waits" and
"lookup joins the tail FIFO behind another as the list is read". A lookup
of the replaying key joins the list while it is read and opens a
continuation while another used fill waits, so the tail FIFO is written only
after the list's last read. Neither model reaches a continuation opened
while the tail FIFO drains.

Three cover points that were tried with the read in a parking lookup's
place are not reached at the committed size and were taken out:

* "lookup into the tail FIFO after the last list read", a lookup that
  reaches S3 a cycle or more after the last read returned. It needs a
  second lookup accepted right behind the marked one, so lookup_ready must
  be high in the cycle the last read is issued. The read then needs an
  egress place beyond two lookups and a tail FIFO send, which three places
  do not give. A lookup accepted one slot later reaches S3 only after the
  FIFO has drained and the entry has been freed. A variant with four
  egress places and the streams mode only reaches it (156 hits, 293,230
  states in 13 s, no error).
* "lookup joins the tail FIFO behind another". The variant with four places
  does not reach it either. The first send in the FIFO leaves in the next
  cycle with no lookup at S3 and a free egress place, and we have not
  worked out whether a larger egress queue can hold it back long enough.
* "parking lookup joins a waiting entry behind its closed replaying entry".
  It needs a send still parked on the closed entry, one on the waiting
  entry and the marked lookup, which are the three lookups and three slots
  of the host ops mode, and the list read would have to wait through the
  invalidation's grant and bubbles and the miss behind it. With no other
  sends in flight we see nothing that holds it back that long, but a larger
  host ops mode was not run. The marked lookup that misses and allocates is
  reached.

The pipeline model opens continuations in the streams and releases modes
only. In the host ops mode, with three slots and three lookups, the
replaying list, the fill behind it and the new lookup leave no room, so the
pipeline model has no invalidation or flush of a continuation. The message
model reaches the invalidation (cover "invalidation closes a continuation
entry").

Neither model keeps the event counters or checks that a continuation sends
no miss request. A continuation made as a plain miss, which waits for a
fill and is queued when that fill is used, keeps every check, since its
sends still follow the replaying entry's. The broken copy that leaves the
continuation waiting but queues it for replay at once is caught.

The committed model, with two write buffer places, does not reach a link
read that finds two different live buffered links. In finding 2 the older
link stays live behind the write that makes its slot a list tail again, so
three writes are buffered at once. With the forward of 0804322, which
ORs every live match, the committed model explores all 4,195,489 states
without an error, so the last insert's priority is not put to the test at
this size. That broken copy is kept as a listed miss (section "Checks seen
to fail"), and the same copy with three places is caught.

Results
-------

Run with ``make model`` with the models of 11ea991 on this machine (4
checker threads, ``cc -O2 -mcx16 -pthread``). The message model is that of
f99482e.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Generate and compile
     - Result
   * - Message
     - 2,476,614
     - 13,741,023
     - 43 s
     - 9 s
     - no error, 23 of 23 covers hit
   * - Pipeline
     - 5,450,845
     - 23,509,334
     - 175 s
     - 101 s
     - no error, 54 of 54 covers hit

The figures recorded before the split were 15,644,436 states in 208 s for
the message model, with two entries, two fills and two invalidations in
flight, and 4,076,432 states in 127 s for the pipeline model. The split
added 119,057 states to the pipeline model at the same size (4,195,489 in
154 s at 6771794), and the read in a parking lookup's place adds 1,243,851
more (5,439,340 at faa7c77, with 55 covers). The S1 condition of the write
buffer's turn (11ea991) left 5,450,845 and took out the turn's cover. The machine is shared, and the check times move with its load. Each
check is stopped after 300 s, which fails it. Runs of the pipeline model on
the way to this size, each on 4 threads unless given:

.. list-table::
   :header-rows: 1

   * - Pipeline model
     - States
     - Check time
     - Covers not hit
   * - Three slots, two modes, flushes in both
     - 4,728,725
     - 149 s
     - 13
   * - Four slots, flushes in both modes
     - 9,536,089
     - 387 s
     - 8
   * - Four slots, flushes with host ops only
     - 3,673,264
     - 104 s
     - 9
   * - As above, six lookups in streams
     - 3,778,829
     - 101 s
     - 6
   * - As above, with the releases mode
     - 4,076,432
     - 126 s
     - 4
   * - With the split, four lookups in the host ops mode (2 threads)
     - stopped at 4,050,000, the queue growing
     - 247 s
     - not counted
   * - With the read in a parking lookup's place and the three covers
       that it does not reach
     - 5,439,340
     - 175 s
     - 3

From the third to the fifth row, the covers not hit include the probe for
a link written twice while still buffered, which no run reached. The other
three of the fifth row are the ones taken out of the model (section "What
the models leave out"). The fifth row is the model before the split. The last
row but one was an attempt to open a continuation in the host ops mode,
where invalidations and flushes could close it. The three covers of the
last row are those of section "What the models leave out".

Findings
--------

The models as committed find no counterexample against the split of the
replaying key or against the list read in a parking lookup's place. No
marked lookup writes the egress queue in the cycle its read returns, no
send is lost, sent twice or sent out of its key's order, no queue or buffer
overflows, no used fill is overtaken and every drain ends within its bound.
The variant of the pipeline model with three write buffer places that found
finding 2 has not been run with the split or the read in a parking lookup's
place, other than as the broken copy with the ORed link forward.

1. A replay took an egress place that admission had given to a lookup
   (pipeline model before it followed the RTL, ``egress queue overflow``).
   With two egress places and send_ready held low:

   .. list-table::
      :header-rows: 1
      :widths: 10 90

      * - Edge
        - Event
      * - 2
        - Lookup L1 of key A is accepted.
      * - 5
        - L1 misses at S3 and allocates entry 0, which queues a miss request.
      * - 6
        - The host takes the request and answers.
      * - 7
        - Lookup L2 of key A is accepted. Ingress raises fill_ready.
      * - 8
        - The fill is accepted into S1, one slot behind L2.
      * - 10
        - L2 joins entry 0. lookup_ready rises after the two bubbles.
      * - 11
        - The fill writes the array, entry 0 is filled.
      * - 12
        - The replay starts entry 0 and reads L1's slot. lookup_ready is high,
          since one place is left after the read in flight.
      * - 13
        - Lookup L3 of key A is accepted. L1 takes place 1, and the replay
          reads L2's slot, since the write slot of edge 14 is free.
      * - 14
        - L2 takes place 2.
      * - 16
        - L3 hits at S3 and enters the send register.
      * - 17
        - L3's egress write finds the queue full.

   The rule change is that a replay write needs an egress place beyond those
   held by the lookups in S1 to S3 and the one that lookup_ready may accept
   at the same edge. The RTL has it (``rp_slot_next`` and ``rp_slot_now``
   in ``eac_egress``), and the pipeline model, which now uses the RTL's
   formulas, finds no overflow. Taking the lookups out of those formulas
   brings the overflow back (``pipe_replay_ignores_reserved_places``
   below). As a testbench case, hold send_ready low, park as many sends on
   one entry as the egress queue has places, and offer a lookup that hits
   each time lookup_ready rises during the replay. No send may be lost or
   refused.

2. Against the RTL of commit 0804322, the replay's read of a list tail took
   two live buffered links and ORed them (a variant of the pipeline model
   with three write buffer places, the streams mode only and five lookups
   outstanding, ``replay link read ORs two different buffered links``,
   274,663 states in 11 s). With three slots and three places the same
   pair of writes is found in 3 s, holding the same slot by chance. From
   edge 30 on, one entry of key A replays, and a lookup of A reaches S3
   every other cycle:

   .. list-table::
      :header-rows: 1
      :widths: 10 90

      * - Edge
        - Event
      * - 30
        - The replay reads S0, the list tail, and a lookup joins with S1.
          The write buffer takes W1 (park S1, link S0 to S1), and the read
          goes on.
      * - 31
        - The read of S0 returns with the link S1 from W1, and S0 goes into
          the prefetch.
      * - 36
        - The replay reads S1, the tail, and a lookup joins with S0. The
          buffer takes W2 (park S0, link S1 to S0). S0 is the tail again,
          and W1's link of S0 is still live, since W2 supersedes nothing
          at S0.
      * - 38
        - The replay reads S0, the tail, and a lookup joins with S2. The
          buffer takes W3 (park S2, link S0 to S2).
      * - 39
        - The read of S0 returns. W1 and W3 both match link S0, since W3
          supersedes W1 only at this edge, and the RTL ORs S1 and S2 into
          the next read address.

   The write buffer's comment on the supersede then held that no read of a
   slot is issued in the cycle after it was linked. A join in the cycle of
   the tail read breaks that, because the read of the tail's link is issued
   in the very cycle of the join. In the trace the drain of W1 is held back
   at edges 33, 34, 35 and 37, as the streams mode allows. In the RTL the
   same needs W1 to wait that long behind older writes in the eight places,
   which a stream of joins during a release can do. The trace has not been
   run in the simulator.

   Since commit 9bb1e20 the RTL gives the last insert priority in the link
   forward (``eac_write_buffer``: ``link_slot = last_link_match ? last_slot
   : older_link_slot``). Two live writes to one link exist only in the
   cycle after the newer one is inserted, since the older is superseded at
   the next edge, and in that cycle the newer one is the last insert. The
   pipeline model now follows this rule, and a link read checks that the
   RTL's value is the youngest live write (``link read ORs two different
   buffered links`` when the last insert does not match and two live links
   differ, ``link forward is not the youngest write`` otherwise). The
   variant was built again from the committed model with the same changes,
   and two probe covers show that it reaches the case:

   .. list-table::
      :header-rows: 1

      * - Variant, three write buffer places, streams mode
        - States
        - Rules fired
        - Check time
        - Result
      * - Four slots (as finding 2)
        - 633,281
        - 4,044,670
        - 33 s
        - no error; a join linked a slot whose last link write was still
          buffered 32,656 times, and a replay link read took the last
          insert over an older live link 21,296 times
      * - Three slots
        - 158,414
        - 1,019,057
        - 7 s
        - no error; the same two probes hit 8,224 and 7,296 times

   Both runs explored every reachable state. The covers of the host ops
   and releases modes are not hit in them (18 and 24), as expected with the
   streams mode only. With the forward of 0804322 again, which ORs every
   live match, the variant fails as before (section "Checks seen to fail").
   The variant with three places in all three modes has not been run.

3. With the split alone, no lookup went into the tail FIFO. Before the
   split, lookups of the replaying key went there while another used fill
   waited, and under the split such lookups open a continuation. The rule
   still sent a lookup there after the list's last read, but the last read
   was only issued with no lookup at S2, so S3 held no lookup in the cycle
   that read returned, and the entry was freed in that cycle. A copy of the
   pipeline model with the rules of f99482e and a cover point on every tail
   FIFO push explored all 4,195,489 states without hitting it. In the RTL
   of that time, the tail FIFO, its term in the park credit, ``rp_drain``
   and the host grant's wait for the drain never acted, and the longest
   wait for a host grant, which counts a tail FIFO drain, was shorter than
   the design specification gives (section "Host operations").

   Since the list read in a parking lookup's place, the last read can be
   issued with a lookup of the replaying key at S2, and that lookup goes
   into the tail FIFO as the read returns (cover "lookup into the tail FIFO
   as the last list read returns", 43,430 hits). The FIFO then drains with
   lookup_ready low (cover "lookup_ready closed while the tail FIFO
   drains") and the entry is freed after it, so all four act again. Two
   breaks that finding 3 had made listed misses are caught again (section
   "Checks seen to fail"). The message model reaches the tail FIFO either
   way, because it decides a lookup in the step that accepts it.

The specification and the RTL
-----------------------------

The models follow the RTL. The design specification used to differ from it
in three places, none of which breaks a check, and now describes the RTL as
built: a flush can start with lookups still at S2 and S3 (section "Miss
tracker"), a list read counts an egress place for a tail FIFO send whether
or not one can leave (section "Egress"), and host grants wait for an owed
lookup and for the tail FIFO drain (section "Host operations"). The
pipeline model reaches the first (cover "flush starts with a lookup at S2 or
S3"), and the second is why it needs three egress places.

The section "Park buffer and links" has every early splice wait for the
first cycle without a list read. The RTL makes an early splice into an
empty free list, which sets the head and tail registers and writes no link,
in any cycle once the prefetch has room. It waits for a cycle without a
list read only when the splice writes a link at the free list's tail. The
pipeline model follows the RTL and reaches the early splice into an empty
free list (cover "run becomes the free list early"), and no check fails on
it.

Starvation of a waiting fill
----------------------------

A stream of lookups of the replaying entry's key could keep that entry from
being freed, with the filled entries behind it waiting as long as the
stream lasts, since lookups of that key join its list while it is read. The
RTL ends the list once another used fill waits in the replay queue
(``rq_more``). The next lookup of the key opens a continuation behind that
fill and closes the replaying entry, which takes no more joins, and the
key's later lookups join the continuation. Before the split, these lookups
went into the tail FIFO, and lookup_ready was held low while it drained
(``rp_drain``). Both models have the split, and the replay order check
fails if the continuation is queued ahead of the waiting fill. They cannot
show the starvation itself, since the drain check offers no new lookups.

The testbench has the case in ``test=races`` ("one key streaming through its
own release while a second used fill waits behind it"). It runs two rounds.
With the host holding its fills, 20 lookups of a key A and then 3 of a key B
are accepted, so A and B each have a waiting entry with a list. Lookups of A
are then offered in every cycle, and the host returns A's fill and then
B's. This is meant to leave B's filled entry in the replay queue behind A's
while A's lookups go on joining A's list and then, before the split, its
tail FIFO. 1,500
cycles after the fills are let go, the case fails if any send of B has not
left, and it then stops the lookups and lets the block settle. Every send is
checked as in any run, for its mapping and its place in its key's order.
The case does not check how soon B's sends leave, nor that A's entry is
freed as such, only that B's sends are out within the 1,500 cycles.

With the RTL before the joins to the replaying list, the run passed, and
with ``rp_drain`` held low in a copy of that RTL both rounds failed with "3
sends of key ... still wait behind a stream of key ..., whose entry was
never freed". The case has not been run with the split, under which A's lookups
after B's fill is used open a continuation of A behind B, and no copy with
``rq_more`` ignored has been tried.

Decisions the rules leave open
------------------------------

* The data rule is checked against invalidations accepted by the block. The
  host's table runs ahead of the block by the invalidations in flight, so a
  lookup accepted while an invalidation is queued at the host is correctly
  served the old mapping. * In the pipeline model a watched invalidation
  marks every copy of its key that exists when it is transferred, also a
  fill answered after the host changed its mapping. The block never serves
  such a fill to a lookup accepted after the invalidation, because the
  invalidation makes its entry stale or closed, so the stricter rule costs
  no false errors. * A flush counts as a change of every mapping at its
  start, so a copy made before the flush must never reach a lookup accepted
  after it. * At a core reset the host drops its outstanding requests and
  the fills it has not delivered, which is how it keeps the rule that it
  never returns a fill for a request made before the reset. Invalidations in
  flight survive the reset. * A lookup and a host op are never accepted on
  the same edge, since ingress closes lookup_ready in the cycle it grants.
  The same-edge order rule is therefore not exercised. * Which free entry a
  miss or a continuation takes is immaterial, so free entries are taken from
  a FIFO. This lets the checker treat entries, keys and slots as
  interchangeable and merge states that differ only in numbering. * A copy
  of a fill is always identical to the first, and fills reach the pipeline
  in the order the host sends them. * The RTL keeps the replaying list
  closed to joins while its tail FIFO holds a send (``rp_list_open``). With
  the split the tail FIFO is written only after the list's last read, when
  the list is closed anyway, so the term never decides. * With the replay
  queue empty, the RTL compares a lookup's key with the key of whichever
  entry ``replay_id`` names, and the model marks no lookup. The mark only
  acts together with a list read, which needs a running replay in the
  lookup's S2 cycle, and that entry was already the head in its S1 cycle. *
  A continuation holds a copy of the replaying entry's mapping, taken from
  the entry at the replay queue's head. A watched invalidation
  marks it like every other copy, so an invalidation transferred before the
  split and decided after it closes the continuation, and a lookup accepted
  behind the invalidation cannot be served from it. * The message model
  releases slots into its one prefetch register or a run as each send
  leaves, and returns the run at any time. This covers every choice of the
  RTL's early splice, which depends on the prefetch filling at eight places.

Checks seen to fail
-------------------

``make check-model-fails`` runs each model with one rule broken. It builds
four verifiers at a time and then checks them one after the other on four
threads. With the models and breaks of 11ea991, of 41 breaks 36 are
caught with the expected error, and the five others are listed misses, so
the command ends with an error. Ten break rules of the lookup admission,
two the link forward of the write buffer, nine the split and the last four
the read in a parking lookup's place, one of them the S3-key mark with
four egress places. The run took 28 minutes. Earlier, at d5c379e with the
models of faa7c77, 35 of the first 40 were caught, the same five missed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Broken rule
     - Error reported
   * - An invalidation leaves a waiting entry unmarked (message model)
     - data, removed mapping sent
   * - A lookup that hits skips its key's parked sends (message model)
     - order
   * - A run that becomes the free list is taken from its tail (message
       model)
     - ownership
   * - A replayed entry is never freed (message model)
     - deadlock (stuck state)
   * - A replay read ignores the places held for lookups (finding 1)
     - egress queue overflow
   * - One bubble after fill and invalidation ops
     - array read in the slot of an array write
   * - An invalidation leaves a waiting entry unmarked (pipeline model)
     - data, removed mapping sent
   * - The replay does not take a buffered link
     - link read before it was written
   * - An entry is freed while the S3 lookup enters its tail FIFO
     - entry consistency (tail FIFO with sends while no entry replays)
   * - A replayed entry is never freed (pipeline model)
     - drain bound
   * - A run is linked from its tail (pipeline model)
     - ownership
   * - A lookup that hits skips its key's parked sends (pipeline model)
     - order
   * - The prefetch read does not take a buffered link
     - none, a listed miss (no prefetch read of a buffered link is reached)
   * - The replay takes the list at its start edge, with no load cycle
     - entry consistency (replay tail behind the entry's tail)
   * - The seed is loaded when the flush is written, not when it starts
     - hit on a line that another key filled
   * - lookup_ready stays open in the cycle of a host grant
     - two ops in one S1 slot
   * - A lookup joins the replaying list after all its sends left (message
       model)
     - ownership
   * - A sent slot is recycled while a run waits (message model)
     - ownership
   * - A read slot is recycled while a run waits
     - ownership
   * - A splice leaves out the slot read in its cycle
     - ownership
   * - A lookup joins the replaying list after its tail was read
     - ownership
   * - The replay's tail register does not follow joins
     - entry consistency (replay tail behind the entry's tail)
   * - The tail read ends the list in the cycle of a join
     - ownership
   * - The prefetch reads the link of the last free slot
     - free list link read before it was written
   * - A buffered link write drains in the cycle of a prefetch read
     - two accesses to the link port in one cycle
   * - An early splice writes its link in the cycle of a list read
     - two accesses to the link port in one cycle
   * - The link forward ORs every live match, as in 0804322 (finding 2)
     - none, a listed miss (5,439,340 states, no two different live links
       to one address are reached)
   * - As above, with three write buffer places, the streams mode only and
       five lookups outstanding, as in finding 2
     - link read ORs two different buffered links (360,823 states, 16 s)
   * - The split leaves the replaying entry open (message model)
     - entry consistency (two open entries of one key)
   * - The continuation is queued ahead of the waiting fill (message model)
     - used fill overtaken in the replay queue
   * - The continuation is not queued for replay (message model)
     - entry consistency (filled entry outside the replay queue)
   * - The continuation is left waiting with a miss request (message model)
     - entry consistency (waiting entry in the replay queue)
   * - The split leaves the replaying entry open
     - entry consistency (two open entries of one key)
   * - The continuation is queued ahead of the waiting fill
     - used fill overtaken in the replay queue
   * - The continuation is not queued for replay
     - entry consistency (filled entry outside the replay queue)
   * - The continuation is left waiting with a miss request
     - entry consistency (waiting entry in the replay queue)
   * - The replay yields for a short tail FIFO as well, as before the split
     - none, a listed miss (5,439,340 states, the tail FIFO is never
       short while the list is read)
   * - Every lookup is marked as parking
     - two egress writes in one cycle (122,913 states)
   * - The mark compares the S1 key with the key at S3, not the replay
       head's
     - none, a listed miss (5,064,519 states, see below)
   * - As above, with four egress places and the streams mode only
     - two egress writes in one cycle (57,580 states, 2 s)
   * - No write buffer turn after a read in a parking lookup's place
     - none, a listed miss (5,450,845 states, only the rate changes)

The join after the tail read and the entry freed while the S3 lookup
enters its tail FIFO were listed misses under the split alone, because no
lookup reached S3 as the last read returned (finding 3). A lookup in whose
place the last read is issued does, and both breaks are caught again. The
tail FIFO term of ``rp_list_open`` still never decides, since the FIFO is
written only after the list's last read.

With every lookup marked, the checker's trace runs as follows. Entry 0 of
key A replays and is freed with A's line still cached, entry 1 of key B is
filled, and a lookup of A is accepted at the edge B's entry starts. The
lookup is marked, B's first read is issued in its place, and the read
returns as the lookup hits at S3.

The mark taken from the key at S3 (the lookup two slots ahead, while
lookups take every other slot) marks a lookup of key B right behind another
lookup of B while A's list is read. If the first one hits, the second one
hits too and the read in its place meets its egress write. With three
egress places this is never reached. A read in a lookup's place then needs
an empty egress queue in that cycle, and the hit ahead has just written
it. If the lookup ahead parks instead, the marked
lookup matches the same entry and parks as well. With four egress places
and the streams mode only, the checker finds it (two lookups of B, two slots
apart, both hit while A replays). In the RTL, with eight places, the break
would fail.

Dropping the write buffer's turn changes only how fast joins are written
back. Admission holds a write buffer place for every lookup in flight, and
the replay yields to a lookup held for a short credit, so no buffer
overflows and every lookup still leaves. The model does not check rate, so
the break is kept as a listed miss.

The turn is taken only while another lookup is in S1 (7f205eb), and in the
RTL only once the buffer holds two of its eight writes, which the model's
two places cannot stand for. With the S1 condition the model never takes it, at the committed size nor with four
egress places in the streams mode: a turn needs a join still buffered from
the lookup two slots ahead while the next one is in S1, which the model's
few egress places and lookups do not allow. The cover "list read given up
for the write buffer" was hit 11,272 times without the condition and is
taken out. The turn is left to the bench.

The yield break restores ``credit_short_q <= !pk_credit_ok``, with the tail
FIFO term, and offers a held lookup again whenever that term falls short. It
is checked against the rule that a list read is only given up while a
prefetched slot or a write buffer place was short. The tail FIFO is empty
while the list is read, and its two places then admit as many lookups as the
two prefetch registers, so the tail FIFO term is never the only one short
and no cycle is lost. In the RTL the eight places always cover the at most
five lookups that admission counts, with the same result. The break is kept
as a listed miss.

The front of the replay queue is the replaying entry, so the break that
queues the continuation at the front puts it right behind the replaying
entry, ahead of the fill that waits. Its sends still leave after the
replaying entry's, so only the replay order check can catch it.

The one-bubble break used to end in a removed mapping being sent. The model
now checks the RTL's own rule that no array read shares a slot with an
array write, which fires first.
