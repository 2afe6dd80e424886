Miss tracker models
==================

We check the miss tracker's protocol with two Murphi models and the rumur
model checker. The message model holds the pending-fill table, the park
lists and the host at transaction level, with every operation taking effect
at once. The pipeline model runs ingress, S1 to S4, the table, the park and
link SRAMs, the write buffer and the replay engine cycle by cycle. Both
explore every reachable state of a small configuration, so a rule that fails
for some interleaving fails there, with a trace.

``make model`` builds and runs both models and fails if either reports an
error, misses a cover point, or does not finish. ``make check-model-fails``
breaks one rule at a time and requires the checker to catch each break. The
models are run by hand, not in CI. Files are under ``model/`` and results
under ``build/model/``.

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
       as the replay sees them, write buffer first, and counts the prefetch
       registers. A second invariant requires that every entry is in
       exactly one state and one queue: free entries in the free pool, filled
       and replaying ones in the replay queue, the replaying one at its head,
       stale only on waiting entries, closed only on filled or replaying
       ones, a miss request out for every waiting entry, and at most one
       open entry per key.
   * - Data
     - One accepted lookup at a time is watched, chosen freely at acceptance,
       so every lookup is watched on some path. Every copy of a mapping (in a
       fill, the array, an entry or an S2 read) carries a removed flag, set
       when an invalidation sent after the copy was made, or a flush, is
       accepted. The copies already removed when the watched lookup is
       accepted are marked, and its send must not carry a marked copy.
   * - Order
     - The watched lookup records how many lookups of its key are
       outstanding. Each send of that key that leaves before it must find
       that count above zero, and the watched send must find it at zero.
   * - Deadlock
     - In the message model, once the model stops taking new work, every
       step must lower a progress measure (parked and queued sends, entry
       states, requests and fills in flight), and no state may be stuck short
       of idle. The pipeline model uses a bounded progress counter. From
       every state with S1 to S3 empty, the drain is run on a copy of the
       state with no new lookups, the host answering at once and miss_ready
       and send_ready high, and every accepted lookup must leave within 64
       edges. Every other state reaches such a state under the same inputs,
       since only the finite host ops and sweeps can enter S1.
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
       list is read, lookup joins the tail FIFO behind another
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
   * - Hit traffic to another key while a replayed entry waits to be freed
     - pipeline: hit while a replayed entry waits to be freed
   * - An invalidation one slot after a lookup of its key while that key's
       entry replays
     - pipeline: invalidation one slot after a lookup of its key as its
       entry replays. Both: invalidation closes the replaying entry
   * - A core reset at any point
     - the reset rule is enabled in every state. Message: core reset with
       sends parked. Pipeline: core reset with lookups in S1 to S3, core
       reset with a replay running

A join reaches a list only while its entry is filled, and the replay reads
only a replaying entry, so a join and a tail read never share a cycle. The
nearest case is a join at the edge the replay starts, whose link write the
first read must take from the write buffer.

Message model
-------------

``model/eac_msg.m`` holds the entries (state, key, stale and closed flags,
mapping, list head and tail, release pointer, request queued), the park
slots with their links and the free list, one cache line per key, the replay
queue, the tail FIFO, the egress queue and the request queue. The host holds
one outstanding request per fill ID, the fills in flight (counted per fill
ID as current or late, since copies of one fill are alike) and a FIFO of
invalidations. A fill in flight can be accepted in any order, copied, or
arrive after its entry has moved on. A line can be evicted at any time, in
place of the fills of keys outside the model.

Messages the rules do not handle are error rules: a second miss request for
a fill ID the host still holds, a replay queue whose head is neither filled
nor replaying, and a tail FIFO with sends while no entry replays.

Pipeline model
--------------

``model/eac_pipe.m`` clocks the block one edge per rule. The inputs at each
edge are the lookup (none, or a key), send_ready, miss_ready and a flush
write. The host answers requests, copies fills and queues invalidations
between edges, and a core reset can come at any point.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - As modelled
   * - Ingress
     - lookup_ready is a register, set only with the credits for the new
       lookup and every lookup in S1 to S3. A waiting host op closes
       lookup_ready and raises host ready in the same edge, and the op is
       accepted into S1 at the next edge. Two empty slots follow every fill
       and invalidation op. While the replay has sends, lookup_ready drops
       for one cycle after each accepted lookup.
   * - S1 to S4
     - The array is read at the S1 to S2 edge, before that edge's write. All
       table decisions are taken at S3 on the table of the S3 cycle. A
       lookup holds the egress write of its S4 edge.
   * - Park and link SRAMs
     - Single port each. Per edge the order is replay read, list splice,
       write buffer drain, prefetch read. A replay read returns at the next
       edge and takes a buffered park word or link ahead of the SRAM.
   * - Free list
     - A chain through the link SRAM with three prefetch registers. A freed
       list is spliced onto the head of the chain with one link write.
   * - Replay
     - The head entry starts at the edge after its fill resolves, reads its
       list at up to one slot per edge in free egress slots, then sends its
       tail FIFO, and is freed when both are empty and the S3 lookup does not
       match it.
   * - Flush
     - Starts at an edge where ingress is open, as two sweep ops. The first
       marks every entry and clears the array. Two empty slots follow.

Sizes
-----

Both models use two keys and three park slots, the smallest size at which
requests collide. The pipeline model needs a third entry, because admission
holds a free entry for every lookup in flight. With two entries no lookup
ever reaches a filled entry, so the joins to a filled list and the write
buffer bypass would go unchecked.

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
   * - Keys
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
     - 2
   * - Write buffer places
     - not modelled
     - 2
   * - Prefetch registers
     - not modelled
     - 3
   * - Fills in flight
     - 2
     - 2
   * - Invalidations in flight
     - 2
     - 1
   * - Sweep ops per flush
     - not modelled
     - 2

