Placement at FIFO_DEPTH 8
=========================

The first run of the full RTL through synthesis, floorplan, scan swap,
global placement, scan stitching and repair.

The scan stitch stopped at first: the design needs 22 chains and the RTL had
20 scan ports.

::

  scan chains needed: 22 (17 on core_clk for 9820 flops)
  Error: place.tcl, 81 22 chains need more than the 20 scan ports

``SCAN_CHAINS`` was set to 22 in the top, and the run then reached placement
with every clock met.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - +95.4
     - 0
   * - rx_fclk0 to rx_fclk3
     - +307 to +358
     - 0
   * - ring_clk
     - +10,352
     - 0

The worst core paths were the 32-bit event counters in the register file
(24 levels) and the walker's PRB-size to offset path (20 levels), both near
+95 ps. Without repair in the placement stage the emitter's ``row_index``
loop failed by 68.6 ps, so repair was added to the stage.

The clock tree trial on this placement gave a core_clk insertion of 215.5 to
273.8 ps over 10,046 clock pins (58.3 ps spread, target 80 ps), with the
macro clock pins at 266.5 to 272.9 ps. The lane clocks reached 133 to 213 ps,
over the 150 ps target, so each lane needs its own short tree in the clock
tree stage. Hold and the fast corner were not checked.
