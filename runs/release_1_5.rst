Release 1.5: both grades in a smaller outline
=============================================

Release 1.5 takes both grades from release 1.4's die of 20,184 um2 to one of
18,114 um2 (10.3% less), with the parity way log folded into the RTL. This
record gives the measurements that sized the outline, the two candidates
judged at placement and global route, the runs that routed the chosen one,
and the release run.

Fold
----

rtl/ took release 1.4's patch (the log keeps its core_up clear) and tb/ is
release 1.4's bench. ``make lockstep`` compared each grade's RTL with release
1.4's patched RTL from commit 548733d, four seeds of 300,000 core cycles,
every register read compared, ID and PARITY_WAYS included: every seed
passed in both grades, with 201 to 294 ID reads and 304 to 424 PARITY_WAYS
reads a seed. ``make lockstep-fails`` rejected a fold with ID 0x0EAC0001, one
whose log clears on a flush, and the earlier late-enable and alias cases.
``make eq-release`` proved the folded RTL's netlist equal to release 1.4's
RTL in both grades, with scan_en held low and the registers matched by
function rather than paired one to one (tools/README.rst, "Proof against
release 1.4", has the checker's lines).

Measuring release 1.4
---------------------

scripts/report_regions.tcl read release 1.4's routed layouts (run
release-1.4) region by region, and a fresh global route of each base's
global-route database for the usage. The table is in the specification
("Area recovery"). Every region was 48 to 55% full, the 95th percentile of
route usage was 54 to 73% with no tile over capacity, and only 419 of the
table's 2,181 um2 of registers lay in the west column at 850 MHz. So the outline could
shrink in every region, and the table needed no region of its own.

Candidates
----------

Two outlines of at most 18,165 um2 were laid out through global route in
both grades, each with the release 1.3 spare rule that the flow had then
(23 groups). A is height first at 1.45:1 (a7b8e24); B is the same rule at
1.40:1, 406 rows by 2,872 sites, a die of 159.408 by 113.940 um (18,163 um2),
run from a copy of the settings with those two values. Slack is the flow's
at SS (setup) and FF (hold). Densities and usage are from the region report
at global route.

.. list-table::
   :header-rows: 1

   * - Figure (850 MHz / 1.0 GHz)
     - A, 1.45:1
     - B, 1.40:1
     - release 1.4
   * - die (um2)
     - 18,114
     - 18,163
     - 20,184
   * - rows above the SRAMs (um)
     - 22.19
     - 24.35
     - 31.10
   * - west column (um)
     - 28.59
     - 25.99
     - 33.39
   * - utilization, floorplan / global placement (%)
     - 61.9 / 67.4 and 67.5
     - 61.7 / 67.3 and 67.2
     - 55.4 / 60.3 and 60.4
   * - setup, detailed placement (ps)
     - +80 / -4
     - +126 / +18
     - +18 / +9
   * - setup, global route (ps)
     - +52 / +23
     - +67 / +32
     - +37 / +13
   * - hold, global route (ps)
     - +7 / +6
     - +8 / +7
     - +6 / +8
   * - overflow at global route
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - densest region at global route
     - 64.9% / 64.9% (channel of ways 2 and 3)
     - 64.8% / 64.4% (the same)
     - 54.5% / 54.7% (routed)
   * - highest 95th percentile of route usage
     - 72% / 70%
     - 70% / 69%
     - 73% / 70%

The 1.0 GHz grade was judged by the worst setup slack of each class of path
at global route (scripts/report_path_classes.tcl), against release 1.4's
own reading of +19 ps in the flow:

