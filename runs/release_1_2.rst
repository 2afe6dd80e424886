Release 1.2
===========

Release 1.2 adds WAY_DISABLE in both grades. Each grade was built from a
fresh clone at 5c9f9f6 with an empty build folder by ``make signoff
GRADE=... SIGNOFF_FLAGS=--record``, which builds and signs off the grade's
base, then applies the ECO to the base, builds the hand-off folder, runs the
own checks with their bad inputs, and signs off the grade. All four levels
ended in SIGNOFF PASS and every own check passed and rejected its bad
inputs. The lock check was not applicable in that clone, since it lay apart
from the locked files. After runs/signoff.csv took the recorded figures
(d87b4e2), ``signoff run --release`` of each grade ran on the same build in
a clone beside the locked files: SIGNOFF PASS, 30 checks each, lock and
record (18 of 18 items) among them.

The ECO places new cells and moves no base cell, after three metal-only
attempts on the spares missed setup by 300 ps or more (runs/eco_1_2.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz: 1.1
     - 850 MHz: 1.2
     - 1.0 GHz: 1.1
     - 1.0 GHz: 1.2
   * - Setup at SS
     - +87.0 ps
     - +63.7 ps
     - +57.5 ps
     - +24.9 ps
   * - Hold at FF
     - +8.9 ps
     - +8.6 ps
     - +9.9 ps
     - +9.6 ps
   * - Cells placed
     - 34,209
     - 34,784
     - 34,485
     - 35,127
   * - Cell area (um2)
     - 6,331
     - 6,396
     - 6,385
     - 6,502
   * - Power at the workload, TT (estimate)
     - 64.9 mW
     - 64.9 mW
     - 76.4 mW
     - 76.6 mW
   * - IR drop (estimate)
     - 1.62%
     - 1.63%
     - 1.91%
     - 1.91%
   * - core_clk skew at SS (own check)
     - 42.3 of 58.8 ps
     - 39.3 of 58.8 ps
     - 41.6 of 50.0 ps
     - 39.8 of 50.0 ps
   * - SLVT share (own check)
     - 0.42%
     - 0.64%
     - 2.31%
     - 0.64%
   * - Mutants caught, all and control
     - 93.3%, 95%
     - 96.7%, 95%
     - 93.3%, 95%
     - 96.7%, 95%

Frozen check of the ECO against its base:

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1.0 GHz
   * - cells_added
     - 132
     - 120
   * - cells_removed (spare flops renamed as registers)
     - 8
     - 8
   * - cells_resized, cells_moved
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - 315
     - 277

At 850 MHz the 132 added cells are the patch's 124 new gates and buffers and
the 8 spare flops under their new names, the mask registers named as in the
RTL. The same 8 count as removed under their spare names. They keep their
places and clock.

Worst paths
-----------

At 850 MHz the worst setup path at SS runs from the S3 op kind
(u_ingress.s3_kind[1]) into the park buffer's prefetched slots, +63.7 ps,
tied with send_ready into the egress count, both of them base paths that
the ECO did not touch. The worst hold at FF is the register port's
csr_wdata into its write-data register, +8.6 ps, as in release 1.1.

At 1.0 GHz the worst setup path is a port path of the base, fill_data[60]
into the host operation register, +24.9 ps against the 650 ps outside (the
base had +25.8 ps there). The worst hold at FF is between two pending-fill
entries' mapping registers, +9.6 ps.

What failed on the way, and what went unchecked
-----------------------------------------------

- The first release run stopped at once: the speed grade's make called its
  base's with FLOW_DIR and FLOW_NETLIST exported, so the base would have
  been built in the grade's folder (fixed in 5c9f9f6).
- Before the release, a partial sign-off of the 850 MHz ECO failed
  ``electrical`` on seven pins (worst 0.409 ns of slew against 0.32 ns):
  new cells placed far from the base register or gate that fed them. Each
  such driver now feeds a buffer beside it, and the ECO's final stage fails
  on a missed limit.
- The planted-line run failed sign-off's gate-level simulation at first,
  since those runs prefix the flat instance names (tb/README.rst).
- The metal-only attempts were timed in the flow only.
- The M6 and M7 shapes of the release layouts differ from the base's, since
  touched nets route up to M7. Sign-off's frozen check holds the placement,
  pins, ports, outline and clock tree, not those layers.
- Write enables that ignore the mask cannot be seen at the ports, so no
  bench run catches that fault (tb/README.rst).
- SRAM figures rest on typical-only models and are estimates.
