Interface specification
=======================

churn_eac resolves the destination of every send of one 400G port. The
transmit engine offers a lookup, and the block returns the same 64-bit word
with the endpoint's fabric address and process identifier attached. When the
endpoint is not cached, the block asks the host for the mapping, parks the
send, and replays every parked send of that endpoint in order when the host
answers. This document gives what is seen at the ports and registers. The
design behind it is in the churn_eac design specification.

Three products share these ports and registers. The grades churn_eac and
churn_eac_1ghz differ only in the core_clk period. The derivative
churn_eac_512 runs at 850 MHz and caches 512 sets instead of 256, which
changes the hash, the tag, ID and CONFIG (sections "Cache organization" and
"Registers"). Every time and bound in this document holds for all three
products, the flush time among them. The derivative keeps the pipeline
depth, the pending-fill table, the park buffer, the register crossing and
the sweep, whose 256 steps each clear one set index in both banks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - 850 MHz (1.176 ns). Every port except csr_* is sampled and driven on its rising edge.
   * - reg_clk
     - in
     - 200 MHz (5.0 ns), asynchronous to core_clk. csr_* is sampled and driven on its rising edge.
   * - core_rst_n
     - in
     - Core reset, active low, asynchronous to core_clk. Minimum low time 8 core_clk cycles, with core_clk running.
   * - reg_rst_n
     - in
     - Register port reset, active low, asynchronous to reg_clk. Minimum low time 4 reg_clk cycles, with reg_clk running.

Lookup, send and host ports
---------------------------

Every interface below is valid/ready on core_clk. A transfer happens on a
rising edge at which both valid and ready are high. Every output is driven
from a register, and no ready depends combinationally on any input.

Times in this document count rising edges of the port's clock. A signal that
is high (or low) at edge n has that level when edge n samples it. An output
that rises, falls or is high from edge n changes at edge n, so it is first
sampled with its new level at edge n+1. For example, send_valid high from
edge a+4 is first sampled high at edge a+5, and csr_ack high at edge s+5 rose
at edge s+4.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - lookup_valid, lookup_ready
     - 1, 1
     - in, out
     - Lookup handshake from the transmit engine.
   * - lookup_data
     - 64
     - in
     - [23:0] endpoint number, [35:24] job ID, [63:36] send descriptor (carried unchanged). The key is lookup_data[35:0].
   * - send_valid, send_ready
     - 1, 1
     - out, in
     - Resolved send to the packet builder.
   * - send_data
     - 112
     - out
     - [63:0] the lookup word as accepted, [95:64] fabric address, [111:96] process identifier.
   * - miss_valid, miss_ready
     - 1, 1
     - out, in
     - Miss request to the host.
   * - miss_data
     - 48
     - out
     - [35:0] key, [41:36] fill ID, [47:42] request generation.
   * - fill_valid, fill_ready
     - 1, 1
     - in, out
     - Fill from the host.
   * - fill_data
     - 96
     - in
     - [35:0] key, [67:36] fabric address, [83:68] process identifier, [89:84] fill ID, [95:90] request generation.
   * - inval_valid, inval_ready
     - 1, 1
     - in, out
     - Invalidation from the host.
   * - inval_data
     - 48
     - in
     - [35:0] key, [47:36] reserved (ignored).

Handshake rules:

- send_valid and miss_valid, once high, stay high with their data unchanged
  until the transfer. The only exception is a core reset, which drops them.
- fill_ready and inval_ready rise only after the block has seen the matching
  valid high, because the block first reserves a pipeline slot for the
  operation. The host must keep fill_valid or inval_valid high, with the data
  unchanged, until the transfer. If the host drops valid early, nothing is
  transferred and the slot is lost. How long the block takes to raise ready
  is given in section "Timing at the ports".
- lookup_ready can fall for internal reasons at any time. lookup_valid may be
  driven freely, since only transfers count.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - scan_en
     - 1
     - Shift enable of every scan flop and the test enable of every clock gate. Low in functional mode.
   * - scan_mode
     - 1
     - Test mode. Every SRAM is disabled, so that shifting and capture leave the arrays as they are. Low in functional mode.
   * - scan_in, scan_out
     - 9, 9
     - Chains 0 to 7 are clocked by core_clk and chain 8 by reg_clk. The flops hold their complement in the chain, so a chain inverts the data at every stage. scan_out is low in the RTL, since the chains are stitched in the layout.

In the shift mode both clocks run at 10 ns, with scan_en high.

Resolving a lookup
------------------

