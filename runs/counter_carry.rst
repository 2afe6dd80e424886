Counter carry: the 850 MHz grade's worst setup path in release 1.5
==================================================================

Sign-off of run release-1.5 reads the 850 MHz grade's worst setup path at
SS as the carry of event counter 3 in the register block, +30.7 ps, where
run release-1.4 read +55.7 ps at u_host.inval_seen. We traced the path on
the signed-off layouts of both runs and found that the carry lost nothing
to its wires, its place or its clock. It is slower only in its cells: it
has no SLVT cell and the repair at global route moved seven of its OR2
gates from LVT to RVT. The counters' carries are the longest chains in
the block, so they are the paths that end at whatever level the flow's
repair stops, and in release 1.5 it stopped lower.

How it was measured
-------------------

scripts/report_path_detail.tcl times a list of paths on a layout with its
extracted parasitics at SS, reading the repository's constraints. For each
path it prints the full report, then one row a cell with its master,
place, fanout, load, routed net length, cell delay and wire delay, the
clock arrivals at launch and capture, and a summary line. PATH_SWAPS can
change masters in the timer only, to ask what a path would read with
other cells. Nothing is written back. It was run (run counter-carry) on
eco.def and the sign-off SS extraction of run release-1.5 (858d0db) and of
run release-1.4 (cb71826), each with the constraints and design
description of its own commit, from a folder that holds them::

    CHECK_PLATFORM=<build>/platform CHECK_LAYOUT=<build>/churn_eac/flow/eco.def \
    PATH_SPEF=<sign-off folder>/parasitics/SS.spef \
    PATH_SDC=constraints/func.sdc EAC_DESIGN=design.json \
    PATH_FROM='u_csr.g_counter[3].count[0]$_SDFF_PP0_/CLK' \
    PATH_TO='u_csr.g_counter[3].count[31]$_SDFF_PP0_/D' \
    openroad -no_init -exit <repository>/scripts/report_path_detail.tcl

It reproduces sign-off's figures exactly: +30.7 ps for the carry of
counter 3 in release 1.5 and +55.7 ps at u_host.inval_seen in release 1.4.
It stops with an error when the two pin lists differ in length or when no
path joins the pins (count[31] to count[0] of counter 3 was tried).

The path
--------

