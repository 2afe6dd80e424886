The WAY_DISABLE ECO: three metal-only attempts and the fallback
===============================================================

Release 1.2 was to take WAY_DISABLE into the base of each grade as a
metal-only ECO, rewiring the spare cells that the base carries. Three
attempts on the spares missed setup by 300 ps or more, so both grades take
the change as an ECO that places new cells and moves no base cell, as the
plan allows. This record gives each attempt, what limited it, and the
figures. The attempts ran on a trial 850 MHz base (the spares stage's first
layout, with release 1.1's function, 23 spare groups of 20 cells and a tie
cell) and the fallback then ran on the bases of both grades at ca4ec20.

In every run the patch was proved equal to the product RTL before routing
(the equivalence checker on the patched netlist, EQUIVALENT), every touched
net routed with 0 violations, and no held net changed a shape.

Metal-only attempts
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch and mapping
     - Spares taken
     - Setup at SS, flow's reading
     - What limited it
   * - 1
     - Patch synthesized for area onto the spare masters (85 gates, 8 flops), each cell to the nearest free spare of its master
     - 115
     - -459 ps (reg_clk address into mask_q[3]), -336 ps in core_clk (way 0 tag write enable)
     - The register block's logic spread over groups 13 to 23 (about 60 um), a weak mask flop drove 8 loads over the die (68 fF, 1.07 ns slew)
   * - 2
     - A mask copy in each unit (13 flops), patch synthesized against a 400 ps clock
     - 134
     - -866 ps (init_done into u_way0's copy)
     - The flush start then fanned out to 13 flops over the die, 81 fF and 0.8 ns of slew through x1 spares
   * - 3
     - One mask copy again, flops placed by their next-state logic, AND2 built from NAND2 and inverter where nearer, spare buffers on nets with loads over 30 um away
     - 135, 23 of them buffers
     - -300 ps (active_q[3] into s3_hit), -286 ps on the mask write
     - All 23 spare buffers used, the mask flop still drove 50 fF, and the decode still hopped between groups 30 um apart
   * - 3, placement of the fallback
     - Attempt 3 with the fallback's placement rule (gates on a base path ignore the mask nets)
     - 135
     - -472 ps (address into mask_q[0])
     - The same: too few spares near the register block and the SRAM channels

The spare picture (runs/base_1_2_spares.png) shows the cause. The groups
follow cell density, so the two compare channels and the register block,
where the change lands, hold two or three groups each, with one AND2, OR2
and buffer per group. The patch needs 17 to 32 AND2 and fans the mask out to
four places on the die.

Fallback: new cells, no base cell moved
---------------------------------------

The same patch is synthesized onto every cell that the flow uses, against
the same clock (75 gates, 8 flops). Gates are placed where the pins they
connect pull them, found by repeated averaging, and a gate on a path of the
base is placed by that path alone, not by the mask nets, which change only
at a flush. Each mask flop is a spare flop (so it stays a tree sink on its
chain) and drives one BUFx12f beside it, with BUFx4 buffers for loads more
than 30 um away. The new cells are legalized with every base cell locked, and
nets whose M1 or M2 wires lie over a new cell are routed again, clock nets
aside. Touched nets route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - New cells
     - Nets touched
     - Setup at SS
     - Hold at FF
   * - eco-try (trial base, top layer M5)
     - trial 850 MHz
     - 116
     - 273
     - +66 ps
     - +8 ps
   * - eco-1, 850 MHz, top layer M5
     - churn_eac_base
     - 113
     - 309
     - -0.1 ps (way 2 tag ce_in)
     - +8 ps
   * - eco-1, 850 MHz, top layer M7
     - churn_eac_base
     - 113
     - 309
     - +43 ps
     - +8 ps
   * - eco-1, 1.0 GHz, top layer M7
     - churn_eac_1ghz_base
     - 105
     - 300
     - +9 ps
     - +11 ps

With the top layer at M5, a write-enable net that the ECO rewired lost its
M6 route and came back 50 ps slower on the way 2 tag SRAM's ce_in. Letting
touched nets use M6 and M7 gave that back. An earlier 1.0 GHz run placed a
new cell under a clock leaf's via stack and routed the leaf again, which left
-13.7 ps of hold on a scan input; clock nets are now held, and the hold
repair pass (flow/eco_fix.tcl) found nothing to repair in either grade.

What went unchecked
-------------------

- The metal-only attempts were timed in the flow only. None went to
  sign-off.
- The trial base's figures are from a layout whose scan chain 6 was cut
  short by the chain tracing fault that the spares stage exposed (fixed in
  88b319c). Its timing is not affected, since the chain order does not enter
  functional timing, but no sign-off ran on it.
- The M6 and M7 shapes of the final layouts differ from the base's, because
  touched nets may use them. Sign-off's frozen check does not hold those
  layers for this release.
