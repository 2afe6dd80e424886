Release 1.0
===========

Run release-1.0: ``make signoff`` in a fresh clone at commit 49c076c, with
build/ empty. The build, the hand-off folder and the own checks took 5
minutes. Two sign-off commands then ran on that build, because the command
writes runs/signoff.csv only in a run of its own and compares a release
with it:

1. ``signoff run signoff/churn_eac.toml --record`` (18 minutes), which wrote
   runs/signoff.csv, committed as a0df200;
2. ``signoff run signoff/churn_eac.toml --release`` at a0df200 on the same
   build, since a0df200 changes only runs/signoff.csv.

.. code-block:: text

   PASS  lock, placement, size, grid, design, structure, crossings, equiv,
         bench, coverage, lvs, parasitics, electrical, corners, slack,
         macros, routing, rtl, gatesim, drc, mutants, power, ir, clocks,
         constrained, sdc, goals
   SIGNOFF PASS churn_eac: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record          (the --record run)
   figures: setup_slack_ns=0.10297 hold_slack_ns=0.010359 power_mw=64.981
   die_area_um2=20184 cell_area_um2=6332.3 wire_length_um=3.2523e+05

The ``--release`` run (14 minutes) read the same, with the record check
added:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS churn_eac: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The own checks of the same make all passed and each rejected its bad input
(8 of 8): SLVT 0.37% of cells, straps on 15.7% of the M6 and 15.0% of the M7
tracks, no shape on V7, M8, V8, M9 or V9, core_clk skew of 40.9 ps at SS
and 25.8 ps at FF (limit 58.8 ps), a shift through all nine chains with no wrong bit, no unknown control
output after reset, and no clock-path slew limit in the constraints.
``make handoff`` wrote all 18 views and the manifest at 49c076c, and
``make handoff-readback`` read them back (runs/handoff_readback.rst, run
handoff-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (b4eb5ba)
     - release 1.0 (49c076c)
   * - setup slack, func, SS
     - +77.3 ps
     - +103.0 ps (u_ingress.s3_data[31] to u_pending.u_replay_queue.count[4])
   * - hold slack, func and shift, FF
     - +5.7 ps
     - +10.4 ps (csr_addr[10] to u_csr.address_q[10])
   * - clock skew, port skew
     - 24.9 ps, 14.6 ps
     - 26.4 ps, 12.2 ps
   * - static IR drop, power (workload, TT)
     - 1.62%, 65.0 mW
     - 1.62%, 65.0 mW (estimates: SRAM power from the specification's figures)
   * - die area (goal at most 20,184.0 um2)
     - 20,184 um2
     - 20,184 um2
   * - placed cells, cell area, utilization
     - 36,297, 6,487 um2, 63.0%
     - 34,226, 6,332 um2, 62.2%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.4%, 98.9%
     - 99.4%, 98.9%
   * - mutants caught (all, control)
     - 86.7%, 85%
     - 93.3%, 95%

The layout is the one of run signoff-3, rebuilt exactly: the RTL, the
constraints and the flow are unchanged since 331cd96, and the new bench
cases change no netlist. Its critical paths are listed in
runs/signoff_3.rst. None of the worst setup or hold paths starts or ends at
an SRAM pin. Paths that do are estimates, since the SRAMs' timing views are
typical only, and the flow's timing of this layout puts the worst of them at
+104 ps of setup (into the link SRAM's write data) and +16.5 ps of hold
(into a data SRAM's write data, against the model's 50 ps).

Mutants that survived the draw: 5 (u_park.u_write_buffer.last_valid stuck
at 1), 19 (u_way0.u_data_ram.ce stuck at 1) and 102 (u_csr.access_done
inverted as the condition that clears u_csr.pending_q). The testbench
documentation gives what each changes and what was tried.

CI (``.ci/run`` with an empty HOME, in a fresh clone at 3628e2e) passed in
9.2 minutes: bench, coverage and mutants by sign-off, the flow through scan
stitching, equivalence of its netlist, the early sign-off and the
floorplan check on its bad inputs.

Not checked: the SRAMs are black boxes in DRC and LVS, since the kit has no
layout for them, and their timing and power rest on typical-only models.
The DRC deck ran on the windows that the command samples. The hand-off's
simulation netlist was linked and timed, not simulated, and the hand-off
GDS was not put through DRC or LVS apart from the sign-off command's own
runs on the same layout.
