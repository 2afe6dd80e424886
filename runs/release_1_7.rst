Release 1.7: lookup admission mended
====================================

Release 1.7 mends four faults in the way the miss tracker admitted lookups.
No send was lost, doubled, reordered or given a wrong mapping, but the block
broke rules of the interface specification (section "Timing at the ports")
in every product and at every table size. The RTL changed, so each product
is a new layout from its synthesis on, and each was signed off again with
``--release``.

The faults
----------

All four came from eac_park, the park buffer and link SRAMs with their
write buffer, free-list prefetch and replay engine.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Cause
     - Seen on the RTL of release 1.6
   * - Lookups of the replaying key during its release
     - They went into the eight-place tail FIFO, which is released only after
       the whole list has been read. Admission needs a free tail place for
       every lookup in flight, so after about four such lookups every lookup
       waited for the rest of the list.
     - own_key_release: lookup_ready low for 15 edges after a list of 27
       (limit 12), 246 after one of 240, and inval_ready ahead of a held
       lookup
   * - Joins to a second list during a release
     - Each join takes a prefetched free slot and a write-buffer place. Both
       came back only in cycles without a list read, and once the credit
       failed the replay read in every cycle, so they came back only after
       the whole list.
     - join_release: 211 edges in a row with the held lookup refused
   * - A stream of misses
     - A prefetch read could not follow a prefetch read, because the free
       list's head was known only when the link came back. Free slots came
       back at one per two cycles.
     - miss_stream: one lookup every second edge with 37 entries and 245
       slots free
   * - A stream of joins
     - The link SRAM idled in the cycle after a prefetch read, one cycle in
       seven, and writes of the buffer held off prefetch reads.
     - join_stream: the 120th join 273 cycles after the first, gaps of 3

The mend
--------

- A lookup of the replaying key joins the list (a park write and a link
  write through the write buffer) while the list is still read, its tail
  FIFO is empty and no other used fill waits. The replay's tail register
  follows every join, and a join at the edge at which the replay reads the
  tail keeps the list going, because the write buffer is searched in the
  cycle in which the read data comes back. The tail FIFO is left for
  lookups that reach S3 after the last list read.
- A slot that the replay has read goes straight back into the prefetch while
  no older released slot waits. The others form a run that is spliced back
  to the free list with one link write, at the end of the list or as soon as
  the prefetch has room.
- The free list is walked like a replayed list, each read addressed by the
  link just read, and its length is kept in a register, so a prefetch read
  can follow a prefetch read.
- A link write of the write buffer and a prefetch read take the port in
  turns.
- While a lookup is held at the port and the park credits fell short, the
  replay reads at most every other cycle.

The RTL change touches eac_park, eac_pending, eac_ingress, eac_id_queue,
eac_write_buffer and the top. A design review of the changed specification
found five faults (doc/design_review.rst, findings 68 to 72). One of them,
the forward of a link written at the edge of the tail read while an older
write to the same link is still buffered, changed the write buffer. One is
left as it is and stated in the interface specification: while another used
fill waits behind a released list, lookups of that list's key are held back
until the list has left, since a list that kept taking joins would hold the
waiting fill for as long as its key streams.

The bench gained four cases from the specification, one for each fault,
written by an engineer who had not written the RTL (tb/README.rst, section
"Admission at the lookup port"). Each fails on the RTL of release 1.6 and
passes on release 1.7's in every product. The case of joins behind a slow
release (``entries``) now puts each key in a set of its own, because the new
timing drew keys that evicted each other in the reference model.

Before the layouts, the bench ran on the mended RTL in every product (all
twelve runs pass), and the four admission runs also passed with
PENDING_ENTRIES at 16, in a scratch copy of the RTL (not kept). The mutant
draw of churn_eac_512 on the RTL alone caught 28 of 30 and 18 of 20, against
26 of 30 in release 1.6.

Layouts
-------

Run release-1.7 cloned 20e55d2 beside the locked files, with an empty build
folder, and built the three products side by side (``make synth route eco
handoff``, four threads each, 143 to 160 s). Every stage passed its own
checks. ``make signoff SIGNOFF_FLAGS=--record`` then ran for each product in
turn, and the read-back, backend, floorplan and region checks with their bad
inputs ran beside them in a copy of the build folder, all passing.

