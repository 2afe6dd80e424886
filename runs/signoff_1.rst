First full sign-off
===================

Run signoff-1: ``make signoff`` at commit ed0a31e, the first routed layout
(RTL before the reset synchronizers lost their scan bypass). The command ran
every check in 15 minutes.

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack        36 of 36
   PASS  grid         7 of 7      PASS  corners      11 of 11
   PASS  size         2 of 2      PASS  lvs          7 of 7
   PASS  structure    7 of 7      PASS  routing      6 of 6
   PASS  design       14 of 14    PASS  rtl          6 of 6
   PASS  bench        16 of 16    PASS  gatesim      24 of 24
   PASS  macros       15 of 15    PASS  drc          3 of 3
   FAIL  crossings    1 of 4      PASS  mutants      2 of 2
   PASS  coverage     3 of 3      PASS  power        4 of 4
   PASS  equiv        6 of 6      PASS  constrained  19 of 19
   PASS  parasitics   3 of 3      PASS  clocks       16 of 16
   PASS  electrical   13 of 13    PASS  ir           2 of 2
   PASS  sdc          21 of 21    PASS  goals        3 of 3
   ERROR record       runs/signoff.csv has no row for churn_eac
   SIGNOFF FAIL churn_eac (not signed off): 27 passed; failed: crossings, record

   setup_slack_ns 0.1037   hold_slack_ns 0.0064   clock_skew_ns 0.031
   ir_drop_pct 1.63        power_mw 65.0          utilisation_pct 62.9
   lines_percent 99.4      branches_percent 98.1  mutants_percent 90 / 85

Two causes. The register crossing had no [[crossing]] entries yet, which the
run drafted. And the reset check found the raw reg_rst_n pin reaching the
register port's request and pending flops:

.. code-block:: text

   fail reset/core_rst_n: reg_rst_n to u_csr.pending_q: stage 1 of 2
        (u_csr.pending_q) must feed one flip-flop of its own clock and nothing else

The netlist shows why. The reset synchronizer's scan bypass
(rst = scan_mode ? ~rst_n : stage3) was merged by synthesis into the
consumers' logic as an OA222 that keeps the consensus term
(rst_n | stage3). With scan_mode held low the pin has no logical effect, but
it still reaches those flops' D inputs, where an edge of the asynchronous pin
can disturb a flop of reg_clk. All resets in the block are synchronous, so
scan controls them through the synchronizer flops in the chains, and the
bypass has no test purpose. We removed it, let scan_mode disable the SRAMs
in test mode instead, and listed the handshake's synchronizers and held data
as crossings. The record row is written by the next full run.
