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

Both bases ended in SIGNOFF PASS in run release-1.2 (``make signoff`` of
each grade in a fresh clone at 5c9f9f6, which signs off the base first).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz: release 1.1
     - 850 MHz: base
     - 1.0 GHz: release 1.1
     - 1.0 GHz: base
   * - Setup at SS
     - +87.0 ps
     - +63.7 ps
     - +57.5 ps
     - +25.8 ps
   * - Hold at FF
     - +8.9 ps
     - +8.6 ps
     - +9.9 ps
     - +9.5 ps
   * - Cells placed
     - 34,209
     - 34,660
     - 34,485
     - 35,015
   * - Cell area (um2)
     - 6,331
     - 6,383
     - 6,385
     - 6,490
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

The spares cost 23 ps of setup at 850 MHz and 32 ps at 1.0 GHz: 1.5% more
cells in the same outline push the logic apart. The worst path of the
850 MHz base is still send_ready into the egress count. At 1.0 GHz it is now
a port path, fill_data[60] into the host operation register (+25.8 ps
against 650 ps outside), where release 1.1 had send_ready too. Both stay
met. A rebuilt base equals the one signed off: the
1.0 GHz base rebuilt in the release clone gave a DEF byte for byte equal to
the one built before in the working tree, and so did its ECO.
