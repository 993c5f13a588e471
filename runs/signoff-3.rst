Whole sign-off, frozen RTL
==========================

The third whole sign-off ran on routed-3: the frozen RTL (key table, page
reserve on every page, lane frame count, reset chains), the macro grid with
its own M7 straps, and the eleven bench runs. It took 66 minutes with 10 jobs,
and was recorded to ``runs/signoff.csv`` (``signoff run --record``, which
writes that file).

::

  PASS  lock, size, structure, design, crossings, equiv, placement, lvs, grid,
        bench, coverage, parasitics, electrical, slack (48 of 48), corners,
        routing, macros, gatesim, drc, power, rtl, ir, mutants, clocks (40 of
        40), exceptions, sdc, constrained, goals
  N/A   frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mataura_fhp: 28 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off 2
     - Whole sign-off 3
   * - setup slack, worst (func SS)
     - met
     - +158 ps
   * - hold slack, worst (scan FF)
     - met
     - +9.0 ps
   * - core clock skew
     - met
     - 27.0 ps
   * - port skew
     - met
     - 21.5 ps
   * - IR drop, worst rail, at the bumps
     - 23.6 %
     - 2.19 % (15.4 mV)
   * - power (workload, TT)
     - -
     - 79.4 mW, of which 55.6 mW macros
   * - coverage, lines and branches
     - not run (bench failed)
     - 99.7 % and 99.1 %
   * - mutants, all and control
     - not run (bench failed)
     - 27 of 30 and 18 of 20
   * - cells, synthesis and placed
     - 57,617 and 71,129
     - 57,617 and 74,580
   * - die
     - 309.1 x 141.8 um
     - 309.096 x 141.750 um, 54.9 % utilisation

The drop and the power rest on the specification's macro power and the
macros' typical-only views, so they are estimates. The deck ran on 93 of the
die's 465 windows, as sign-off samples them, and 49,035 markers lie in the 16
rules that stock blocks also break, which sign-off does not judge.

Five mutants survived: the egress first and last flags while no beat is
loaded, the context state's reset value, the address of a context state
write, the one-fragment condition in the state update, and the lane write
pointer clearing before the core side confirms its reset. Each gets a test of
its own (see the Verification document). The project's own checks passed on
the same layout: the lane report at SS and FF, clock insertion and slew in
both modes, cells, the four-state reset check and the scan shift of all 26
chains.

The outline goals were added to the configuration after this run started, so
they were judged by a run of placement and goals alone on the same layout.
