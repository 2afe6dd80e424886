Integration notes
=================

churn_eac is one flat hard block, placed twice on the NIC, once per 400G
port. It is built on ASAP7 with M8 and M9 removed, so the chip must not route
over it on those layers either, and every connection to it lands on M7 or
below. Ports, handshakes and registers are in the interface specification.
The two instances are identical and use the same views. Each needs its own
clocks, resets, supply connections and neighbours as described below.

The block comes in two speed grades of the same RTL: churn_eac with core_clk
at 850 MHz and churn_eac_1ghz at 1.0 GHz. Both have the same outline, pins,
supply pins and obstructions, so either drops into the same place. Their
layouts, netlists, models, SPEF and SDC differ, and each grade has its own
hand-off folder. Figures below are those of the 850 MHz grade unless they
name the other one.

A third product, churn_eac_512, holds twice the sets in eighteen SRAMs at
850 MHz. It keeps churn_eac's ports, pin order, clocks and budgets, but it is
a larger block with an outline, pin positions and feed rows of its own, so it
takes a place of its own in the chip floorplan. Everything below holds for it
too, except where section "The 512-set derivative" says otherwise.

Figures marked handoff-2 were read from the views of release 1.0 (run
handoff-2) and from their read-back. Figures marked handoff-1 were read from
the views of run handoff-1, the hand-off of the earlier layout of run
signoff-2. Release 1.5 has a smaller outline, and its outline, pin positions
and supply pins below were read from the LEF of run release-1.5, which is the
same in both grades apart from the obstructions. Each pin keeps the edge,
the place along the edge, the layer and the shape that it had in release
1.4, so only the positions moved.

Outline and pins
----------------

The outline is a rectangle of 162.054 by 111.780 um (18,114 um2, the LEF's
SIZE, with its origin at the lower left corner), from release 1.5 on. The
core sits 2.16 um inside it on every side, 157.734 by 107.460 um. The wide
edges face north and south. Releases 1.0 to 1.4 had an outline of 167.238
by 120.690 um, so a chip floorplan made for them must move the pins and the
feed points of both instances.

Every signal pin is 0.024 um wide and reaches 0.4 um into the block from its
edge. Pins on the west and east edges are on M4, those on the north and south
edges on M5. Within each interface the pins run from the first pin in the
table to the last, each bus in bit order, from south to north on the west
and east edges and from west to east on the north and south edges. The
positions below are pin centres, in um along the edge from the lower left
corner (release-1.5).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Interface (neighbour)
     - Pins
     - First pin
     - Last pin
     - Span (um)
   * - west
     - M4
     - lookup (transmit engine)
     - 66
     - lookup_valid
     - lookup_data[63]
     - 8.268 to 103.500
   * - east
     - M4
     - send (packet builder)
     - 114
     - send_valid
     - send_data[111]
     - 7.980 to 103.836
   * - north
     - M5
     - miss (host interface)
     - 50
     - miss_valid
     - miss_data[47]
     - 7.068 to 23.868
   * - north
     - M5
     - fill (host interface)
     - 98
     - fill_valid
     - fill_data[95]
     - 24.204 to 57.420
   * - north
     - M5
     - inval (host interface)
     - 50
     - inval_valid
     - inval_data[47]
     - 57.756 to 74.556
   * - north
     - M5
     - clocks and resets
     - 4
     - core_clk
     - reg_rst_n
     - 78.684 to 83.388
   * - north
     - M5
     - csr (register master)
     - 83
     - csr_req
     - csr_ack
     - 89.292 to 154.764
   * - south
     - M5
     - scan (tester)
     - 20
     - scan_en
     - scan_out[8]
     - 51.036 to 110.988

The clock and reset pins stand at 78.684 (core_clk), 80.220 (reg_clk),
81.804 (core_rst_n) and 83.388 um (reg_rst_n). inval_data[47:36] are
reserved and drive nothing inside the block.

