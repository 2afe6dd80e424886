Release 1.6: the 512-set derivative beside the two grades
=========================================================

Release 1.6 adds churn_eac_512, the block with 512 sets of four ways in
eighteen SRAMs at 850 MHz, as a third product. The two grades keep release
1.5's function, netlists and layouts. This record gives how the grades were
held to release 1.5, the derivative's outline and its candidates, the one
routed attempt, the S3 legs, and the release run. The layout runs of the
derivative have their own record (runs/churn_eac_512.rst).

The grades
----------

The bank logic, the 9-bit hash and the upper pseudo-LRU groups elaborate
only at SETS = 512 (7acd0d4). The grades' synthesized netlists, and the
stage netlists and register report of synthesis, are byte for byte those of
a synthesis of 858d0db, release 1.5, in both grades, so no grade was closed
again. The same held at every later commit that touched the RTL, the
constraints or the synthesis script, and in the release run, where
``make netlist-release`` synthesized release 1.5 from its own commit and
compared the files. The grades' eco.def files, built from an empty build
folder in the release clone, are identical to those of run release-1.5.

.. list-table::
   :header-rows: 1

   * - Check against release 1.5 (858d0db)
     - churn_eac
     - churn_eac_1ghz
   * - synthesized netlist (``make netlist-release``)
     - identical, 4,085,398 bytes
     - identical, 4,110,771 bytes
   * - bad input (``make netlist-release-fails``, one AND made an OR)
     - rejected
     - rejected
   * - lockstep at every port, no address exempt (``make lockstep``)
     - 4 seeds of 300,000 cycles, no difference
     - 4 seeds of 300,000 cycles, no difference
   * - bad inputs (``make lockstep-fails``)
     - all 6 rejected, the derivative's ID and set count among them
     - all 6 rejected
   * - equivalence of the netlist with release 1.5's RTL (``make eq-release``)
     - EQUIVALENT
     - EQUIVALENT

Outline and candidates
----------------------

