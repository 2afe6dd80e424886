Design review
=============

The plan was reviewed before design work and again after each change to it,
each time by readers who had no part in it and were given only the
requirements and the plan of the day. They worked
concrete cases through it and reported only faults that they could show. The
tables give the failing case, its severity, the fix, and the test or run that
covers it. Bench runs are named as in ``design.json``. Runs of the layout
flow are recorded under ``runs/``.

Review of the architecture plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. More distinct misses than entries, or a hot key joining for longer than a fill's round trip, stalled the pipeline behind S4, and the fill that would free an entry could never reach the array.
     - serious
     - S1 to S3 never stall. Ingress admits a lookup only with credits for every resource it may need, counting every lookup in flight. Host operations win S1.
     - bench ``test=overflow``; deadlock check of the pipeline model (``make model``)
   * - 2. A stall at S4 lost the SRAM read data of the operation behind it.
     - serious
     - Nothing between the SRAM read and its capture stalls. Our SRAM models drive X when not reading, so a wrong capture shows.
     - bench ``test=backpressure`` on those models
   * - 3. A late or duplicate fill could cache a key twice.
     - serious
     - Request generation in miss and fill. A fill is used only for a waiting entry with the same generation and key. A fill writes the way that holds its tag, and an invalidation clears every matching way. The host drops requests made before a core reset.
     - bench ``test=fills``; message model with duplicated fills
   * - 4. An invalidation between a fill's acceptance and its write stranded the entry or replayed a removed mapping.
     - serious
     - Only a waiting entry can be stale. A stale entry's fill is not cached and is requested again. An invalidation closes a filled or replaying entry.
     - bench ``test=fills``; both models
   * - 5. A port accepted a transfer on the first edge of a reset, and the transfer was lost.
     - serious
     - Ports are cleared by the synchronized reset one edge before the logic behind them (changed again by the second review, case 6).
     - bench ``test=core_reset``, ``test=reg_reset``, ``test=both_resets``
   * - 6. Lookups of a key whose fill was replaying were lost, duplicated or slowed.
     - serious
     - A lookup that matches the replaying entry enters the tail FIFO and leaves after the list.
     - bench ``test=races``, ``test=workload``
   * - 7. The first lookups after a sweep read sets that were still being written.
     - serious
     - Two empty slots follow every array write, sweep writes included. Ports open only after the last sweep write.
     - bench ``test=flush``, ``test=core_reset``
   * - 8. The stage table left the SRAM's one-cycle output unused, which needed 392 capture flops.
     - minor
     - Compare, select and merge finish in the read cycle. The hit latency is 4.
     - placed timing at SS (run place-48: +12 ps) and sign-off slack on the routed layout (run signoff-2: +77 ps)
   * - 9. The hit latency held only in an idle pipeline.
     - serious
     - All waiting happens before acceptance. Replays take free slots and alternate with lookups.
     - bench ``test=workload``, figure hit_latency_cycles
   * - 10. Macro power for IR was counted low.
     - serious
     - The sheet's macro figures are added to each SRAM's own power, and supply enters at three rows of feed pins on M7.
     - sign-off power and IR checks on the routed layout, fed at the feed-row pins only (run signoff-2: 1.62% of drop)
   * - 11. The floorplan had no vertical margin for halos.
     - minor
     - A core of at least 431 rows, sized again from synthesis.
     - floorplan check (``make check-floorplan``) on runs place-48 and signoff-2

Second review of the plan
-------------------------

These cases were found by reading the plan. Each one either held for the
plan as written or was fixed in the design specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. A used fill that waits for the replay engine had no state. Two fills close together deadlocked on the single tail FIFO, or an invalidation marked a consumed fill stale.
     - serious
     - A filled state that holds the mapping. Lookups join its list, an invalidation closes it, and only the replaying entry uses the tail FIFO.
     - bench ``test=fills``
   * - 2. Steady hit traffic kept a lookup in S1 to S3, so a replayed entry was never freed and later replays starved.
     - serious
     - An entry is freed when its list and tail FIFO are empty and the lookup at S3 does not match it.
     - bench ``test=backpressure``
   * - 3. A lookup accepted one cycle after an invalidation had no slot behind it without breaking the hit latency.
     - serious
     - Host ports sample valid first and raise ready only after lookup_ready has closed for the operation's slot and its two bubbles.
     - bench ``test=races``, ``test=fills``
   * - 4. An invalidation that closed a replaying entry at acceptance let an earlier lookup of the key, still in S1 or S2, overtake the parked sends. A flush had the same fault.
     - serious
     - Table decisions of every operation are taken at S3, in slot order.
     - bench ``test=races``
   * - 5. A seed write could change the hash under an accepted lookup and read another key's line.
     - serious
     - The seed changes only at the first op of a flush, with no lookup in the pipeline.
     - bench ``test=flush``
   * - 6. An asynchronously gated ready or acknowledge could change inside a running neighbour's setup window.
     - serious
     - Resets are synchronized on assertion too. Ports are cleared by the first synchronized stage, the logic one edge later. No output is gated asynchronously.
     - every bench run checks that those outputs change only at their own clock's edges

Review of the design specification
----------------------------------

