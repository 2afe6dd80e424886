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
     - An invariant walks the free list and every entry's list and requires
       each park slot exactly once. In the pipeline model it follows links
       as a read sees them, write buffer first, and also walks a released
       list on its way back and counts the prefetch registers. A second
       invariant requires that every entry is in exactly one state and one
       queue: free entries in the free pool, filled and replaying ones in
       the replay queue, the replaying one at its head, stale only on
       waiting entries, closed only on filled or replaying ones, a miss
       request out for every waiting entry, and at most one open entry per
       key. The pipeline model adds that the replay engine's head and tail
       registers equal the entry's once it runs.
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
   * - Deadlock
     - In the message model, once the model stops taking new work, every
       step must lower a progress measure (parked and queued sends, entry
       states, requests and fills in flight, a released list), and no state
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
       write buffer insert, and no splice into an empty free list while a
       prefetch read is in flight. A read that finds two live buffered
       writes to its address is an error, since the RTL ORs them.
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
   * - A join as the replay reads the list tail
     - pipeline: join at the edge its entry starts replaying, replay takes a
       buffered link, replay takes a buffered send
   * - An invalidation between a fill's acceptance and its array write
     - pipeline: invalidation accepted as a fill of its key writes the array
   * - A lookup right behind an invalidation
     - pipeline: lookup right behind an invalidation of its key. Both: miss
       while a closed entry of the key waits
   * - Back-to-back misses to one key
     - pipeline: back-to-back misses to one key
   * - Lookups of one key streaming through a fill and its replay
     - pipeline: join to a filled entry, lookup into the tail FIFO as its
       list is read, lookup joins the tail FIFO behind another,
       lookup_ready closed while the tail FIFO drains. Message: tail FIFO
       drains with lookups held off
   * - Joins to a stale entry
     - both: join to a stale entry, fill for a stale entry
   * - A full table and an empty free list together
     - both: full table and empty free list
   * - miss_ready held low
     - both: two miss requests held back
   * - Late and duplicate fills
     - both: late fill while the entry waits again, duplicate fill for a
       filled or replaying entry, fill for a free entry
   * - Two fills back to back while the first entry replays
     - pipeline: fill accepted three slots after another fill, fill while
       another entry replays, filled entry waits behind a replaying entry
   * - Hit traffic to another key as a replayed entry is freed
     - pipeline: hit while a replayed entry waits to be freed, entry freed
       with a lookup of another key at S3, entry freed as its last list
       read returns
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
   * - A released list going back to the free list
     - pipeline: released list becomes the whole free list, released list
       of two slots joins the free list behind a free slot, prefetch read
       takes a buffered link. Message: released list becomes the whole free
       list, released list joins the free list behind a free slot
   * - A core reset at any point
     - the reset rule is enabled in every state. Message: core reset with
       sends parked. Pipeline: core reset with lookups in S1 to S3, core
       reset with a replay running

A join reaches a list only while its entry is filled, and the replay reads
only a replaying entry, so a join and a tail read never share a cycle. The
nearest case is a join at the edge the replay starts. The RTL takes the list
tail one edge later, in its load cycle, so the join is on the list the
replay reads.

Message model
-------------

``model/eac_msg.m`` holds the entries (state, key, stale and closed flags,
mapping, list head and tail, release pointer, request queued), the park
slots with their links, the free list by its head and tail, one cache line
per key, the replay queue, the tail FIFO, the egress queue and the request
queue. The host holds one outstanding request per fill ID, the fills in
flight (counted per fill ID as current or late, since copies of one fill are
alike) and a FIFO of invalidations. A fill in flight can be accepted in any
order, copied, or arrive after its entry has moved on. A line can be evicted
at any time, in place of the fills of keys outside the model.

