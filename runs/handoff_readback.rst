Hand-off read-back
==================

Release 1.1
-----------

Run handoff-3: ``make handoff`` of both grades in the fresh clone of run
release-1.1 (commit a3a3550, build/ empty), then ``make
GRADE=GRADE handoff-readback`` and ``handoff-readback-fails`` for each. Both
manifests list 18 views at a3a3550 with no uncommitted change. The read-back
now also fails on a negative port-path slack under the hand-off files or the
models, and on a model's minimum period above the grade's period.

.. code-block:: text

   churn_eac_1ghz
   port_slack SS hand-off files: setup +55.12 ps at miss_data[42], hold +39.26 ps at csr_addr[14] (461 ports, 12 without a path)
   port_slack SS model: setup +54.22 ps at miss_data[42], hold +38.04 ps at csr_addr[14] (461 ports, 12 without a path)
   port_slack TT hand-off files: setup +137.86 ps at miss_ready, hold +20.15 ps at csr_wdata[31] (461 ports, 12 without a path)
   port_slack FF hand-off files: setup +178.73 ps at miss_ready, hold +10.98 ps at csr_wdata[31] (461 ports, 12 without a path)
   port_slack FF model: setup +175.08 ps at miss_ready, hold +10.31 ps at csr_wdata[31] (461 ports, 12 without a path)
   min_period churn_eac_ss core_clk 941.7 ps, period 1000.0 ps, margin +58.3 ps
   min_period churn_eac_tt core_clk 687.5 ps, period 1000.0 ps, margin +312.5 ps
   min_period churn_eac_ff core_clk 581.8 ps, period 1000.0 ps, margin +418.2 ps
   handoff_compare: 461 ports, 0 outside the tolerance, 0 timed in one reading only, verdict pass   (SS, TT and FF)

.. list-table::
   :header-rows: 1

   * - Figure
     - churn_eac
     - churn_eac_1ghz
   * - worst port path at SS, hand-off files and model, setup
     - +71.6 ps and +72.3 ps (send_ready)
     - +55.1 ps and +54.2 ps (miss_data[42])
   * - worst port path at FF, hand-off files and model, hold
     - +8.8 ps and +8.1 ps (csr_wdata[4])
     - +11.0 ps and +10.3 ps (csr_wdata[31])
   * - core_clk minimum period of the SS, TT and FF models
     - 1104.4, 771.4 and 627.3 ps against 1176
     - 941.7, 687.5 and 581.8 ps against 1000
   * - reg_clk minimum period of the SS model
     - 478.0 ps against 5000
     - 510.7 ps against 5000
   * - model less block, every port, SS
     - -9.3 to +0.9 ps
     - -6.9 to +4.2 ps
   * - platform, GDS, LVS netlist
     - pass
     - pass

For both grades ``handoff-readback-fails`` rejected its three bad views:

.. code-block:: text

   FAIL send_valid setup: model +19.4 ps optimistic, over 5
   FAIL core_clk_slow_ss core_clk: minimum period ... ps is above the period of ... ps
   FAIL SS model lookup_ready setup slack -10.00 ps
   handoff-readback-fails: the altered model, the slow model and the late SDC were rejected

The minimum period of a model is the grade's period less the worst setup
slack between registers, uncertainty and derates included: at SS the
1.0 GHz model's 941.7 ps leaves 58.3 ps, the flow's worst core_clk path
between registers. Against 1.000 ns, release 1.0's SS model fails at
1089.3 ps. The check covers the interface ports. The scan ports and the
reset pins, which the functional SDC also constrains, are not among them,
and neither are the shift-mode port paths.


Release 1.0
-----------

Run handoff-2: ``make handoff`` as part of ``make signoff`` in the fresh
clone of run release-1.0 (commit 49c076c, build/ empty), then
``make handoff-readback`` (13 minutes, beside the sign-off command) and
``make handoff-readback-fails`` on that folder. The manifest lists the 18
views at 49c076c with no uncommitted change.

.. code-block:: text

   verdict pass platform
   handoff_gds top_cells churn_eac
   handoff_gds gds_box_um 0.000 0.000 167.238 120.690
   handoff_gds lef_box_um 0.000 0.000 167.238 120.690
   handoff_gds verdict pass
   lvs_netlist ports 487, lef_pins 487, supply_pins_off_rail 0, verdict pass
   handoff_compare: 461 ports, 0 outside the tolerance, 0 timed in one reading only, verdict pass   (SS, TT and FF)
   FAIL send_valid setup: model +19.4 ps optimistic, over 5
   handoff-readback-fails: the altered model was rejected

