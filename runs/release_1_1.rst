Release 1.1
===========

Run release-1.1: one fresh clone at commit a3a3550, with build/ empty.

1. ``make signoff GRADE=churn_eac SIGNOFF_FLAGS=--record`` (28 minutes):
   the build, the hand-off folder, the own checks and their bad inputs,
   then the sign-off command with ``--record``. Beside it, ``make
   GRADE=churn_eac_1ghz synth route eco handoff`` built the other grade.
2. ``make signoff GRADE=churn_eac_1ghz SIGNOFF_FLAGS=--record`` (21
   minutes), which found its build current and ran the own checks, their
   bad inputs and the sign-off command.
3. The recorded figures of both grades were committed as 9af39cc, and
   ``signoff run signoff/GRADE.toml --release`` ran for each grade at
   9af39cc on the same build, since 9af39cc changes only runs/signoff.csv.

Both grades are built from the RTL of release 1.0 with the ready port
registers split (design specification, "Speed grades"), so the 850 MHz
grade was signed off again on the changed RTL.

.. code-block:: text

   churn_eac (--record)
   PASS  lock, placement, grid, size, structure, design, bench, crossings,
         coverage, macros, equiv, parasitics, electrical, corners, slack,
         lvs, routing, rtl, gatesim, drc, mutants, power, ir, exceptions,
         clocks, constrained, sdc, goals
   SIGNOFF PASS churn_eac: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: setup_slack_ns=0.087027 hold_slack_ns=0.008908 power_mw=64.867
   die_area_um2=20184 cell_area_um2=6331.3 wire_length_um=3.1372e+05

   churn_eac_1ghz (--record)
   PASS  the same 28 checks
   SIGNOFF PASS churn_eac_1ghz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: period_ns=1 setup_slack_ns=0.057478 hold_slack_ns=0.009873
   power_mw=76.441 die_area_um2=20184 cell_area_um2=6384.9
   wire_length_um=3.2424e+05

The ``--release`` runs at 9af39cc took 17 and 18 minutes and read the same,
with the record check added:

.. code-block:: text

   churn_eac       PASS  record       18 of 18 items passed
                   SIGNOFF PASS churn_eac: 29 passed; not applicable: frozen,
                   antenna, rebuilt, levels, faults
   churn_eac_1ghz  PASS  record       18 of 18 items passed
                   SIGNOFF PASS churn_eac_1ghz: 29 passed; not applicable:
                   frozen, antenna, rebuilt, levels, faults

The own checks passed for both grades in the same makes, and each rejected
its bad input (8 of 8 for each grade).

.. list-table::
   :header-rows: 1

   * - Own check
     - churn_eac
     - churn_eac_1ghz
   * - SLVT share of cells
     - 0.42%
     - 2.31%
   * - straps, share of the M6 and M7 tracks
     - 15.66% and 14.96%
     - 15.66% and 14.96%
   * - shapes on V7, M8, V8, M9, V9
     - none
     - none
   * - core_clk skew at SS and FF, against 5% of the period
     - 42.3 and 30.3 ps, of 58.8
     - 41.6 and 29.8 ps, of 50.0
   * - scan shift through all nine chains
     - no wrong bit
     - no wrong bit
   * - control outputs unknown after reset
     - none
     - none
   * - clock-path slew limits in the constraints
     - none
     - none
   * - hold delay cells (``make hold-classes``)
     - 916
     - 899

The hand-off of both grades was read back as run handoff-3
(runs/handoff_readback.rst): no port path fails at SS, TT or FF under the
hand-off files or the models, and the SS models' core_clk minimum periods
are 1104.4 ps (churn_eac) and 941.7 ps (churn_eac_1ghz).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0, 850 MHz (49c076c)
     - release 1.1, 850 MHz
     - release 1.1, 1.0 GHz
   * - setup slack, func, SS
     - +103.0 ps
     - +87.0 ps
     - +57.5 ps
   * - hold slack, func and shift, FF
     - +10.4 ps
     - +8.9 ps
     - +9.9 ps
   * - clock skew, port skew (sign-off)
     - 26.4 ps, 12.2 ps
     - 30.7 ps, 16.7 ps
     - 28.0 ps, 11.4 ps
   * - static IR drop, power (workload, TT)
     - 1.62%, 65.0 mW
     - 1.62%, 64.9 mW
     - 1.91%, 76.4 mW
   * - synthesized cells, placed cells, cell area
     - 29,829, 34,226, 6,332 um2
     - 29,926, 34,209, 6,331 um2
     - 30,007, 34,485, 6,385 um2
   * - LVT and SLVT cells
     - 2,285 and 128
     - 1,973 and 145
     - 4,142 and 796
   * - hold delay cells
     - 933
     - 916
     - 899
   * - wire length
     - 325,226 um
     - 313,724 um
     - 324,236 um
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.4%, 98.9%
     - 99.4%, 98.9%
     - 99.6%, 99.2%
   * - mutants caught (all, control)
     - 93.3%, 95%
     - 93.3%, 95%
     - 93.3%, 95%

