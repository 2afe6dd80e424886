Release 1.8: lookups of a releasing key behind another fill
============================================================

Release 1.7 mended the miss tracker's admission where no other used fill
waited behind a released list. Two faults were left at the lookup port, in
every product and at every table size. No send was lost, doubled,
reordered or given a wrong mapping, but the block broke two rules of the
interface specification (section "Timing at the ports"): lookups and
released sends take alternate cycles while both wait, and lookup_ready is
low for at most twelve cycles after a released list that lookups of its own
key follow. Release 1.7 had stated an exception for the first case. It is
gone, the RTL changed, and each product is a new layout from its synthesis
on, signed off again with ``--release``.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Cause
     - Seen on the RTL of release 1.7
   * - Lookups of the replaying key while another used fill waits behind
       its list
     - They went into the eight-place tail FIFO, which drains only after the
       whole list. Admission needs a tail place for every lookup in flight,
       so after eight of them no lookup was accepted until the list and the
       FIFO had left.
     - own_key_fill_behind: lookup_ready low for 227 edges with a list of
       120, 467 with 240, 223 with the second fill used late
   * - The replay's yield to a held lookup
     - The yield skipped every other list read while a lookup was held and
       the park credits were short, and the tail FIFO counted among those
       credits. A read skipped cannot bring a tail place back.
     - release_yield_gaps: 55 of 110 and 95 of 190 edges with neither a
       send nor an accepted lookup

The mend
--------

- A lookup of the replaying key that reaches S3 while another entry waits in
  the replay queue opens a filled entry of its own, the continuation. It
  takes the lowest free entry with the replaying entry's mapping, queues no
  miss request, keeps its generation and enters the replay queue behind the
  waiting entry. The replaying entry closes, so the key's later lookups join
  the continuation at the rate of any join, and the fills behind a list
  wait only for the sends it held when they came (99a6406). This is the
  second filled entry that the design review of release 1.7 proposed
  (finding 69).
- The yield counts only prefetched slots and write-buffer places, which a
  skipped read brings back (99a6406).
- Each lookup of the releasing key held an egress place that it never used,
  since it parks. With the continuation alone the list's sends fell on the
  edges of the acceptances, and every other edge carried neither
  (release_yield_gaps: 12 of 110 and 12 of 190 edges on 99a6406). Ingress now
  marks a lookup whose key is the replay queue head's as it leaves S1, and a
  list read takes a marked lookup's place (e52bbd4). While a list is read,
  such a lookup always parks: it joins the list or its continuation, or it
  misses because an invalidation that closed the list also cleared the key.
- After a read in a marked place the next free slot goes to the write
  buffer, so the joins are written back while the list is read. The review
  of e52bbd4 found that this turn cost the release an edge when lookups
  stopped just before the first send, and release_pace_after_joins then
  failed in two rounds. The turn now waits for another lookup in S1 (7f205eb)
  and for two buffered writes (11ea991). A threshold of three let
  own_key_release refuse a lookup at three edges in a row.

Interface specification: the exception is removed, rule 1 states that a
lookup of the key accepted while another used fill waits leaves after that
fill's sends and that the fill stays open until then, the table of meeting
requests gains the case, and STATUS[5:0] counts the continuation. The
15-edge condition of the host ports was restated (830649f).

The design review of the change (findings 73 to 80 in doc/design_review.rst)
was made by two readers new to it. The Murphi models were brought to the
continuation and to the read in a marked place (doc/models.rst): make model
passes with 2,476,614 and 5,450,845 states, the message model cut to three
entries with one fill and one invalidation in flight, and the pipeline
model never reaches the write buffer's turn with its S1 condition, so the
turn is left to the bench. The bench was given the continuation in its
reference model (fill IDs, queue order, a held-entry bound) and four cases:
own_key_fill_behind, release_yield_gaps, continued_list and
release_pace_after_joins (tb/README.rst).

Trials
------

Before the release run, the three products were laid out in the working
tree at 99a6406 (``make synth route eco handoff``, flow slack at SS +84,
+40 and +38 ps for churn_eac, churn_eac_1ghz and churn_eac_512) and the
1.0 GHz grade's timing, power and IR were signed off there with ``--only``,
all passing. With the first version of the mark, which took the head's key
through a 48-to-1 multiplexer, a whole sign-off of churn_eac_512 passed
every check except ``record``: synthesis gave 35,336 cells against 33,713
recorded for release 1.7. A version that took the key from the list's first
send saved about 800 cells in synthesis, but it marks no lookup before that
send has been read, so the lookups accepted just ahead of a release would
hold their egress places again. It was not run in the bench, and the
multiplexer stayed. The 1.0 GHz grade laid out with the first version of
the mark read +17 ps in the flow, on a counter's carry.