Two rules follow the RTL as built. A freed entry's list goes back in a step
of its own, at the tail of the free list with one link write, or as the
whole free list when that is empty. While the replaying entry's list has
left and its tail FIFO still holds sends, no lookup is accepted.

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
       low while the tail FIFO drains after a released list, and it is
       closed for a cycle after each accepted lookup while the replay has
       work.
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
       replaying match closed, and clears the line it found at S2.
   * - Flush and seed
     - A flush starts when the flush request is up, no sweep runs,
       lookup_ready is low, the lookup port register is empty, no host op
       has slots to come and no fill or invalidation is in S2 or S3. The
       seed is loaded at that edge. The first sweep op marks every entry and
       clears one set, the second clears the other, and two empty slots
       follow.
   * - Park and link SRAMs
     - Single port each. A replay read takes both, a splice write the link
       port, and the write buffer drains its oldest place in a cycle that
       leaves the ports it needs free. A read returns at the next edge and
       takes the youngest live buffered write to its address ahead of the
       SRAM. A newer write supersedes an older one to the same address one
       edge after its insert, and a splice cancels older buffered writes to
       its link.
   * - Free list
     - A chain through the link SRAM from a head to a tail register, with
       two prefetch registers. A prefetch read refills one register per two
       cycles, and the last slot is taken without a read. A released list
       is put back one edge after its entry is freed, at the tail with one
       direct link write, or by the head and tail registers alone when the
       free list in the SRAM is empty.
   * - Replay
     - The head of the replay queue starts at the edge after it gets there,
       takes its head, tail and mapping one edge later, and from then on
       reads one slot per edge where the egress has room beyond the places
       that lookups and reads in flight hold, using the link just read as
       the next address. It then sends its tail FIFO in free egress slots.
       It is freed when its list has been read, its tail FIFO is empty and
       the lookup at S3 does not go to its tail FIFO.
   * - Egress
     - A queue of three places and the send register. A hit from S3, a list
       read and a tail FIFO send each take one write, one per cycle.

Sizes
-----

Both models use two keys and three park slots, the smallest size at which
requests collide. The pipeline model needs a third entry, because admission
holds a free entry for every lookup in flight. With two entries no lookup
ever reaches a filled entry. Its egress queue needs three places, because a
list read is only issued with one place more than the lookups, a read in
flight and a possible tail FIFO send. With two places and lookup_ready held
high, no read is ever issued.

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
   * - Keys (and sets)
     - 2
     - 2
   * - Entries
     - 2
     - 3
   * - Park slots
     - 3
     - 3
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
     - not modelled
     - 2
   * - Fills in flight
     - 2
     - 1 in the fill port, which may be sent twice
   * - Invalidations in flight
     - 2
     - 1 queued at the host
   * - Sweep ops per flush
     - not modelled
     - 2
   * - Lookups outstanding
     - not limited
     - 3 with host ops, 5 in streams

How the pipeline model is cut down
----------------------------------

An early version of the pipeline model, with no limit on lookups
outstanding and the host free to act between any two edges, ran past
2,400 s and 48 million states without finishing. The model is cut down as
follows, with the cover points above still hit.

The run has two modes, chosen at the start state and kept through a core
reset. In the host ops mode, invalidations and repeated fills are allowed
and at most three lookups are outstanding. In the streams mode there are no
invalidations or repeated fills, at most five lookups are outstanding, and
the write buffer drain and the prefetch can be held back in a cycle while a
replay is queued, while its list goes back to the free list, and while the
buffer holds a dead write. This stands in for the longer lists of the full
table, during which reads take the ports, and for its full prefetch
registers. Without the hold no read finds its write still buffered,
because the load cycle before every replay leaves the ports free, and a
released list of two slots never meets a free slot left in the SRAM, since
the prefetch takes every free slot first. A join to a filled entry needs
five lookups outstanding, and flushes run in both modes.

The inputs are restricted to where the block can see them. send_ready is
only chosen while send_valid is high. lookup_valid with lookup_ready low is
only offered while a host grant could follow. The host and software act at
most once between two edges. The host only answers into an empty fill port,
and a repeated fill follows its first copy at once. An invalidation is only
sent for a key that the block holds in an entry or a line. A flush is only
written while no lookup is watched. When a fill and an invalidation are
both seen, either may be granted, which covers the RTL's turns. Each flush
moves every key to the other set. A flush that leaves the keys in place can
only show the same hazards as a removed copy.

Dead words are made undefined after every edge: the park word of every slot
that is free or already read, the link of every tail and free slot, a SRAM
word while a live buffered write covers it, and the payload of a dead
buffered write. A read of such a word is an error, so this loses nothing.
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

With two write buffer places and three slots, a slot never comes round
while an older write to it is still buffered, even with the holds. The
supersede and the splice cancel are therefore modelled but never exercised,
and the check on two live buffered writes is never put to the test.

Results
-------

Run with ``make model`` on this machine (4 checker threads,
``cc -O2 -mcx16 -pthread``).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Generate and compile
     - Result
   * - Message
     - 6,243,780
     - 39,399,317
     - 122 s
     - 10 s
     - no error, 16 of 16 covers hit
   * - Pipeline
     - 4,270,447
     - 20,123,050
     - 165 s
     - 131 s
     - no error, 38 of 38 covers hit