What the models leave out
-------------------------

Neither model has the hash, sets, ways or PLRU bits. Each key has one line,
which a fill writes and an invalidation or flush clears. The generation is
compared for equality only, so a wrap of the six-bit counter is not modelled.
The drop counter of unused fills is not kept. The message model has no
timing at all. The pipeline model has no line evictions, which the message
model covers, one host ready for both fill and invalidation ops (taking the
invalidation first), and prefetch reads that complete at their edge.

The design specification has since added rules that the pipeline model does
not have. A flush starts only once S2, S3 and the port registers are empty,
while the model lets lookups ahead of the first sweep op finish. A prefetch
read takes a buffered link, while the model reads the link SRAM only and
asserts that the link was written. That assertion never fired, because the
write buffer drains ahead of the prefetch, so the case is not exercised. A released list goes back at the tail of
the free list one cycle after the entry is freed, while the model splices it
onto the head in the freeing edge. A filled entry starts its replay two
cycles after reaching the head of the queue, while the model starts it at the
next edge. Ingress closes lookup_ready while the tail FIFO is not empty once
the list has been released (see the open question below).

Results
-------

Run with ``make model`` (4 checker threads, ``cc -O2 -mcx16 -pthread``).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Generate and compile
     - Result
   * - Message
     - 4,518,590
     - 27,423,207
     - 80 s
     - 9 s
     - no error, 13 of 13 covers hit
   * - Pipeline
     - 5,327,950
     - 28,273,238
     - 152 s
     - 74 s
     - no error, 28 of 28 covers hit

On the shared machine the check times of five runs ranged from 71 to 87 s
and from 142 to 169 s. Each run is stopped after 300 s, which fails it. The
pipeline model's time grows fast with its sizes. A flush written at any
edge tripled its state count, so a flush write is an input only at the edges
where ingress can start a flush, which is the only place it can be seen.

Findings
--------

1. A replay took an egress place that admission had given to a lookup
   (pipeline model, ``egress queue overflow``). With two egress places and
   send_ready held low:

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
   at the same edge. The model applies it, and the design
   specification's Egress section states the same rule. As a testbench case,
   hold send_ready low, park as many sends on one entry as the egress queue
   has places, and offer a lookup that hits each time lookup_ready rises
   during the replay. No send may be lost or refused.

Open question
-------------

A stream of lookups of the replaying entry's key can keep that entry from
being freed, and then the filled entries behind it wait as long as the
stream lasts. The models cannot show this. With the replaying entry and a
filled one taking two of three entries, admission lets only one lookup be in
flight, and the tail FIFO empties. With the planned table, lookups of key A
are accepted at every other edge (t, t+2, t+4 and so on) while the replay
has sends. Each enters the tail FIFO at its S3 edge (t+3, t+5), and the
replay sends one from it at each free egress edge (t+5, t+7). The FIFO then
holds a send at every edge, and the entry is never freed. The design
specification now closes lookup_ready while the tail FIFO is not empty once
the list has been released, which ends the stream within a few cycles. A
bench case should stream one key through a fill and its replay with a second
key's fill waiting, and require the second key's sends to leave.

Decisions the rules leave open
------------------------------

* The data rule is checked against invalidations accepted by the block. The
  host's table runs ahead of the block by the invalidations in flight, so a
  lookup accepted while an invalidation is queued at the host is correctly
  served the old mapping.
* A flush counts as a change of every mapping at its acceptance, so a copy
  made before the flush must never reach a lookup accepted after it.
* At a core reset the host drops its outstanding requests and the fills it
  has not delivered, which is how it keeps the rule that it never returns a
  fill for a request made before the reset. Invalidations in flight survive
  the reset.
* A lookup and a host op are never accepted on the same edge, since ingress
  closes lookup_ready in the edge it raises host ready. The same-edge order
  rule is therefore not exercised.
* Which free entry a miss allocates is immaterial, so free entries are taken
  from a FIFO. This lets the checker treat entries, keys and slots as
  interchangeable and merge states that differ only in numbering.
* The credits count the lookups in S1 to S3 and the new one. The egress
  credit also counts the send register and a replay read in flight.
* An array read in the edge of a write returns the old value. The bubbles
  keep this from happening, and with one bubble a lookup behind an
  invalidation is served the removed mapping.
* A copy of a fill is always identical to the first, and fills reach the
  pipeline in the order the host sends them.

Checks seen to fail
-------------------

``make check-model-fails`` runs each model with one rule broken. Every
break was caught with the expected error (12 of 12).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Broken rule
     - Error reported
   * - An invalidation leaves a waiting entry unmarked (message model)
     - data, removed mapping sent
   * - A lookup that hits skips its key's parked sends (message model)
     - order
   * - A freed list is spliced from its tail (message model)
     - ownership
   * - A replayed entry is never freed (message model)
     - deadlock (stuck state)
   * - A replay read ignores the places held for lookups (finding 1)
     - egress queue overflow
   * - One bubble after fill and invalidation ops
     - data, removed mapping sent
   * - An invalidation leaves a waiting entry unmarked (pipeline model)
     - data, removed mapping sent
   * - The replay does not take a buffered link
     - link read before it was written
   * - An entry is freed while the S3 lookup joins it
     - entry consistency (tail FIFO with no replaying entry)
   * - A replayed entry is never freed (pipeline model)
     - drain bound
   * - A freed list is spliced from its tail (pipeline model)
     - ownership
   * - A lookup that hits skips its key's parked sends (pipeline model)
     - order
