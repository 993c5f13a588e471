Placement at FIFO_DEPTH 12
==========================

Synthesis was run at each allowed FIFO depth to set the depth from the cell
count, as the specification asks.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Synthesised cells
     - Registers
   * - 6
     - 44,154
     - 12,281
   * - 8
     - 45,388
     - 12,857
   * - 10
     - 46,327
     - 13,473
   * - 12
     - 47,976
     - 14,049

Depth 12 comes nearest the planned 50,000 cells and lies above the minimum
depth of 8, so it was chosen. The bench's eleven runs pass at depth 12.

The run reached placement with every clock met (the last count of the
synthesised netlist was 47,966 cells):

::

  utilisation 54.3% with the growth estimate, 52.1% as placed now
  die 297.648 x 136.620 um, core 295.488 x 134.460 um
  SLVT cells 213 of 57278, 0.4%
  clock core_clk  WNS 87.241271 ps  TNS 0.0 ps  failing endpoints 0
  group worst    87.2 ps  u_emitter.sequence_state[1] -> u_emitter.row_page[5]

The lane clocks have 293 to 348 ps of slack and ring_clk about 10.5 ns. The
floorplan check passes its 42 items, and fails as intended on the copy with
two south pins swapped. The clock tree trial was not repeated at depth 12.