The machine is shared, and the check times move with its load. Two more
runs of the same models took 121 s and 131 s for the message model, and
152 s and 174 s for the pipeline model. Each check is stopped after 300 s, which fails
it. Before the modes were split, a run of the pipeline model with
invalidations, repeated fills and flushes together and at most four lookups
outstanding (no drain holds) explored 17,064,604 states in 554 s and found
no error.

Findings
--------

The models as they stand find no counterexample against the RTL as built.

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

Starvation of a waiting fill
----------------------------

A stream of lookups of the replaying entry's key could keep that entry from
being freed, with the filled entries behind it waiting as long as the
stream lasts. The RTL closes lookup_ready while the tail FIFO drains after
the list (``rp_drain``), and both models have that rule. They cannot show
the starvation without it, since the drain check offers no new lookups and
the small table lets only one lookup be in flight next to a replay.

The testbench has the case in ``test=races`` ("one key streaming through its
own release while a second used fill waits behind it"). It runs two rounds.
With the host holding its fills, 20 lookups of a key A and then 3 of a key B
are accepted, so A and B each have a waiting entry with a list. Lookups of A
are then offered in every cycle, and the host returns A's fill and then
B's. This is meant to leave B's filled entry in the replay queue behind A's
while A's lookups go on joining A's list and then its tail FIFO. 1,500
cycles after the fills are let go, the case fails if any send of B has not
left, and it then stops the lookups and lets the block settle. Every send is
checked as in any run, for its mapping and its place in its key's order.
The case does not check how soon B's sends leave, nor that A's entry is
freed as such, only that B's sends are out within the 1,500 cycles.

The run passes. With ``rp_drain`` held low in a copy of the RTL, both rounds
fail with "3 sends of key ... still wait behind a stream of key ..., whose
entry was never freed".

Decisions the rules leave open
------------------------------

* The data rule is checked against invalidations accepted by the block. The
  host's table runs ahead of the block by the invalidations in flight, so a
  lookup accepted while an invalidation is queued at the host is correctly
  served the old mapping.
* In the pipeline model a watched invalidation marks every copy of its key
  that exists when it is transferred, also a fill answered after the host
  changed its mapping. The block never serves such a fill to a lookup
  accepted after the invalidation, because the invalidation makes its entry
  stale or closed, so the stricter rule costs no false errors.
* A flush counts as a change of every mapping at its start, so a copy made
  before the flush must never reach a lookup accepted after it.
* At a core reset the host drops its outstanding requests and the fills it
  has not delivered, which is how it keeps the rule that it never returns a
  fill for a request made before the reset. Invalidations in flight survive
  the reset.
* A lookup and a host op are never accepted on the same edge, since ingress
  closes lookup_ready in the cycle it grants. The same-edge order rule is
  therefore not exercised.
* Which free entry a miss allocates is immaterial, so free entries are taken
  from a FIFO. This lets the checker treat entries, keys and slots as
  interchangeable and merge states that differ only in numbering.
* A copy of a fill is always identical to the first, and fills reach the
  pipeline in the order the host sends them.

Checks seen to fail
-------------------

``make check-model-fails`` runs each model with one rule broken. It builds
four verifiers at a time and then checks them one after the other on four
threads.
Every break was caught with the expected error (16 of 16). The last four
break rules that the RTL as built added.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Broken rule
     - Error reported
   * - An invalidation leaves a waiting entry unmarked (message model)
     - data, removed mapping sent
   * - A lookup that hits skips its key's parked sends (message model)
     - order
   * - A released list is linked from its tail (message model)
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
     - entry consistency (tail FIFO with no replaying entry)
   * - A replayed entry is never freed (pipeline model)
     - drain bound
   * - A released list is linked from its tail (pipeline model)
     - ownership
   * - A lookup that hits skips its key's parked sends (pipeline model)
     - order
   * - The prefetch read does not take a buffered link
     - free list link read before it was written
   * - The replay takes the list at its start edge, with no load cycle
     - entry consistency (replay tail behind the entry's tail)
   * - The seed is loaded when the flush is written, not when it starts
     - hit on a line that another key filled
   * - lookup_ready stays open in the cycle of a host grant
     - two ops in one S1 slot

The one-bubble break used to end in a removed mapping being sent. The model
now checks the RTL's own rule that no array read shares a slot with an
array write, which fires first.