The LEF abstract obstructs M1 to M7 over most of the block (from 49.7% of
the die on M7 to 90.0% on M2 in handoff-1), and carries nothing above M7. The
chip should treat the whole outline as blocked on M1 to M7, apart from the
pins.

Supply
------

The block's only supply pins are short VDD and VSS pins on its M7 straps.
The straps run north to south at a pitch of 8.64 um, 18 for each net, and
each strap carries a pin in each of three rows 50 um apart. Every pin is
0.544 um wide and 2.0 um long (release-1.5).

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Pin centres in x (um)
     - Pin centres in y (um)
   * - VDD
     - 54
     - 5.500 + 8.64 k, k = 0 to 17 (5.500 to 152.380)
     - 6.352, 56.352, 106.352
   * - VSS
     - 54
     - 4.860 + 8.64 k, k = 0 to 17 (4.860 to 151.740)
     - 6.352, 56.352, 106.352

The outer rows lie 4.19 um inside the south and 3.27 um inside the north
core edge. They are centred on the span that the M7 straps of both nets
cover, so every pin lies whole on its strap. Release 1.4's rows were at
10.345, 60.345 and 110.345 um, with 57 pins for each net. The chip's
grid must connect at each of those pins. Feeding the block over the whole
length of its straps instead is allowed, but the block's IR figures assume
the feed rows. Fed there, sign-off read 1.36% of drop per rail at 850 MHz
and 1.58% at 1.0 GHz (run release-1.5), against the block's own share of
3%. The chip's drop down to the feed points adds to it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - core_clk
     - 1.176 ns (850 MHz) in churn_eac, 1.000 ns (1.0 GHz) in churn_eac_1ghz
     - 10 ns
   * - reg_clk
     - 5.0 ns (200 MHz), asynchronous to core_clk
     - 10 ns

In the functional mode scan_en and scan_mode are held low. In the shift
mode both are high. The chip's clock tree feeds the block's clock pins and
the block's own trees take it from there, so the chip must account for the
block's insertion delay when it balances the neighbours. The Liberty models
give it as their clock tree paths. At the lowest clock slew they read:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk, earliest to latest register
     - 183.7 to 226.9
     - 137.0 to 168.9
     - 110.9 to 138.2
   * - reg_clk, earliest to latest register
     - 46.9 to 52.4
     - 36.1 to 40.6
     - 30.2 to 34.0

Resets
------

core_rst_n and reg_rst_n are active low and may be asserted at any time.
Each is synchronized inside the block on assertion and on release, so it
needs no timing of its own. Every ready, valid and acknowledge output
changes only on its own clock's edge, also when a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it drops
   * - core_rst_n
     - 8 core_clk cycles, with core_clk running
     - Every lookup accepted and not yet sent, every pending fill, parked
       send and queued miss request. The registers return to their reset
       values, and the cache is cleared after release.
   * - reg_rst_n
     - 4 reg_clk cycles, with reg_clk running
     - The register access in progress, whose write may or may not take
       effect and which gets no csr_ack. The core side goes on.

After core_rst_n falls, lookup_ready, fill_ready, inval_ready, send_valid and
miss_valid fall at the third or fourth core_clk edge, and transfers up to
that edge happen as usual. After it rises, lookup_ready rises within 300
core_clk cycles. A register write acknowledged in the few reg_clk cycles
after core_rst_n falls may be lost, and an access in progress is served again
once the core is up. After reg_rst_n falls, csr_ack is low from the third or
fourth reg_clk edge, and an access that starts at the first reg_clk edge
after release is served as usual.

The host must not return, after a core reset, a fill for a request made
before it. The host must drop such requests, since a fill for an old request
could carry a fill ID and generation that match a new one.

Port budgets
------------

