First routed layout
===================

Run route-1, commit 91d436d: ``make route eco gds lef lib spef`` from the
placed design of run place-48, in about 2.5 minutes on 4 threads. Figures
are the flow's own, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
   * - clock tree
     - 62.1%
     - 35,456
     - +73
     - +5
     - n/a
     - n/a
   * - global route
     - 62.4%
     - 36,714
     - +79
     - +6
     - 0
     - n/a
   * - detailed route
     - 62.4%
     - 36,714
     - +103
     - +6
     - n/a
     - 0
   * - ECO
     - unchanged
     - unchanged
     - +103
     - +6
     - n/a
     - 0

The first detailed routes left 18, then 5, then 10 violations at the lowest
pin of each upper SRAM, which abutted the lower one, and no iteration cleared
them. Moving the upper row up by two M4 pitches (0.096 um) gave the router
access to those pins, and the route came out clean. The ten SRAM clock pins
stayed on the register tree, 16 ps early to 6 ps late against the flops, so
the separate macro tree that the tree builder can make never appeared.

core_clk has 223 ps of insertion at SS and 31 ps of register spread, and the
port registers lie within 19 ps of the mean. Hold at FF is thin (+6 ps)
because hold repair pads each endpoint only to its 5 ps margin; it cost
about 2,900 hold buffers over the tree and global route stages. The ECO
stage found nothing to repair; it has not yet been tried on a layout with
violations.