The third review read the design specification after the changes above.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. Lookups of the replaying entry's own key, accepted on alternate cycles, kept its tail FIFO at the same length for ever, so the entry was never freed.
     - serious
     - Once the list is released, lookup_ready stays low while the tail FIFO is not empty. The entry is freed within about twelve cycles.
     - bench ``test=races`` (a stream of one key while a second fill waits; it fails on a design without the drain)
   * - 2. Joins need a link write and a free-list read each, two accesses of one single-port SRAM per lookup.
     - serious
     - No change of structure. Joins are specified at one per two cycles or better, and credits hold admission to that rate. Hits that join nothing are not limited.
     - bench ``test=workload`` (throughput figures)
   * - 3. Released sends could overflow the egress queue with send_ready low. The pipeline model found the same fault as a counterexample.
     - serious
     - Replay reads and admission both count replays in flight.
     - bench ``test=backpressure``; pipeline model (``make model``)
   * - 4. After a reset of one side of the register crossing, a new access could take the old acknowledge, or a repeated access could complete the next one.
     - serious
     - The core side shows busy and up levels through synchronizers. The reg_clk side raises a request only when the core side is idle and up, and raises it again after a core reset.
     - bench ``test=core_reset``, ``test=reg_reset``, ``test=both_resets``
   * - 5. The cell area in the first floorplan was below the plan's own flop count.
     - serious
     - The outline is sized from the synthesized area at 56% utilization.
     - runs/sizing.rst and the outline fixed at RTL freeze
   * - 6. A host valid sampled after its own grant could give a second grant.
     - minor
     - Samples up to the transfer edge of a granted operation are ignored.
     - bench ``test=fills``
   * - 7. Returning a released list onto an empty free list wrote the link of a slot already on another list.
     - minor
     - An empty free list takes the released list by its head and tail registers alone. Prefetch reads take buffered link values too.
     - bench ``test=overflow``
   * - 8. A clock-gated group did not see its synchronous reset.
     - minor
     - Every gate's enable includes the reset.
     - bench ``test=core_reset``

Review of the changed specification
-----------------------------------

A fourth reading took the specification after the fixes above, the
register crossing's busy and up levels, and the reset synchronizers without
scan bypass. Most of its cases were already handled by the RTL, which the
specification had not said. The specification now says it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. A replay read and an admitted lookup could both take the last egress place in one cycle.
     - serious
     - Already handled: admission counts the read issued in the same cycle, and a read counts the lookup that lookup_ready may accept. Stated in the specification.
     - bench ``test=backpressure`` (long releases with send_ready low); the egress queue's overflow assertion in every run
   * - 2. A join to the next entry at the edge the engine copied its tail was lost.
     - serious
     - Already handled: the entry is marked replaying when it reaches the head, and its head and tail are copied one cycle later.
     - bench ``test=fills`` (two fills back to back); pipeline model cover point "join at the edge its entry starts replaying"
   * - 3. A replay could read a park word still in the write buffer.
     - serious
     - Already handled: replay reads take the youngest buffered park word and link.
     - pipeline model cover points "replay takes a buffered link" and "replay takes a buffered send"
   * - 4. A register port reset could turn an abandoned access into a write to another register if the held fields were reset.
     - serious
     - Already handled: the held address, write flag and data are never reset. Stated in the specification.
     - bench ``test=reg_reset``
   * - 5. With the synchronizers into reg_clk reset to open values, a request could be raised while the core side was busy.
     - minor
     - Already handled: acknowledge, busy and up all reset to their closed values. Stated in the specification.
     - bench ``test=reg_reset`` (a reset that cuts a waiting flush)
   * - 6. The Resets section still described the older handshake.
     - minor
     - Rewritten to match the register block.
     - n/a
   * - 7. A direct free-list write could be undone by an older buffered link write to the same slot.
     - minor
     - Already handled: the direct write cancels any buffered link write to that slot. Stated in the specification.
     - not reached by a directed test; the pipeline model's ownership invariant covers the free list
   * - 8. A send register on a gated clock would miss its rst_early edge.
     - minor
     - Already handled: the send register has no gate.
     - bench reset runs check that send_valid falls at the stated edge
   * - 9. Three throughput and timing promises lacked their conditions.
     - minor
     - Conditions added to the interface specification.
     - n/a

Review of the scan chain order
------------------------------

A fifth reading took the specification with the scan chains put in order
again by clock net after the tree. Two of its serious cases were already
handled by the flow but not stated, and one reordered chain per run is
checked by the scan shift simulation on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. The rules of the reorder (synchronizer stages together and in order, ports kept, edge of the registers) were not in the specification, so a synchronizer's first stage could end a chain.
     - minor
     - Already handled: the stitch keeps each synchronizer in one chain, the reorder moves its stages as one unit, and every flop is rising-edge. Stated in the specification.
     - the tree stage stops on a chain that would end on a first stage; sign-off ``crossings``
   * - 2. The reordered chains were never verified, since CI checks the chains only on the stitched design.
     - serious
     - Already handled: ``make signoff`` shifts through all nine chains of the routed netlist, with the lengths of the stitch, and a chain that lost or doubled a register fails.
     - own check ``scan_shift`` on the ECO netlist (run signoff-3)
   * - 3. Hold repair before the reorder, or in the functional mode with scan_en held low, would leave the links unrepaired.
     - serious
     - Already handled: the reorder runs between the tree and timing repair, and the kit's scan flops check hold at SI whatever SE is, so the functional repair pads the links. Stated in the specification.
     - sign-off ``slack`` (hold in both modes at SS and FF, run signoff-3); runs/hold_repair.rst
   * - 4. The last register of a chain can change, which can lengthen the net to the scan output.
     - minor
     - None. The scan outputs are timed in both modes (470 ps in the functional mode) and routed clean.
     - sign-off ``slack`` and ``routing`` (run signoff-3)
   * - 5. The order of the leaf groups was not defined and could cross the macro columns often.
     - minor
     - Defined: groups follow their mean position along the stitched chain, which runs along a space-filling curve.
     - global route overflow and total wire length (run signoff-3 against signoff-2)
   * - 6. No rule placed a register that an ECO adds.
     - minor
     - Stated: it joins a chain beside a register of its own leaf.
     - not exercised; no ECO has added a register

Review of the 1.0 GHz grade
---------------------------

