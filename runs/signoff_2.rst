Sign-off at RTL freeze
======================

Run signoff-2: ``make signoff SIGNOFF_FLAGS=--record`` at commit b4eb5ba, from
synthesis of the frozen RTL through routing, the ECO stage, the hand-off
views, the own checks and their bad inputs, and the sign-off command. The
build took about 4 minutes and the command 16. The figures went into
runs/signoff.csv.

.. code-block:: text

   PASS  crossings    6 of 6      PASS  slack        36 of 36
   PASS  bench        16 of 16    PASS  clocks       16 of 16
   PASS  gatesim      24 of 24    PASS  drc          3 of 3
   PASS  mutants      2 of 2      PASS  lvs          7 of 7
   PASS  power        4 of 4      PASS  ir           2 of 2
   SIGNOFF PASS churn_eac: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (ed0a31e)
     - signoff-2 (b4eb5ba)
   * - setup slack at SS
     - +104 ps
     - +77 ps
   * - hold slack at FF
     - +6.4 ps
     - +5.7 ps
   * - clock skew, port skew
     - 31 ps, 18 ps
     - 25 ps, 15 ps
   * - static IR drop
     - 1.63%
     - 1.62%
   * - power (workload, TT)
     - 65.0 mW
     - 65.0 mW
   * - placed cells, cell area
     - 36,714, 6,474 um2
     - 36,297, 6,487 um2
   * - line and branch coverage
     - 99.4%, 98.1%
     - 99.4%, 98.9%
   * - mutants caught (all, control)
     - 90%, 85%
     - 87%, 85%
   * - crossings
     - FAIL
     - PASS

The crossing failure of signoff-1 is gone with the bypass and the listed
handshake. Setup slack moved by 27 ps, and the paths show why. We rebuilt the
layout of signoff-1 from its commit and timed both at SS with the flow's
extraction. The worst path of signoff-2 runs from the S3 key register
through the pending-fill search to the replay queue's count adder. It had
+150 ps in signoff-1 and +62 ps in signoff-2, with the same logic and the
same clock arrivals within 11 ps. In signoff-1 its launch flop was LVT
(clock to Q 67 ps) and the compare gates SLVT and LVT. In signoff-2 the
flop was RVT (91 ps) and the compare gates RVT and LVT, about 100 ps more
in all. Timing repair works only on paths that miss at its stage, with no
setup margin, so which paths get faster cells depends on which dipped below
zero at the tree and global route stages. The small netlist change (the
reset synchronizers and the SRAM enables) moved that. It is not spread
between runs, since layout runs at a fixed thread count repeat exactly.

Hold at FF stays thin (+5.7 ps) because hold repair pads to a 5 ps margin
only. The delay cells that it took are counted by class in
runs/hold_repair.rst.

The own checks on the same layout (``make own-checks``) pass: SLVT 0.32% of
cells, straps on 15.7% of the M6 and 15.0% of the M7 tracks, no shape on V7,
M8, V8, M9 or V9, core_clk skew 37.5 ps at SS and 26.0 ps at FF, a scan shift
through all nine chains with no wrong bit, and no unknown control output
after reset. Each of them rejected its bad input in the same run.

Not checked: the SRAMs are black boxes in DRC and LVS (the kit has no layout
for them), their timing rests on typical-only models with a 10% derate, and
the DRC deck ran on 45 of the die's 221 windows, as the command samples them.