.. list-table::
   :header-rows: 1

   * - Corner
     - Model less block, over every port (ps)
     - Flat block, worst setup and hold slack (ps)
   * - SS
     - -19.0 to +1.0
     - +82.8, +31.2 (the hold figure is the whole block's, a scan path; the worst port-path hold at SS is +38.5)
   * - TT
     - -13.5 to +1.2
     - +200.3, +19.6
   * - FF
     - -10.4 to +1.1
     - +264.4, +10.2

A positive difference is a model that reads better than the block, which
the tolerance holds to 5 ps. The flat figures are for port paths only,
under the hand-off SDC. The readings below, of run handoff-1 on the layout
of signoff-2, describe the method and the views in detail. Apart from the
figures, the release's views read the same.

Run handoff-1
-------------

Run handoff-1: ``make handoff FLOW_DIR=build/flow_handoff`` with
build/handoff empty, at commit d82bc7b with uncommitted changes in the
checkout, on a copy of build/flow that holds the post-ECO layout of run
signoff-2 (36,297 cells, 6,487 um2 of cells). The ECO database was newer than
final.odb, so no stage and no ECO ran again. The build wrote the 18 views and
the manifest in 42 s, two sessions at a time with two threads each. A second
``make handoff`` only wrote the manifest again, in 2 s.
``make handoff-readback`` read every view back once as the chip would, in
8 minutes, and ``make handoff-readback-fails`` ran the comparison on a model
with one arc altered. Both ran on the build before the last one, whose views
have the same checksums.

.. code-block:: text

   upper_metal    V7_shapes                                 0  <=0      pass
   upper_metal    M8_shapes                                 0  <=0      pass
   upper_metal    V8_shapes                                 0  <=0      pass
   upper_metal    M9_shapes                                 0  <=0      pass
   upper_metal    V9_shapes                                 0  <=0      pass
   upper_metal    verdict pass
   handoff_manifest: 18 files at d82bc7b269b6e832fbbc168a4a3b4a3bafea6679-dirty in build/handoff/manifest.csv
   handoff_compare: 461 ports, 0 outside the tolerance, 0 timed in one reading only, verdict pass
   handoff_gds gds_box_um 0.000 0.000 167.238 120.690
   handoff_gds lef_box_um 0.000 0.000 167.238 120.690

The views are read by tools other than the router that wrote them: the
set-up script by tclsh, the GDS by KLayout, and the LEF, Liberty, netlists,
SPEF and SDC by the sign-off timer (openroad), with the technology LEF that
the hand-off's own set-up script derives.

.. list-table::
   :header-rows: 1

   * - View
     - Read as
     - Result
   * - set-up script and settings
     - run into an empty folder
     - technology LEF, RC and track set-up and layer properties identical to
       those the flow used
   * - GDS
     - opened in KLayout
     - one top cell, churn_eac, over 202 cells. The cells' front-end layers,
       M1 to M7 with V0 to V6, SDT, the SLVT and LVT marks, the boundary and
       the die area (235/0), and nothing on V7 to V9, M8 or M9. Box 0, 0 to
       167.238, 120.690 um, equal to the LEF's SIZE
   * - LEF abstract
     - under a one-instance top
     - 487 pins (485 signal, VDD and VSS), all linked to the model's pins
   * - Liberty models, SS, TT and FF
     - under the same top, with the clocks, drivers, loads, port delays and
       derates of the hand-off's functional SDC
     - 461 interface ports timed at each corner, compared below
   * - simulation netlist, SPEF and functional SDC, each corner
     - flat
     - 36,307 cells linked. Worst setup and hold slack +62.3 and +26.1 ps
       at SS, +210.3 and +14.2 at TT, +280.4 and +6.0 at FF. No SRAM pin
       among the 607 start and end points of the port paths
   * - shift SDC, each corner
     - flat
     - worst setup slack +6,467, +6,627 and +6,712 ps, hold +38.6, +19.6
       and +10.1 ps at SS, TT and FF
   * - LVS netlist
     - linked against the kit's LEFs
     - 93,483 cells, the layout's count (53,909 fill and decap, 3,267 taps,
       10 SRAMs). All 186,966 supply pins on VDD or VSS, and 487 ports, as
       many as the LEF's pins

Model against the flat block
----------------------------

