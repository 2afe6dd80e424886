PARITY_WAYS as a metal-only ECO on release 1.3
==============================================

Release 1.4 adds the parity way log (PARITY_WAYS at 0x001C, four sticky
bits, the ID at 0x0000 reading 0x0EAC0002) to the routed layouts of
release 1.3 by rewiring their spare cells. Every base cell keeps its name
and place, and no shape on V5, M6, V6 or M7 changes. This record gives the
distances that decided the mapping, the spares taken, the timing of every
ECO endpoint before and after routing, each attempt with its frozen and
timing figures, and what was left unchecked. All figures are from runs on
the bases as built at c22a655.

The bases
---------

The bases are release 1.3 as it stands at the head (rtl/, tb/, the flow),
built by make as churn_eac_base and churn_eac_1ghz_base. They are the
release-1.3 layouts exactly. In a clone at 3ddac12 with an empty build
folder, ``make synth route eco`` of both grades (4 threads each) gave
synthesized netlists and routed DEFs (eco.def) byte for byte equal to those
of the release-1.3 build at e741525, and GDS files equal to them in every
cell and shape (a KLayout layout comparison; only the files' time stamps
differ). In the working build, the bases were laid out again after the
sign-off configuration of the SRAM models changed, and their final.def and
eco.def again equalled release 1.3's. So did the bases of run release-1.4,
built from an empty build folder in a fresh clone at cb71826, and that
run's product layouts equalled those of run eco-signoff below, byte for
byte in eco.def.

Each base was signed off on its own before the ECO, with the head bench
(release 1.3's twelve runs, and the SRAM models' new write check), in run
base-1.4.

.. list-table::
   :header-rows: 1

   * - Base
     - Verdict
     - Setup SS
     - Hold FF
     - Power
   * - churn_eac_base
     - SIGNOFF PASS, 28 checks
     - +59.0 ps
     - +7.7 ps
     - 55.3 mW
   * - churn_eac_1ghz_base
     - SIGNOFF PASS, 28 checks
     - +40.4 ps
     - +9.6 ps
     - 65.2 mW

These are release 1.3's figures (runs/signoff.csv at 89a7f75), and the
run recorded them under the bases' names. Both ran one after the other in
the working checkout, with ``make signoff GRADE=BASE SIGNOFF_FLAGS=--record``,
the 850 MHz base at 22e0354 and the 1.0 GHz base at 63a5504. The commits
between them changed only documents and steps of the products.

The patch
---------

The patch (eco/parity_ways/patch.sv) is the new logic written against nets
of the base. Its inputs are register outputs found by RTL name (hit_q,
init_done, write_data_q), the old next states of read_data_q[3:0], and
seven nets that the base already has and that are found by their function
of registers (flow/eco_nets.py): access_start, write_start, the three
address decodes a[15:8] == 0, a[7:4] == 1 and a[3:0] == 0xC, the inverted
ID select and, from inside ev_parity's cone only, the inverted lookup
decode of s3_kind and the true hold_q[i] (the inverters in front of the
AO221 and AO32 of ev_parity). Neither s3_kind's flops nor the core reset
tree take a new load. Each way's hold and miss meet in a NAND2 beside the S3
flops, which patch.sv instantiates so that synthesis keeps it there.

Synthesized against the 400 ps clock of patch.sdc (shallow logic), the
delta is:

.. list-table::
   :header-rows: 1

   * - Cells
     - Flops
     - Gates
     - Masters
   * - spare masters only (patch_spares.v)
     - 4
     - 34
     - 3 AND2, 7 AOI21, AOI22, 8 INV, 6 NAND2 (4 of them the instantiated way terms), 4 OAI21, 5 OR2
   * - every cell the flow uses (patch_all.v)
     - 4
     - 29
     - 2 AND2, AND3, 2 AO21, AO221, AO32, 9 INV, 5 NAND2, 4 NOR2, 4 OA332