A sixth reading took the requirements, the plan with its section on the
1.0 GHz grade, the limits of both grades and the release-1.0 reports. It
checked the grade's plan against its budgets and limits.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. Release 1.0 timed at 1.000 ns fails port paths beyond miss_ready: inval_ready -46.7 ps, miss_ready into the miss request register -35.7 ps, inval_valid -3.6 ps, with fill_data, send_ready and fill_ready close. inval_ready's flop also selects the 96-bit host operation multiplexer.
     - serious
     - Port paths are budgeted as a class of their own (315, 435 and 495 ps inside). Each ready output comes from a register that drives only its pin, with a second register for the logic inside. Data inputs go into registers at their pins, and ready inputs keep a small fan-out, buffered from the pin.
     - the proof of eac_host and eac_ingress against the release-1.0 RTL; the port classes of runs grade-1 and grade-2 (specification, "Speed grades"); sign-off ``slack`` at SS of the 1.0 GHz grade
   * - 2. The hand-off SDC gives outputs about 39 ps less slack at SS than sign-off's reading, and the models read up to 19 ps pessimistic at some host inputs, so a port path could fail at the chip while sign-off passes. Nothing checked it.
     - serious
     - The hand-off read-back fails on any negative port-path slack under the hand-off files or the models at SS, TT or FF, and prints each corner's worst.
     - ``make handoff-readback`` of both grades; ``make handoff-readback-fails`` rejects an SDC that leaves lookup_ready at -10 ps
   * - 3. The flow's reading of release 1.0 is 16 ps worse than sign-off's, and its SS model states a core_clk minimum period of 1089.3 ps. A model over the period fails the chip's minimum-period check where sign-off passes.
     - serious
     - Close to the worse reading. The read-back fails when a model's minimum period exceeds the grade's period, taken from its design description.
     - ``make handoff-readback``; ``make handoff-readback-fails`` rejects a model whose minimum period is raised; the release-1.0 models fail against 1.000 ns (1089.3 ps)
   * - 4. The skew limit of 5% of the period is 50 ps at 1.000 ns, against 40.9 ps at release 1.0, so useful skew has little room.
     - minor
     - The limit is stated. The spread is narrowed before any useful skew is used. The 1.0 GHz grade needed neither.
     - own check ``clock_tree`` on the grade's routed layout
   * - 5. The bench and the power workload would still run at 1.176 ns, and sign-off fails a workload slower than the mode.
     - serious
     - The grade's design description gives 1.0 ns, which sign-off passes to every bench run and to the power workload. The locked bench was run at 1.000 ns before closure started. With reg_clk exactly five periods, each run sees one phase relation, set by its seed.
     - sign-off ``bench`` and ``power`` of churn_eac_1ghz
   * - 6. The SRAM write data has +14.2 ps of hold at FF in release 1.0, from the same S3 registers that start the worst setup paths, so faster cells there could use it up (noted as a risk, not shown).
     - minor
     - Hold cells are counted by endpoint class for the grade as for release 1.0.
     - ``make hold-classes`` (run grade-2: 899 cells, 107 on SRAM inputs)

Review of the way-disable ECO plan
----------------------------------

The first reader was given the requirements, the whole plan with its section
on the way-disable ECO, and the released design's interface, RTL, run
records and sign-off configuration. The second was given only the
requirements and the changed specification (this repository's plan and
interface specification), after the function and the base were written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17. Gating hit and parity alone leaves the raw tag match in charge of the mapping select, the channel merge, the fill way, the invalidation's write and the parity event. After the mask write's flush the first fill of a set takes way 0 even when way 0 is out; a planted line in way 0 counts a parity error and draws the fill there; a hit in way 1 leaves with way 0's mapping; with all ways out a fill consumes an armed ERROR_INJECT bit.
     - serious
     - The mask gates each way's valid bit ahead of the tag match in eac_compare, so no later use sees the way. eac_resolve counts a way out of service as taken, the PLRU bits are steered away from ways out of service, the write enables of such a way are held low, and an injection is used only while some way is in service. The interface specification names the edge at which the mask applies.
     - bench run with ``+then=ways`` (each of the four cases, directed), in RTL and in sign-off's gate-level runs of both grades
   * - 18. A base built from history would be signed off on the new bench and fail it, and a copy without history could not build the release.
     - serious
     - The head RTL is the product. WAY_DISABLE_PRESENT = 0, set through the define EAC_WAY_DISABLE_PRESENT by each base's design description, builds release 1.1's function, and those descriptions list release 1.1's runs only. The equivalence checker proves each base's routed netlist equal to release 1.1's RTL (commit 9af39cc).
     - ``make eq-release`` of both bases (EQUIVALENT); the bases' sign-off runs
   * - 19. A back-door plant through the RTL hierarchy breaks the netlist runs.
     - serious
     - Our SRAM models plant the word themselves, from a plusarg that names the instance, set and word (tb/README.rst), in RTL and netlist runs alike.
     - the planted-line case in sign-off ``gatesim`` of both grades
   * - 20. Hold is budgeted only on the touched nets, while the ECO's route moves neighbouring wires and clock trunks.
     - serious
     - Every net that the ECO does not touch is held as special wiring while the touched ones are routed, and the splice fails if a held shape changed. Clock nets are never routed again. A repair pass puts a new delay cell before any pin that then misses hold.
     - ``make eco`` logs (held shapes compared, 0 changed); frozen ``nets_rerouted``; hold at FF in sign-off of both grades
   * - 21. A freed tie cell stops the hand-off, because the hand-off netlist script exits on a tie cell that drives nothing.
     - serious
     - Each spare group is tied from one tie cell shared by all its inputs. The ECO takes only spare flops, so every tie cell keeps its loads.
     - ``make handoff`` and its read-back on the ECO layout of both grades
   * - 22. The base with spares differs from release 1.1 in every base layer, so the claim of no new base masks holds only against the new base.
     - serious
     - The specification now says that the base of release 1.2 is the layout whose base masks are made, and that later changes go in on it.
     - specification, "Base and spare cells"
   * - 23. One anchor file and one connection list cannot serve two grades whose bases differ.
     - serious
     - Anchors name registers and SRAM pins, which both bases share. Each grade has its own connection list, written from its own base.
     - eco/way_disable/churn_eac.connections.tcl and churn_eac_1ghz.connections.tcl; ``make eco`` of both grades
   * - 24. A write-enable gate behind the base's hold cells makes a short path from the mask flop into an SRAM pin that needs 50 ps of hold.
     - minor
     - The mask reaches every gate through a buffer beside its flop and, over 30 um, a second buffer, which is longer than the hold need.
     - hold at FF in sign-off of both grades
   * - 25. Gating the SRAM's valid output for all its loads also puts the gate on the tag parity tree, which is as deep as the tag compare.
     - minor
     - Kept, since the parity result matters only where the way holds the key. The gate is placed at the SRAM pin and sized up.
     - sign-off ``slack`` at SS of both grades
   * - 26. Touched nets routed again can change M6 and M7.
     - minor
     - The metal-only aim was checked by the frozen layers in the metal-only attempts. The fallback that closed lets touched nets use M6 and M7, and says so.
     - runs/eco_1_2.rst
   * - 27. A WAY_DISABLE write during a sweep waits up to 61 reg_clk cycles, beyond the stated 4 to 16, and the rows on a lookup of a key held in a way out of service and on PARITY_ERRORS were loose.
     - minor
     - The interface specification states the wait and the acknowledge after the flush starts, says that a way out of service never hits and the lookup resolves as if it were empty, and scopes PARITY_ERRORS to ways in service.
     - interface specification, "Register port", "Where requests meet", "Registers"