Run
---

Run release-1.8 cloned 00863d2 beside the locked files, with an empty build
folder, and built the three products side by side (``make synth route eco
handoff``, four threads each, 149 to 160 s). ``make signoff
SIGNOFF_FLAGS=--record`` then ran for each product in turn (1,099, 959 and
891 s), and ``signoff run --release`` after it, all ending in SIGNOFF PASS
with every own check passing.

CI at 00863d2 (``.ci/run`` with an empty HOME, fresh clone) failed on the
1.0 GHz grade's floorplan check, which the release run does not make:

.. code-block:: text

   check_floorplan: FAIL utilization 63.0% (cells 5321 um2, SRAMs 5363 um2, core 157.73 x 107.46 um), outside 57.99999999999999..63.0%

The window's top had left 3.6% of growth from release 1.5, and the
admission logic of releases 1.7 and 1.8 used it. The top is 64% from
74f0268, and only the floorplan check reads it. At e487f9e all three
products were built again in a second clone and their eco.def came out
byte for byte those of the release run (sha256 95b920f2 for churn_eac,
7e45687f for churn_eac_1ghz, 1157ea54 for churn_eac_512). The hand-off
read-back, the backend, floorplan and region checks and their bad inputs
passed there in every product.

.. code-block:: text

   make signoff --record
   churn_eac       SIGNOFF PASS churn_eac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   churn_eac_512   SIGNOFF PASS churn_eac_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release
   churn_eac       SIGNOFF PASS churn_eac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   churn_eac_512   SIGNOFF PASS churn_eac_512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (release 1.7 -> release 1.8)
     - churn_eac_512
     - churn_eac
     - churn_eac_1ghz
   * - setup at SS (ps)
     - +99.9 -> +110.4
     - +94.8 -> +81.6
     - +29.4 -> +28.4
   * - hold at FF (ps)
     - +11.2 -> +1.6
     - +10.9 -> +8.6
     - +9.2 -> +10.6
   * - synthesized cells
     - 33,713 -> 34,947
     - 30,200 -> 31,402
     - 30,694 -> 31,335
   * - placed cells
     - 42,039 -> 42,978
     - 36,610 -> 38,217
     - 36,789 -> 37,740
   * - power at the workload (mW, estimate)
     - 83.9 -> 83.5
     - 55.5 -> 55.3
     - 64.9 -> 64.7
   * - mutants caught (all, control)
     - 28/30, 18/20 -> 28/30, 17/20
     - 27/30, 20/20 -> 27/30, 18/20
     - 27/30, 20/20 -> 27/30, 18/20
   * - read-back at SS: worst port path, minimum period
     - +119.2 ps, 1100.0 ps -> +147.2 ps, 1084.9 ps
     - +135.3 ps, 1098.5 ps -> +103.4 ps, 1108.2 ps
     - +24.1 ps, 966.6 ps -> +35.3 ps, 979.9 ps

The derivative's hold at FF of +1.6 ps is a functional-mode path from the
scan input port scan_in[3] into the first flop of its chain. The products'
synthesized cells grew by 641 to 1,234, the continuation's entry logic and
the mark's 48-to-1 multiplexer of the head's key among them.

New control survivors of the draw: 95 and 97 in the grades, 90 in the
derivative (README, "Status"). Not run: the comparisons with release 1.5,
which the grades fail by design, and a whole-block proof of any mutant.

After the release run
---------------------

The draw left three control survivors that no case answered: 95 and 97 in
the grades and 90 in the derivative. Mutant 95 (the write buffer's turn with
a parking lookup in S2) is argued equivalent from reset, since ingress never
accepts lookups at two edges in a row while the replay engine is busy.
Mutant 97 (the drain no longer closing lookup_ready) showed no difference at
the ports under streams with pauses and send_ready stalls, and stays a
listed survivor. Mutant 90 ties one entry's generation compare to 1. The
case stale_copy_mapping, added at 4d97812, makes each entry in turn take a
stale fill with one mapping, a late copy of it and the fill requested again
with another mapping. On a copy of the RTL with entry 38's compare tied it
fails with:

.. code-block:: text

   ERROR at 52062.696 ns, core cycle 44272: send of key 6f288ca18 (accepted at cycle 44240) left before its fill was used: pending fill #81 of key 6f288ca18 (fill ID 38, generation 2               )

At 5af21c3, ``signoff run --only design,bench,coverage,mutants,gatesim`` on
the release layouts (the second clone's build at e487f9e, identical)
passed in every product. The derivative's draw then caught 28 of 30 and 18
of 20, with survivors 8, 23, 103 and 108. CI at 5af21c3 passed in 558 s,
with chains of 336, 451 and 556 s.
