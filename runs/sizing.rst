Sizing the pending-fill table
=============================

The hand-off sheet estimates about 50,000 placed standard cells and lets the
pending-fill table take 16 to 48 entries after trial synthesis. We
synthesized the full RTL at each end of that range and at the planned 32
(``make synth-count PENDING_ENTRIES=N``, slow corner, LVT and RVT).

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Cell area (um2)
     - Flops
     - Estimated slack (ps)
   * - 16
     - 18,514
     - 3,098
     - 6,212
     - +4
   * - 32
     - 24,234
     - 4,084
     - 8,172
     - +6
   * - 48
     - 31,252
     - 5,172
     - 10,194
     - +1

No size comes near 50,000 cells. Cells here average about 0.17 um2, not the
0.11 of the first estimate, because a third of the area is scan flops. At 32
entries the first placement (run place-32) was sized by the 431-row minimum,
not by utilization, and the floorplan check failed it:

.. code-block:: text

   utilization_pct 49.83   (floorplan stage, window 54 to 60)
   worst_slack_ns  0.092   (detailed placement)

We set PENDING_ENTRIES to 48, the value nearest the planned size. It also
fills the outline that the plan derived from 56% utilization, since the area
of cells that the sheet expected is about what 48 entries take. At 48 the
block has about 30,000 synthesized standard cells (29,829 at RTL freeze),
and the tree, the port buffers and timing repair bring the placed count to
between 34,000 and 36,500 (36,297 in run signoff-2, 34,226 in run
signoff-3 with fewer hold cells). The specification gives that figure in
place of 50,000. Nothing was padded or cut to reach it.