Every port is registered inside the block, and each budget below is the time
that the block leaves to the neighbour, outside its own pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, late
     - Outside the block, early
   * - lookup_* (transmit engine)
     - core_clk
     - 470 ps
     - 0
   * - send_* (packet builder)
     - core_clk
     - 530 ps
     - 0
   * - miss_*, fill_*, inval_* (host interface)
     - core_clk
     - 650 ps
     - 0
   * - csr_* (register master)
     - reg_clk
     - 2.5 ns
     - 0
   * - scan_in, scan_out (tester), functional mode
     - core_clk (chains 0 to 7), reg_clk (chain 8)
     - 470 ps
     - 0
   * - every port, shift mode
     - as above
     - 3 ns
     - 0

The budgets assume the following of the neighbours:

- They launch and capture on the same edge of the same clock as the block,
  one cycle apart, and their registers get that edge when the block's
  registers do. The budgets count from the mean clock arrival at the block's
  registers, not from the clock pin.
- Each input is driven as by a BUFx4_ASAP7_75t_R, and each output drives
  10 fF.
- The early budget of 0 lets an input change right at the clock edge and an
  output change right after it, so a neighbour's own hold time comes out of
  its own side.
- The block's side of each port was closed with 35 ps of setup and 8 ps of
  hold uncertainty and 5% of on-chip variation on cells and wires. The
  neighbour's side needs margins of its own.

Hand-off views
--------------

``make handoff`` writes every view of the post-ECO layout into
build/GRADE/handoff (GRADE is churn_eac, churn_eac_1ghz or churn_eac_512),
with a manifest that gives each file's corner or mode, the
stage and script that wrote it, its size and checksum, the layout database
and its time, and the commit (marked dirty when the checkout had changes).
It takes the ECO layout as it stands and runs the ECO first only when the
ECO database is missing or older than the routed layout. ``make lef``,
``lib``, ``spef`` and ``netlist`` make single views into the same folder,
and ``make signoff`` builds the same folder, so the views of a sign-off run
are the hand-off. Every view but the set-up script is named after the
product's top module, which is churn_eac in both grades (the table below) and
churn_eac_512 in the derivative.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and modes
   * - GDS, on the seven-layer stack, with no shape on V7, M8, V8, M9 or V9
     - churn_eac.gds
     - none
   * - netlist for LVS, with fill, decap, taps and their VDD and VSS pins
     - churn_eac_lvs.v
     - none
   * - netlist for simulation, logic cells, tie cells and SRAMs only
     - churn_eac_sim.v
     - none
   * - LEF abstract, pins, supply pins and obstructions on M1 to M7
     - churn_eac.lef
     - none
   * - Liberty timing model
     - churn_eac_ss.lib, _tt.lib, _ff.lib
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), functional mode
   * - SPEF
     - churn_eac_ss.spef, _tt.spef, _ff.spef
     - the same wires at each corner, since the kit has one set of extraction rules
   * - SDC
     - churn_eac_func_ss.sdc to churn_eac_shift_ff.sdc
     - one file for each mode and corner
   * - technology set-up script and the settings it sources
     - platform/platform.tcl, platform/settings.tcl
     - none
   * - manifest
     - manifest.csv
     - none

The set-up script derives the seven-layer stack from the installed kit:
``FLOW_HOME=/opt/orfs/flow tclsh platform/platform.tcl OUT_DIR`` writes the
technology LEF, the RC and track set-up and the KLayout technology without
the removed layers, with links to the kit's cell views.

Each corner's model and SPEF come from a session of their own, because a
session with several corners can give the fast model the slow corner's
clock-to-output delays and hide hold misses at the top. For the same reason
the chip should be timed with one corner's models in each session.