A lookup is resolved as if every operation were performed one at a time in
the order of acceptance, with these rules. A lookup and a host operation
accepted on the same edge count lookup first. A flush counts at the point in
that order where the block starts it, which lies between the csr_req that
asks for it and its csr_ack.

1. A lookup whose key has an open pending fill waits for that fill, and its
   send leaves with the fill's mapping after every earlier send of the key.
   A used fill stays open until it has released its last send, which the
   ports show only to within a few edges. With send_ready high from the
   fill's transfer on, a lookup of the key accepted 11 or more edges before
   the edge from which the fill's last send is offered waits for the fill,
   and one accepted 3 or fewer edges before that edge, or later, does not.
   In between either outcome is allowed. The send is the same either way,
   and only HITS, JOINS and REPLAYS differ (rule 2 applies where the key is
   cached, and rule 3 where it is not). While the fill releases its sends
   and another used fill waits to release its own, a lookup of the key
   waits behind that other fill's sends as well. The block decides this
   against its own list reads, which can run up to about 16 sends ahead of
   the send port, so a lookup near either end of that time may fall on
   either side. The fill then stays open
   until this later part of its sends has left too, and the window above
   counts from the last send of that later part.
2. Otherwise a lookup whose key is cached leaves with the cached mapping.
3. Otherwise the block opens a pending fill for the key and sends a miss
   request. The lookup is the first send parked on it.
4. A fill is used only when its fill ID names a pending fill that waits with
   the same generation and key. Anything else is dropped and counted, and
   has no other effect. A used fill caches the mapping and releases the
   parked sends.
5. An invalidation removes the key from the cache. A pending fill of the
   key that still waits is marked stale: its fill, when it comes, is not
   cached and releases nothing, and the block requests the same fill ID
   again with the next generation. A pending fill of the key whose fill was
   already used is closed: it still releases the sends accepted before the
   invalidation, with its mapping, but later lookups of the key no longer
   join it.
6. A flush does what an invalidation does, to every key.

Sends of one key leave in acceptance order. Sends of different keys may leave
in any order. A lookup accepted after an invalidation of its key, or after a
flush, never leaves with a mapping that the invalidation or flush removed. No
accepted lookup is lost or sent twice, except at a core reset.

Where requests meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and invalidation of the same key on the same edge
     - The lookup counts first and may leave with the old mapping.
   * - Lookup of K accepted one or more edges after an invalidation of K
     - Never gets the old mapping. If no pending fill of K is open, it misses and a miss request for K follows.
   * - Lookup of K accepted before an invalidation of K, while K's fill is pending
     - The fill becomes stale, K is requested again, and the lookup leaves with the mapping of the second fill.
   * - Lookup of K accepted before an invalidation of K, while K's used fill is still releasing sends
     - Leaves with the fill's mapping, after the earlier sends of K.
   * - Several lookups of K while K misses
     - One miss request. Every lookup joins the pending fill and they leave in acceptance order.
   * - Lookups of K arriving while K's parked sends are released
     - They leave after all earlier sends of K, in acceptance order. No new miss request is made while the key stays cached.
   * - Lookups of K arriving while K's parked sends are released and another used fill waits to release its sends
     - They join K's fill (rule 1) and leave after that fill's sends as well. They count in JOINS, and each pending fill of K that they open this way counts in STATUS[5:0] until its sends have left.
   * - Invalidation of K between a fill's transfer and the fill's effect
     - The fill transferred first is used (rule 4) before the invalidation counts. The invalidation then removes K again and closes the fill.
   * - Fill with a wrong generation, a wrong key, for an ID that waits for nothing, or a second copy of a used fill
     - Dropped and counted in FILLS_DROPPED. No send, request or cache change.
   * - Fill for a stale pending fill
     - Counted in FILLS_USED, not cached. A new miss request for the same fill ID with the next generation follows.
   * - Seed write or flush while lookups stream
     - Lookups accepted before the flush resolve as before it. lookup_ready is low from the flush until its sweep ends. Every key misses afterwards.
   * - WAY_DISABLE write while lookups stream
     - As a seed write. Lookups accepted before the flush resolve with the ways in service before it, and every lookup accepted after it sees the new ones.
   * - WAY_DISABLE write while a flush sweeps
     - Its own flush starts right after the running one ends. The ways change at that start.
   * - WAY_DISABLE write next to a seed write
     - Each write starts its own flush. The second flush starts after the first one's sweep, with both new values, so the cache after it is empty under the new seed and ways.
   * - Lookup of a key whose line lies in a way out of service
     - That way never hits, even with a matching tag and good parity. The lookup resolves as if the way were empty.
   * - miss_ready held low
     - Requests queue inside. Lookups are accepted while the pending-fill table has room. No request is lost.
   * - Every pending-fill entry in use, or every park slot in use
     - lookup_ready stays low until an entry or slot is free again. Lookups that hit the cache wait too.
   * - Two pending fills used back to back
     - Their parked sends are released one list after the other, in the order the fills were used.

