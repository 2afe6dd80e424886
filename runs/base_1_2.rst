The base of release 1.2
=======================

The base is release 1.1's function (the head RTL with WAY_DISABLE_PRESENT =
0) laid out again in each grade with spare cells, for the metal-only ECOs
that follow release 1.2. It keeps release 1.1's outline, pins, SRAM columns
and power grid.

.. image:: base_1_2_spares.png
   :width: 640
   :alt: The 850 MHz base with the 23 spare groups marked in red

Spares
------

The spares stage runs after global placement. It counts the placed standard
cells, taps left out, and makes 1.5% of them into groups of 21 cells, which
it deals to a 6 by 4 grid of bins in proportion to each bin's cells. Each
group is packed on four rows near its bin's cell centroid, clear of the
macro halos.

.. list-table::
   :header-rows: 1

   * - Grade
     - Placed cells at the stage
     - Groups
     - Spare cells
     - Share
   * - 850 MHz (churn_eac_base)
     - 32,223
     - 23
     - 483
     - 1.50%
   * - 1.0 GHz (churn_eac_1ghz_base)
     - 32,328
     - 23
     - 483
     - 1.49%

A group holds 2 scan flops (SDFHx1, RVT), 2 INVx1, 2 NAND2x1, 2 NOR2x1, a
NAND3x1, NOR3x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, XOR2x1, XNOR2x1
and BUFx2 (LVT), 2 HB1xp67 delay cells and one TIELOx1 that ties every
input of the group (39 pins), the flops' scan inputs and enables aside. The
bins of the west column and the north band, where most logic sits, get two
groups each. The compare channels between the SRAM columns get three or
four groups each, and the register block has two groups within 15 um and
two more at about 40 um.

The stage exposed a fault of the chain tracing after the clock tree: a
repair buffer on a flop's output hid the next scan input, so chain 6 was
traced as 108 registers and rewired short. The tracing now follows buffers
anywhere on a chain, and the tree stage stops on a chain traced shorter
than stitched (88b319c).

Function
--------

Each base's routed netlist was proved equal to release 1.1's RTL (commit
9af39cc) by the equivalence checker (``make eq-release``), EQUIVALENT in
both grades. Its design description lists release 1.1's bench runs, which
pass on the new bench files.

Figures
-------

Sign-off of the 850 MHz base with ``--only timing,layout,logic,decks`` at
ad01c58's layout (the bases were built from 3ab47bd's RTL and 88b319c's
flow):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (850 MHz)
     - Base 1.2 (850 MHz)
   * - Setup at SS
     - +87.0 ps
     - +63.7 ps
   * - Hold at FF
     - +8.9 ps
     - +8.6 ps
   * - Cell area
     - 6,331 um2
     - 6,383 um2
   * - Power at the workload, TT (estimate)
     - 64.9 mW
     - 64.9 mW
   * - Wire length
     - 313,720 um
     - 311,250 um

The base loses 23 ps of setup against release 1.1, with 1.5% more cells in
the same outline. The whole sign-off of both bases is part of the release run
(runs/release_1_2.rst).