The second reader also asked whether a core reset clears the ways out of
service (it does, with WAY_DISABLE), and whether a fill with every way out
updates the PLRU bits, which the ports cannot show because a way returns only
through a flush. Both answers are in the interface specification. The
steering formula was checked by the reader over all 16 masks and 8 states,
and the victim is in service whenever any way is.

Review of the power-recovery plan
---------------------------------

Two rounds covered release 1.3. The first reader was given the requirements,
the plan with its power-recovery section and the released specification,
RTL and run records, and worked failing cases through the section before
work began (findings 28 to 31). The second was given the requirements and
the changed specification, with the RTL of the change to read, and worked
cases through the measures as taken (findings 32 to 36).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28. Holding the S3 key when no lookup is in S2 drops fills and misses invalidations. The one search port serves lookups, fills and invalidations, so a fill that reaches S3 with the key of an earlier lookup is dropped, and an invalidation misses the waiting entry whose fill later installs the removed mapping.
     - serious
     - Register clock gating was sized and not taken (specification, "Measures left"), so the S3 key loads every cycle as before. A later change that gates it must load it whenever S2 holds any op and never gate kind or valid registers.
     - the locked bench (``test=workload``, ``test=fills``, ``test=races``) on RTL and both netlists of both grades; ``make lockstep``
   * - 29. An SRAM gate enabled from the ce decision fails setup at 1.0 GHz, because a fill's write enable is the S3 search ORed over every entry, and the gate's enable needs more setup than ce against a clock one gate earlier.
     - serious
     - The way SRAMs' enables are the S1 read requests (port and host op valid flops) and the S3 op kind, ANDed with in service. The park and link SRAMs take their ce, which is a few gates from flops. ce and we keep the late decision.
     - SS setup of every SRAM gate enable in sign-off of both grades (runs/release_1_3.rst)
   * - 30. Gating port registers on a valid transfer puts port inputs on gate enables, which need 85 to 145 ps more than the data pin whose worst path had +24.9 ps at 1.0 GHz.
     - serious
     - No port register is gated in this release, and no SRAM enable depends on a port input in the cycle it arrives.
     - port-path slack at SS in sign-off of both grades and in ``make handoff-readback``
   * - 31. An ICGx1 cannot drive an SRAM clock pin: about 357 ps of slew at SS into 25 fF, over the 320 ps limit and outside the SRAM's characterized range, and 180 ps of delay for the tree to absorb.
     - serious
     - The SRAM gate is a stronger cell (eac_clock_gate with STRONG set), placed at the macro pin, with the tree balancing the macro pin behind it.
     - sign-off ``electrical`` and ``clocks``; the flow's clock report of SRAM pin slew and offset in both grades
   * - 32. The ICGx4 gives about 59 ps of slew at TT into 25 fF, and with any wire it passes the 60 ps that sign-off allows a clock pin. Nothing placed the gate near the pin, and nothing could repair it.
     - serious
     - The gate is an ICGx5 (about 50 ps at 25 fF), placed by the detailed placement stage on the row site nearest the pin, which fails if a gate ends more than 5 um away. The tree builder also buffers behind the gate, so the pins see 15.5 to 19.9 ps at TT.
     - detail_place report (gate centre 1.7 to 2.0 um from its pin in run release-1.3); the flow's clock report at TT
   * - 33. Downsizing after routing with setup kept at a margin of 0 can leave port paths negative under the hand-off files and models, which read up to 39 and 19 ps worse than sign-off.
     - serious
     - Downsizing was measured (0.28 and 0.49 mW, setup at sign-off down to +29.4 and +11.4 ps) and left out. The ECO stage repairs only what is left.
     - run power-recovery (runs/release_1_3.rst); ``make handoff-readback`` of both grades
   * - 34. The wrapper's rule that clock_enable is high whenever ce is was not checked, and an SRAM that is not clocked keeps its old word, so our models no longer show a missed read as unknown. A lost fill read of the tag array could pass the bench.
     - minor
     - Each wrapper asserts the rule in every cycle, and the lockstep run checks it by name in all ten SRAMs. That check found the rule broken in ways out of service, whose ce still followed the read requests while their clock stopped. The ports did not show it. ce of a way out of service is now held low too.
     - the assertions in every bench run; ``make lockstep`` and ``make lockstep-fails``
   * - 35. The SRAM pin's balance behind the gate was claimed but neither measured nor checked. If the tree balanced the gate's clock pin instead, the S2 read bus would lose 67 to 80 ps at SS and about 590 SRAM inputs would need more hold delay at FF.
     - minor
     - The flow's clock report gives each SRAM pin's offset from the flop mean and slew, and fails when an offset passes 5% of the period. The specification states the offsets.
     - clock report of the final layout in both grades; its bad input with a limit of 0.1%
   * - 36. Figures of the specification disagreed with each other or the RTL: every gate's enable was said to include rst, the flop counts differed, the reason for leaving register gating held only in its last part, the 1.0 GHz power was not measured, and the hit-way-only saving was low.
     - minor
     - Corrected in the specification, with the 1.0 GHz figure from a run.
     - specification, "Power recovery"