The estimate of 20 to 40 gates holds. On the spares the mapping builds a
gate whose master has no free spare within reach from smaller ones (AOI21
and OAI21 from NAND2, NOR2 and INV, AND2 and OR2 from their inverse and an
INV, INV from a NAND2 with joined inputs),
and a net of the patch with loads 30 um or more from its driver takes a
spare BUFx4f beside the driver.

Distances in the bases
----------------------

Measured with flow/eco_distances.py on each base's routed eco.def, cell
centre to cell centre, Manhattan, in um. The full output is kept as
eco/parity_ways/GRADE.distances.txt. Every spare is free in both bases (460
in 23 groups). Columns give the nearest group centre and the nearest free
spare flop, gate (range over the gate masters) and HB1xp67.

.. list-table::
   :header-rows: 1

   * - Place
     - 850 MHz: group / flop / gates / delay
     - 1.0 GHz: group / flop / gates / delay
   * - u_resolve.hold_q[0]
     - g09 10.1 / 10.4 / 8.5-11.9 / 8.8
     - g06 3.4 / 3.6 / 1.7-5.4 / 2.3
   * - u_resolve.hold_q[1]
     - g09 7.8 / 8.0 / 5.9-9.5 / 6.5
     - g02 1.8 / 0.4 / 0.8-2.9 / 2.5
   * - u_resolve.hold_q[2]
     - g08 4.0 / 4.4 / 3.3-5.9 / 4.1
     - g10 12.8 / 11.1 / 11.3-14.2 / 13.2
   * - u_resolve.hold_q[3]
     - g13 8.5 / 8.0 / 7.4-10.0 / 8.8
     - g12 7.2 / 6.5 / 5.5-8.7 / 7.7
   * - u_resolve.hit_q[0]
     - g06 9.1 / 8.9 / 8.0-10.6 / 9.7
     - g02 2.9 / 1.2 / 1.9-4.0 / 3.5
   * - u_resolve.hit_q[1]
     - g06 10.7 / 9.0 / 9.5-11.4 / 10.8
     - g02 2.3 / 0.8 / 1.0-4.0 / 2.6
   * - u_resolve.hit_q[2]
     - g08 10.9 / 9.6 / 9.9-11.9 / 11.1
     - g02 1.2 / 1.8 / 0.5-2.8 / 1.5
   * - u_resolve.hit_q[3]
     - g08 12.7 / 11.3 / 11.7-13.7 / 12.9
     - g02 1.4 / 2.9 / 0.3-2.3 / 0.9
   * - ev_parity driver (AND3 into event_q[7])
     - g20 22.7 / 23.1 / 21.4-24.1 / 21.7
     - g03 14.9 / 13.1 / 13.6-16.0 / 15.2
   * - lookup decode in ev_parity's cone
     - g22 15.0 / 13.6 / 14.0-16.3 / 15.2
     - g03 9.8 / 8.0 / 8.5-10.9 / 10.1
   * - u_csr register block (mean of 509 cells)
     - g01 0.9 / 2.0 / 0.2-2.1 / 1.2
     - g01 2.5 / 3.7 / 1.3-4.4 / 2.0
   * - u_csr.read_data_q[0] to [3]
     - g04 3.2 to 8.2 / 3.0-9.2 / 2.8-9.9 / 4.0-7.5
     - g01 8.9 to 10.5 / 7.8-9.3 / 7.0-12.1 / 9.4-10.9

What the positions say: ev_parity's cone is split over the die. Its AO221
and AO32, where each way's hold and miss are both available, sit beside the
S3 flops at y = 40 to 50 um (850 MHz), while the lookup decode and the AND3
into event_q[7] sit at y = 94 um, and the register block at y = 112 um. So
each way's event is formed in two steps: hold and miss in a NAND2 beside
the S3 flops (taps of 2 to 10 um), then the lookup in an OR2 next to the
lookup decode's wire, and the sticky flops go to the register block, about
70 um from the S3 flops and 20 to 30 um from the lookup decode. Putting the
flops beside the S3 flops would have taken the lookup, the clear decode and
the read path across the same distance, three nets instead of one per way.