Cache organization
------------------

Which keys stay cached shows at the ports, as miss requests, so the
organization is part of this specification. The grades have 256 sets of
four ways. A key's tag is key[35:8] and its set index is

.. code-block:: text

   x   = key[35:8] ^ seed[27:0]
   f   = x[7:0] ^ x[15:8] ^ x[23:16] ^ {4'b0, x[27:24]}
   h   = f rotated left by seed[30:28]
   set = key[7:0] ^ h

where seed is the SEED register as of the last flush. seed[31] is unused.

churn_eac_512 has 512 sets of four ways, 2,048 lines. A key's tag is
key[35:9] and its set index is

.. code-block:: text

   x   = key[35:9] ^ seed[26:0]
   f   = x[8:0] ^ x[17:9] ^ x[26:18]
   h   = f rotated left by seed[30:28]
   set = key[8:0] ^ h

where f and h are 9 bits wide, and seed[27] and seed[31] are unused. For
example, with SEED = 0 the key 0x000000300 has tag 1, f = h = 1 and set
0x100 ^ 1 = 257. With SEED = 0x10000000, h is rotated by one and the same
key goes to set 258.

Each way of churn_eac_512 is held in two banks of SRAMs, one for sets 0 to
255 and one for sets 256 to 511. The banks do not show at the ports. Bit i
of WAY_DISABLE and of PARITY_WAYS covers way i in both banks.

A used fill writes the way of its set that already holds its key, else the
lowest-numbered invalid way in service, else the pseudo-LRU victim. Each set has three
pseudo-LRU bits, all 0 after a core reset and after a flush. Bit 0
points to the half that holds the victim (0: ways 0 and 1, 1: ways 2 and 3),
bit 1 to the victim within ways 0 and 1 (0: way 0), and bit 2 to the victim
within ways 2 and 3 (0: way 2). A lookup that hits way w, and a fill that
writes way w, set bit 0 to the inverse of w[1], and bit 1 (if w < 2) or bit
2 (if w >= 2) to the inverse of w[0]. No other operation changes them. A
lookup that joins or waits behind a pending fill still updates them when it
hits.

In churn_eac_512 a flush and a core reset clear the bits of sets 0 to 255
only, but the rule above still holds as seen at the ports. A victim is
chosen only when every way in service in the set is valid, and by then
every bit that the choice reads has been written by a fill since the last
flush or core reset. A reference model can therefore clear all 512 sets.

Ways out of service
~~~~~~~~~~~~~~~~~~~

WAY_DISABLE takes ways out of service, for example to fence off a way whose
SRAM misbehaves. The cache uses the ways in service as of the last flush,
as it does the seed. A way out of service never hits, whatever its SRAMs
hold, never counts in PARITY_ERRORS, and is never written by a fill, an
invalidation or the sweep of a flush. A way that comes back into service
comes back empty, because the write that returns it starts a flush.

The pseudo-LRU bits of a set are steered away from ways out of service
whenever a lookup or fill reads them. With ``off`` the ways out of service,
the bits as read are

.. code-block:: text

   b0' = ~(off[2] & off[3]) & (b0 | (off[0] & off[1]))
   b1' = ~off[1] & (b1 | off[0])
   b2' = ~off[3] & (b2 | off[2])

A lookup that hits and a fill that writes update b0', b1' and b2' as above
and store the result. With every way in service the bits are unchanged by
the steering. When a fill finds every way in service valid, the victim
follows b0', b1' and b2', so it is always in service while any way is.

For example, with way 0 out of service and ways 1 to 3 valid, a fill
whose set reads b0 = 0 and b1 = 0 takes way 1 (b1' = 1). With ways 2 and 3
out of service, b0' is 0 and every victim lies in ways 0 and 1.

With every way out of service, every lookup misses. It opens or joins a
pending fill as usual, each used fill releases its parked sends in order
and caches nothing, an armed ERROR_INJECT bit stays armed, and the counters
count as usual. The pseudo-LRU bits that such fills leave are never seen,
because a way returns to service only through a flush, which clears them.

A core reset clears WAY_DISABLE and the ways in service with it, so every
way is in service when the cache has been cleared after the reset.

Timing at the ports
-------------------

- A lookup accepted at edge a that resolves by rule 2, while no send is
  queued for the send port, has send_valid high from edge a+4. The hit
  latency is 4 cycles.
- With send_ready high and no fill, invalidation or released sends, one
  lookup is accepted every cycle, as long as five pending-fill entries and
  five park slots are free and no burst of joins has just used the
  prefetched slots.
- Every fill and invalidation takes three lookup slots: lookup_ready is low
  for three cycles around each.
- Parked sends are released at one per cycle while lookup_valid is low. While
  both lookups and released sends wait, they take alternate cycles.
- The release keeps pace with send_ready. While lookup_valid, fill_valid and
  inval_valid stay low, send_valid is high at every edge at which send_ready
  is high, from the first send of a released list to its last, whatever
  pattern send_ready follows. The only exception is a lookup accepted before
  that, at edge a, which can leave one such edge empty, at a+5 or earlier.
- Lookups that join a pending fill are accepted at one per two cycles or
  better, fewer while parked sends are released.
- When a released list is followed by lookups of its own key, lookup_ready
  is low for up to twelve cycles while those lookups leave, with send_ready
  high. Lookups of the key that are offered while the list leaves take
  alternate cycles with its sends and leave after them.
- A lookup that is offered while lookup_ready is low, and kept offered, is
  accepted no later than the edge at which fill_ready or inval_ready next
  rises, unless the block runs out of room for the lookup first. Room is a
  free pending-fill entry, a free park slot, a prefetched free slot, a
  write-buffer place and a tail-FIFO place, for the lookup and for every
  lookup accepted before it that has not yet resolved, three edges after its
  acceptance. Lookups that join a pending fill use prefetched slots and
  write-buffer places faster than they come back, so a held lookup can lose
  to a grant while such lookups are being accepted and for up to 8 cycles
  after the last of them.
- fill_ready and inval_ready rise at the earliest one edge after the first
  edge at which the block samples the matching valid high, and at the latest
  6 edges after it, since a waiting lookup and the other host port can go
  first. While a lookup of a key, accepted after that key's fill was used
  while sends parked on that fill were still to leave, has not left yet,
  the latest is 15 edges. These bounds hold whatever send_ready does,
  outside flushes and the clearing after a core reset.
- A flush holds both host ports from the time the block takes the register
  write until its sweep has ended, and the clearing of the
  cache after a core reset holds them in the same way. A flush written while
  another one sweeps starts right after it, so flushes written back to back
  hold the host ports for as long as they go on.
- A miss request is offered within 8 cycles after the missing lookup was
  accepted, when no earlier request is queued.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - csr_req
     - 1
     - in
     - Request. An access starts on a reg_clk edge at which csr_req is high and no access is in progress.
   * - csr_write
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - csr_addr
     - 16
     - in
     - Byte address of a 32-bit register.
   * - csr_wdata
     - 32
     - in
     - Write data.
   * - csr_rdata
     - 32
     - out
     - Read data, valid in the cycle in which csr_ack is high. Zero at other times.
   * - csr_ack
     - 1
     - out
     - High for exactly one reg_clk cycle at the end of each access.

The master holds csr_req, csr_write, csr_addr and csr_wdata unchanged from
the start of the access until the edge at which csr_ack is high. A new access
can start on the following edge, with csr_req still high. An access takes 4
to 16 reg_clk cycles while the core is out of reset. A flush, seed or
WAY_DISABLE write also waits for a running sweep to end, which can add up
to 61 reg_clk cycles at 1.176 ns, and is acknowledged once its own flush
has started.

An access that starts at reg_clk edge s while the core is up and idle has
csr_ack high at edge s+5, so it takes 5 cycles. Its request is raised at
edge s+1 and crosses into core_clk, and the acknowledge crosses back, each
through a two-flop synchronizer. Three core_clk cycles fit in one reg_clk
cycle in every product, so the time does not depend on the phase between the
clocks. A request that has to wait is raised at the first edge w at which
the wait is over, and never before s+1. csr_ack is then high at edge w+4.

.. list-table::
   :header-rows: 1

   * - Wait
     - Edge w
   * - Register port reset
     - The sixth reg_clk edge after reg_rst_n rises. An access that starts at the first edge after the rise takes 9 cycles.
   * - Core reset and the clearing of the cache after it
     - The third reg_clk edge after the core_clk edge at which the core comes up. That is the edge before the one at which lookup_ready first rises after core_rst_n rises, or fill_ready or inval_ready if the host takes that slot.
   * - A flush, seed or WAY_DISABLE write that a register port reset cut, for the next access
     - The third reg_clk edge after that flush starts, which the ports do not show.

An access in progress when a core reset arrives has csr_ack high either at
edge s+5, if the core took it before the reset, or at w+4 after the
reset. A reg_clk edge at the same instant as the core_clk edge at which the
core comes up does not count as after it. On silicon the synchronizer may
or may not take an edge that close, which leaves that wait a window of one
cycle. A flush, seed or WAY_DISABLE write is not held to these times,
because it is acknowledged when its own flush starts.

Registers
---------

All registers are 32 bits wide and live in the core_clk domain. Reserved bits
read as 0 and ignore writes. An address that is not listed reads as 0,
ignores writes and is acknowledged as usual.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x0EAC0002, 0x0EAC0102
     - Block identifier. The grades read 0x0EAC0002 and churn_eac_512 reads 0x0EAC0102. Release 1.3 and earlier read 0x0EAC0001.
   * - 0x0004
     - CONTROL
     - WO
     - 0
     - Bit 0 FLUSH: writing 1 starts a flush. Reads as 0.
   * - 0x0008
     - SEED
     - RW
     - 0
     - Hash seed. Every write starts a flush, and the hash uses the new seed from that flush on.
   * - 0x000C
     - STATUS
     - RO
     - 0
     - [5:0] pending-fill entries in use, [16:8] sends parked in park slots and not yet released. Lookups waiting in the tail FIFO behind a released list, and free slots taken ahead for later parking, do not count. A lookup of a key whose parked sends are being released, while another used fill waits to release its own, can take an entry (section "Resolving a lookup", rule 1), which counts in [5:0] until its last parked send has been released.
   * - 0x0010
     - ERROR_INJECT
     - RW
     - 0
     - Bit 0: the next fill that writes the cache stores its tag word with tag parity bit 0 inverted. Bit 1: the same for data parity bit 0. Each bit clears when used. A write in the same cycle as a use wins. A fill that finds every way out of service writes nothing and uses neither bit.
   * - 0x0014
     - CONFIG
     - RO
     - PENDING_ENTRIES + 256 x SET_BITS
     - [5:0] number of pending-fill entries. [11:8] SET_BITS: the set index has 8 + SET_BITS bits, 0 in the grades and 1 in churn_eac_512. Bits [7:6] and [31:12] are reserved. With 48 entries the grades read 0x30 and churn_eac_512 reads 0x130.
   * - 0x0018
     - WAY_DISABLE
     - RW
     - 0
     - Bit i takes way i (0 to 3) out of service, from the flush that every write starts (section "Ways out of service"). Bits [31:4] are reserved.
   * - 0x001C
     - PARITY_WAYS
     - RW1C
     - 0
     - Bit i is set by every lookup that counts in PARITY_ERRORS and found its tag in way i with a failed parity (section "Parity way log"). Writing 1 to a bit clears it, and writing 0 leaves it. Bits [31:4] are reserved.
   * - 0x0100
     - LOOKUPS
     - RWC
     - 0
     - Accepted lookups.
   * - 0x0104
     - HITS
     - RWC
     - 0
     - Lookups that left by rule 2.
   * - 0x0108
     - MISSES
     - RWC
     - 0
     - Pending fills opened (rule 3).
   * - 0x010C
     - JOINS
     - RWC
     - 0
     - Lookups that joined an open pending fill (rule 1).
   * - 0x0110
     - FILLS_USED
     - RWC
     - 0
     - Fills used (rule 4), stale ones included.
   * - 0x0114
     - FILLS_DROPPED
     - RWC
     - 0
     - Fills dropped (rule 4).
   * - 0x0118
     - INVALIDATIONS
     - RWC
     - 0
     - Accepted invalidations.
   * - 0x011C
     - PARITY_ERRORS
     - RWC
     - 0
     - Lookups that found their tag in a way in service whose tag or data parity failed. Such a way does not hit.
   * - 0x0120
     - REPLAYS
     - RWC
     - 0
     - Sends released from a pending fill (rule 1 and the first send of rule 3), each counted when it is released, not when it is parked.
   * - 0x0124
     - REREQUESTS
     - RWC
     - 0
     - Miss requests made again for a stale pending fill.

The counters (access RWC) count up and wrap at 2^32. A write of any value
clears the counter, and a read leaves the count. Counters are exact once the block has been idle for 16 core_clk
cycles. A read during traffic may miss the events of the last few cycles.

A lookup that leaves by rule 2 counts in LOOKUPS and HITS. A lookup that opens
a pending fill counts in LOOKUPS, MISSES and REPLAYS. A lookup that joins
counts in LOOKUPS, JOINS and REPLAYS.

Parity
------

Each cached line carries parity. A way in service whose tag matches but whose
tag or data parity fails does not hit, and the lookup counts in PARITY_ERRORS. The fill
that follows overwrites that way, so the line is repaired. ERROR_INJECT tests
this path.

Parity way log
~~~~~~~~~~~~~~

PARITY_WAYS tells software which way failed, so that it can take that way
out of service with WAY_DISABLE. PARITY_ERRORS counts lookups, and
PARITY_WAYS keeps one sticky bit for each way.

- A lookup that counts in PARITY_ERRORS sets bit i for every way i that
  is in service, holds the lookup's tag, and fails tag or data parity. A
  single lookup can set several bits when the same tag stands in more than
  one way. A way out of service never sets its bit.
- A set bit stays set until software clears it. A write clears every bit
  written as 1 and leaves the others. A write of 0 changes nothing.
- A parity event and a clear of the same bit at the same core_clk edge
  leave the bit set, so no event is lost. For example, if lookups keep
  failing parity in way 2 while software writes 0x4, the bit reads 1 again
  once the block is idle.
- A read or a write of PARITY_WAYS takes effect at one core_clk edge
  between the reg_clk edge at which the access starts and the reg_clk edge
  at which csr_ack rises. The parity event of a lookup accepted before the
  access starts is always seen by a read and cleared by a clear, and that
  of a lookup accepted after csr_ack rises never is. For a lookup accepted
  in between, either outcome is allowed, and so it is for a lookup
  accepted at a core_clk edge at the same instant as either reg_clk edge.
  Like the counters, PARITY_WAYS is exact once the block has been idle for
  16 core_clk cycles.
- Writes of CONTROL (a flush), SEED and WAY_DISABLE leave PARITY_WAYS as it
  is. A way that is taken out of service keeps its bit until software clears
  it.

For example, software arms tag injection (ERROR_INJECT = 0x1), and the next
fill that writes the cache stores its line with a bad tag parity in the way
that the fill rule picks, say way 1. The next lookup of that key misses,
counts once in PARITY_ERRORS and sets PARITY_WAYS to 0x2. Software reads
0x2, writes 0x2 to WAY_DISABLE to fence off way 1, and writes 0x2 to
PARITY_WAYS to clear the log.

Resets
------

A core reset, alone:

- lookup_ready, fill_ready, inval_ready, send_valid and miss_valid fall at
  the third or fourth core_clk edge after core_rst_n falls. Transfers up to
  and including that edge happen as usual. Every lookup accepted and not yet
  sent is then dropped, as are every pending fill, parked send and queued
  miss request.
- The registers return to their reset values, so every way is in service
  again and PARITY_WAYS reads 0.
- After core_rst_n rises, the block clears its cache. lookup_ready rises
  within 300 core_clk cycles, and a lookup accepted at the first edge it
  allows is resolved as usual (it misses).
- A write acknowledged in the few reg_clk cycles after core_rst_n falls
  may have taken effect just before the core's logic was reset, and is then
  lost with the other registers.
- A register access that starts at a reg_clk edge after core_rst_n falls
  waits, with csr_ack low, and is served once the core is out of reset and
  has cleared its cache (csr_ack high at edge w+4, section "Register
  port"). An access in
  progress when the core reset arrives is served again after the reset: a
  write then counts once, on the registers as they are after the reset, and a
  read returns a value from before or after the reset.
- The host must not return, after a core reset, a fill for a request made
  before it.

A register port reset, alone:

- csr_ack is low from the third or fourth reg_clk edge after reg_rst_n falls.
  An access in progress is abandoned. A write in it may or may not take
  effect, and no acknowledge is given for it.
- The core side is not reset. Lookups, sends and host operations go on,
  and the registers, PARITY_WAYS among them, keep their values.
- An access that starts at the first reg_clk edge after reg_rst_n rises is
  served as usual. If the reset cut a flush or seed write that was waiting
  for a sweep, that flush still runs, and the next access waits until it
  has started.

Both resets together behave as the two alone.