The specification derives the outline ("512-set derivative", "Floorplan of
the derivative"): SRAMs three high (127.368 um with the halo) under release
1.5's band gives 554 rows, and 1.35:1 then gives 3,768 sites, a die of
207.792 by 153.900 um (31,979 um2), 16.39 um wider than release 1.5's
columns need. Two ways of spending that width were laid out through global
route (runs/churn_eac_512.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - 512-A, the west column takes it
     - 512-B, the channels take it
   * - densest region, placed / global route
     - 52.5% / 54.3%
     - 55.0% / 57.1%
   * - overflow at global route
     - 0
     - 0
   * - route usage in the channels, 95th percentile
     - 77.8%
     - 64.9%
   * - setup at global route, flow (ps)
     - +17
     - +39
   * - S3 fill leg / S3 hit leg at global route (ps)
     - +5.0 / +67.4
     - +112.8 / +85.5

In A the west column stayed 30% full and the channels crowded, and the fill
leg kept only 5 ps. In B the placer drew the pending-fill table, the resolve
logic and the S3 key register to the middle of the core, and both legs kept
more than 85 ps, so no region was drawn for them. B was routed as run 512-1
and closed at the first attempt: +64 ps of setup and +9 ps of hold in the
flow, no router violation, and a timing ECO that found nothing to repair.

S3 legs
-------

The worst setup slack of each class of path at SS in the flow's timing
(scripts/report_path_classes.tcl), from placement to the ECO layout of the
release run:

.. list-table::
   :header-rows: 1

   * - Class of path (ps)
     - placed
     - global route
     - ECO layout, release run
   * - set address broadcast (S1)
     - +175.6
     - +170.2
     - +202.6
   * - merge (S2)
     - +225.6
     - +114.0
     - +171.3
   * - S3 fill leg (table search to SRAM ce and we)
     - +189.3
     - +112.8
     - +167.7
   * - S3 hit leg (hit and no match to egress and park writes)
     - +161.2
     - +85.5
     - +128.1
   * - every endpoint
     - +65.4
     - +31.7
     - +63.6 (send_ready to u_eac.u_egress.read_pointer[2])

Release run
-----------

Run release-1.6 cloned f41e7a1 into a new folder with an empty build
folder. The three products' synthesis, layouts to the timing ECO and
hand-off folders were built side by side (``make synth route eco handoff``,
four threads each, 159 to 175 s). The grades' eco.def files are identical
to run release-1.5's, and the derivative's to run 512-1's. ``make signoff
SIGNOFF_FLAGS=--record`` then ran for churn_eac, churn_eac_1ghz and
churn_eac_512, one after the other, while ``make handoff-readback``,
``handoff-readback-fails``, ``check-backend-fails``,
``check-floorplan-fails`` and ``check-regions`` ran for all three beside
them, each passing and rejecting its bad inputs. In the derivative's make
signoff the timing ECO stage ran once more, after the floorplan check's bad
inputs had rebuilt the stages before it, and gave the same eco.def.

.. code-block:: text

   churn_eac       SIGNOFF PASS churn_eac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   churn_eac_512   SIGNOFF OPEN churn_eac_512 (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where no locked files are, so lock had nothing to compare
there. In the same make signoff each grade passed ``make netlist-release``
(byte for byte release 1.5's), ``make lockstep`` (four seeds of 300,000
cycles), ``make eq-release`` (EQUIVALENT) and their bad inputs, and every
product passed its own checks, their eleven bad inputs, ``make
register-checks`` and ``make register-checks-fails`` (mutant 104 and
PARITY_WAYS logs 128 and 16 cycles late). The grades' figures came out equal
to release 1.5's, so their rows of runs/signoff.csv did not change. The
derivative's rows were committed as f23d356.

.. list-table:: Release 1.6 figures (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - churn_eac_512
     - churn_eac
     - churn_eac_1ghz
   * - die (um2)
     - 31,979
     - 18,114
     - 18,114
   * - setup at SS / hold at FF (ps)
     - +68.8 / +9.4
     - +30.7 / +8.7
     - +28.3 / +10.5
   * - power at the workload (mW, estimate)
     - 83.5
     - 55.4
     - 64.9
   * - static IR drop (estimate)
     - 1.19%
     - 1.36%
     - 1.58%
   * - placed cells, cell area (um2)
     - 41,766, 7,245
     - 35,941, 6,522
     - 36,422, 6,572
   * - utilization by cells and SRAMs, routed (own check)
     - 55.6%
     - 70.1%
     - 70.4%
   * - lines, branches
     - 99.8%, 99.7%
     - 99.8%, 99.6%
     - 99.6%, 99.3%
   * - mutants, all and control
     - 24 of 30 (open), 17 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - hand-off read-back at SS, worst port path of the files and the model, and the model's minimum period (own check)
     - +62.1 ps, 1107.7 ps
     - +61.2 ps, 1151.8 ps
     - +27.6 ps, 968.9 ps

The derivative's power holds 74.5 mW of SRAMs, 58.5 mW of them the limits'
additions, which count every bank as busy.

The worst paths at SS and FF of the derivative (sign-off's timing,
functional mode)::

    setup SS  +68.8 ps  send_ready -> u_eac.u_egress.read_pointer[2]
    hold  FF   +9.4 ps  csr_wdata[30] -> u_eac.u_csr.write_data_q[30]

``signoff run --release`` then ran for each product on the same build, from
a clone of f23d356 beside the locked files, one after the other:

.. code-block:: text

   churn_eac       SIGNOFF PASS churn_eac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   churn_eac_512   SIGNOFF FAIL churn_eac_512 (not signed off): 28 passed; failed: mutants
                   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

A release allows no open item, so the derivative's listed miss fails it
there. CI (``.ci/run`` with an empty HOME in a fresh clone of 27f70d2, its
three chains side by side) passed in 994 s while the release run was
building: churn_eac's chain took 815 s, churn_eac_1ghz's 601 s and
churn_eac_512's 991 s. Its sign-off run of the derivative's bench,
coverage and mutants ended SIGNOFF PARTIAL with the mutant draw open.

Second release run
------------------

The first run left churn_eac_512 open on its mutant draw. Two bench cases
answer survivors 10 and 27 from the interface specification
(tb/README.rst, "Release pace and park slot reuse"). release_pace releases
lists of 40 to 80 parked lookups under a random send_ready and checks that
a send leaves at every edge with send_ready high, the bound that
"Timing at the ports" now states. slot_reuse fills the park buffer after a
core reset, frees one-lookup lists out of their parking order and joins a
key while a long list is released, so that a slot and the slot two below it
are parked back to back with the first still in the write buffer. The
RTL, constraints and layout scripts did not change.

Run release-1.6b cloned f0618a7 beside the locked files into a new folder
with an empty build folder. ``make synth route eco handoff`` built the three
products side by side (214, 216 and 233 s), and every eco.def came out
identical to run release-1.6's. ``make signoff SIGNOFF_FLAGS=--record`` ran
for each product in turn (1,288, 1,622 and 996 s), and the read-back,
backend, floorplan and region checks with their bad inputs ran beside them
in a copy of the build folder, all passing. runs/signoff.csv did not
change, so no record commit followed, and ``signoff run --release`` ran on
the same build at the same commit (757, 925 and 896 s):

.. code-block:: text

   make signoff --record
   churn_eac       SIGNOFF PASS churn_eac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   churn_eac_512   SIGNOFF PASS churn_eac_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run --release
   churn_eac       SIGNOFF PASS churn_eac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   churn_eac_1ghz  SIGNOFF PASS churn_eac_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   churn_eac_512   SIGNOFF PASS churn_eac_512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Bench figures of run release-1.6b (sign-off)
   :header-rows: 1

   * - Figure
     - churn_eac_512
     - churn_eac
     - churn_eac_1ghz
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lines, branches
     - 517 of 518, 287 of 288
     - 509 of 510, 271 of 272
     - 508 of 510, 270 of 272
   * - simulation of the twelve runs (rtl_simulation_s)
     - 6.3 s
     - 6.1 s
     - 7.1 s
   * - gate-level runs (gatesim check)
     - 599 s
     - 599 s
     - 579 s

Every other figure of the table above came out the same. CI (``.ci/run``
with an empty HOME, in a fresh clone of ebd3ab8, whose changes after
f0618a7 are bench notes) passed in 741 s beside the sign-off runs, with
chains of 559, 430 and 739 s.

What failed or went unchecked
-----------------------------

- In run release-1.6 the derivative's mutant draw caught 24 of 30, under
  the bar of 26. In run release-1.6b it catches 26 of 30, with no margin.
  Survivors 8, 21, 23 and 31 keep reasons read from the RTL and a scratch
  probe of the write buffer, not proved: whole-block proofs of 21 and 23 gave
  no answer within 3,600 s, and 31 changes the link SRAM's enable, which the
  project's proof compares (tb/README.rst).
- Power, every path at an SRAM pin and the IR drop rest on the SRAMs'
  typical-only views and the limits' per-macro additions, so they are
  estimates. The kit has no SRAM layout, so DRC and LVS see the SRAMs as
  black boxes.
- The sweep leaves the pseudo-LRU bits of sets 256 to 511 uncleared. The
  specification shows that no port can see it, and the bench's model clears
  every set, but no proof was run.
- Candidate A was not routed, and no region was tried for the table.
- Hold at FF keeps 9.4 ps in the derivative, on the register port's held
  write data, as in the grades.
