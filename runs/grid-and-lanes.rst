Power grid from the bumps, and compact lane trees
=================================================

Three layout runs from the floorplan to the final database of the netlist
before the key table (run1 to run3), with clock tree trials between them, and
a sign-off run of ir, drc, grid, routing, slack, electrical and clocks on run3.

IR drop
-------

The first whole sign-off fed each rail along the whole length of its M9 straps
and read 3.7 percent on VDD and 4.1 on VSS, worst at the buffer macros. Fed
only at the bumps that the specification assumes, 50 um apart on each rail,
the same grid read 6.7 and 6.1 percent. Two parts of the grid were short. Each
macro's M4 supply stripes were reached only through one or two of the core's
0.12 um M5 straps, and the M8 straps, 25 um apart, fed each macro at few
points. A denser M7 over the macros gained nothing.

Each macro now has its own M5 straps every 2.4 um and M6 straps every 4.8 um,
joined down to its stripes and up to the M7 straps, and the mesh has M8 every
6.25 um and M9 every 12.5 um, so that a strap of each rail lies wholly under
every 16 um pad. The sign-off configuration lists the bump points, written
from the floorplan by ``flow/bump_sources.tcl``.

.. list-table::
   :header-rows: 1

   * - Grid
     - Sources
     - VDD
     - VSS
   * - M7 straps, M8 and M9 every 25 um
     - whole M9 straps
     - 3.72 %
     - 4.12 %
   * - the same
     - bumps
     - 6.72 %
     - 6.13 %
   * - macro straps, M8 every 6.25 um, M9 every 12.5 um (run3)
     - bumps
     - 1.77 % (12.4 mV)
     - 1.77 % (12.4 mV)

The worst points of run3 are cells at (215.7, 19.2) on VDD and cells beside the
context macros at (21.7, 77.8) on VSS. The macros themselves drop 7.8 mV and
9.4 mV. A core M5 pitch of 5.4 um would give about 1.3 percent, at the cost of
M5 tracks for routing, and was not taken.

The deck's markers in the rule classes that stock blocks also break rose from
33,068 to 49,119, mostly V7.M8.AUX.2 from the fourfold M7 to M8 via arrays.
Sign-off does not judge those classes, and drc passed. The macro straps take
about 15 percent of the M5 and M6 tracks above the macros, and routing stayed
clean.

Lane clock insertion
--------------------

The routed lane trees reached 160 to 200 ps at SS against 150 ps. The FIFO
entries of a lane were spread over up to 110 um of the south band, so the wire
to each entry gate and the gate's load of weak leaf buffers took most of the
delay. Lane 3 at SS, from the tree builder's estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (ps)
     - After (ps)
   * - port to root
     - 13
     - 13
   * - root buffer
     - 30
     - 31
   * - wire to gate
     - 36
     - 13
   * - entry gate
     - 72
     - 39
   * - leaf buffer
     - 52
     - 34
   * - remaining wire
     - 18
     - 6
   * - total
     - 221
     - 136

Each lane's registers other than the capture row (entries, entry gates,
pointers and synchronizers) are now held in a region north of the lane's pins
during global placement, sized from their area, and each entry gate is an
``ICGx5`` driving two ``BUFx12f`` leaves. Leaves of ``BUFx6f`` or ``BUFx8``
gave 147 to 149 ps, stronger gates loaded the root and gave 154 ps, and one leaf
for each entry gave 141 ps with 65 ps of slew. The regions moved logic in the
south band, and the routed core_clk spread rose to 71.4 ps with the tree
builder's skew bound of 60 ps, so the bound is now 40 ps.

.. list-table::
   :header-rows: 1

   * - Routed, SS
     - Before
     - run3
   * - lane clock insertion, maximum (ps)
     - 159.8 to 201.5
     - 130.8 to 132.1
   * - capture spread (ps)
     - 1.9 to 2.3
     - 1.7 to 2.5
   * - core_clk insertion (ps)
     - 197.1 to 246.6
     - 197.7 to 259.4
   * - core_clk setup WNS (ps, flow timer)
     - +62.9
     - +144.0

In the sign-off run on run3, grid, routing, drc, slack, electrical and clocks
passed, and ir read 1.77 percent on each rail. It failed only on the open row
of ``signoff/pending`` for the drop, which was then removed. The figures above
were measured on the netlist before the key table. The routed design with the
key table is recorded in :doc:`signoff-2`.
