Routed design
=============

The first routed design came from the placement at FIFO_DEPTH 12 through the
clock trees, repair at SS and FF with the SDC read again after the tree,
global and detailed routing, and the GDS merge. The router closed with no
violation and no antenna fault. The lane report showed the capture flops
70 to 128 um from their pins, with lane clock insertion up to 188 ps and a
data-minus-clock spread of 71.5 ps on lane 3 at SS. The first legalisation of
the port registers had also legalised every unplaced cell from the origin and
pushed the registers away. They are now legalised after global placement.

A whole sign-off run on the design with that change then failed two deck
rules in the power grid (M6 width and V7 enclosure), where vias stacked from
the M5 straps to the M8 mesh, and passed the IR drop. Sparse
M7 straps now carry the mesh down layer by layer. The figures below are from
the flow's own timer with extracted parasitics, and from the project's lane
report, on the design with both changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed design
     - Port registers at pins, M7 straps
   * - core_clk setup WNS, SS
     - +104.3 ps
     - +62.9 ps
   * - hold WNS, SS and FF
     - +38.1 ps, +15.1 ps
     - +40.1 ps, +15.9 ps
   * - core_clk insertion, SS
     - 202.1 to 258.6 ps
     - 197.1 to 246.6 ps
   * - worst lane insertion, SS
     - 187.8 ps
     - 199.5 ps (lane 3), 159.1 to 166.6 ps on lanes 0 to 2
   * - worst capture spread, SS
     - 71.5 ps
     - 2.3 ps
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - deck rule classes failing
     - not run (2 with the registers moved and the old grid)
     - 0
   * - static IR drop, VDD and VSS
     - not run (within 3 percent with the old grid)
     - 3.7 and 4.1 percent

Two targets remain open. The lane clock insertion is over 150 ps on every lane
at SS, since the three-level lane tree (root at the pin, trunk or FIFO entry
gate, leaf buffers) reaches FIFO entries spread over the lane's region. The IR
drop grew with the M7 straps and is over the 3 percent limit. The project's
own checks on this design pass for clocks, cells, the four-state reset and the
scan shift of all 22 chains, and the lane report fails at SS on insertion.