The SDC files are plain: clocks, case analysis, uncertainty, derates, drivers,
loads, port delays and exceptions, with every name written out and nothing
sourced. The constraints in the repository count each port budget from a
register of the clock tree, which only the block's own timing can resolve.
The hand-off files write each port delay against the clock port instead,
with the tree's arrival at that register added in. That arrival differs by
corner. For core_clk it is 214.7 ps (early) and 251.3 ps (late) at SS, and
124.5 and 147.5 ps at FF (handoff-2). One file with the SS figures would give
the inputs 90.2 ps of hold margin at FF that they do not have, so there is one
file for each mode and corner, and each corner must be timed with its own.
An input's late delay takes the late arrival and its early delay the early
one. An output's late delay takes the early arrival and its early delay the
late one, as a register's setup and hold checks do. The sign-off timer reads
the repository's constraints the other way round at outputs, so the
hand-off files give outputs 38.6 ps (core_clk) and 11.8 ps (reg_clk) less
slack at SS than sign-off reports. Inputs agree within 2 ps (handoff-1).

The models were read back under a one-instance top and compared with the
flat netlist and SPEF under the same constraints. At SS they agree within
2.3 ps at every output and at most inputs, and read up to 19.0 ps
pessimistic at some host and register inputs (fill_data bits, inval_valid,
miss_ready and csr_req). At no port and corner do they read more than
1.2 ps optimistic (handoff-2). Apply the chip's usual derates to the
instances as to any cell. The models' clock-to-output arcs carry none of the
block's derates, and without them the outputs read 10 to 31 ps fast at SS. Their setup and hold arcs already hold the block's derated tree, and
cell derates do not touch them.

Reading the views of a grade
----------------------------

The chip must time each grade with that grade's views and its own core_clk
period, and the port budgets in ps are the same for both. ``make
handoff-readback`` fails when any port path of the views has negative slack
at SS, TT or FF, under the hand-off files or under the models, and when a
model's minimum period of a clock exceeds the grade's period. For release
1.1 (run handoff-3) the worst port path at SS is +71.6 ps at churn_eac
(send_ready) and +54.2 ps at churn_eac_1ghz (miss_data[42], under the
model). The SS models' core_clk minimum periods are 1104.4 ps against
1.176 ns and 941.7 ps against 1.000 ns. The models of churn_eac must not be
used at 1.0 GHz: their minimum period is over 1 ns.

The read-back also holds each grade's LEF abstract to what the chip's
floorplan relies on. Every signal pin must keep the edge, the place along
that edge, the layer, the width and the depth that it had in release 1.4,
while its position may move with the outline. The feed pins of VDD and VSS
must be the only supply pins and must follow the feed rule: three feed rows
at most 50 um apart, the outer rows within 10 um of the north and south core
edges (2.16 um inside the outline), and one 2.0 um pin on every M7 strap of
each net in each row. A missing feed pin fails the read-back. The outline
must be the one that the layout settings give (398 rows by 2,921 sites and
the 2.16 um margins) and stay within the die area goal of the grade's
sign-off configuration (18,165 um2). Both grades must give the same outline
(SIZE, ORIGIN and FOREIGN), so the read-back of one grade fails when the
other grade's LEF differs or has not been written. The row count, the row
pitch and the outline are read from the layout settings as the flow sees
them for the product being checked.

The 512-set derivative
----------------------

churn_eac_512 is the block with 512 sets of four ways (2,048 lines) in
eighteen SRAMs, at the 850 MHz of churn_eac. Its top module
churn_eac_512 holds churn_eac as u_eac, so every instance name in its
netlists, SPEF and SDC starts with ``u_eac.``. The ports, their edges and
order, the clocks, modes, resets and port budgets are churn_eac's. Its views
must never stand in for a grade's or the other way round, since the outline,
the pin positions, the feed rows and the registers that identify it differ.
Figures in this section were read from the views of run handoff-5, built
from the ECO layout of run 512-1 (runs/churn_eac_512.rst), which has not been
signed off.

The outline is 207.792 by 153.900 um (31,979 um2, 1.35:1), with its origin
at the lower left corner. The core sits 2.16 um inside it, 554 rows by 3,768
sites (203.472 by 149.580 um). The SRAMs stand three high along the south
edge, which sets the height, and the width follows from the aspect.

