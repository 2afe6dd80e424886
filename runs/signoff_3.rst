Sign-off with the chains in clock-net order
===========================================

Run signoff-3: ``make signoff`` in a fresh clone at commit 331cd96, with
build/ empty, under the limits that now hold the outline goal (die area at
most 20,184.0 um2). The build and the own checks took 6 minutes. The first
sign-off command of that make stopped at once:

.. code-block:: text

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

tb/pending held only its header, so we removed it (commit 85f5f0b) and ran
the sign-off command again on the same build. It took 21 minutes.

.. code-block:: text

   PASS  lock, placement, grid, size, design, structure, equiv, bench,
         crossings, macros, lvs, coverage, electrical, parasitics, corners,
         slack, routing, rtl, gatesim, drc, mutants, power, ir, clocks,
         constrained, sdc, goals (4 of 4)
   FAIL  record       15 of 18 items passed
         fail cell_area_um2: 6332.3, recorded as 6487.3 (within 130)
         fail setup_slack_ns: 0.10297, recorded as 0.077325 (within 0.0235)
         fail wire_length_um: 3.2523e+05, recorded as 2.9244e+05 (within 5.85e+03)
   SIGNOFF FAIL churn_eac (not signed off): 28 passed; failed: record

Every design check passed. The record check compares the main figures with
runs/signoff.csv, which still held signoff-2's, and three of them moved with
the new chain order. The next full run records them. The own checks of the
same make all passed: SLVT 0.37%, straps on 15.7% of the M6 and 15.0% of
the M7 tracks, no shape on V7 to V9, core_clk skew 38.6 ps at SS and 24.1 ps
at FF, a shift through all nine chains, and no unknown control output after
reset. Each rejected its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (b4eb5ba)
     - signoff-3 (331cd96)
   * - setup slack, func, SS
     - +77.3 ps
     - +103.0 ps
   * - hold slack, func and shift, FF
     - +5.7 ps
     - +10.4 ps
   * - clock skew, port skew
     - 24.9 ps, 14.6 ps
     - 26.4 ps, 12.2 ps
   * - placed cells, cell area
     - 36,297, 6,487 um2
     - 34,226, 6,332 um2
   * - hold delay cells
     - 2,998
     - 933
   * - wire length
     - 292,442 um
     - 325,226 um
   * - static IR drop, power (workload, TT)
     - 1.62%, 65.0 mW
     - 1.62%, 65.0 mW
   * - line and branch coverage
     - 99.4%, 98.9%
     - 99.4%, 98.9%
   * - mutants caught (all, control)
     - 86.7%, 85%
     - 86.7%, 85%

The hold cells and the cause of the change are in runs/hold_repair.rst.
Wire length grew by 11%, since a leaf group behind a clock gate can be
spread over the die and the chain now visits each group once. The layout
still routed with no overflow and no router violation.

Critical paths
--------------

From the sign-off command's timing reports (timing/MODE/CORNER/setup.rpt and
hold.rpt). Launch and capture are the clock arrivals at the two registers,
and data is the time from the launch clock pin to the endpoint.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start
     - End
     - Where the time goes
   * - setup, func, SS
     - +103.0 ps
     - u_ingress.s3_data[31]
     - u_pending.u_replay_queue.count[4]
     - launch 248 ps, capture 211 ps; data 974 ps in 27 stages: clock to Q 83, the S3 key fan-out and compare against the entries (XOR, AND trees), the match OR, then the replay queue's count adder (FAx1 chain, 73 ps in its last stage)
   * - setup, func, SS
     - +107.6 ps
     - u_ingress.s3_data[31]
     - u_pending.u_replay_queue.count[5]
     - the same path into the next count bit
   * - setup, func, SS
     - +118.1 ps
     - u_ingress.s3_data[26]
     - u_pending.u_request_queue.count[4]
     - the same search into the miss request queue's count adder; data 969 ps in 26 stages
   * - setup, shift, SS
     - +6,501.7 ps
     - lookup_valid (port)
     - u_host.fill_seen
     - 3.0 ns of input delay at 10 ns; data 393 ps in 10 stages
   * - hold, func and shift, FF
     - +10.4 ps
     - csr_addr[10] (port)
     - u_csr.address_q[10]
     - input delay 0 at the mean reg_clk arrival (37 ps); port buffer 16 ps and AO32 13 ps against a capture clock of 44 ps, 8 ps of uncertainty and the flop's hold time
   * - hold, func and shift, FF
     - +10.4 ps
     - csr_addr[12] (port)
     - u_csr.address_q[12]
     - as above
   * - hold, func and shift, FF
     - +10.5 ps
     - csr_addr[11] (port)
     - u_csr.address_q[11]
     - as above

None of these paths starts or ends at an SRAM pin, so none rests on the
SRAMs' typical-only timing models. The paths that do are estimates. In the
flow's own timing of the same ECO database (one corner a session,
extracted), the worst of them are:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (estimate)
     - Path
   * - setup, SS, into an SRAM
     - +104 ps
     - write buffer to u_park.u_link_ram write data (wd_in[8])
   * - setup, SS, from an SRAM (the read bus)
     - +166 ps
     - u_way0.u_tag_ram read data through compare, hit select and merge to u_resolve.s3_mapping[37]
   * - hold, FF, into an SRAM
     - +16.5 ps
     - to u_way3.u_data_ram write data (wd_in[7]), against the model's 50 ps hold

Not checked: the SRAMs are black boxes in DRC and LVS, since the kit has no
layout for them, and their timing and power rest on typical-only models
(derated 10% for timing). The DRC deck ran on the windows that the command
samples, not the whole die.
