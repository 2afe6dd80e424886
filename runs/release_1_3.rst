Release 1.3: power recovery
===========================

Release 1.3 stops each SRAM's clock in the cycles in which it cannot be
accessed, and lays both grades out again with a revised spare rule. Each
grade was built from a fresh clone at e741525 with an empty build folder by
``make signoff GRADE=... SIGNOFF_FLAGS=--record``, which builds the layout
to its timing ECO, the hand-off folder, runs the own checks with their bad
inputs and the lockstep against release 1.2, and signs off (run
release-1.3). Both grades ended in SIGNOFF PASS with power_mw under the
target, and every own check passed and rejected its bad inputs.

Where the power went
--------------------

Sign-off's instance table of release 1.2 (run release-1.2), summed by
scripts/power_split.py, showed 22.9 mW of the 850 MHz grade's 32.4 mW
(before the SRAM additions of the limits) as internal power of the ten SRAM
clock pins, which ran in every cycle. The workload kept ce high in 66% of
cycles at each tag array, 57% at each data array, 19% at the park buffer
and 33% at the link SRAM. The split by kind is in the design specification
(section "Power recovery").

Runs
----

power-1 (035a3a7, the unchanged flow on the first gated RTL, d57f308).
Each SRAM wrapper clocked its macro through an ICGx4, enabled from the S1
read requests and the S3 op kind. Partial sign-off (power, slack, clocks,
electrical) passed in both grades, and a whole sign-off of the 850 MHz
layout failed only record, because its figures had moved.

.. code-block:: text

   churn_eac       power_mw=55.212 setup_slack_ns=0.092652 hold_slack_ns=0.008645
   churn_eac_1ghz  power_mw=64.987 setup_slack_ns=0.033944 hold_slack_ns=0.008817

Lockstep of power-1's RTL. The new lockstep check (checks/README.rst) found
no port difference from release 1.2 in 4 x 300,000 cycles per grade, but
failed every seed on the enable rule: in a way out of service ce still
followed the read requests while the clock was stopped (208,784 misses in
seed 1 at 850 MHz). Compare ignores such a way, so no port showed it. The
fix (3ba4f8f) holds ce of a way out of service low and adds an assertion
of the rule to each wrapper. The same commit takes the x5 gate, because the
x4's slew into 25 fF is about 59 ps at TT in the kit's Liberty against the
60 ps that sign-off allows a clock pin (review finding 32).

clock-gates (035a3a7 with the gate placement, both grades). Global
placement had left the gates 2 to 28 um from their pins. Detailed placement
now puts each on the nearest row site, 1.7 to 3.1 um away. The tree builder
already balanced through the gate, with a BUFx16f behind it, so the tree is
unchanged. Flow figures before and after, SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz before
     - 850 MHz after
     - 1.0 GHz before
     - 1.0 GHz after
   * - Worst setup, SS
     - +77.0 ps
     - +68.5 ps
     - +22.5 ps
     - +25.6 ps
   * - S2 read bus from a way SRAM, SS
     - +175.9 ps
     - +118.1 ps
     - +113.6 ps
     - +119.6 ps
   * - Hold at SRAM inputs, FF
     - +15.4 ps
     - +20.1 ps
     - +24.0 ps
     - +20.6 ps
   * - SRAM pin offset from the flop mean, SS
     - -15.5 to +3.5 ps
     - -11.4 to -6.6 ps
     - -17.2 to -7.5 ps
     - -7.1 to +5.1 ps
   * - SRAM clock-pin slew, TT
     - 15.6 to 21.6 ps
     - 15.7 to 17.1 ps
     - 15.9 to 20.5 ps
     - 15.5 to 18.1 ps

The 850 MHz S2 path lost slack with a changed placement, but it is not the
grade's worst path.

power-recovery (035a3a7 with a first spare rule of 6, 4 and 4 anchored
groups, and the router's power recovery in the timing ECO stage, stopping
10 ps above the setup margin, SLVT barred, hold repaired after it). Flow
figures at TT with the flow's default activity, which are not sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz before ECO
     - 850 MHz after
     - 1.0 GHz before ECO
     - 1.0 GHz after
   * - Power, TT (flow estimate)
     - 39.821 mW
     - 39.540 mW
     - 46.256 mW
     - 45.771 mW
   * - Cells resized
     - -
     - 2,048
     - -
     - 2,589
   * - Setup at SS, flow
     - +22 ps
     - +11 ps
     - +27 ps
     - +11 ps
   * - Setup at SS, sign-off
     - -
     - +29.4 ps
     - -
     - +11.4 ps

Recovery took 0.28 and 0.49 mW, under 1.1%, and left sign-off's setup at
1.0 GHz at +11.4 ps, where the hand-off files and models read port paths
up to 39 and 19 ps worse than sign-off (review finding 33). It is left out,
and the ECO stage repairs only what is left. The same run's anchors left
only nine density groups and none in the east column, so the release takes
five groups at the register block and four at each channel, which still
keeps every anchor cell within 20 um of a group.

release-1.3 (e741525, both grades, fresh clone).