.. list-table::
   :header-rows: 1

   * - Class of path, 1.0 GHz (ps)
     - A
     - B
     - release 1.4
   * - every endpoint
     - +23.1 (a counter's carry)
     - +31.9 (u_egress.count[3])
     - +19.1 (u_host.hop_data[16])
   * - pending-fill table (S3 search)
     - +27.2
     - +46.5
     - +35.1
   * - host operation register
     - +35.8 (u_host.fill_seen)
     - +33.6 (u_host.inval_seen)
     - +19.1
   * - host inputs
     - +44.2
     - +34.1
     - +19.1
   * - host outputs
     - +83.8
     - +60.7
     - +69.7
   * - send port
     - +31.9
     - +31.9
     - +36.8

Both candidates met the area target, routed globally without overflow and
read better than release 1.4 in the flow at global route. A was taken: it
leaves 51 um2 under the target where B leaves 2, its squeezed band still
read +35.8 ps at the host operation register, and B's better slack at
placement did not last to global route. Only A was routed.

Attempts
--------

Attempt 1 (A at a7b8e24, release 1.3's spares). The detailed route of both
grades ended with 18 router violations, all ``Port Not Drawn`` on VDD feed
pins of the south row::

    violation type: Port Not Drawn
        srcs: net:VDD
        bbox = (5.2280, 4.8900) - (5.7720, 6.8900) on Layer M7

The rows were centred on the core, which put the south row at y = 5.89 um,
and the VDD straps on M7 start at 5.10 um, where the outermost VDD strap on
M6 lies, so each VDD pin hung 0.21 um off its strap. The rows are now
centred on the span that both nets' M7 straps cover (4.19 um and 3.27 um
inside the core edges), and the grid stage fails unless every row has a
whole pin on every strap of both nets (c469494). Routed again, both grades
had 0 router violations, +78 and +27 ps of setup and +6 and +8 ps of hold
in the flow, and sign-off's slack, electrical and IR checks passed on the
1.0 GHz layout (+37.3 ps setup, +7.7 ps hold, 1.62% IR).

Attempt 2 (A with the covering spares, 36b0d3a). Every spare has its own
tie, and groups are added until every cell lies within 18 um of one: 45
groups at 850 MHz and 47 at 1.0 GHz. Both routed with 0 violations, at +24
and +31 ps of setup in the flow and +9 and +10 ps of hold. The 850 MHz
grade's worst path moved to a counter's carry in the register block
(u_csr.g_counter[3].count[31], +78 ps before), next to the five anchored
groups, which now take 40 cells each. It was not traced then, since it
had slack. The later trace (runs/counter_carry.rst) found the spares beside
it harmless and the loss in the carry's cells. Sign-off on the 850 MHz layout (every check but the bench's)
failed only electrical::

    fail slew/func/SS: 4 pins over; worst u_pending.g_entry[18].u_alloc_gate.g_x1.u_icg/SE 0.3208 ns (at most 0.32)

scan_en is a constant under case analysis in both modes, so the flow's
timer gave the nets of its tree no slew (51 ps at that pin) and no stage
repaired them, while sign-off reads their slew. The timing ECO now lifts
the case on the scan ports, repairs to 3% under the limits and sets the
case again (f194d8b). It resized one inverter of the scan enable tree at
850 MHz and changed nothing at 1.0 GHz, and electrical then passed.

.. list-table:: Attempt 2 after the ECO fix, sign-off without the bench
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1.0 GHz
   * - setup at SS (ps)
     - +30.7
     - +28.3
   * - hold at FF (ps)
     - +8.7
     - +10.5
   * - power (mW, estimate)
     - 55.4
     - 64.9
   * - IR drop (estimate)
     - 1.36%
     - 1.58%

Spares
------

The own check (scripts/check_spares.tcl) on release 1.4's routed layouts
and on release 1.5's:

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups
     - Spares and ties, share
     - Farthest cell
     - Spare pins under tie wiring
   * - release 1.4, 850 MHz
     - 23
     - 483 (23 ties), 1.37%
     - 67.74 um, 8,398 cells over 20 um
     - 637 on 237 spares
   * - release 1.4, 1.0 GHz
     - 23
     - 483 (23 ties), 1.37%
     - 84.40 um, 8,368 cells over 20 um
     - 642 on 247 spares
   * - release 1.5, 850 MHz
     - 45
     - 1,800 (900 ties), 5.01%
     - 17.82 um
     - 0
   * - release 1.5, 1.0 GHz
     - 47
     - 1,880 (940 ties), 5.16%
     - 18.04 um
     - 0

Both spares that release 1.4's 850 MHz ECO had to leave alone
(spare_g04_nand2_1 and spare_g22_oai21_1) are among the pins that the check
finds under tie wiring there. A tie shared by two neighbouring spares still
left 236 pins under such wiring in a trial, so each spare has its own. The
check rejects a layout with one group removed and one with a wire laid on a
tie net over a spare pin.

Release run
-----------