Bit 0 of counter 3 is launched through the counter's own clock gate and
buffer, and the carry ripples through 26 gates to bit 31 (the release
record counts 21, but the report has 26 after the flop). Some rows of the
cell table, without the column of driver-to-load distances::

    cell                                   master               x_um     y_um  fo load_fF  net_um cell_ps wire_ps
    u_csr.g_counter[3].count[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L  114.993  104.895   4   2.526    2.83    74.7     0.1
    _36668_                                INVx1_ASAP7_75t_R   115.641  105.165   2   1.008    0.65    24.2     0.0
    _36690_                                OR2x2_ASAP7_75t_R   119.880  106.785   4   2.857    2.54    48.9     0.2
    _36741_                                OR2x2_ASAP7_75t_L   135.594  106.785   3   2.061    0.86    33.6     0.1
    _36763_                                AO33x2_ASAP7_75t_R  140.832  105.975   1   0.583    0.36    42.3     0.0

The cells lie in one run of rows 26 um long and 2.2 um high, every gate
drives one to five pins, and no wire adds more than 0.4 ps. Spare group
spare_g03 lies inside that box, beside the last seven gates, but the
chain runs along the rows above it and east of it, and the hops there are
1.4 um or less.
Launch and capture go through the same gate and buffer, so the skew after
pessimism removal is -0.9 ps.

The OR2x2 gates show where the time is. The LVT ones take 32 to 34 ps and
the RVT ones 44 to 49 ps in this chain.

Release 1.4 against release 1.5
-------------------------------

The same path in release 1.4, and release 1.4's own worst counter carry
(counter 4, +58.3 ps, 2.6 ps behind its worst path), from the
same script on the layouts of runs release-1.4 and release-1.5:

.. list-table:: Carry paths at SS (ps unless marked)
   :header-rows: 1

   * - Component
     - 1.4, counter 4
     - 1.4, counter 3
     - 1.5, counter 3
   * - gates after the flop (RVT, LVT, SLVT)
     - 24 (16, 8, 0)
     - 24 (0, 6, 18)
     - 26 (14, 12, 0)
   * - launch clock pin
     - 249.8
     - 250.3
     - 231.8
   * - skew, pessimism removed
     - -1.3
     - -1.8
     - -0.9
   * - flop, clock to output
     - 73.8
     - 102.9
     - 74.7
   * - gates
     - 968.2
     - 709.3
     - 995.4
   * - wires
     - 4.3
     - 5.1
     - 3.7
   * - data path
     - 1046.4
     - 817.3
     - 1073.7
   * - setup time
     - 35.1
     - 33.3
     - 35.6
   * - slack
     - +58.3
     - +288.6
     - +30.7
   * - routed length of the path's nets (um)
     - 44.1
     - 44.8
     - 34.9
   * - extent of the cells, x by y (um)
     - 32.8 by 4.3
     - 34.0 by 5.2
     - 26.2 by 2.2

Against release 1.4's worst carry, release 1.5's is 27.6 ps worse. The
gates account for 27.2 ps of it (two more gates, and more RVT among them),
the flop for 0.9 ps and the setup time for 0.5 ps, while the wires give
back 0.6 ps and the skew 0.4 ps. The same
counter in release 1.4 had 18 SLVT gates and +288.6 ps.

Across all ten counters the spread is the same in both releases. A carry
built mostly or partly of SLVT reads +252 to +345 ps, and one without SLVT reads
+30.7 to +135 ps (release 1.5, counters 0, 1, 3, 5, 7 and 9) or +58.3 to
+100.9 ps (release 1.4, counters 4, 5, 8 and 9). Which counters keep SLVT
is an accident of the flow. Global placement gives about 1,590 cells SLVT
in both releases, and the repair after the clock tree, which bars SLVT,
takes all but about 200 of them away again.

Where the carry lost its LVT
----------------------------

Comparing the masters of counter 3's carry in each stage's DEF, the
cells sit in the same places from global placement on (within 1 um), and
only their masters change. After the clock tree seven OR2x2 gates of the
chain (_36690_, _36706_, _36710_, _36713_, _36716_, _36719_, _36728_) are
LVT, and after global route they are RVT. Between the two stages the
repair at global route changed the threshold alone of 313 cells of release
1.5 that kept the new master to the end (220 LVT to RVT, 59 SLVT to LVT or
RVT, 34 RVT to LVT). In release 1.4 (its
base, which the ECO kept) the same repair was taken back and no cell
changed its threshold. The flow's
own report after global route already has the carry as the worst
endpoint, at the level where the repair left it::

    u_csr.g_counter[3].count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1359.42 1341.28   18.14 (MET)

After the clock tree the flow read +20.3 ps at counter 1's bit 31 in
release 1.5. In release 1.4 it read +45.0 ps after the clock tree and
+47.9 ps at counter 4 after detailed routing, and the block signed off at
+55.7 ps.

The masters were then changed in the timer on release 1.5's layout, with
the wires and their extraction as signed off:

.. list-table:: Counter 3's carry with other masters, release 1.5 layout (ps)
   :header-rows: 1

   * - Masters
     - Counter 3 carry
     - Worst of the block
   * - as signed off
     - +30.7
     - +30.7 (counter 3)
   * - the seven OR2x2 gates back to LVT
     - +118.2
     - +44.5 (counter 7, bit 30)
   * - the ten cells that global route changed, as the clock tree left them
     - +96.7
     - +44.5 (counter 7)
   * - all 313 threshold changes of global route undone
     - +105.5
     - +31.2 (counter 9, bit 30)
   * - every gate of the carry in LVT
     - +171.6
     - +44.5 (counter 7)
   * - every gate of the carry in SLVT
     - +339.4
     - +44.5 (counter 7)

Each OR2x2 moved to RVT cost the carry about 12.5 ps. Undoing every
threshold change of global route does not raise the block, because the
same repair sped up counter 9's carry while it slowed counters 3 and 7.

Cause
-----

Measured: the carry of counter 3 is 26 gates in one compact run of rows,
with 3.7 ps of wire delay and -0.9 ps of skew, and its 27.6 ps against
release 1.4's worst carry is all in its gates. Seven of them were moved
from LVT to RVT by the repair at global route, which cost the carry
87.5 ps in the timer. Neither the spare groups, nor the smaller outline,
nor the clock, nor added load took any of it.

Inferred: the repair sizes every cell for slack and area together. It
brings the long paths down to the worst slack it holds and spends the
rest on slower thresholds, and the flow asks it for no more than 0 ps
(setup_margin in flow/settings.tcl). The counters' carries are the
longest chains in the block, so one of them is left at that level. In
release 1.5 the level was about +18 ps in the flow and +30.7 ps at
sign-off, and in release 1.4 about +45 ps and +58.3 ps. Why the repair
stopped lower in release 1.5 was not traced. Before the repair at global
route the router read +3.8 ps of setup slack in release 1.5 against
+36.0 ps in release 1.4, which may be why that pass was kept here and
taken back there.

Fix and cost
------------

A setup margin on the repair (setup_margin, now 0) would make the flow
hold that much on every path at the clock tree and global route, and the
counters' carries would keep faster cells. The what-if above says the
block has room for it: the carry reaches +96.7 to +171.6 ps with LVT gates
alone, and the next carry then limits the block at +44.5 ps. A margin of
30 ps would cost more LVT cells and leakage (the power figure is an
estimate with 3 mW to its goal) and would apply to both grades, since
they share the settings. The 1.0 GHz grade's worst path is a port path at
+28.3 ps, so it may need a smaller margin of its own. Either way both
grades would be laid out again from the clock tree on, closed, signed off
and handed off again, with a new record. No layout was changed here.

Not checked
-----------

- The what-ifs change masters in the timer only, at SS. Hold at FF, slew,
  leakage and placement legality of the swapped cells were not checked,
  and a repair run with a margin would make its own choices elsewhere.
- Why the repair after the clock tree ended at +20.3 ps in release 1.5
  and at +45.0 ps in release 1.4 was not traced.
- The 1.0 GHz grade was not traced.