The 1.0 GHz grade's second compare channel (groups g10, g11, g12 and g13,
largest anchor distance 20.0 um) spans two clusters, x = 56 to 62 um and
x = 100 to 103 um, because the channel's loads lie on both sides. The ECO
takes nothing from the compare logic itself: its way terms read the
inverters and hit_q nets at ev_parity's AO gates, and at 1.0 GHz they took
NAND2 in g02, g07 and g11, while hold_q[2] and [3] lie 12.8 and 7.2 um from
g10 and g12. So the reach at the stage's limit did not constrain this
change; it would constrain one that lands on the channel's read path, such
as a gate on an SRAM's read data, where the far cells of that channel are
20 um from any group.

Metal-only chain
----------------

``make GRADE=... eco`` with ``ECO_CHAIN=metal`` (the default; ``cells`` is
release 1.2's chain):

- flow/eco_nets.py finds the function anchors in the base netlist, and
  flow/eco_dump.tcl dumps the spares, anchors and the M1 to M5 wires of
  every net the patch reads. flow/eco_map.py ``--metal-only`` maps every
  cell onto a free spare of its master, keeps the spare flops' names (only
  D changes), and places every new load of a base net on a tap of that
  net's wire (M2 to M5, on a track, 54 to 72 nm from the wire's ends)
  within ECO_TAP_REACH, refusing a mapping without one.
- flow/eco_function.tcl applies the list without destroying any wire and
  writes the touched nets, the pins that left a net and the taps.
- flow/eco_route.py ``branch`` trims each leaving pin's stub (an element on
  the pin goes when the wires beside it still meet without it, then the
  dead ends and one-sided vias that it leaves), holds every net as special
  wiring, touched ones with their
  trimmed wiring, and turns each tap into a stub net from the new load to a
  pseudo-pin lying on the parent's wire. A net whose stub took all its M2
  to M5 wire (a read_data_q D net, which is driver to D only) is routed
  whole from its pins.
- flow/eco_route.tcl routes the branches on M2 to M5, then runs the
  tool's mending pass (tools/eco_hooks.tcl); the router's markers between a
  branch and its own parent are artefacts of the pseudo-pin and are
  dropped, any other marker fails.
- ``graft`` puts the branches into the patched DEF, drops branch metal that
  lies on the parent's wire, splits a parent segment where a branch via
  lands inside it, checks that every held net came back unchanged, and
  compares the shapes of every untouched net with the patched DEF.
- flow/eco_hold.tcl times the rewired endpoints at FF; an endpoint under
  ECO_HOLD_MARGIN takes a free spare HB1xp67 within ECO_HOLD_REACH, written
  as more connections that the same steps apply and route; no new cell,
  fill or refill. It fails where none is in reach.
- flow/eco_final.tcl: router's rule check, the wiring check by metal
  alone (the base has no fault), timing on extracted wires, limits. The
  grade's eco.gds and the clock checks at stage eco follow.

Attempts
--------

Frozen figures are sign-off's (cells_added, cells_removed, cells_resized,
cells_moved, nets_rerouted). Setup and hold are the flow's readings at SS
and FF unless marked sign-off. Base readings: 850 MHz +48 ps (flow),
+59.0 ps (sign-off) setup, +7 and +7.7 ps hold; 1.0 GHz +30 ps (flow),
+40.4 ps (sign-off) setup, +9 and +9.6 ps hold.