Both sides take the hand-off SDC of their corner. The flat block reads all
of it. The one-instance top reads the lines that name only clocks and ports,
and so gets the same periods, uncertainty, drivers, loads, port delays and
global derates. For each port of the four interfaces the comparison takes
the worst setup and hold slack of the paths that start or end there, and
turns them into setup and hold at inputs and late and early clock-to-output
at outputs, against the clock edge at the clock pin. At SS:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Model (ps)
     - Block (ps)
     - Difference
   * - lookup_valid
     - setup, hold
     - 191.2, 83.2
     - 192.0, 82.0
     - -0.8, +1.2
   * - lookup_data[35]
     - setup, hold
     - -43.7, 130.0
     - -42.9, 128.7
     - -0.8, +1.3
   * - lookup_ready
     - clock-to-output late, early
     - 678.5, 565.6
     - 676.8, 565.1
     - +1.7, +0.5
   * - send_ready
     - setup, hold
     - 245.3, 66.7
     - 246.0, 65.4
     - -0.7, +1.3
   * - send_data[111]
     - clock-to-output late, early
     - 465.8, 393.1
     - 463.9, 392.2
     - +1.8, +0.9
   * - miss_ready
     - setup, hold
     - 87.9, 129.7
     - 78.3, 124.5
     - +9.6, +5.2
   * - miss_valid
     - clock-to-output late, early
     - 444.2, 376.8
     - 442.2, 375.9
     - +2.0, +0.9
   * - fill_data[2]
     - setup, hold
     - -0.2, 120.4
     - -7.1, 101.7
     - +6.9, +18.7
   * - inval_ready
     - clock-to-output late, early
     - 618.8, 512.5
     - 616.9, 511.9
     - +1.9, +0.7
   * - csr_req
     - setup, hold
     - 291.5, -38.1
     - 291.6, -45.0
     - -0.1, +6.9
   * - csr_rdata[31]
     - clock-to-output late, early
     - 254.0, 215.0
     - 253.0, 214.5
     - +1.0, +0.5

A larger setup, hold or late clock-to-output, or a smaller early one, is the
pessimistic side. Over every port the model's slack less the block's, in ps,
spans:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - lookup inputs, outputs
     - -1.5 to +0.9, -1.7 to +0.5
     - -1.4 to +1.1, -1.9 to +1.0
     - -1.4 to +1.1, -1.5 to +0.8
   * - send inputs, outputs
     - -1.3 to +0.7, -2.1 to +1.0
     - -1.4 to +0.9, -2.1 to +1.2
     - -1.3 to +0.9, -1.7 to +1.0
   * - miss, fill and inval inputs, outputs
     - -18.7 to +0.9, -2.1 to +1.0
     - -13.2 to +1.1, -1.9 to +1.0
     - -10.0 to +1.1, -1.6 to +1.0
   * - csr inputs, outputs
     - -6.9 to +0.5, -1.0 to +0.6
     - -4.8 to +0.5, -0.8 to +0.5
     - -3.3 to +0.4, -0.8 to +0.5

inval_data[47:36] drive nothing and have no path on either side, which the
comparison accepts only because both agree.

The tolerance is 5 ps optimistic and 25 ps pessimistic. An optimistic model
can hide a miss at the chip, and 5 ps is the hold margin that the block's
repair leaves (the FF hold slack is +6.0 ps). The two timers alone differ by
about that much: in one path report run by hand in each on this layout, the
clock pin's driver reads 16.0 ps in the router and 20.8 ps in the sign-off
timer at SS. A pessimistic model costs the chip
margin but hides nothing, so that side is bounded only to catch an arc that
is plainly wrong, at about 2% of the core_clk period. No port came closer
than 3.8 ps to either bound. The pessimism at the host and register inputs
was not traced. The worst, fill_data[2], runs through two hold buffers into
u_host.hop_data[2].

The first comparison left the derates off the top, and every output read
10.4 to 30.6 ps optimistic, while the inputs stayed as above (the
model_derates_ss report of the read-back keeps that reading). The models'
clock-to-output arcs carry none of the block's derates, but their setup and
hold arcs do, and cell derates at the top touch only the delay arcs. The top
now applies the constraints' global derates, as the chip will apply its own.

Constraints
-----------

