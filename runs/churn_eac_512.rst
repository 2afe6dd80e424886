churn_eac_512: the first layout of the 512-set derivative
=========================================================

churn_eac_512 holds eighteen SRAMs, three high on the south edge in six
columns, under release 1.5's band of 22.19 um. The stack and the aspect of
1.35:1 fix the outline at 554 rows by 3,768 sites, a die of 207.792 by
153.900 um (31,979 um2, flow/README.rst, "The 512-set derivative"). This
record gives the two ways of spending the 16.39 um that the aspect leaves
beyond release 1.5's column widths, judged at placement and global route,
and the run that routed the chosen one through the timing ECO. Every run
used 4 threads. Synthesis gave 33,882 cells (5,628 um2), and with the
SRAMs (9,672 um2) they take 50.3% of the core.

Candidates
----------

In run 512-A the west column took the whole 16.39 um (44.99 um wide, channels
at 20.41 um). In run 512-B the three channels shared it (25.874 um each, west
column at 28.60 um). Both ran through global route from copies of the checkout that differ in
that one setting, and A was run again at e9f0f95 with the same figures. Slack is the flow's at SS (setup) and FF
(hold). Densities and route usage are from scripts/report_regions.tcl, the
usage from a fresh global route of the global-route database (95th
percentile of the router's congestion map).

.. list-table::
   :header-rows: 1

   * - Figure
     - 512-A (west column)
     - 512-B (channels)
   * - utilization, floorplan / global placement / global route (%)
     - 50.3 / 53.7 / 55.7
     - 50.3 / 53.7 / 55.6
   * - setup, detailed placement (ps)
     - +80
     - +65
   * - setup, clock tree (ps)
     - +26
     - +55
   * - setup, global route (ps)
     - +17
     - +39
   * - hold, global route (ps)
     - +7
     - +7
   * - overflow at global route
     - 0
     - 0
   * - densest region, placed / global route
     - 52.5% / 54.3% (channel 1)
     - 55.0% / 57.1% (band)
   * - route usage, 95th percentile, highest channel
     - 77.8% (channels 0 and 1)
     - 64.9% (channel 1)
   * - route usage, 95th percentile, back-to-back gaps
     - 22.9% and 25.0%
     - 85.7% and 86.1%
   * - cells at global route (cell area, um2)
     - 42,108 (7,272)
     - 41,766 (7,245)

The worst setup slack of each class of path (scripts/report_path_classes.tcl),
in ps. At global route the report routes again and reads its own estimate,
so its figures lie a few ps from the stage's:

.. list-table::
   :header-rows: 1

   * - Class of path
     - A, placed
     - A, global route
     - B, placed
     - B, global route
   * - every endpoint
     - +79.8
     - -13.7 (u_pending.gen[19][2])
     - +65.4
     - +31.7 (u_park.tail_count[3])
   * - pending-fill table (S3 search)
     - +95.0
     - -13.7
     - +65.4
     - +36.5
   * - set address broadcast (S1)
     - +213.2
     - +75.9
     - +175.6
     - +170.2
   * - merge (S2)
     - +191.4
     - +107.2
     - +225.6
     - +114.0
   * - S3 fill leg (SRAM ce and we)
     - +194.9
     - +5.0
     - +189.3
     - +112.8
   * - S3 hit leg (egress, park writes)
     - +176.4
     - +67.4
     - +161.2
     - +85.5
   * - register block
     - +162.5
     - +24.1
     - +145.1
     - +67.2
   * - send port
     - +79.8
     - +138.5
     - +114.1
     - +48.1
   * - replay (link SRAM to its address)
     - +459.0
     - +369.0
     - +505.8
     - +405.3

A's west column stayed 30% full and its lower half empty, while its 20.41 um
channels carried 294 read bits each and reached 78% of route usage. At global
route its worst path was the table's search into an entry's generation
register, and the fill leg into the way SRAMs' enables kept only 5 ps. In B
the placer drew the pending-fill table to the middle of the core, 890 um2 of
its registers into the band and 1,064 um2 into channel 1, with the S3 key
register and the resolve logic beside them, and both S3 legs kept more than
85 ps. The wider channels also took the route usage beside the SRAM pins
down to 65%, and the wires that cross between the middle columns moved over
the back-to-back gaps (86%, with no tile over capacity). The west column then
held only the lookup input (4%). B was taken, and since both S3 legs fit
where the placer puts the table, no region was drawn for it.

Routed run
----------

Run 512-1 is B in the checkout at f87a43e's settings, from synthesis through
the timing ECO. The first clock checks of the final layout failed in shift
mode only::

    Error: shift.sdc, 16 invalid command name "design_prefix".

The shared constraints took the instance prefix from a procedure that only
the functional mode had read, so every session that read the shift mode
alone stopped there. They now read it themselves (2d96912), and the run was
made again from synthesis with the same layout. Its figures, in the flow
(slack on extracted wires from detail_route on) and by sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow / router violations
     - Wall (s)
   * - detailed placement
     - 39,944
     - +65
     - n/a
     - 0 congested gcell edges
     - 9.2
   * - clock tree
     - 41,330
     - +55
     - +8
     -
     - 55.4
   * - global route
     - 41,766
     - +39
     - +7
     - 0
     - 24.5
   * - detailed route, final
     - 41,766
     - +64
     - +9
     - 0
     - 29.5, 13.4
   * - timing ECO
     - 41,766
     - +64
     - +9
     - 0
     - 20.1

The ECO found nothing to repair (no cell added, resized or removed).
``signoff run signoff/churn_eac_512.toml --only slack,electrical,clocks
--out build/signoff/flow512`` on the ECO layout::

    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        36 of 36 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 895 s
    figures: period_ns=1.176 setup_slack_ns=0.068773 hold_slack_ns=0.009409

The worst paths, from its timing folder::

    func SS  setup  +68.8 ps  send_ready -> u_eac.u_egress.read_pointer[2]
    func FF  hold    +9.4 ps  csr_wdata[30] -> u_eac.u_csr.write_data_q[30]

Every path at an SRAM pin rests on the SRAMs' typical-only views, so those
figures are estimates.

``make own-checks GRADE=churn_eac_512 CHECK_STAGE=eco`` passed every check,
and ``make own-checks-fail`` rejected all eleven bad inputs:

.. list-table::
   :header-rows: 1

   * - Own check
     - Figure
     - Limit
   * - scan shift
     - nine chains (eight of 1,379 or 1,380 core_clk registers, one of 93 reg_clk registers), no bit lost
     - every chain
   * - four-state reset
     - no control output unknown, lookup_ready up at cycle 261
     - none unknown
   * - core_clk skew at SS / FF
     - 40.8 / 22.5 ps
     - 58.8 ps
   * - SLVT share
     - 0.59%
     - 25%
   * - strap share of M6 / M7 tracks
     - 15.74% / 15.49%
     - 20%
   * - shapes on V7, M8, V8, M9, V9
     - none
     - none
   * - clock-path slew limits in the constraints
     - none
     - none
   * - spare groups, farthest cell, spare pins under tie wiring
     - 74 groups (2,960 cells with their ties, 7.1%), 18.66 um, none
     - 20 um, none
   * - densest region, routed (band)
     - 57.1%
     - 70%

``make check-regions`` read 55.0% placed and 57.1% routed at most, both in
the band. ``make check-floorplan`` passed with the pin table written again,
and ``make check-floorplan-fails`` rejected its seven bad inputs, the core one
row short and the die at 1.30:1 among them.

.. image:: churn_eac_512_route.png
   :width: 600
   :alt: Routed layout of churn_eac_512: eighteen SRAMs three high in six columns, the band above them

The grades
----------

Both grades were built again from synthesis through the timing ECO with
this flow, each in its own build folder. Their netlists are byte for byte
release 1.5's, and their eco.def files are identical to those of run
release-1.5 (``cmp``), at +24 and +31 ps of setup and +9 and +10 ps of hold
in the flow. This was last done at e9f0f95, where a changed comment in the
settings made every stage run again. On the 850 MHz grade's ECO layout the
scan shift and the four-state reset passed with the testbenches that now
take the top module by macro, and ``make check-floorplan``,
``check-floorplan-fails`` (with the 1.30:1 die) and ``check-regions`` passed
(65.9% routed at most, as released).

Not checked
-----------

- Only slack, electrical and clocks of sign-off ran. Power, IR drop, DRC,
  LVS, the bench, equivalence and the hand-off views of the derivative were
  not run, and neither was the hand-off read-back of its LEF against the pin
  table.
- Candidate A was not routed, and no region was tried for the table.
- Hold at FF keeps 9.4 ps, on the register port's held write data, as in the
  grades.
