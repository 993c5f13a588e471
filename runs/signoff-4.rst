Whole sign-off from a clean checkout
====================================

A bench trial with ``core_clk`` stopped across a minimum reset of lane 2 left
the lane inactive until its next reset. The core side never saw the reset, so
it never confirmed it, and the lane waited for that confirmation. The lane
FIFO now sends its active flag to the core side in place of its inverted
reset, and the ``resets`` run has a ``core_clock_stop`` scenario that fails
on the FIFO before the change and passes after it. The ``pages`` run gained a
``held_contexts`` scenario for the tracker's completion write.

Outline
-------

The first layout after the change (layout-4) passed every layout and timing
check it ran, but the outline goals failed:

::

  FAIL  goals        4 of 8 items passed
        fail die_width_um/min: 308.83 (at least 309)
        fail die_area_um2/min: 43776 (at least 43800)

The floorplan sized the core from the netlist's area at 54 percent, and the
netlist had shrunk by about 400 cells. The power, ir and bench goals of that run
failed too, because the bench was being edited while it ran. The floorplan
now keeps the core at the outline of RTL freeze, 306.936 x 139.590 um, and
prints what 54 percent would give (306.666 x 139.590 um). That layout is
routed-4.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the
repository with an empty build folder. It synthesised and laid out the
design to GDS, wrote the hand-off views, checked the bump list, ran the whole
sign-off with 8 jobs (83 minutes) and then the project's own checks. It
exited 0. The layout equals routed-4 (73,462 cells, +118.6 ps setup at SS by
the flow's timer).

::

  PASS  lock, size, structure, design, crossings, lvs, equiv, grid,
        parasitics, electrical, slack (48 of 48), corners, bench, placement,
        coverage, macros, power, routing, gatesim, ir, drc, rtl, mutants,
        clocks (40 of 40), exceptions, sdc, constrained, goals (8 of 8)
  N/A   frozen, rebuilt, antenna, levels, faults, record
  SIGNOFF PASS mataura_fhp: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
  own checks: lane report SS and FF, clocks SS and FF in func and scan,
        cells, reset, scan shift of 26 chains, all PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off 3
     - Whole sign-off 4
   * - setup slack, worst (func SS)
     - +158 ps
     - +128 ps
   * - hold slack, worst
     - +9.0 ps (scan FF)
     - +5.2 ps (scan FF, ``scan_in[19]`` to its first flop); +12.7 ps func FF
   * - core clock skew
     - 27.0 ps
     - 26.3 ps
   * - port skew
     - 21.5 ps
     - 21.4 ps
   * - IR drop, worst rail, at the bumps
     - 2.19 % (15.4 mV)
     - 2.33 % (16.3 mV, VDD); VSS 2.11 %
   * - power (workload, TT)
     - 79.4 mW, of which 55.6 mW macros
     - 79.3 mW, of which 55.6 mW macros
   * - coverage, lines and branches
     - 99.7 % and 99.1 %
     - 99.7 % (1,543 of 1,547) and 99.1 % (735 of 742)
   * - mutants, all and control
     - 27 of 30 and 18 of 20
     - 28 of 30 and 19 of 20
   * - cells, synthesis and placed
     - 57,617 and 74,580
     - 57,203 and 73,462
   * - die
     - 309.096 x 141.750 um, 54.9 % utilisation
     - 309.096 x 141.750 um, 54.6 % utilisation

The three surviving mutants act on the tracker's state of contexts 184, 174
and 198 (the inverted one-fragment condition of the completion write, whose
netlist compares the open slot with 198). No context above 46 is ever opened,
so none of them can be caught at the ports. The egress flag mutant and the
lane write pointer mutant of the earlier draw are caught. The drop and the
power rest on the specification's macro power and the macros' typical-only
views, so they are estimates. The deck ran on 93 of the die's 465 windows, as
sign-off samples them, and 48,768 markers lie in the 16 rules that stock
blocks also break, which sign-off does not judge. The figures were written to
``runs/signoff.csv``.

Run on the final bench
----------------------

The bench then gained the ``lane_clock_stop`` scenario and seeded lane phases
in the ``resync`` run, so the whole sign-off was run again by ``make signoff``
in the same clone, brought up to date. The content stamps found no input of
the flow changed, so the layout was not rebuilt. The fifth whole sign-off
ended in SIGNOFF PASS with 29 checks passed, the record check among them
(17 of 17 figures within 2 percent of ``runs/signoff.csv``), and the
project's own checks passed again. Every figure in the table above was the
same: coverage, mutants (the same three survivors), slack, drop and power.
A CI dry run in a clean clone with an empty home folder passed its 7 steps,
but took about an hour beside the sign-off run, the bench check alone 26
minutes, against the 20 minutes that CI aims at.