The 850 MHz grade lost 16 ps of setup against release 1.0. The netlist
differs by the three duplicate registers, and its worst path is now a
ready input, send_ready into the egress count (+87.0 ps), with the S3 key
search into the replay queue's counter at +87.8 ps. The power and IR
figures of both grades are estimates: the SRAMs' power is their Liberty
power plus the specification's figures, scaled by 1000/850 at 1.0 GHz. The
1.0 GHz power comes from the bench's workload run at 1.000 ns, at TT.
Line and branch coverage read slightly higher in the 1.0 GHz run of the same
bench. We have not traced which lines the shorter period reaches.

Critical paths of the 1.0 GHz grade
-----------------------------------

From the sign-off command's timing reports of churn_eac_1ghz
(timing/MODE/CORNER/setup.rpt and hold.rpt). Input paths count their
outside delay from the register at the mean clock arrival (250.7 ps at SS).
Launch and capture are the clock arrivals at the two registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start
     - End
     - Where the time goes
   * - setup, func, SS
     - +57.5 ps
     - send_ready (port)
     - u_egress.count[2]
     - 530 ps outside from 250.7 ps; inside 303 ps in 10 cells: the input buffer 26 ps, an SLVT enable decode (INV, AND2, OR2, INV) 76 ps, then the egress queue's count adder (AO32, XNOR2, two FAx1, NOR2) 197 ps. The count register's clock arrives at 210.0 ps, 40.7 ps before the mean, and the check takes 35 ps of uncertainty and 34 ps of setup
   * - setup, func, SS
     - +60.7 ps
     - miss_ready (port)
     - u_host.miss_data[3]
     - 650 ps outside; inside 189 ps: the input buffer 41 ps, OR2 29 ps, a repair buffer that drives the 47 enables of the miss request register 55 ps, AND2 and AO21 63 ps. Capture at 208.5 ps, 42.2 ps before the mean
   * - setup, func, SS
     - +62.3 ps
     - send_ready (port)
     - u_egress.count[3]
     - the same path into the next count bit
   * - setup, shift, SS
     - +6,587.5 ps
     - send_ready (port)
     - u_egress.count[2]
     - 3.0 ns of input delay at 10 ns; the same 303 ps inside
   * - hold, func and shift, FF
     - +9.9 ps
     - u_ingress.s3_data[30]
     - u_pending.g_entry[18].key_q[34]
     - launch 128.7 ps, data 31.5 ps (clock to Q, straight into the entry's key register); capture 148.2 ps behind a clock gate of the entry, +8 ps of uncertainty and 6.7 ps of hold time, less 12.6 ps of reconvergence credit
   * - hold, func and shift, FF
     - +11.0 ps
     - csr_addr[12] (port)
     - u_csr.address_q[12]
     - input delay 0 at the mean reg_clk arrival (36.1 ps); port buffer 16 ps and AO32 13 ps against a capture clock of 42.7 ps, 8 ps of uncertainty and 3.9 ps of hold time
   * - hold, func and shift, FF
     - +11.1 ps
     - u_pending.g_entry[45].mapping_q[19]
     - u_pending.g_entry[29].mapping_q[19]
     - launch 123.3 ps, data 37.7 ps (clock to Q into the next entry's mapping register); capture 149.2 ps behind another entry's clock gate

Every worst path of the grade is a ready input, a data input or a direct
register-to-register transfer. The S3 key search, the worst path of release
1.0, is no longer among the three worst. No worst setup or hold path starts
or ends at an SRAM pin; paths that do are estimates.

What failed or went unchecked
-----------------------------

- The first ``--release`` of each grade started in the clone before it had
  taken 9af39cc, with the new runs/signoff.csv copied in but not committed.
  Both were stopped within 20 seconds and run again after the clone took the
  commit. Their logs were not used.
- The whole-block proof of the port register change gave no answer within
  20 minutes. The module proofs of eac_host and eac_ingress passed, and so
  did the block's proof with every register outside ingress and the host
  ports cut.
- ``.ci/run`` in a fresh clone with an empty HOME passed in 21 minutes at
  daa5198, on a machine that also ran the release build, over the aim of 20
  minutes. At d3570e9, with nothing else running, it passed in 14.3
  minutes.
- SRAM timing and power rest on typical-only models, and DRC and LVS see
  the SRAMs as black boxes. The DRC deck ran on the windows that the command
  samples (45 of 221).
- The hand-off read-back times the interface ports in the functional mode.
  Scan ports, reset pins and shift-mode port paths are not in its port
  check, and the hand-off GDS was not put through DRC or LVS apart from the
  sign-off command's runs on the same layout.
- ``make test`` runs the bench in the simulator at the 850 MHz period only.
  The 1.0 GHz grade's bench runs at 1.000 ns through the sign-off command.