Before the first attempt the chain itself was brought up on the 850 MHz
base with the same connection list. Those runs failed in the router and in
the wiring check, not in timing, and each changed the chain, not the
mapping's intent: a pseudo-pin on a patch or via pad lay off the routing
tracks (DRT-0073), so taps now sit on track wires only; two spare pins had
no way in once their stubs went, since the group's tie wiring passes over
them (DRT-0074, spare_g04_nand2_1 and spare_g22_oai21_1 avoided); the
router left markers where taps crowded around the AO221 of ev_parity, so a
tap within a micron of another net's tap counts 5 um longer and M2 and M3
taps 2 and 1 um longer; trimming left via pads below minimum area and
dead ends, so a via that meets wires on one layer only goes too; and
the wiring check saw every branch as an overlap of its parent, so the graft
drops branch metal on the parent's wire and splits the parent's segment at
the branch via.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mapping
     - Routing and checks
     - Setup SS / hold FF
     - frozen (added, removed, resized, moved, rerouted)
   * - 850 MHz, 1
     - reach 25 um, flops by their logic (g01, g02 twice, g22), 50 spares: 4 flops, 5 BUFx4f, 4 gates built from smaller ones; 35 taps, longest 24.4 um
     - 85 nets touched, 202 stub elements removed on 15 nets, new wire M2 5.3, M3 11.3, M4 861.5, M5 669.5 um; router markers 67, all between a branch and its own parent; check_drc 0, the wiring check 0, limits 0, clock checks at eco 0 failed (6 runs)
     - flow +40 ps / +7 ps; sign-off slack PASS +55.7 ps / +7.7 ps, electrical PASS
     - PASS: 0, 0, 0, 0, 85
   * - 1.0 GHz, 1
     - as at 850 MHz (reach 25 um, avoid spare_g22_oai21_1 and spare_g03_aoi21_1, three taps barred); the flops went to g03, g21 and g22 between the lookup decode and the register block; 65 spares, 15 of them buffers
     - check_drc 0, the wiring check 6 (dead ends, spare_g01 tie net)
     - flow -212.5 ps at spare_g22_flop_2/D (init_done through write_start and the clear decode, across g22, g23, g20, g03, g17 and back), -49.0 ps at spare_g21_flop_1/D, -31.9 ps at the base endpoint u_ingress.sweep_set[7]
     - not run
   * - 1.0 GHz, 2
     - flops held at the register block (--flops-at-outputs), a long net's buffer only within 15 um of its driver
     - check_drc 0, the wiring check 7
     - flow -28.5 ps at u_ingress.sweep_set[7] (four new loads on init_done's SDFHx1, QN slew 259 ps), -27.9 ps at spare_g04_flop_2/D
     - not run
   * - 1.0 GHz, 3
     - as 2, reach 30 um (fewer gates built from smaller ones), one spare BUFx4f takes all loads of core_up_n (--buffer-port); spare_g01_inv_1, _inv_2 and spare_g04_flop_2 avoided, whose stubs left tie wiring dead ends; 55 spares: 4 flops, 10 BUFx4f; 32 taps, longest 29.3 um
     - 91 nets touched, 204 stub elements removed on 16 nets, new wire M2 6.5, M3 12.7, M4 1183.2, M5 577.4 um; router markers 58, all between a branch and its own parent; check_drc 0, the wiring check 0, limits 0, clock checks at eco 0 failed (6 runs)
     - flow +19 ps / +9 ps; sign-off: slack PASS +29.9 ps / +9.6 ps, electrical PASS
     - PASS: 0, 0, 0, 0, 91

Within 1.0 GHz attempt 3 the avoid lists grew over three routed runs (the
first two left 7 and then 1 dead end of tie wiring); timing did not change
between them. nets_rerouted equals the touched nets in both grades.
Sign-off's equivalence check (``--only equiv``, against the resynthesized
patched RTL in build/GRADE/synth/churn_eac.v) passed in both grades, 6 of 6
items, compared with scan_en and scan_mode at 0. Release 1.2's all-layer
fallback (``ECO_CHAIN=cells``) was not needed and was not run for this
patch.

Spares taken
------------

850 MHz (eco/parity_ways/churn_eac.connections.tcl), by group:

.. list-table::
   :header-rows: 1

   * - Group (centre, um)
     - Spares taken
     - Role
   * - g09 (48.1, 50.2), g08 (62.9, 47.5)
     - nand2_1, nand2_2 and buf_1 in each
     - each way's hold and miss, beside the S3 flops, taps 2.1 to 10.4 um
   * - g06 (47.2, 31.4), g13 (95.3, 49.2)
     - buf_1
     - drivers of the way terms towards the lookup decode
   * - g21 (98.5, 103.0), g22 (125.1, 102.6), g23 (149.9, 102.2)
     - g21: aoi21_1, inv_1, inv_2, or2_1; g22: and2_1, aoi21_1, flop_2, inv_1, inv_2, nand2_1, nand2_2, nor2_1, or2_1; g23: inv_1
     - the lookup qualifier (OR2 and NOR2 on the lookup decode's wire, taps 15.0 to 20.1 um), part of the next-state logic and of the read of bits 2 and 3
   * - g02 (112.8, 112.4), g04 (126.0, 112.3), g01 (137.4, 111.1), g05 (147.9, 112.6)
     - g02: and2_1, aoi21_1, flop_1, flop_2, inv_1, inv_2, nand2_2, nor2_1, nor2_2, oai21_1, or2_1; g04: and2_1, aoi21_1, aoi22_1, buf_1, inv_1, inv_2, nand2_2, nor2_1, oai21_1, or2_1; g01: aoi21_1, flop_2, inv_1, inv_2, nand2_2, oai21_1; g05: inv_1
     - the register block: address decode, clear, next state of bits 0 and 1, read data of all four bits

The four registers are spare_g02_flop_1 (bit 0), spare_g02_flop_2 (bit 1),
spare_g22_flop_2 (bit 2) and spare_g01_flop_2 (bit 3).

At 1.0 GHz (churn_eac_1ghz.connections.tcl) the registers are
spare_g01_flop_2 (bit 0), spare_g01_flop_1 (bit 1), spare_g04_flop_1
(bit 2) and spare_g22_flop_2 (bit 3), all at the register block. The way
terms take NAND2 in g02, g07 and g11 beside the S3 flops, the lookup
qualifier takes g03 and g21 (taps 8.6 to 17.2 um on the lookup decode's
wire), and the rest lies in g01, g04, g05, g20, g22 and g23, with a
BUFx4f from ten groups: g01 9 spares, g02 3, g03 5, g04 10, g05 4, g07 2,
g09 1, g11 2, g20 3, g21 6, g22 6, g23 4. The full lists, with every tap
and its length, are the connection lists and logs/eco_map.log of each
grade.

Hold repair
-----------

No rewired endpoint misses hold at FF in either grade (worst +41.7 ps at
850 MHz, +58.0 ps at 1.0 GHz, flow's reading), so the hold stage took no
spare delay cell and the layout passed unchanged. ``make eco-hold-fails``
is the stage's bad input: every endpoint taken to miss hold by a
nanosecond and a reach of 0 um; the stage failed on all 8 endpoints with
"no free spare HB1xp67_ASAP7_75t_R lies within 0 um", as it must.
A second run checked the repair itself, in a scratch folder of the
850 MHz grade with ``ECO_HOLD_MARGIN=45``: read_data_q[0] and [1] (41.7
and 42.8 ps) took spare_g04_delay_1 and _2, 3.7 and 4.4 um away; the list
was applied and routed again (87 nets touched, router markers all between a
branch and its parent), check_drc 0, the wiring check 0, limits 0, and the two
endpoints then read +55.2 and +59.8 ps at FF. No frozen check ran on that
layout.


ECO paths before and after routing
----------------------------------

flow/eco_paths.tcl (``make eco-paths``) reports the worst setup at SS and
hold at FF into each rewired endpoint: the four spare flops' D pins and
read_data_q[3:0]/D. Before routing every net is timed by placement
(estimate_parasitics -placement on eco_function.def); after routing the
wires are extracted. The worst setup path into every endpoint starts at
address_q (the held access, bounded by one core_clk period); the S3 event
paths have more room.

Slack in ps, worst path into each endpoint over all path groups:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 850 MHz setup SS, placed / routed
     - 850 MHz hold FF, placed / routed
     - Endpoint (1.0 GHz)
     - 1.0 GHz setup SS, placed / routed
     - 1.0 GHz hold FF, placed / routed
   * - parity_ways[0] flop D
     - 473.8 / 468.7 (spare_g02_flop_1)
     - 44.7 / 49.1
     - spare_g01_flop_2
     - 285.4 / 316.7
     - 73.9 / 68.5
   * - parity_ways[1] flop D
     - 409.0 / 407.2 (spare_g02_flop_2)
     - 60.4 / 64.7
     - spare_g01_flop_1
     - 327.4 / 342.3
     - 71.8 / 67.4
   * - parity_ways[2] flop D
     - 343.8 / 343.9 (spare_g22_flop_2)
     - 75.2 / 78.8
     - spare_g04_flop_1
     - 225.9 / 250.2
     - 99.8 / 88.8
   * - parity_ways[3] flop D
     - 263.7 / 264.6 (spare_g01_flop_2)
     - 74.2 / 79.6
     - spare_g22_flop_2
     - 197.7 / 206.2
     - 72.8 / 70.7
   * - read_data_q[0]/D
     - 479.6 / 489.4
     - 36.7 / 41.7
     - read_data_q[0]/D
     - 255.0 / 259.4
     - 69.4 / 66.7
   * - read_data_q[1]/D
     - 477.7 / 488.6
     - 41.0 / 42.8
     - read_data_q[1]/D
     - 251.9 / 251.0
     - 57.4 / 58.0
   * - read_data_q[2]/D
     - 413.1 / 415.5
     - 73.5 / 72.8
     - read_data_q[2]/D
     - 188.1 / 203.4
     - 75.3 / 68.0
   * - read_data_q[3]/D
     - 403.9 / 438.5
     - 75.9 / 67.8
     - read_data_q[3]/D
     - 193.2 / 206.3
     - 74.5 / 67.2

Into the flops the worst setup path starts at init_done (the log's clear
through write_start); into read_data_q it starts at address_q, a held
access path bounded by one core_clk period. The rewired endpoints are far
from the grade's worst path. What the ECO costs shows on base paths whose
nets it taps: the flow's setup WNS at SS fell from +48 to +40 ps at
850 MHz and from +30 to +19 ps at 1.0 GHz (worst endpoint
u_host.fill_seen), and sign-off's from +59.0 to +55.7 ps and from +40.4 to
+29.9 ps. Hold at FF is the base's in both grades.

Sign-off
--------

Both products were signed off whole in the working checkout with
``make signoff GRADE=... SIGNOFF_BASE=0 SIGNOFF_FLAGS=--record`` (run
eco-signoff, at fe0f70e; later commits changed documents only), after the
bases' run base-1.4. Both ended in SIGNOFF PASS with 29 checks, frozen,
equiv and rtl among them. Run release-1.4 then built all four levels in a
fresh clone at cb71826 from an empty build folder, with ``make signoff
GRADE=... SIGNOFF_FLAGS=--record`` for each product, which signs off its
base first. All four ended in SIGNOFF PASS (28 checks for each base, 29 for
each product), with the same figures as below to the last digit, and the
hand-off read-back and the mask comparison gave the same results. The own checks (scan shift through all nine
chains, which still hold the spare flops, four-state reset, clock skew,
SLVT, straps, upper metal, clock-path slew), their bad inputs, the lockstep
against release 1.3 and its two bad inputs passed in the same make.

.. list-table::
   :header-rows: 1

   * - Figure
     - churn_eac, base / ECO
     - churn_eac_1ghz, base / ECO
   * - Setup at SS
     - +59.0 / +55.7 ps
     - +40.4 / +29.9 ps
   * - Hold at FF
     - +7.7 / +7.7 ps
     - +9.6 / +9.6 ps
   * - Power at the workload (estimate)
     - 55.27 / 55.28 mW
     - 65.16 / 65.16 mW
   * - IR drop (estimate)
     - 1.40% / 1.40%
     - 1.65% / 1.65%
   * - Wire length
     - 317,778 / 319,313 um
     - 357,275 / 359,041 um
   * - Port skew
     - 8.5 / 8.6 ps
     - 12.4 / 12.4 ps
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 85
     - 0, 0, 0, 0; 91
   * - Mutants caught (all, control), coverage of lines and branches
     - 96.7%, 95%; 99.8%, 99.6%
     - 96.7%, 95%; 99.6%, 99.3%

The ECO changed the masks of V1, M2, V2, M3, V3, M4, V4 and M5 in both
grades (``make mask-changes``, the XOR of each GDS layer against the base's:
at 850 MHz 159, 200, 174, 174, 179, 322, 481 and 235 polygons, at 1.0 GHz
187, 197, 192, 181, 199, 334, 485 and 240, in that order). M1 and every
layer from V5 up are the base's, shape for shape.

.. image:: eco_1_4_850.png
   :width: 600
   :alt: 850 MHz ECO layout, taken spares marked by group

.. image:: eco_1_4_1ghz.png
   :width: 600
   :alt: 1.0 GHz ECO layout, taken spares marked by group

The pictures mark the taken spares in green with their group and count,
the S3 flops of eac_resolve in yellow and the register block in magenta
(``make eco-picture``).

The hand-off views were built again from the ECO layouts and read back.
The LEFs have the base's outline, site and all 487 pin shapes, and differ
from the base's only in obstruction shapes on M4 and M5. No port path is
negative at SS, TT or FF under the hand-off files or the models, and the
SS models' core_clk minimum period is 1136.3 ps at 850 MHz (1128.1 in
release 1.3) and 981.0 ps at 1.0 GHz (970.1).

.. list-table::
   :header-rows: 1

   * - Read-back at SS
     - churn_eac
     - churn_eac_1ghz
   * - Worst port path, hand-off files
     - +88.5 ps (miss_ready)
     - +49.6 ps (inval_data[12])
   * - Worst port path, model
     - +80.4 ps (miss_ready)
     - +50.6 ps (inval_data[12])
   * - core_clk minimum period of the SS model
     - 1136.3 ps
     - 981.0 ps

What failed or went unchecked
-----------------------------

- The attempts were judged by sign-off's frozen, equiv, slack and
  electrical checks alone. The whole sign-off (DRC, LVS, routing, gatesim,
  bench and the rest) ran only on the final layout of each grade, in run
  eco-signoff above, and passed.
- The router's markers between a branch and its own parent (67 and 58) are
  taken as artefacts of the pseudo-pin; what settles them is the rule check
  of the grafted layout (check_drc 0) and the wiring check (0 faults), and
  sign-off's routing, DRC and LVS checks of the final layouts.
- The pruning of stubs is judged by the wiring check, which runs on the whole
  layout. A more thorough pass over dead clumps of tie wiring opened pins in
  both grades (the wiring check: opens and ties) and was taken out; three spares
  at 1.0 GHz are avoided instead (settings.mk).
- The avoid lists and barred taps (eco/parity_ways/settings.mk) were found
  from the router's and the wiring check's reports of failed runs, grade by
  grade; a changed base needs them found again.
- Release 1.2's all-layer chain (``ECO_CHAIN=cells``) was kept but not run
  for this patch; its mapping with function anchors is untested.
- The timing before routing is the placement estimate, with every net,
  routed or not, estimated by placement; it is not a reading of the
  measured branch lengths alone.
- The 1.0 GHz grade's lower WNS at u_host.fill_seen (+19 ps in the flow)
  was not traced to the tapped net that slows it.
- Sign-off's antenna check is not applicable (the kit has no antenna
  rules), so no check judged the antenna ratio of the new branches.