The second reader checked every SRAM access of the released design against
its enable (S1 reads, fill, invalidation and sweep writes, the link sweep
after reset, park and link reads and writes, the free-list prefetch and the
write-buffer drain), found that every register that takes an SRAM word does
so only in the cycle after a clocked read, and found the mask change at a
flush, both resets, the first cycle after each, scan shift and the power
arithmetic sound.

Release 1.4 was reviewed the same way. The first reader was given the
requirements, the plan with its section on the parity way log, and the
released specification, RTL, constraints, ECO scripts, run records and
sign-off configuration, and worked failing cases through the section before
work began (findings 37 to 40).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37. The ECO route of release 1.2 destroys every touched net's wiring and lays it again up to M7. A new gate input on the lookup kind (``u_ingress.s3_kind``, which also feeds eac_pending and eac_egress) or on any net with shapes on V5 or above reroutes it whole, which changes M6 or M7, or, with M5 as top layer, costs the net its upper route (50 ps on a rewired net in release 1.2, more than the 1.0 GHz grade's +40.4 ps).
     - serious
     - Touched nets keep their wiring, and only new branches are routed, on M2 to M5, from a point of the net at M5 or below. The lookup qualifier is the PARITY_ERRORS event net itself, which already holds the lookup decode, so no load is added to the lookup kind or to the core reset.
     - sign-off's frozen check of both products (V5, M6, V6 and M7 frozen, base_layers kept), with nets_rerouted equal to the touched nets (runs/eco_1_4.rst)
   * - 38. The chain renames each taken spare flop after the RTL register, so placement and the clock tree see a removed and an added cell, which base_layers and clock_tree with no except fail.
     - serious
     - The taken spares keep their instance names. The sign-off equivalence check pairs the RTL registers with them.
     - sign-off's frozen check (base_layers and clock_tree kept, no except) and equiv, both products
   * - 39. The chain's hold repair puts a new delay cell before every endpoint under +5.0 ps, touched or not, and refills the rows, which base_layers rejects. The 850 MHz base has +7.7 ps, so a small loss draws a new cell.
     - serious
     - The metal-only chain repairs only endpoints that miss hold at FF, each with a free spare delay cell within reach, and adds no cell and no fill. It fails where no spare delay cell is in reach.
     - hold at FF and frozen (cells_added 0) in sign-off of both products; the hold stage's bad input with no spare delay cell in reach
   * - 40. The plan gave the hold figures to the wrong grade: +7.7 ps belongs to 850 MHz, where hold repair placed more delay cells, so that grade has the least room. The distance from eac_resolve's S3 flops to the nearest free spares, which no anchor covers, was assumed rather than measured.
     - minor
     - Figures corrected in the specification. The distances are measured on both bases before mapping, and every ECO path is timed with them before the route.
     - the measured distances and each ECO path's setup and hold in runs/eco_1_4.rst, both grades

A second reader was given the requirements and the changed specification,
with the RTL patch to read, and worked failing cases through it while the
bench, the lockstep and the ECO were being built (findings 41 to 45).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41. The lockstep still compared with release 1.2 and every read, so the products failed it at the first ID read (0x0EAC0002 against 0x0EAC0001) and at the first PARITY_WAYS read after an injected error, and its bad input no longer applied to the patched copy.
     - serious
     - The lockstep compares with release 1.3's RTL from the base's design description, lets csr_rdata differ only at read acknowledges of 0x0000 and 0x001C, and applies its bad inputs in the folder that holds the copy's RTL.
     - ``make lockstep`` and ``make lockstep-fails`` of both products (a second bad input shows the log at 0x011C)
   * - 42. The products named an unpatched bench whose model expects ID 0x0EAC0001, so their bench failed and CI with it.
     - serious
     - The bench's patch (eco/parity_ways/tb.patch) lands with the RTL's, with the log in the model and the new cases.
     - sign-off ``bench`` of all four design descriptions; CI
   * - 43. Renamed spare flops fail frozen's clock_tree and base_layers, while spare flops that keep their names leave no register of the RTL's name for the equivalence checks to pair.
     - serious
     - The taken spares keep their names, and [frozen] has no except. Sign-off's equivalence checks pair renamed registers by function.
     - sign-off's frozen, equiv and rtl checks of both products
   * - 44. The flow was still set up for release 1.2's ECO (its patch, new cells, routes up to M7 and hold repair with new delay cells), and the plan gave no procedure or budget for the four event nets from eac_resolve to the register block, about 90 to 140 um on M2 to M5 through x1 spares.
     - serious
     - The plan's section on the ECO gives the patch against base nets, the spares taken, the branch routes on M2 to M5 and the hold repair on spare delay cells only, with the event nets timed before the route. The flow's metal-only chain is the default for the products.
     - runs/eco_1_4.rst (distances, paths before and after the route, frozen figures of each attempt)
   * - 45. The specification said a set wins over a clear at the same edge, which no port shows, and "the last few cycles" left open whether a lookup accepted during a clear's access is cleared.
     - minor
     - The interface specification gives the window: a read or clear takes effect at one core_clk edge between the start of the access and its acknowledge. Events of lookups accepted before the start are always seen or cleared, those accepted after the acknowledge never, and either outcome is allowed in between.
     - the register checks (``tb/eac_register_checks.sv``, an instance in the bench since release 1.6), which hold every PARITY_WAYS read to the rule's window in every run, beside the model's wider window of 16 cycles; bad input ``tests/cases/parity_ways_late_log.patch``. Until release 1.6 the runs read PARITY_WAYS no sooner than 78 cycles after an event, so a log 8 cycles late passed. The case ``parity_window`` of release 1.6 reads and clears it 2.7 to 6.5 ns after an event and fails on a log 16 cycles late (``tests/cases/parity_ways_late_log_16.patch``).