The flat block was also timed at SS with the committed functional
constraints, which source the sign-off helper and count the port budgets
from a register of the tree. Against the hand-off SDC, its slack is 2.0 ps
(setup) and 2.2 ps (hold) higher at every core_clk input and equal at the
reg_clk inputs. At outputs it is 38.6 and 38.4 ps higher on core_clk and
11.8 ps higher on reg_clk. The sign-off timer reads an output delay's
reference register at its late arrival for setup and its early one for
hold, while the hand-off files take the early and the late arrival, as a
register's own checks do, which is the safe side. The 2 ps at inputs is the
two timers' difference in the tree's arrival at the reference register.

Per-corner SDC files are needed because that arrival moves with the corner.
For core_clk the reference register sees 211.6 ps (early) and 252.2 ps
(late) at SS, 154.4 and 184.2 at TT, 125.0 and 145.9 at FF. An SS file used
at FF would give the inputs' hold 86.5 ps of margin they do not have.

Bad input
---------

``make handoff-readback-fails`` copies the SS model with
scripts/handoff_bad_liberty.py, shifting the late rising-edge arc of
send_valid by -20 ps (60 table values), times it under the same top and
compares it with the same flat timing. The comparison must end with exit 1
and name the port, and it did:

.. code-block:: text

   handoff_bad_liberty: send_valid late rising_edge, 60 values shifted by -20 ps
   FAIL send_valid setup: model +19.4 ps optimistic, over 5
   handoff-readback-fails: the altered model was rejected

Not checked
-----------

- The simulation netlist was linked and timed, not simulated. The LVS
  netlist was linked, not compared with the GDS. The GDS was opened and
  measured, and its upper metal checked, but no DRC or LVS ran on it here.
- The SDC files were read only by the sign-off timer. The shift files were
  read for their worst slack, not compared port by port, and the models are
  of the functional mode only.
- The three SPEF files hold the same wires. Only their reading was checked.
- The layout is signoff-2's. The flow at this commit orders the scan chains
  by clock net, which changes the layout (run signoff-3, in a clone), so the
  timing figures here hold for signoff-2's layout only. Pins, outline and
  supply pins do not depend on the chain order.
- ``make signoff`` was not run with the hand-off folder as its views.

Release 1.2 (run handoff-4)
---------------------------

``make handoff-readback`` of both grades on the hand-off folders that run
release-1.2 built in its clone at 5c9f9f6, from the ECO layouts. Both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - churn_eac
     - churn_eac_1ghz
   * - worst port path at SS, hand-off files
     - +47.8 ps at send_ready
     - +26.6 ps at fill_data[60]
   * - worst port path at SS, model
     - +48.5 ps at send_ready
     - +27.0 ps at fill_data[60]
   * - port hold at SS, model
     - +36.1 ps at csr_wdata[31]
     - +37.9 ps at csr_wdata[31]
   * - SS core_clk minimum period of the model
     - 1133.1 ps of 1176.0
     - 960.5 ps of 1000.0

Both are closer to their limits than release 1.1's (+71.6 and +54.2 ps),
since the base with spares has less setup slack.

churn_eac_512 and the grades (run handoff-5)
--------------------------------------------

The third product, churn_eac_512, is the first whose top module is not
churn_eac, and the hand-off had assumed that name throughout. The view
scripts wrote churn_eac.lef and the rest whatever the top, the read-back's
timing and LVS sessions linked churn_eac, and the pin check compared every
product with the first other entry of the product list, which for the
derivative is churn_eac. It also read the layout settings by pattern and took
the first ``set`` of each name, which is the grades' value (398 rows, three
feed rows) even under GRADE=churn_eac_512. We now take the top from the design
description, stop a view session whose layout holds another top, run the
settings in tclsh for the product being checked, and give each product its
pin table and outline partner. Only the grades are partners. The derivative's
outline is held to its settings' rows and sites and to the die area goal of
its sign-off configuration, and so are the grades'.

At 47fca5f the grades' hand-off also stopped in the shift-mode SDC sessions
(``invalid command name "design_prefix"``), since the shared constraints
named the instance prefix without the helper that the shift mode never
sourced. The constraints were mended in 2d96912, which comes before the hand-off's
own changes in the history.

The derivative's views were built by ``make handoff GRADE=churn_eac_512`` at
b4726dc from the ECO layout of run 512-1 (runs/churn_eac_512.rst), copied
into the build folder unchanged. The manifest lists the 18 views at b4726dc
with no uncommitted change. ``make handoff-readback`` took 9.1 minutes and
passed:

