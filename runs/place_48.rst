Placement at 48 entries
=======================

Run place-48, commit be17204, ``make flow``: synthesis of the full RTL with
PENDING_ENTRIES = 48, then floorplan, scan swap, power grid, global
placement, scan stitching and detailed placement, in 30 s on 4 threads.

.. code-block:: text

   stage floorplan
   core_area_um2 18958.8
   std_cell_area_um2 5124.0
   macro_area_um2 5362.6
   utilization_pct 55.31
   stage detail_place
   std_cell_area_um2 6065.3
   utilization_pct 60.28
   std_cells 32696
   worst_slack_ns 0.012
   tns_ns 0.000
   unconstrained_endpoints 0

The core is 162.9 by 116.4 um, the ten SRAMs stand in five columns flush with
the south edge as the plan draws them, and the floorplan check passes. The
worst path is the send port (send_data[59], 12 ps), then the replay
engine's mapping register (50 ps) and a tag SRAM's enable (105 ps). At the
floorplan stage, before repair, the data SRAMs' parity inputs missed by
501 ps through an unbuffered fanout of 53, which placement buffered away.

The read path and the S3 search, the two paths that the plan feared, both
close with margin at this stage. The result is within 5% of the period
(-59 ps), the bar for the trial netlist, so no RTL change was needed for
timing. Clocks are still ideal here, and hold is not judged until the tree.