In that first pass make signoff still ran the comparisons with release 1.5,
which the grades now fail by design (lookup_ready differs at core cycle 289
of the lockstep, the netlists differ). The commit that meant to take them
out of make signoff had not carried the Makefile, so 0d462b0 did, and make
signoff ran again for all three at 0d462b0, with the layouts as built. The
grades ended in SIGNOFF PASS with every own check passing. The derivative's
sign-off command passed too, but two own checks failed:

.. code-block:: text

   clock_tree     core_clk_slow_setup_skew_ps            61.5  <=58.8   FAIL
   spare_cells    spare_reach_max_um                    21.22  <=20     FAIL
   spare_cells: farthest cell clkbuf_leaf_16_core_clk at (29.16, 53.59) um, nearest group spare_g65

The skew was between a pending-fill key register late on the tree (253 ps)
and the clock pin of a data SRAM of the upper bank (188 ps). The clock
report at SS showed four data SRAMs 24 to 40 ps ahead of the registers'
mean of 229 ps, while the registers themselves spread over 25 ps. The tree
builder had balanced the paths behind the SRAM gates short. The spare that
failed was a leaf buffer of the tree, which the spares stage, run before
the tree, could not see.

Two changes, both set in the derivative's block of the settings and off in
the grades (892506f):

- After the tree, every SRAM clock pin that lies more than 20 ps ahead of
  the registers' mean at SS gets a buffer in front of it, before repair, so
  that hold into the SRAM is repaired with it. Four buffers went in.
- The spares stage counts points every 4 um along the rows as cells to
  cover. A first trial with a cover reach of 16 um instead left a scan
  enable buffer 22.7 um from a group, since the late cells land where no
  cell stood.

.. list-table::
   :header-rows: 1

   * - churn_eac_512
     - 20e55d2
     - 892506f
   * - core_clk setup skew at SS (own check, limit 58.8 ps)
     - 61.5 ps
     - 39.0 ps
   * - farthest cell from a spare group (own check, limit 20 um)
     - 21.22 um
     - 18.20 um
   * - spare groups, share of cells
     - 72, 6.9%
     - 78, 7.4%
   * - setup at SS, hold at FF (sign-off)
     - +83.9 ps, +10.6 ps
     - +99.9 ps, +11.2 ps

The derivative was then built again and signed off at 892506f. The grades'
layouts were built again at 892506f in the second clone and came out
identical to those signed off (eco.def byte for byte, sha256 32583b03b29a19b2 for churn_eac).

Sign-off
--------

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

   * - Figure (release 1.6 -> release 1.7)
     - churn_eac_512
     - churn_eac
     - churn_eac_1ghz
   * - setup at SS (ps)
     - +68.8 -> +99.9
     - +30.7 -> +94.8
     - +28.3 -> +29.4
   * - hold at FF (ps)
     - +9.4 -> +11.2
     - +8.7 -> +10.9
     - +10.5 -> +9.2
   * - placed cells
     - 41,766 -> 42,039
     - 35,941 -> 36,610
     - 36,422 -> 36,789
   * - power at the workload (mW, estimate)
     - 83.5 -> 83.9
     - 55.4 -> 55.5
     - 64.9 -> 64.9
   * - mutants caught (all, control)
     - 26/30, 17/20 -> 28/30, 18/20
     - 29/30, 20/20 -> 27/30, 20/20
     - 29/30, 20/20 -> 27/30, 20/20
   * - read-back at SS: worst port path, minimum period
     - +62.1 ps, 1107.7 ps -> +119.2 ps, 1100.0 ps
     - +61.2 ps, 1151.8 ps -> +135.3 ps, 1098.5 ps
     - +27.6 ps, 968.9 ps -> +24.1 ps, 966.6 ps

The 850 MHz grade's worst path of release 1.6, a counter's carry at +30.7
ps, came out at +94.8 ps in the new layout. The derivative's setup and hold
are those of the new layout with the four SRAM clock buffers.

Not run: the comparisons with release 1.5, which the grades now fail by
design, and a whole-block proof of any mutant. CI (``.ci/run`` with an empty HOME, in a fresh clone at 6232a22, its three
chains side by side) passed in 639 s, beside the derivative's release run
(chains 524, 284 and 638 s).

After the release run a bench case was added for a gap that the
derivative's surviving control mutant 104 showed: a duplicate of a used fill
sent while its entry waits behind another list (used_fill_duplicate,
tb/README.rst). At 88a9547 sign-off's design, bench and gatesim checks
passed in all three products on the release layouts (203, 154 and 137 s),
and CI passed in 438 s. The mutant draws gave the same figures. Mutant 104
touches one entry, which the case's fill does not land on, so it still
survives.