Review of the area-recovery plan
--------------------------------

Release 1.5 was reviewed the same way. Two readers were given the
requirements, the plan with its section on area recovery, and the released
specification, flow settings, floorplan scripts, run records and sign-off
configurations, and worked failing cases through the section before work
began (findings 46 to 50). A third was given the requirements and the
changed specification, with the settings and floorplan scripts to read, and
worked cases through the outline as sized (findings 51 to 55).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46. The width cannot come from the east column, whose floor is 16.0 um, so with the channels held it falls on the west column, whose 48-entry table (about 1,950 um2) would fill 81 to 91% of its rows. The squeezed regions hold the 1.0 GHz grade's worst endpoints.
     - serious
     - Height first, at 1.45:1. The east column sits at its floor (16.3 um with room for snapping), the channels keep 20.41 um, and the west column takes the rest (28.59 um). The region report showed that only 20% of the table's registers lie in the west column, since the placer spreads them beside their loads, so no region is drawn for the table. Each candidate is judged by density and route usage by region and by slack by class of path at placement and global route, the 1.0 GHz grade against the flow's +19 ps of release 1.4.
     - scripts/report_regions.tcl and scripts/report_path_classes.tcl on both candidates in both grades (runs/release_1_5.rst)
   * - 47. The floorplan check rejects every 10% outline: its 54 to 60% window and 431-row minimum allow at most 7.6% and 2.6% less area, and placement density 0.60 lies under the rows' new average.
     - serious
     - The outline is set as 398 rows by 2,921 sites, the window is 58 to 63% and the density 0.72, each derived in the specification and set once in the settings, and the check holds the rows, sites and aspect.
     - the floorplan check in CI; ``make check-floorplan-fails`` with a core one row short
   * - 48. About 1.5% of cells as spares (23 groups) cannot put a group within 20 um of every cell, and the strict spares stage would fail.
     - serious
     - The group count follows from coverage after the anchors, and the stage fails past 20 um. The share is a result (45 and 47 groups, 5.0% and 5.2% of the placed cells with one tie per spare, finding 52).
     - spares stage of both grades; own check spare_cells on both final layouts, and its bad input with one group removed
   * - 49. A per-grade fallback would release two outlines, so the faster part would no longer drop into the same place.
     - serious
     - One outline in the settings, with no grade choice, and the same die area goal in both products' configurations. The read-back fails when the two grades' LEFs differ in outline.
     - die_area_um2 in both products' sign-off; ``make handoff-readback`` and its bad input with the other grade one row taller
   * - 50. The checks against release 1.4 lose their reference once the bases retire, the feed pins change with the width, and a log cleared by the reset would fail a register-paired proof.
     - minor
     - The lockstep takes release 1.4's patched RTL from commit 548733d with no address exempt, the log keeps its core_up clear, the read-back compares signal pins with a table from release 1.4's LEF and supply pins with the feed rule.
     - ``make lockstep`` and ``make lockstep-fails`` (ID 0x0EAC0001, log cleared by a flush); ``make eq-release``; ``make handoff-readback-fails``
   * - 51. The utilization window's top of 66% admits 13.6% more synthesized cells, which at release 1.4's growth to the routed layout would fill the rows to 72% on average, past the 70% that the specification gives a region, and nothing checked a region's density.
     - serious
     - The window's top is 63%. The region report fails a region over 65% once placed and over 70% on the routed layout. The rows beside the link SRAM, which is narrower than the park buffer under it, count with the east column that they adjoin, and the report fails if any row lies in no region.
     - region check in CI on the placed design; own check regions on both final layouts; ``make check-floorplan-fails`` (a limit of 50%) and own-checks-fail
   * - 52. One tie cell shared by a pair of spares leaves it driving nothing when an ECO takes both, which stops the hand-off netlist as in finding 21.
     - serious
     - Every spare has its own tie, so an ECO always takes a tie's only load with it, and the hand-off netlist allows an idle tie when it is a spare's and lists the count. A tie shared by a group or a pair left free pins under wiring that stays (finding 48).
     - own check spare_cells (no pin under tie wiring on both final layouts, and its bad input with a tie wire laid over a spare pin). No ECO was run on these spares, so an idle tie was not seen in the hand-off.
   * - 53. The lockstep and the proof take release 1.4 from the repository's history, so a shallow clone cannot run them.
     - minor
     - Both stop with an error that names the commit when it cannot be read, and the README says that make signoff needs a full clone.
     - ``make lockstep`` with no history (exit 2, "cannot be read from git")
   * - 54. The specification held two outlines and two spare rules: the first floorplan's 431 rows and 30 um band, RTL freeze's core and release 1.3's density groups.
     - minor
     - Those sections now say that they give the first outline or an earlier release and point to "Area recovery".
     - specification
   * - 55. The grid stage skipped a feed pin that did not lie whole on its strap and only checked the total, so a row could go without pins and pass.
     - minor
     - The stage fails unless each row has a pin on every M7 strap of both nets.
     - ``make check-backend-fails`` with feed pins too long for their straps

The third reader found the outline's arithmetic, the SRAM stack and band,
the columns after snapping, the pin pitches on every edge, the feed rows at
this height, the fold of the log and the lockstep's comparison sound.

Review of the 512-set derivative
--------------------------------