Every signal pin has the edge, layer and shape of the grades' pins and the
same order along its edge. The positions come from the derivative's pin
table, checks/pins_churn_eac_512.csv, which scripts/pin_table.tcl writes from
the pin plan and the outline, each pin centred on an M4 or M5 track. The
layout places its pins from that table. Positions are pin centres in um along
the edge from the lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - First pin
     - Last pin
     - Span (um)
   * - west
     - lookup
     - 66
     - lookup_valid
     - lookup_data[63]
     - 10.668 to 143.244
   * - east
     - send
     - 114
     - send_valid
     - send_data[111]
     - 10.236 to 143.676
   * - north
     - miss
     - 50
     - miss_valid
     - miss_data[47]
     - 8.508 to 30.156
   * - north
     - fill
     - 98
     - fill_valid
     - fill_data[95]
     - 30.588 to 73.452
   * - north
     - inval
     - 50
     - inval_valid
     - inval_data[47]
     - 73.884 to 95.532
   * - north
     - clocks and resets
     - 4
     - core_clk
     - reg_rst_n
     - 100.860 to 106.956
   * - north
     - csr
     - 83
     - csr_req
     - csr_ack
     - 114.588 to 199.020
   * - south
     - scan
     - 20
     - scan_en
     - scan_out[8]
     - 65.244 to 142.572

The clock and reset pins stand at 100.860 (core_clk), 102.876 (reg_clk),
104.892 (core_rst_n) and 106.956 um (reg_rst_n).

The core is about 150 um high, so three feed rows cannot stay within 50 um
of each other and 10 um of both core edges. The derivative has four rows,
45 um apart, with the outer rows 8.29 um above the south and 6.29 um below the
north core edge. Each net has 24 M7 straps at the grades' pitch of 8.64 um
and a 0.544 by 2.0 um pin on every strap in every row.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Pin centres in x (um)
     - Pin centres in y (um)
   * - VDD
     - 96
     - 5.500 + 8.64 k, k = 0 to 23 (5.500 to 204.220)
     - 10.452, 55.452, 100.452, 145.452
   * - VSS
     - 96
     - 4.860 + 8.64 k, k = 0 to 23 (4.860 to 203.580)
     - 10.452, 55.452, 100.452, 145.452

No static IR figure of the derivative has been taken yet, so the chip's
share of the drop down to these pins is not settled.

Software tells the products apart by two registers. Every other address
reads as in the grades, and the grades read exactly as release 1.5 at every
address. The set index is 8 + SET_BITS bits wide, so the derivative has
256 << SET_BITS = 512 sets. A flush still takes 256 sweep steps, because the
sweep clears both banks of a set index in one step.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - churn_eac, churn_eac_1ghz
     - churn_eac_512
   * - 0x0000
     - ID
     - 0x0EAC0002
     - 0x0EAC0102
   * - 0x0014
     - CONFIG
     - 0x00000030 (SET_BITS = 0, 48 pending-fill entries)
     - 0x00000130 (bits [11:8] SET_BITS = 1, 48 pending-fill entries)

``make handoff GRADE=churn_eac_512`` writes the derivative's views into
build/churn_eac_512/handoff under the names of the grades' views with
churn_eac_512 in place of churn_eac: churn_eac_512.gds, churn_eac_512.lef,
churn_eac_512_lvs.v and churn_eac_512_sim.v, churn_eac_512_ss.lib to
churn_eac_512_ff.lib, the SPEF files alike, and churn_eac_512_func_ss.sdc to
churn_eac_512_shift_ff.sdc, with the set-up script and the manifest. The GDS
has one top cell, churn_eac_512. The timing models and SDC files are made and
used as described above for the grades.

