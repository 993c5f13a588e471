Whole sign-off, key table and lane frame count
==============================================

The second whole sign-off ran on the routed design with the key table, the
page reserve on every page, the lane frame count and the reset chains, on the
grid with macro straps and the denser mesh, fed at the bumps. The layout run
took about five minutes from synthesis to GDS on 4 to 8 threads, and the
sign-off run about an hour with 8 jobs.

::

  PASS  lock, size, structure, equiv, lvs, placement, grid, macros, parasitics,
        corners, electrical, slack (48 of 48), rtl, power, routing, drc, sdc,
        clocks (40 of 40), exceptions, constrained, goals
  FAIL  design     bench/runs: 17 runs (at most 12)
  FAIL  bench      run/test=ring_core_reset: request on ring edge 1 after a core
                   reset refused after 4 cycles
  ERROR coverage, mutants   the same run does not pass
  FAIL  gatesim    synth and final, test=ring_core_reset, the same failure
  FAIL  crossings  nothing fails under the pending row mataura_fhp:crossings
  OPEN  ir         drop/VDD: 23.633 % (at most 3), 165 mV at
                   u_buffer.u_bank[2].u_low.u_macro
  OPEN  record     no recorded figures
  SIGNOFF FAIL mataura_fhp (not signed off): 21 passed

Causes and what followed:

* crossings: the reset synchronizers are now chains that only the raw input
  clears, and every crossing passed, so the open row was removed.
* design: the bench may have twelve runs at most. The six new scenarios were
  folded into the runs they belong with, which leaves eleven.
* bench, coverage, mutants, gatesim: the request was sampled a few ns after
  the core reset rose, before the ring node had seen that reset, so it was
  taken and then answered with error after 4 cycles. The interface promised an
  answer on the next cycle for any request while the core is in reset, which
  the node cannot give before its synchronizer has seen the reset. The
  interface now promises it from three ``ring_clk`` cycles after the fall, and
  the scenario checks both windows.
* ir: at the bumps, the buffer macros dropped 20 to 24 percent. With the wider
  outline of this netlist (309.1 um against 297.4) the core's M7 straps, 25 um
  apart, cross some 16.7 um macros only at their edge or not at all, and the
  macro grid reached the mesh only through them. The macro grid now has its own
  M7 straps, two per rail on each macro, joined to the M8 mesh.
* record: to be written by the whole run after these fixes.

.. list-table::
   :header-rows: 1

   * - Figure (routed, SS)
     - Before the RTL changes (routed run)
     - This run
   * - cells, synthesis
     - 47,966
     - 57,627
   * - cells, routed
     - 63,546
     - 71,129
   * - die
     - 297.6 x 136.6 um
     - 309.1 x 141.8 um
   * - core_clk setup WNS, flow timer
     - +62.9 ps
     - +100.9 ps
   * - core_clk insertion and spread
     - 197 to 247 ps, 49.5 ps
     - 225 to 287 ps, 61.7 ps
   * - lane clock insertion, maximum
     - 159.8 to 201.5 ps
     - 140.1 to 141.5 ps
