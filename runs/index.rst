Runs
====

Each row is one run of the flow or of the sign-off command on the full-size
design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5 percent OCV
and the specification's uncertainty. Before the clock tree the clocks are
ideal. A dash means the stage did not produce the figure. The figures of the last
whole sign-off are also in ``signoff.csv``, which ``signoff run --record``
writes and later runs are compared with.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - FIFO_DEPTH
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-depth8
     - global placement, repair
     - 8
     - +95.4
     - 0
     - not run
     - not run
     - not run
     - 54,096
     - core 291.1 x 132.6
     - :doc:`place-depth8`
   * - place-depth12
     - global placement, repair
     - 12
     - +87.2
     - 0
     - not run
     - not run
     - not run
     - 57,278
     - 21,085 placed, core 295.5 x 134.5
     - :doc:`place-depth12`
   * - equivalence-direct
     - equivalence, RTL against placed netlist
     - 8
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`equivalence`
   * - signoff-function-1
     - sign-off lock, design, bench
     - 8
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench-backpressure`
   * - signoff-mutants-1
     - sign-off mutants, coverage
     - 8
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`mutants`
   * - signoff-early-1
     - early sign-off on the placed design
     - 8
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`early`
   * - routed
     - GDS, port registers at their pins, M7 straps
     - 12
     - +62.9 (hold +40.1 SS, +15.9 FF)
     - 0
     - met at SS and FF
     - none after detailed routing
     - 0 router, 0 antenna, deck clean
     - 63,546
     - 9,114 cells, die 297.6 x 136.6
     - :doc:`routed`
   * - whole-signoff-1
     - whole sign-off, registers at pins, grid without M7 straps
     - 12
     - sign-off slack met
     - 0
     - met
     - -
     - 2 deck rule classes
     - about 63,500
     - -
     - :doc:`signoff-1`
   * - grid-and-lanes run3
     - GDS, macro straps, dense mesh, lane regions (netlist before the key table)
     - 12
     - +144.0 (hold +15.8 FF)
     - 0
     - met at SS and FF
     - none
     - 0 router, deck clean; IR 1.77 % each rail
     - 62,267
     - die 297.4 x 136.4
     - :doc:`grid-and-lanes`
   * - routed-2 (flow3)
     - GDS, key table, frame count, reset chains
     - 12
     - +100.9 (hold +26.2 SS, +10.9 FF)
     - 0
     - met at SS and FF
     - none after detailed routing
     - 0 router
     - 71,129
     - 10,519 cells, die 309.1 x 141.8
     - :doc:`signoff-2`
   * - whole-signoff-2
     - whole sign-off on routed-2
     - 12
     - sign-off slack met (48 of 48)
     - 0
     - met
     - -
     - deck clean; IR 23.6 % VDD at the buffer macros
     - 71,129
     - -
     - :doc:`signoff-2`
   * - routed-3 (flow4)
     - GDS, macro M7 straps
     - 12
     - +149.0 (hold +38.4 SS, +15.9 FF)
     - 0
     - met at SS and FF
     - 2 tracks at global route, none after detailed routing
     - 0 router
     - 74,580
     - 10,735 cells, die 309.1 x 141.8
     - :doc:`signoff-3`
   * - whole-signoff-3
     - whole sign-off on routed-3, SIGNOFF PASS
     - 12
     - sign-off slack met (48 of 48), +158
     - 0
     - met, +9.0 scan FF
     - -
     - deck clean; IR 2.19 %
     - 74,580
     - die 309.096 x 141.750
     - :doc:`signoff-3`
   * - layout-4
     - layout checks on a layout whose die followed the netlist's area
     - 12
     - sign-off slack met (48 of 48)
     - 0
     - met
     - not read
     - deck clean
     - 73,048
     - die 308.826 x 141.750, outline goal missed
     - :doc:`signoff-4`
   * - routed-4
     - GDS, lane running flag, frozen outline
     - 12
     - +118.6 (hold +39.2 SS, +15.3 FF)
     - 0
     - met at SS and FF
     - none at global route, none after detailed routing
     - 0 router
     - 73,462
     - 10,618 cells, die 309.096 x 141.750
     - :doc:`signoff-4`
   * - whole-signoff-4
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - 12
     - sign-off slack met (48 of 48), +128
     - 0
     - met, +5.2 scan FF
     - -
     - deck clean; IR 2.33 %
     - 73,462
     - die 309.096 x 141.750
     - :doc:`signoff-4`
   * - whole-signoff-5
     - ``make signoff`` on the final bench, SIGNOFF PASS with the record check
     - 12
     - sign-off slack met (48 of 48), +128
     - 0
     - met, +5.2 scan FF
     - -
     - deck clean; IR 2.33 %
     - 73,462
     - die 309.096 x 141.750
     - :doc:`signoff-4`
   * - views-1
     - hand-off views of both modes at SS and FF, read back as the top level
     - 12
     - +118.6 (routed-4)
     - 0
     - met with the block's drivers; ``scan_in[19]`` -2.3 SS without them
     - -
     - -
     - 73,462
     - die 309.096 x 141.750
     - :doc:`views`
   * - routed-5
     - GDS, with the lane FIFO change of the interface review and the scan
       inputs repaired for hold from an ideal edge
     - 12
     - +88.3 (flow timer)
     - 0
     - +39.4 SS, +15.3 FF (flow timer)
     - 0
     - router 0
     - 74,323
     - die 309.096 x 141.750
     - :doc:`release-1.0`
   * - record-6
     - the figure checks of the sign-off with ``--record`` on routed-5, 9 passed
     - 12
     - sign-off +104.1
     - 0
     - met, +14.2 FF
     - -
     - -
     - 74,323
     - die 309.096 x 141.750
     - :doc:`release-1.0`
   * - release-1.0
     - ``make signoff`` with ``--release`` from a fresh clone, SIGNOFF PASS
       (30 passed) and own checks passing
     - 12
     - sign-off slack met (48 of 48), +104.1
     - 0
     - met, +14.2 FF
     - 0
     - deck clean; IR 2.02 %
     - 74,323
     - die 309.096 x 141.750
     - :doc:`release-1.0`
   * - ci-2
     - ``.ci/run`` alone in a clean clone, 7 of 7 steps, 466 s
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - eco1-1
     - ECO 1 on the routed release (``make eco1``), then the ECO's whole
       sign-off with the release bench on the patched RTL: 25 passed, bench,
       coverage, mutants, gatesim and record failed
     - 12
     - sign-off slack met (48 of 48), +104.1
     - 0
     - met, +12.4 FF
     - 0
     - deck clean; IR 2.02 %
     - 74,329
     - die 309.096 x 141.750
     - :doc:`eco1`
   * - record-eco1
     - the figure checks of the ECO's sign-off with ``--record``, with the
       ECO's test patch, 9 passed
     - 12
     - sign-off +104.1
     - 0
     - met, +12.4 FF
     - -
     - -
     - 74,329
     - die 309.096 x 141.750
     - :doc:`eco1`
   * - release-1.1a
     - ``make signoff`` with ``--release`` from a fresh clone of commit
       da45781: release 1.0 SIGNOFF PASS, ECO level SIGNOFF FAIL on one goal
       (17 nets rerouted, at most 16 in that commit), 29 other checks passed
     - 12
     - sign-off slack met (48 of 48), +104.1
     - 0
     - met, +12.4 FF
     - 0
     - deck clean; IR 2.02 %
     - 74,329
     - die 309.096 x 141.750
     - :doc:`release-1.1`
   * - release-1.1
     - ``make signoff`` with ``--release`` from a fresh clone of commit
       9c93a2d: SIGNOFF PASS at both levels (30 passed each), own checks
       passing on both layouts, views compared with release 1.0
     - 12
     - sign-off slack met (48 of 48), +104.1
     - 0
     - met, +12.4 FF
     - 0
     - deck clean; IR 2.02 %
     - 74,329
     - die 309.096 x 141.750
     - :doc:`release-1.1`
   * - ci-3
     - ``.ci/run`` alone in a clean clone, 11 of 11 steps, 509 s, the ECO's
       steps included
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - grade1200-trial
     - 1.2 GHz grade at 833 ps: synthesis, placement, clock tree and its
       repair with the release's scripts (``make grade1200-trial``)
     - 12
     - +22.1
     - 0
     - met, +15.0 FF (estimated wires)
     - not routed
     - not run
     - 69,679, 2.1 percent SLVT
     - die 309.096 x 141.750
     - :doc:`grade1200-trial`
   * - grade1200-bench
     - sign-off of design and bench of the 1.2 GHz grade at 833 ps, before
       and after the bench serves both periods; 11 of 11 runs at seeds 1, 7
       and 23 at both periods
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`grade1200-bench`
   * - ci-4
     - ``.ci/run`` alone in a clean clone, 13 of 13 steps, 632 s, the
       grade's steps included
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - releases-after-grade
     - ``make signoff`` with the release bars on commit dc73394, fresh clone,
       both levels and the own checks
     - 12
     - +104.1 (sign-off, func SS)
     - sign-off slack met (48 of 48)
     - met, +12.4 FF (release 1.1)
     - -
     - deck clean
     - 74,329
     - die 309.096 x 141.750
     - :doc:`grade1200-releases`
   * - grade1200-1
     - 1.2 GHz grade from the patched RTL to GDS at 833 ps with the
       release's make targets and scripts (``make grade1200-final``)
     - 12
     - +45.7 (extracted)
     - 0
     - met, +15.0 FF
     - 0
     - 0 router violations
     - 73,109, 1.7 percent SLVT
     - die 309.096 x 141.750
     - :doc:`grade1200-layout`
   * - g1200-1
     - whole sign-off of the grade on grade1200-1: 29 passed, the record not
       yet written (SIGNOFF FAIL on that check alone)
     - 12
     - +55.4 (sign-off, func SS)
     - sign-off slack met (48 of 48)
     - met, +14.7 FF
     - -
     - deck clean; IR 2.42 %
     - 73,109
     - die 309.096 x 141.750
     - :doc:`grade1200-layout`
   * - exp-slew-1
     - a clock-path slew limit of 80 ps in the shared constraints, release
       1.0 and the grade rebuilt in a scratch work tree; not adopted
     - 12
     - -
     - -
     - -
     - -
     - -
     - release 1.0's routed DEF changed
     - -
     - :doc:`grade1200-layout`
   * - grade1200-2
     - as grade1200-1 with the synchronizer stages side by side:
       resolution 630.3 ps, under the 650 ps kept
     - 12
     - +44.0 (extracted)
     - 0
     - met, +15.3 FF
     - 0
     - 0 router violations
     - -
     - die 309.096 x 141.750
     - :doc:`grade1200-layout`
   * - grade1200-3
     - as grade1200-2 with each pair on one clock leaf: resolution 676.5 ps;
       the grade's layout
     - 12
     - +56.3 (extracted)
     - 0
     - met, +15.1 FF
     - 0
     - 0 router violations
     - 72,306, 1.8 percent SLVT
     - die 309.096 x 141.750
     - :doc:`grade1200-layout`
   * - g1200-record
     - whole sign-off of the grade on grade1200-3 with ``--record``
     - 12
     - +56.7 (sign-off, func SS)
     - sign-off slack met (48 of 48)
     - met, +14.6 FF
     - -
     - deck clean; IR 2.42 %
     - 72,306
     - die 309.096 x 141.750
     - :doc:`grade1200-layout`
   * - ci-5
     - ``.ci/run`` alone in a clean clone, 17 of 17 steps, 845 s, the
       grade's flow through global placement included
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - release-2.0
     - ``make signoff`` with ``--release`` from a fresh clone of commit
       127d302: SIGNOFF PASS at all three levels (30 passed each), own checks
       passing on all three layouts, views compared with release 1.0
     - 12
     - sign-off slack met (48 of 48), +56.7 (grade, func SS)
     - 0
     - met, +14.6 FF (grade)
     - 0
     - deck clean; IR 2.42 % (grade)
     - 72,306 (grade)
     - die 309.096 x 141.750
     - :doc:`release-2.0`
   * - recovery-1 to recovery-9
     - release 2.0's grade with the recovery's trial settings, each to the
       final database: hold margins of 4 ps, clock gates from synthesis,
       scan chains in leaf order, spare groups, power recovery and LVT clock
       gates in turn; power recovery and LVT gates not adopted
     - 12
     - +17.0 to +44.2 (extracted)
     - 0
     - met, +7.7 to +8.4 FF
     - 0
     - 0 router violations
     - 58,137 to 68,239; 954 to 8,022 hold buffers
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - grade21-1
     - recovery-7's settings committed, at 8 threads: the same database
     - 12
     - +34.9 (extracted)
     - 0
     - met, +8.4 FF
     - 0
     - 0 router violations
     - 59,256; 1,835 hold buffers
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - grade21-2
     - hold margins of 7 ps
     - 12
     - +30.0 (extracted)
     - 0
     - met, +8.8 FF
     - 0
     - 0 router violations
     - 59,494; 2,073 hold buffers
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - grade21-3
     - grade21-2 without the spare groups in the banks' pin channels
     - 12
     - +37.5 (extracted)
     - 0
     - met, +8.9 FF
     - 0
     - 0 router violations
     - 59,398; 1,640 hold buffers
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - g21-record-1
     - whole sign-off of grade21-3 with ``--record``; its hold gap to the
       routed repair reached 8.7 ps, over the 7 ps margin
     - 12
     - +42.2 (sign-off, func SS)
     - sign-off slack met (48 of 48)
     - met, +8.1 FF
     - -
     - deck clean; IR 1.61 %
     - 59,398; 18.93 mW of cells
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - ci-6
     - ``.ci/run`` alone in a clean clone on commit 208efd5: 16 of 17 steps
       in 792 s; the grade's bump check failed on the goals placed after the
       bump list, moved in 6611e2f
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - grade21-4
     - hold margins of 9 ps: release 2.1's layout
     - 12
     - +37.8 (extracted)
     - 0
     - met, +10.9 FF
     - 0
     - 0 router violations
     - 59,709, 5.5 percent SLVT; 1,951 hold buffers
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - g21-own-4
     - ``make grade1200-own-checks`` on grade21-4
     - 12
     - -
     - -
     - -
     - -
     - -
     - 1,951 hold buffers against the bar of 4,743
     - -
     - :doc:`recovery`
   * - g21-record-2
     - whole sign-off of grade21-4 with ``--record``
     - 12
     - +42.1 (sign-off, func SS)
     - sign-off slack met (48 of 48)
     - met, +9.3 FF
     - -
     - deck clean; IR 1.60 %
     - 59,709; 18.93 mW of cells
     - die 309.096 x 141.750
     - :doc:`recovery`
   * - release-2.1
     - ``make signoff`` with ``--release`` from a fresh clone of commit
       acd6c4b: SIGNOFF PASS at all three levels (30 passed each), own checks
       passing on all three layouts, views compared with release 1.0
     - 12
     - sign-off slack met (48 of 48), +42.1 (release 2.1, func SS)
     - 0
     - met, +9.3 FF (release 2.1)
     - 0
     - deck clean; IR 1.60 % (release 2.1)
     - 59,709 (release 2.1)
     - die 309.096 x 141.750
     - :doc:`release-2.1`
   * - eco2-1
     - ECO 2, first plan: reset copies on M1 to M4, 18 nets on M2 to M4;
       whole sign-off 29 passed (record not yet written)
     - 12
     - +42.1 (sign-off, func SS)
     - 0
     - met, +9.3 FF
     - -
     - 0 router violations; M4 and V3 changed
     - 59,709
     - die 309.096 x 141.750
     - :doc:`eco2`
   * - eco2-2
     - ECO 2 trial: a delay cell's output on M1 to M3 loaded with seven
       spare inputs, bit 10 in a second group (flow timing only)
     - 12
     - +19.1 (extracted, flow)
     - 0
     - met, +10.9 FF
     - -
     - 0 router violations
     - 59,709
     - die 309.096 x 141.750
     - :doc:`eco2`
   * - eco2-3
     - ``make eco2``: release 2.2's layout, 11 spare cells of group 17, 19
       nets on M2 and M3
     - 12
     - +37.8 (extracted, flow), as release 2.1
     - 0
     - met, +10.9 FF
     - -
     - 0 router violations
     - 59,709
     - die 309.096 x 141.750
     - :doc:`eco2`
   * - eco2-record
     - whole sign-off of eco2-3 with ``--record`` at ``mataura_fhp_1200_eco2``:
       SIGNOFF PASS, 29 passed; own checks, equivalence and views pass
     - 12
     - +42.1 (sign-off, func SS)
     - sign-off slack met (48 of 48)
     - met, +9.3 FF
     - -
     - deck clean; IR 1.60 %; frozen 21 of 21
     - 59,709; 18.93 mW of cells
     - die 309.096 x 141.750
     - :doc:`eco2`
   * - ci-7
     - CI dry run of commit d8e9173 in a clean clone with an empty HOME, beside
       a whole sign-off: 18 of 18 steps passed in 1,220 s, and the run failed
       on its expected count of 17 (mended in c767510)
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - eco2-drc-4, eco2-drc-7
     - sign-off's DRC deck alone on eco2-3 with the draws of seeds 4 and 7:
       3 of 3 items each; with eco2-record's draw they read every wire point
       of the changed nets
     - 12
     - -
     - -
     - -
     - -
     - deck clean
     - -
     - -
     - :doc:`eco2`
   * - ci-8
     - CI dry run of commit e6965f0 alone in a clean clone with an empty HOME:
       18 of 18 steps passed in 980 s
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - release-2.2
     - ``make signoff`` with ``--release`` from a fresh clone of commit
       c767510: SIGNOFF PASS at all four levels (30 passed each), own checks
       passing on all four layouts, views compared, release hashes unchanged
     - 12
     - sign-off slack met (48 of 48), +42.1 (release 2.2, func SS)
     - 0
     - met, +9.3 FF (release 2.2)
     - 0
     - deck clean; IR 1.60 % (release 2.2)
     - 59,709 (release 2.2)
     - die 309.096 x 141.750
     - :doc:`release-2.2`
   * - d256-1
     - ``make derivative-final``, first floorplan of the derivative: one
       18.90 um channel a 256x256 macro, hold margins 15 ps
     - 12
     - +59.3 (extracted, flow); +64.1 at global route
     - 0
     - met, +14.9 FF (flow)
     - 0 (tightest gcell 100 percent)
     - 0 router violations
     - 62,233
     - die 309.096 x 141.750
     - :doc:`derivative`
   * - d256-1-signoff
     - whole sign-off of d256-1 at ``mataura_fhp_256x256``: 27 passed, frozen
       (start DEF with other macros), electrical (two ports without a
       buffer) and record (none yet) failed
     - 12
     - +73.7 (func SS)
     - 0
     - met, +14.4 FF
     - 0
     - deck clean; IR 1.48 %
     - 62,233
     - die 309.096 x 141.750
     - :doc:`derivative`
   * - d256-2
     - ``make derivative-final BUFFER_PAIRS=1``: banks mirrored in pairs onto
       37.8 um channels, trial only
     - 12
     - +98.1 (extracted, flow); +93.3 at global route
     - 0
     - met, +15.1 FF (flow)
     - 0 (tightest gcell 102 percent)
     - 0 router violations
     - 62,290
     - die 309.096 x 141.750
     - :doc:`derivative`
   * - d256-3
     - ``make derivative-final``: the plan with hold margins of 8 ps and port
       repeaters held; the derivative's layout
     - 12
     - +103.8 (extracted, flow); +93.6 at global route
     - 0
     - met, +10.0 FF (flow)
     - 0 (tightest gcell 98 percent)
     - 0 router violations
     - 58,427
     - die 309.096 x 141.750
     - :doc:`derivative`
   * - d256-record
     - whole sign-off of d256-3 with ``--record`` at ``mataura_fhp_256x256``:
       SIGNOFF PASS, 29 passed; own checks pass
     - 12
     - +113.5 (func SS)
     - 0
     - met, +9.8 FF
     - 0
     - deck clean; IR 1.49 %
     - 58,427
     - die 309.096 x 141.750
     - :doc:`derivative`
   * - release-3.0
     - ``make signoff`` with ``--release``, ``SIGNOFF_PARALLEL=2`` from a fresh
       clone of commit 450b452: SIGNOFF PASS at releases 1.0, 1.1, 2.1 and 2.2
       (30 passed each); the derivative 29 passed, frozen without its start
       file; at ed49a31 in the same clone the derivative's sign-off passed (30
       passed); own checks on all five layouts, views compared, release hashes
       unchanged
     - 12
     - sign-off slack met at every level, +113.5 (release 3.0, func SS)
     - 0
     - met, +9.8 FF (release 3.0)
     - 0
     - deck clean; IR 1.49 % (release 3.0)
     - 58,427 (release 3.0)
     - die 309.096 x 141.750
     - :doc:`release-3.0`
   * - ci-9
     - ``.ci/run`` on commit 450b452 in a clean clone with an empty HOME,
       beside the release run's builds: 24 of 24 steps in 906 s
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - r40-block
     - ``make final`` of release 4.0's block from the corrected RTL, release
       1.0's settings
     - 12
     - +97.5 (extracted, flow)
     - 0
     - met, +16.0 FF (flow)
     - 0
     - 0 router violations
     - 73,835
     - die 309.096 x 141.750
     - :doc:`release-4.0`
   * - r40-grade
     - ``make grade1200-final`` of release 4.0's grade, release 2.1's
       settings
     - 12
     - +31.9 (extracted, flow, 833 ps)
     - 0
     - met, +11.5 FF (flow)
     - 0
     - 0 router violations
     - 59,608
     - die 309.096 x 141.750
     - :doc:`release-4.0`
   * - r40-derivative
     - ``make derivative-final`` of release 4.0's derivative, release 3.0's
       settings
     - 12
     - +96.5 (extracted, flow)
     - 0
     - met, +11.9 FF (flow)
     - 0
     - 0 router violations
     - 58,368
     - die 309.096 x 141.750
     - :doc:`release-4.0`
   * - ci-10
     - ``.ci/run`` on commit 9cd9a9f in a clean clone with an empty HOME,
       beside the derivative's sign-off: 21 of 21 steps in 2,004 s
     - 12
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ci-time`
   * - release-4.0
     - ``make signoff`` with ``--record`` on r40-block, r40-grade and
       r40-derivative: SIGNOFF PASS at ``mataura_fhp``, ``mataura_fhp_1200``
       and ``mataura_fhp_256x256``, 29 passed each; own checks pass
     - 12
     - +101.3, +41.7, +106.4 (func SS)
     - 0
     - met, +15.4, +11.1, +11.6 FF
     - 0
     - deck clean; IR 2.08, 1.70, 1.50 %
     - 73,835, 59,608, 58,368
     - die 309.096 x 141.750
     - :doc:`release-4.0`
   * - release-4.0-bars
     - fresh clone, empty build folder: ``make signoff-release`` with
       ``--release``: SIGNOFF PASS ``mataura_fhp``, 30 passed, record 17 of
       17; the grade's run stopped after 24 passed, none failed
     - 12
     - +101.3 (func SS)
     - 0
     - met, +15.4 FF
     - 0
     - deck clean
     - 73,835
     - die 309.096 x 141.750
     - :doc:`release-4.0`
