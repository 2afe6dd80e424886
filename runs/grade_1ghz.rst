Closing the 1.0 GHz grade
=========================

Runs grade-1 and grade-2 took the block from 1.176 ns to 1.000 ns with the
flow of release 1.0, unchanged but for the grade's period. Each is ``make
GRADE=churn_eac_1ghz synth route eco`` on 4 threads, about 4 minutes.
grade-1 ran the release-1.0 RTL at commit f4fd8a7, grade-2 the RTL with the
split ready port registers (committed as a095b05) on the flow of f4fd8a7.
Figures are the flow's timing at SS on extracted wires after the ECO stage,
unless a line says otherwise.

Before either run, the locked bench passed at 1.000 ns (sign-off ``bench``,
16 of 16 items, hit lookups and replay sends 1.0 per cycle, hit latency 4).

What was missing
----------------

The release-1.0 layout timed at 1.000 ns failed at 1,646 endpoints. The
worst was the S3 key search into the replay queue's counter,
u_ingress.s3_data[31] to u_pending.u_replay_queue.count[4], at -89.3 ps,
then inval_ready at -84.2 ps and the link SRAM's write data at -72.3 ps.
The table of path classes is in the design specification, section "Speed
grades".

First try: a clock that was never read
--------------------------------------

The first synthesis of the grade ran with no clock. The constraints now
read the periods from the grade's design description, and synthesis may
only read files in the folders that it is given, so create_clock failed.
Synthesis reports that as a warning, went on, and built the design for
area. Synthesis now gets the description's folder, and any constraint that
it cannot apply stops the build.

grade-1 and grade-2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-1
     - grade-2
   * - setup WNS at SS, after routing
     - +27 ps
     - +53 ps
   * - hold WNS at FF
     - +9 ps
     - +11 ps
   * - worst core_clk path between registers
     - +30.5 ps, s3_data[91] to the replay queue's count[5]
     - +58.3 ps, s3_data[19] to entries_used[5]
   * - worst port path
     - +26.7 ps, inval_valid into hop_valid
     - +52.7 ps, send_ready into the egress count
   * - cells, cell area
     - 34,947, 6,418 um2
     - 34,485, 6,385 um2
   * - LVT and SLVT cells
     - 2,373 and 136
     - 4,142 and 796 (2.31%)
   * - router violations, overflow
     - 0, 0
     - 0, 0

Both runs close at 1.000 ns with the flow of release 1.0. Synthesis at the
grade's period maps the deep cones to faster structures, and repair does the
rest. The RTL change of grade-2 moved inval_ready from +93.1 to +109.0 ps.
The other differences between the runs lie on paths that the change does
not touch, and come from a different netlist taking another path through
placement and repair.

An earlier try with the release-1.0 RTL, before the flow held the port
nets, met timing as grade-1 does (+30 ps of setup, +8 ps of hold), but its
setup repair had replaced the input buffers of lookup_valid and scan_mode
with inverters, which the stage check of port buffers reported from the
clock tree on. The flow now holds the nets between the ports and their
buffers once they are buffered, so repair can still size the buffers but
no longer removes them. grade-1 and grade-2 then had no failed stage check
from floorplan to ECO, with the flow strict.

Sign-off's timing of grade-2
----------------------------

``signoff run signoff/churn_eac_1ghz.toml --only
slack,clocks,electrical,sdc,constrained,exceptions`` on grade-2's ECO
layout passed all six checks (17 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1 setup_slack_ns=0.057478 hold_slack_ns=0.009873

The worst setup path is send_ready into u_egress.count[2] (+57.5 ps), the
next miss_ready into the miss request register. Both are ready inputs that
must act in the cycle they arrive.

The own checks of grade-2's ECO layout all passed, and each rejected its
bad input: SLVT 2.31% of cells, straps on 15.66% of the M6 and 14.96% of the
M7 tracks, no shape above M7, core_clk skew 41.6 ps at SS and 29.8 ps at FF
against 50 ps, a shift through all nine chains with no wrong bit, and no
unknown control output after reset. ``make hold-classes`` counted 899 hold
cells (release 1.0: 933). The hand-off of grade-2 read back clean: worst
port path at SS +55.1 ps under the hand-off files and +54.2 ps under the
model (miss_data[42]), SS core_clk minimum period 941.7 ps.

Not tried
---------

No setting of the flow differs between the grades, since none was needed.
The clock tree was not narrowed and no useful skew was used. The whole
block's proof of the port register change gave no answer within 20
minutes. The module proofs of eac_host and eac_ingress passed, and so did
the block's proof with every register outside ingress and the host ports
cut.