``make handoff-readback GRADE=churn_eac_512`` reads the views back as for
the grades, at churn_eac's periods. Its LEF is held to the derivative's own
pin table, where every pin centre must also lie within 0.024 um (half an M4
or M5 track) of the table's position, to the feed rule with four rows at
most 45 um apart, and to its own outline (554 rows by 3,768 sites and the
die area goal of 31,979.2 um2 in its sign-off configuration). It has no
partner LEF to compare with.

.. list-table:: Read-back of churn_eac_512 (run handoff-5)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - worst port path, setup, hand-off files and model (ps)
     - +62.2 and +62.1 (send_ready)
     - +236.0 and +233.3 (miss_ready)
     - +303.3 and +299.6 (miss_ready)
   * - worst port path, hold, hand-off files and model (ps)
     - +38.0 and +36.4 (csr_wdata[30])
     - +18.8 and +17.2 (csr_wdata[30])
     - +9.4 and +8.2 (csr_wdata[30])
   * - core_clk minimum period of the model, against 1,176 ps
     - 1107.7 ps
     - 782.1 ps
     - 660.5 ps
   * - core_clk insertion at the lowest clock slew, earliest to latest register (ps)
     - 179.5 to 220.6
     - 136.3 to 163.8
     - 110.0 to 134.0
   * - reg_clk insertion, the same (ps)
     - 48.9 to 55.4
     - 38.2 to 43.6
     - 32.3 to 37.1

The models agree with the flat block within the read-back's tolerance (5 ps
optimistic, 25 ps pessimistic) at all 461 interface ports and every corner.
The LVS netlist holds 118,913 cells (40,158 logic cells, 1,608 tie cells, 18
SRAMs, 5,456 taps and 71,673 fill and decap cells), and no SRAM pin lies at
either end of a port path. The SRAM timing caveats of section "Estimates"
apply to the derivative unchanged.

Release 1.2
-----------

Release 1.2 adds the WAY_DISABLE register (0x0018), which takes cache ways
out of service, so that software can fence off a way whose SRAM misbehaves.
Its reset value keeps every way in service, so software that never writes it
sees release 1.1's block. A write starts a flush, like a SEED write, and is
acknowledged once the flush has started, so the access can take up to about
61 more reg_clk cycles while a sweep runs. The interface specification gives
the rules.

The layouts of release 1.2 are those of the base of release 1.2, the layout
of release 1.1's function with spare cells, and an ECO on it that placed new
cells without moving any base cell. Outline, pins, supply pins, obstructions
and the SRAM places are release 1.1's. Later changes are meant to go in on
the same base. In run handoff-4 the worst port path at SS is +47.8 ps at
churn_eac (send_ready) and +26.6 ps at churn_eac_1ghz (fill_data[60]), and
the SS models' core_clk minimum periods are 1133.1 ps and 960.5 ps.

Release 1.3
-----------

Release 1.3 changes nothing that the chip sees at the ports: the ports,
pins and pin order, outline, supply pins, obstructions, SRAM places, the
registers and every cycle of every interface are release 1.2's. Inside,
each SRAM's clock stops in cycles in which the SRAM is not accessed, which
takes the block's power at the workload to 55.3 mW at 850 MHz and 65.2 mW at
1.0 GHz (estimates, with the SRAM additions of the limits). Both grades are
new layouts of every mask, so the chip must take all the hand-off views of
this release together. In run release-1.3 the hand-off read-back passed in
both grades. The worst port path at SS is +79.7 ps at churn_eac
(miss_ready, under the model) and +49.2 ps at churn_eac_1ghz
(inval_data[12], under the hand-off files), and the SS models' core_clk
minimum periods are 1128.1 ps and 970.1 ps.

Release 1.4
-----------

Release 1.4 adds PARITY_WAYS (0x001C), which names the ways whose parity
failed, and changes the ID to 0x0EAC0002 so that software can tell it from
release 1.3. Reset values keep every other register as it was, and every
cycle at every port is release 1.3's except the read data of those two
addresses. Software that never reads 0x001C sees release 1.3's block but
for the ID.