.. code-block:: text

   port_slack SS hand-off files: setup +62.16 ps at send_ready, hold +37.95 ps at csr_wdata[30] (461 ports, 12 without a path)
   port_slack SS model: setup +62.11 ps at send_ready, hold +36.39 ps at csr_wdata[30] (461 ports, 12 without a path)
   port_slack FF model: setup +299.56 ps at miss_ready, hold +8.19 ps at csr_wdata[30] (461 ports, 12 without a path)
   min_period churn_eac_512_ss core_clk 1107.7 ps, period 1176.0 ps, margin +68.3 ps
   handoff_compare: 461 ports, 0 outside the tolerance, 0 timed in one reading only, verdict pass   (SS, TT and FF)
   handoff_gds top_cells churn_eac_512
   handoff_gds gds_box_um 0.000 0.000 207.792 153.900
   lvs_netlist ports 487, lef_pins 487, supply_pins_off_rail 0, verdict pass
   signal pins: 66 west, 285 north, 114 east, 20 south, 485 of 485 in the table, centres within 0.000 um of the table's (tolerance 0.024)
   feed rows at y = 10.452, 55.452, 100.452, 145.452 um, 8.292 um above the south and 6.288 um below the north core edge
   VDD: 96 feed pins, 24 straps from x 5.500 to 204.220 um
   outline: SIZE 207.792 BY 153.900, ORIGIN 0.000 0.000, FOREIGN churn_eac_512 0.000 0.000 N, die area 31979.2 um2, 554 rows by 3768 sites in the settings
   verdict pass signal pins / verdict pass feed pins / verdict pass outline

``make handoff-readback-fails GRADE=churn_eac_512`` rejected every bad
input. The swapped clocks now fail on their places and on their positions,
and the LEF one row taller also exceeds the derivative's goal:

.. code-block:: text

   FAIL send_valid setup: model +19.5 ps optimistic, over 5
   FAIL core_clk_slow_ss core_clk: minimum period 2283.7 ps is above the period of 1176.0 ps
   FAIL SS model lookup_ready setup slack -10.00 ps
   FAIL pin core_clk: north edge place 200, table north edge place 199
   FAIL pin core_clk: centre at 102.876 um along the north edge, table 100.860 um, +2.016 um off
   FAIL VSS: no feed pin on the M7 strap at x 99.900 um in the row at y 55.452 um
   FAIL outline: SIZE 207.792 BY 154.170 here, 554 rows by 3768 sites give SIZE 207.792 BY 153.900
   FAIL outline: die area 32035.3 um2, over the goal of 31979.2 um2 in signoff/churn_eac_512.toml
   FAIL outline: die area 31979.2 um2, over the goal of 1000.0 um2 in tests/cases/die_area_goal.toml

The grades were built from the routed and ECO'd layouts of run release-1.5,
copied into the build folder. ``make handoff`` of both at b4726dc (the
documents uncommitted) wrote views identical to release 1.5's, apart from
the time stamps in the GDS header and the settings copy, which now also holds
the derivative's block. Their read-back and bad inputs ran twice, before the
merge with the code of b4726dc and a local stand-in for 2d96912, and at
b4726dc after it. Every report matched the release run's but the pin
check's, which adds the outline lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - churn_eac
     - churn_eac_1ghz
     - churn_eac_512
   * - worst port path at SS, model
     - +61.2 ps (send_ready)
     - +27.6 ps (fill_data[35], hand-off files)
     - +62.1 ps (send_ready)
   * - SS core_clk minimum period of the model
     - 1151.8 ps of 1176.0
     - 968.9 ps of 1000.0
     - 1107.7 ps of 1176.0
   * - signal pins against the table
     - 485 of 485, release 1.4's table
     - 485 of 485, release 1.4's table
     - 485 of 485, own table, centres exact
   * - feed rows, pins per net
     - 3, 54
     - 3, 54
     - 4, 96
   * - outline, die area
     - 162.054 by 111.780 um, 18,114 um2
     - the same as churn_eac
     - 207.792 by 153.900 um, 31,979 um2
   * - outline compared with
     - settings, goal of 18,165 um2, churn_eac_1ghz
     - settings, goal of 18,165 um2, churn_eac
     - settings, goal of 31,979.2 um2

Not checked here: the derivative has no sign-off run, no IR figure and no
DRC or LVS of its GDS, and its simulation netlist was linked and timed, not
simulated. Its layout is the flow's, not one rebuilt from a clean checkout.
The GDS of each grade was merged again from the same DEF, so only its time
stamps differ from the release's.