.. code-block:: text

   churn_eac       SIGNOFF PASS churn_eac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   power_mw=55.273 setup_slack_ns=0.058996 hold_slack_ns=0.007736
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   power_mw=65.16 setup_slack_ns=0.040444 hold_slack_ns=0.009576

Setup at SS of each SRAM gate's enable, from sign-off's timing of run
release-1.3 (timing/func/SS, in ps). The park and link enables are their
ce, the longest cones, and the way enables come two or three gates from
flops:

.. list-table::
   :header-rows: 1

   * - Gate enable
     - churn_eac
     - churn_eac_1ghz
   * - u_park.u_park_ram
     - +161.9
     - +105.5
   * - u_park.u_link_ram
     - +264.0
     - +156.6
   * - tag arrays, ways 0 to 3 (worst)
     - +405.0
     - +215.6
   * - data arrays, ways 0 to 3 (worst)
     - +489.6
     - +363.1

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz: 1.2
     - 850 MHz: 1.3
     - 1.0 GHz: 1.2
     - 1.0 GHz: 1.3
   * - power_mw at the workload (estimate)
     - 64.9
     - 55.3
     - 76.6
     - 65.2
   * - SRAMs' own power (estimate)
     - 24.34 mW
     - 14.64 mW
     - 28.42 mW
     - 17.04 mW
   * - Clock tree buffers (sign-off's instance table)
     - 1.87 mW
     - 1.86 mW
     - 2.41 mW
     - 2.27 mW
   * - Flip-flops
     - 3.88 mW
     - 3.88 mW
     - 4.58 mW
     - 4.58 mW
   * - Setup at SS
     - +63.7 ps
     - +59.0 ps
     - +24.9 ps
     - +40.4 ps
   * - Hold at FF
     - +8.6 ps
     - +7.7 ps
     - +9.6 ps
     - +9.6 ps
   * - Cells placed
     - 34,784
     - 35,268
     - 35,127
     - 35,316
   * - Delay cells (HB masters, the spares' 46 included)
     - 1,035
     - 1,178
     - 1,040
     - 1,078
   * - IR drop (estimate)
     - 1.63%
     - 1.40%
     - 1.91%
     - 1.65%
   * - core_clk skew at SS (own check)
     - 39.3 of 58.8 ps
     - 37.9 of 58.8 ps
     - 39.8 of 50.0 ps
     - 40.1 of 50.0 ps
   * - SLVT share (own check)
     - 0.64%
     - 0.51%
     - 0.64%
     - 0.28%

The share of flops behind a clock gate stays at 74%, since no register
gating was added. Hold is a little thinner at 850 MHz, where hold repair
placed 143 more delay cells than in release 1.2. Their endpoint classes
were not counted for this run.

Not run or not checked
----------------------

- The power figures are estimates: typical-only SRAM Liberty, activity
  without cell delays, and the limits' SRAM additions, unchanged.
- The lockstep runs the RTL only, with scan_en and scan_mode low. The
  netlists run the locked bench in sign-off's gate-level runs.
- The ECO stage repaired 1 cell at 850 MHz and none at 1.0 GHz. No
  functional ECO was run on the new spares.

Spare cells
-----------

Both grades carry 23 groups (1.48% of the placed cells): five at the
register block, four at each compare channel and ten by density. Distance
from each anchor's cells to the nearest group centre (Manhattan, um, mean /
90th percentile / largest), from the spares stage of run release-1.3:

.. list-table::
   :header-rows: 1

   * - Anchor
     - churn_eac
     - churn_eac_1ghz
   * - register block (509 cells)
     - 6.2 / 9.5 / 15.9
     - 7.5 / 11.6 / 17.4
   * - compare channel, ways 0 and 1
     - 5.0 / 10.2 / 15.5
     - 3.3 / 5.6 / 7.8
   * - compare channel, ways 2 and 3
     - 5.1 / 9.6 / 16.1
     - 10.1 / 15.6 / 20.0

The largest distance of the 1.0 GHz grade's second channel lies at the
stage's 20 um limit. Where the density groups fell on the core was not
checked for this run.

Hand-off read-back
------------------

``make handoff-readback`` on the release-1.3 build of each grade passed:
no negative port path at SS, TT or FF under the hand-off files or the
models, and no model's core_clk minimum period above the grade's period.

.. code-block:: text

   churn_eac       port_slack SS model: setup +79.70 ps at miss_ready, hold +34.56 ps at csr_wdata[8]
                   min_period churn_eac_ss core_clk 1128.1 ps, period 1176.0 ps, margin +47.9 ps
   churn_eac_1ghz  port_slack SS hand-off files: setup +49.16 ps at inval_data[12], hold +37.66 ps at csr_wdata[26]
                   min_period churn_eac_ss core_clk 970.1 ps, period 1000.0 ps, margin +29.9 ps

After runs/signoff.csv took the recorded figures (89a7f75), ``signoff run
--release`` of each grade on the same build, in a clone beside the locked
files, gave SIGNOFF PASS with 29 checks, lock and record among them. CI
(``.ci/run`` with an empty HOME, in a fresh clone at f7deee2) passed in
19.4 minutes, on a machine busy with the release runs.