The layouts are metal-only ECOs of release 1.3's. Cells, fill, SRAM places,
pins, outline, the clock tree and the supply grid with its pins are release
1.3's, and only the masks of V1, M2, V2, M3, V3, M4, V4 and M5 change. The
LEF abstract keeps release 1.3's outline, site and every pin shape, and its
obstructions differ only on M4 and M5, so the chip's floorplan takes it in
place of release 1.3's. The timing models, SPEF, SDC and netlists change
and must be taken together. In run release-1.4 the hand-off read-back
passed in both grades: the worst port path at SS is +80.4 ps at churn_eac
(miss_ready, under the model) and +49.6 ps at churn_eac_1ghz
(inval_data[12], under the hand-off files), and the SS models'
core_clk minimum periods are 1136.3 ps and 981.0 ps.

Release 1.5
-----------

Release 1.5 is release 1.4's function in a smaller outline, 162.054 by
111.780 um instead of 167.238 by 120.690 um, for both grades. Registers,
reset values and every cycle at every port are release 1.4's, and the ID
still reads 0x0EAC0002, since software sees no change. Every signal pin
keeps its edge, order, layer and shape, but its position moves with the
outline (section "Outline and pins"), and each net now has 54 feed pins on
18 M7 straps in rows at 6.352, 56.352 and 106.352 um (section "Supply"). The
chip's floorplan must therefore move both instances' pin connections and
feed points. Every hand-off view changes and must be taken together. The
read-back checks each grade's LEF against the pin table of release 1.4 and
the feed rule, and the two grades' outlines against each other.

Release 1.7
-----------

Release 1.7 mends how the miss tracker admits lookups, in all three
products. A stream of misses is now accepted at one per cycle while five
pending-fill entries and five park slots are free, joins at one per two
cycles, and lookups of a key whose parked sends are being released take
alternate cycles with those sends (interface specification, section "Timing
at the ports"). No send, mapping, register or counter rule changed, so a
transmit engine that follows the handshake needs no change. Outline, pins,
pin order and feed pins are release 1.6's in each product. The netlists,
timing models, SPEF, SDC and LEF obstructions are new layouts and must be
taken together.

Release 1.8
-----------

Release 1.8 finishes that work for lookups of a key whose parked sends are
being released while another used fill waits behind them. Such lookups now
take alternate cycles with the released sends until the list has left,
instead of holding lookup_ready low for the rest of the list, and they
leave after the waiting fill's sends. Each such stream can hold one more
pending-fill entry, which STATUS[5:0] counts until its parked sends have
been released. While lookups of the releasing key are accepted every other
cycle, the released sends fall on the cycles between, so the send port is
busy at every edge. No send, mapping or counter rule changed, so a transmit
engine that follows the handshake needs no change. Outline, pins, pin order
and feed pins are those of release 1.7 in each product, and the other views
are new layouts that must be taken together.

Estimates
---------

The SRAM macros have typical-only timing models, which the block's
constraints derate by 10% at every corner. Every timing figure of a path
that starts or ends at an SRAM pin is therefore an estimate. These are the
block's internal setup and hold slack on the SRAM paths (the S2 read path
among them), the SRAMs' 50 ps of hold, the models' minimum period of
core_clk (1104.4 ps at SS, 771.4 at TT and 627.3 at FF for churn_eac, and
941.7, 687.5 and 581.8 ps for churn_eac_1ghz, handoff-3), and any
arc of a model that runs through an SRAM. No port arc does so today, since
every port has a register between it and the SRAMs (no SRAM pin among the
607 start and end points of the port paths, handoff-1), but an arc that
ever does is an estimate too. The port arcs rest on the kit's cell models
alone.

The kit has no layout for the SRAMs, so their cells in the GDS are empty
and the chip's DRC and LVS see them as black boxes.
