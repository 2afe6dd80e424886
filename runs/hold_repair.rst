Hold repair by endpoint class
=============================

Hold repair put 2,998 delay cells into the layout of run signoff-2 (commit
b4eb5ba), about 8% of the placed cells, and the worst hold slack at FF was
still only +5.7 ps. We counted the cells by the endpoint that each chain of
them feeds, with ``flow/hold_classes.tcl`` on the ECO database, at FF with
the extracted parasitics of that stage. A chain counts in the first class
that fits: an SRAM input, a scan input (SI), a chain that starts at an SRAM
output or an input port, one that ends at an output port, a synchronizer,
a clock gate enable, and other registers.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-2 (b4eb5ba): cells
     - endpoints
     - signoff-3 (331cd96): cells
     - endpoints
   * - scan input (QN to SI)
     - 2,621
     - 2,095
     - 440
     - 323
   * - SRAM input
     - 112
     - 99
     - 102
     - 99
   * - input port
     - 92
     - 78
     - 135
     - 92
   * - other registers
     - 173
     - 111
     - 256
     - 150
   * - SRAM output, output port, synchronizer, clock gate
     - 0
     - 0
     - 0
     - 0
   * - all
     - 2,998
     - 2,383
     - 933
     - 664

Scan links
----------

Nearly nine in ten cells sat on the links from one scan flop's QN to the
next one's SI. The kit's scan flops check hold at SI whatever SE is, so
these links are timed in the functional mode too, and the repair pads them
there. A typical one at FF, from the signoff-2 layout:

.. code-block:: text

   120.0  clock network delay (propagated)      launch, leaf A
    43.7  ...word_q[47]/QN (SDFHx1)
    18.0  hold4990/Y (HB1xp67)
   146.9  clock network delay (propagated)      capture, leaf B
     8.0  clock uncertainty
    -7.1  clock reconvergence pessimism
     9.1  library hold time
    25.0  slack (MET)

The two flops hang on different leaves of the tree, 27 ps apart. Without
the delay cell the link has about 7 ps, which the repair's 5 ps margin
just reaches at the estimated parasitics of the tree stage. The chains were
stitched by location after global placement, before the tree exists, and
7,355 of the 10,137 links joined flops on different leaves. None of the
2,782 links within one leaf had a delay cell.

The cause is the chain order, so the fix went into the flow: once the tree
stands, each chain is put in order again by the clock net at its flops
(flow/scan.tcl, called from the tree stage). The chains keep their flops,
lengths and ports, so the scan-in and scan-out pins and the shift
simulation stay as they were. Leaf changes along the chains fell from
7,382 to 996 on the tree of the signoff-3 layout, and the cells on scan links from 2,621 to 440.

Other classes
-------------

- SRAM inputs need 50 ps of hold in the SRAMs' typical-only timing model.
  Write data and address come from flops on the same tree, so about one
  cell per input pin makes up the difference. These counts rest on that
  model and are estimates.
- Input ports have a minimum input delay of 0 at the mean clock arrival,
  while the capturing port flops sit up to about 20 ps later in the tree.
  That follows from the port budgets, which assume nothing about the
  neighbours' clock-to-output, so we changed nothing.
- Other registers are short paths between flops on different leaves, such
  as shift registers in the egress queue. They grew from 111 to 150
  endpoints with the new placement of the delay cells, and stay a small
  class.
- No cell sits behind an SRAM output, so the 0.90 early derate on the SRAM
  views costs nothing here. The repair margin of 5 ps stays, because the
  sign-off timing has read hold about 1 ps apart from the flow's.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (b4eb5ba)
     - signoff-3 (331cd96)
   * - hold delay cells
     - 2,998
     - 933
   * - placed cells (DEF components, with fill)
     - 93,483
     - 90,556
   * - flow's setup WNS at SS, final stage
     - +62 ps
     - +87 ps
   * - flow's hold WNS at FF, final stage
     - +6 ps
     - +10 ps

The sign-off figures of signoff-3 are in its own record. Not checked: the
classes come from the flow's timing at the ECO stage with one corner
loaded, and a chain of delay cells that feeds endpoints of two classes
counts only in the first.