Run release-1.5 cloned 858d0db into a new folder, with an empty build
folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` for
churn_eac and then churn_eac_1ghz. Each built synthesis, the layout to the
timing ECO and the hand-off folder, ran the own checks and their bad
inputs, the lockstep and its bad inputs, the register checks and theirs,
and the sign-off command. Both ended in ``SIGNOFF PASS`` (28 checks passed,
6 not applicable). The layouts came out the same as the working build's, as
their figures show. ``make handoff-readback``, ``make
handoff-readback-fails``, ``make check-backend-fails``, ``make
check-floorplan-fails`` and ``make check-regions`` then ran in the same
clone for both grades. The record was committed as d6cf077, and ``signoff
run --release`` of both grades passed on the same build (README).

The worst paths at SS (sign-off's timing, functional mode)::

    churn_eac       u_csr.g_counter[3].count[0] -> u_csr.g_counter[3].count[31]    0.0307 slack (MET)
                    a 32-bit counter's carry, 26 gates (runs/counter_carry.rst)
    churn_eac_1ghz  fill_data[35] (input, 650 ps outside) -> u_host.hop_data[35]   0.0283 slack (MET)
                    input buffer, AO32, three hold delay cells

and at FF, both from csr_wdata into the register port's held write data::

    churn_eac       csr_wdata[3]  -> u_csr.write_data_q[3]     0.0087 slack (MET)
    churn_eac_1ghz  csr_wdata[20] -> u_csr.write_data_q[20]    0.0105 slack (MET)

The hand-off read-back passed in both grades, each with its bad inputs
(an altered model, a slow model, a late SDC, a LEF with two pins swapped,
one without a feed pin, and the other grade's LEF one row taller)::

    port_slack SS model: setup +61.24 ps at send_ready, hold +35.52 ps at csr_wdata[4]              (850 MHz)
    port_slack SS hand-off files: setup +27.56 ps at fill_data[35], hold +38.78 ps at csr_wdata[15]   (1.0 GHz)
    min_period churn_eac_ss core_clk 1151.8 ps, period 1176.0 ps, margin +24.2 ps                    (850 MHz)
    min_period churn_eac_ss core_clk 968.9 ps, period 1000.0 ps, margin +31.1 ps                     (1.0 GHz)
    verdict pass signal pins / verdict pass feed pins / verdict pass outline                         (both)

.. list-table:: Release 1.5 against release 1.4 (850 MHz / 1.0 GHz)
   :header-rows: 1

   * - Figure
     - release 1.5
     - release 1.4
   * - die (um2)
     - 18,114 / 18,114
     - 20,184 / 20,184
   * - core utilization, synthesized and routed (cells and SRAMs)
     - 61.9% and 70.1% / 62.0% and 70.4%
     - 55.4% and 62.2% / 55.4% and 62.6%
   * - densest region, routed
     - 65.9% / 65.5%
     - 54.5% / 54.7%
   * - placed cells, cell area (um2)
     - 35,941, 6,522 / 36,422, 6,572
     - 35,268, 6,436 / 35,316, 6,507
   * - setup at SS (ps)
     - +30.7 / +28.3
     - +55.7 / +29.9
   * - hold at FF (ps)
     - +8.7 / +10.5
     - +7.7 / +9.6
   * - power (mW, estimate)
     - 55.4 / 64.9
     - 55.3 / 65.2
   * - IR drop (estimate)
     - 1.36% / 1.58%
     - 1.40% / 1.65%
   * - wire length (um)
     - 309,053 / 305,830
     - 319,313 / 359,041
   * - spare groups, farthest cell
     - 45, 17.8 um / 47, 18.0 um
     - 23, 67.7 um / 23, 84.4 um
   * - feed pins per net
     - 54 / 54
     - 57 / 57
   * - read-back at SS: worst port path, model's minimum period
     - +61.2 ps, 1151.8 ps / +27.6 ps, 968.9 ps
     - +80.4 ps, 1136.3 ps / +49.6 ps, 981.0 ps

CI at the release commit
------------------------

CI (``.ci/run`` with an empty HOME, in a fresh clone at 90b0f8f) failed
after 884 s in the 1.0 GHz grade's region check on its placed design::

    other         2.2     2.2   159.9   109.6     308.0     209.7    68.1%
    regions density_max_pct 68.1 <=65 FAIL

The report then counted the 308 um2 of rows beside the link SRAM, which is
narrower than the park buffer under it, as a region of their own, and that
pocket is small enough for a few dozen cells to swing its density. Those rows adjoin the east column, so the report now counts them
with it, and it fails if any row lies in no region. On the same placed
design the east column then reads 62.1% (61.7% at 850 MHz), and on the
routed layouts of run release-1.5 the densest regions read 65.9% and 65.5%,
with no row left out. The release run's own region check at 70% had passed
with the old count (the pocket at 63.0% and 64.1%). The region checks ran
again on the release layouts at cd86498 and passed, ``signoff run
--release`` of both grades passed again on the same build at that commit,
and CI there (fresh clone, empty HOME) passed in 1,091 s.

Not checked
-----------

- No ECO was run on the new spares, so an idle spare tie in the hand-off
  netlist, and the metal-only chain with one tie per spare, were not seen.
- Candidate B was not routed.
- The 850 MHz grade's drop in flow slack to the counter's carry was not
  traced to a cell.
- The power and IR figures rest on the SRAMs' typical-only Liberty and the
  limits' SRAM additions, so they are estimates.
