Integration notes
=================

churn_eac is one flat hard block, placed twice on the NIC, once per 400G
port. It is built on ASAP7 with M8 and M9 removed, so the chip must not route
over it on those layers either, and every connection to it lands on M7 or
below. Ports, handshakes and registers are in the interface specification.

Outline and pins
----------------

The block is a rectangle of about 1.4:1 with its wide edges north and south.
The outline is fixed at RTL freeze, and the LEF abstract gives the exact
figures.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - lookup_valid, lookup_ready, lookup_data[63:0] (the transmit engine)
   * - east
     - send_valid, send_ready, send_data[111:0] (the packet builder)
   * - north, west to east
     - miss_*, fill_*, inval_* (the host interface), core_clk, reg_clk, core_rst_n, reg_rst_n, csr_* (the register port)
   * - south
     - scan_en, scan_mode, scan_in[8:0], scan_out[8:0]

Within each interface the pins run in bit order. The pin script in the
layout flow gives the exact positions, and the LEF abstract carries them.

Supply
------

The block's only supply pins are short VDD and VSS pins on its M7 straps, in
three rows 50 um apart. The outer rows lie within 10 um of the north and
south core edges. The chip's grid must connect at each of those pins. Feeding
the block over the whole length of its straps instead is allowed, but the
block's IR figures assume the feed rows. The IR limit of 3% per rail is the
block's own share, and the chip's drop down to the feed points adds to it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - core_clk
     - 1.176 ns (850 MHz)
     - 10 ns
   * - reg_clk
     - 5.0 ns (200 MHz), asynchronous to core_clk
     - 10 ns

In the functional mode scan_en and scan_mode are held low. In the shift
mode both are high. The port budgets assume that the neighbours launch and
capture on the same clock, with 470 ps outside the block for the transmit
engine, 530 ps for the packet builder, 650 ps for the host interface and
2.5 ns for the register port. Every port is registered inside the block.

Resets
------

core_rst_n and reg_rst_n are active low and may be asserted at any time.
Each is synchronized inside the block on assertion and on release, so it
needs no timing of its own. Hold core_rst_n low for at least 8 core_clk
cycles and reg_rst_n for at least 4 reg_clk cycles, with the clock running.
Every ready, valid and acknowledge output changes only on its own clock's
edge, also when a reset is asserted.

After a core reset the block has lost every outstanding miss request. The
host must not return, after a core reset, a fill for a request made before
it. The host must drop such requests, since a fill for an old request
could carry a fill ID and generation that match a new one.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Built by
   * - GDS, on the seven-layer stack
     - make gds
   * - netlist (Verilog)
     - make netlist
   * - SDC, one per mode
     - constraints/func.sdc, constraints/shift.sdc
   * - LEF abstract
     - make lef
   * - Liberty timing model, one per corner
     - make lib
   * - SPEF, one per corner
     - make spef
   * - technology set-up script
     - the platform stage of the layout flow, which derives the seven-layer stack from the installed ASAP7 kit