Release 1.6 adds churn_eac_512. Two readers were given the requirements,
the plan with its section on the derivative, and the released
specification, RTL, flow settings, bench, run records and sign-off
configurations, and worked failing cases through the section before work
began (findings 56 to 61). A third was given the requirements and the
changed specification alone (the design specification's section "512-set
derivative" and the interface specification) and worked cases through it as
written (findings 62 to 67).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56. A stage after the channels, chosen once placement showed a need, makes a fill's array write coincide with the next lookup's read on a single-port SRAM, loses a pseudo-LRU update of two hits to one set in consecutive slots, puts a hit in a reserved replay slot and moves every bound of the interface specification. The plan also chose it after the RTL.
     - serious
     - The depth is fixed at four cycles with no stage. A stage could only go ahead of the SRAMs, with the pipeline model run again, the bench told the latency by the design, and a review of its own.
     - bench hit-latency and order checks in every run of churn_eac_512 (``FIGURE hit_latency_cycles`` 4); case ``bank_hazards``, a fill or invalidation followed at once by lookups of the same set index in each bank, with bad inputs ``tests/cases/bank_merge_early.patch`` and ``bank_write_both.patch``
   * - 57. Any change that SETS makes to the grades' netlists gives new layouts and reopens the 1.0 GHz grade's closure, which has under 32 ps in every reading.
     - serious
     - The bank logic elaborates only at SETS = 512, inside generate blocks, with every set signal at eight bits otherwise. Each grade's synthesized netlist is compared with release 1.5's.
     - ``make netlist-release`` (byte for byte release 1.5's in both grades) and its bad input; ``make lockstep`` with no address exempt and ``make lockstep-fails`` (the derivative's ID and set count among the cases); ``make eq-release`` (EQUIVALENT in both grades); both grades' eco.def rebuilt identical to release 1.5's (runs/churn_eac_512.rst)
   * - 58. Eighteen SRAMs two high need a die of about 2.3:1, against the hand-off sheet's 1.4:1 and the floorplan check's 1.35 to 1.45:1, and the plan's alternative of 35,000 um2 at 1.4:1 was miscounted (47,800 um2).
     - serious
     - SRAMs three high, the outline derived from release 1.5's band and columns at 1.35:1 (554 rows by 3,768 sites, 31,979 um2), four feed rows, set once in the settings.
     - the floorplan check at the derivative's outline and ``make check-floorplan-fails`` (a core one row short, a die at 1.30:1); die_area_um2 against the goal of 31,979.2 um2 and the locked 33,200 um2 in sign-off
   * - 59. The fill's SRAM enables and the egress and park writes get the longest new wires in S3, where no stage can help.
     - serious
     - Both legs are budgeted from the geometry in the specification, and the placement keeps the table, the resolve logic and the S3 key register at the middle of the core. A region is drawn only if a leg misses.
     - scripts/report_path_classes.tcl at placement and global route of both candidates (runs/churn_eac_512.rst: +112.8 and +85.5 ps at global route for the chosen one)
   * - 60. A third product in series takes CI to about 27 minutes.
     - moderate
     - The three products' chains run side by side, each in its own build folder with four threads, and keep every check.
     - the CI time of the landing commit, given in the README
   * - 61. Bit 29 of the tag word was already reserved, so a 27-bit tag leaves two bits free, and the back-to-back gap is 2.0 um.
     - minor
     - Corrected in the specification.
     - the tag word's table in the specification (section "Hash and tag")
   * - 62. The derivative has no power target, and churn_eac's goal of 58.4 mW would fail it, since the limits add 58.5 mW for eighteen SRAMs.
     - moderate
     - The specification says that the derivative has no power goal and that its power is reported as an estimate.
     - power figure of churn_eac_512 in the release run (README)
   * - 63. "A parity failure in either bank sets that way's bit" reads as an OR of both banks' events, so a lookup of K ^ 0x100 would count a bad-parity line of K left in the unread bank.
     - moderate
     - The specification says that the merge takes valid, hold, hit and mapping from the bank that was read before any use, with that example.
     - bench case of the unread bank's parity line, with its bad input (tb/README.rst)
   * - 64. The S2 budget counted 20 um more wire, while the bottom SRAM row now lies 85 um below the band and the lower bank's ways 2 and 3 sit in two channels 27.65 um apart with no rows between.
     - minor
     - The budget counts the bottom row and the split pair (about 740 + 25 to 55 ps), and the pair's select lies in channel B or the band.
     - the merge class of the path-class report at placement and global route (+114.0 ps at global route for the chosen candidate)
   * - 65. 95.8 um is not the centroid of the array SRAM pins (89.8 um), so the stated reason for placing the S3 logic was wrong.
     - minor
     - The reason given is the one that holds: midway between the outer SRAM pin walls.
     - specification
   * - 66. The derivative's instances sit under u_eac, so queries and constraints written with the grades' names match nothing.
     - minor
     - The constraints and the layout scripts take the prefix from the design description or the settings.
     - CI's flow through scan stitching and early sign-off on churn_eac_512, which fail on a constraint that matches nothing; the spare anchors and the region report, which fail on an empty query
   * - 67. Two unchanged statements of the specification (the sweep clears all 256 sets, ten SRAM clock pins) are wrong for the derivative.
     - minor
     - Both name the derivative's case.
     - specification

Review of the lookup admission change
-------------------------------------

Release 1.7 changes how the miss tracker admits lookups, so that the rates of
the interface specification hold (section "Timing at the ports"). A reader
who had no part in the change was given the requirements, the changed design
specification and the interface specification, and worked failing cases
through the miss tracker (findings 68 to 72). Cases that held include the
slot count through a release with recycled slots and an early splice, an
early splice while a walk read is in flight or with the free list empty,
a core reset, a full table with an empty free list, send_ready and
miss_ready held low, a miss stream and a join stream, and the 15-edge bound
of the host ports, which still holds.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 68. A join of the replaying key links the list tail at the edge at which the replay reads that tail. If the forward looked only at writes buffered before the read, the replay would end the list and lose the join, or follow the tail's old link into another list.
     - serious
     - The buffer is searched in the cycle in which the read data comes back, the tail register follows every join and a join at the tail read keeps the list going. Where an older write to the same link is still buffered in that cycle, the last write in wins.
     - bench cases own_key_release and join_release, which join the replaying key while its list is read; the pipeline model with three write-buffer places, which reaches a join at the tail read with an older write to the same link still buffered and found the fault before the fix (doc/models.rst)
   * - 69. While another used fill waits behind a released list, lookups of its own key go to the tail FIFO, and lookup_ready stays low until the list has left, up to about 250 cycles against the alternation and twelve-cycle rules.
     - serious
     - Built in release 1.8 (section "Review of the continuation entry"): such a lookup opens a filled entry of its own with the replaying entry's mapping, queued behind the waiting fill, and the replaying entry closes. A list that kept taking joins would hold the fills behind it, so the list itself still stops growing.
     - the races run (a stream of the replaying key with a used fill waiting must let that fill's sends leave); bench case own_key_fill_behind
   * - 70. A held lookup loses to a host grant when only the write buffer or the prefetch is short, which the interface specification did not count as room.
     - minor
     - The interface specification names every credit as room and bounds how long it lasts after lookups that joined.
     - bench case join_release (no grant ahead of a held lookup while room is left by the model's count)
   * - 71. If the free-list walk took the last free slot in the cycle of a splice, the head would be left pointing at the taken slot.
     - minor
     - The walk takes no slot in a splice cycle.
     - specification (section "Park buffer and links") and the pipeline model's slot count
   * - 72. The order of the link port between a list read, a splice, a buffer write and a prefetch read was not stated, and a prefetch read in place of a list read would break the release pace.
     - minor
     - The specification gives the order: list read, splice, then buffer write and prefetch read in turns.
     - bench case release_pace (a send at every edge with send_ready high while lookup_valid is low)

Review of the continuation entry
--------------------------------

Release 1.8 lets a lookup of the replaying key, while another entry waits in
the replay queue, open a filled entry that continues the replaying one
behind the waiting entry (design specification, section "Miss tracker",
rule 1), and the replay's yield counts only prefetched slots and
write-buffer places. A reader who had no part in the change was given the
requirements, the changed design specification and the interface
specification, and worked failing cases through them (findings 73 to 77).
Cases that held include a continuation in the cycle the replaying entry
would be freed, with sends in the tail FIFO, with one free entry, an
invalidation or flush before, at and after the continuation opens, late and
duplicate fills for its ID, a core reset, several continuations and fills
interleaved in the replay queue, deadlock with a full table, an empty free
list or either ready held low, and the yield, which never met a short tail
FIFO while a list is read.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 73. If only a used fill counted as waiting, a continuation of A queued behind B would not stop B's list from taking joins, and a stream of B's key would hold A's sends for as long as it lasted.
     - serious
     - Any entry in the replay queue behind the replaying one counts, continuations included. The RTL takes it from the replay queue's count.
     - bench case own_key_fill_behind; the pipeline model (doc/models.rst)
   * - 74. The interface specification did not make the continuation's sends part of the key's fill, so rule 1 would let a later lookup of the key hit and leave ahead of them, and the rule-1 window and the 15-edge condition counted from the wrong send.
     - moderate
     - Rule 1 states that the fill stays open until the later part of its sends has left and that its window counts from that part's last send, and the table of meeting requests has a row for the case.
     - specification; bench reference model (tb/README.rst)
   * - 75. The design specification still said that the grades are compared with release 1.5 in lockstep and by equivalence, which the miss tracker's changes since release 1.7 make fail.
     - moderate
     - The specification says that those comparisons passed at release 1.6 and are no longer part of the release run. ID is not changed, since the register map and its fields are those of release 1.5.
     - specification
   * - 76. The side effects of opening a continuation were not stated: generation, miss request, counters and the stale and closed flags of a reused entry.
     - minor
     - Rule 1 states them: the flags are clear, the generation stays, no request is queued and the lookup counts as a join.
     - bench reference model (fill IDs, generations and counters of every run)
   * - 77. Three statements became untrue: the replay queue's order, the wait of the fills behind a list, and the changes table's condition for the tail FIFO.
     - minor
     - Reworded. A filled entry that is not yet replaying still takes joins, so an entry behind it can wait for those joins too.
     - specification

Review of the read in a parking lookup's place
----------------------------------------------

Release 1.8 also lets a list read take the egress place of a lookup of the
list's key, which always parks (design specification, section "Replay
slots"). A second reader, given the requirements, the changed design
specification and the interface specification, worked failing cases through
it (findings 78 to 80). Cases that held include a change of the replay queue
head, a head that is filled but not yet replaying, an invalidation or flush
before and after the lookup, the continuation rule, WAY_DISABLE with every
way out of service, a parity error on the hit, a core reset, a key cached
again by another entry's fill, a tail FIFO send beside a list read, egress
places with send_ready low, the tail FIFO reached again right after the last
list read, the twelve-cycle, 6-edge and 15-edge bounds, and the timing of
the S1 compare.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 78. With one park write per join, reads can only average one per two cycles while lookups of the key join, so the mark cannot raise the list's rate.
     - none
     - Not changed, since the rate was never the aim. The mark moves the list's sends off the edges at which the lookups are accepted, so that every edge carries a send or an accepted lookup. The specification now says so.
     - bench case release_yield_gaps (12 edges with neither before the mark, none after)
   * - 79. If the head key that the mark compares with were a copy loaded two or more edges after the head changes, a lookup of the freed key could be marked, hit, and meet the next list's first read at the egress queue.
     - serious, for that implementation
     - The mark compares with the key that the table holds for the queue head in the lookup's S1 cycle, which changes at the edge of the free. The next list read is three edges later. The specification states the source and the margin.
     - the egress queue's one-write assertion in every bench run; the pipeline model with the mark (doc/models.rst)
   * - 80. Lookups of the key accepted just before the first send of a list and then none: the turn to the write buffer after a read in a marked place cost the list an edge against the release-pace rule.
     - moderate
     - The turn is taken only while another lookup is in S1 and the buffer holds two writes or more, so a join just ahead of a release wait in the buffer and the list reads in every cycle.
     - bench case release_pace_after_joins (no to three joins between the fill's transfer and the first send, then the release-pace rule)

