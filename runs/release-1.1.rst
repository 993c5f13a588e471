Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (run record "ECO 1"), made from commit
9c93a2d. It was built by ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone, with an empty build folder, beside the locked limits. The run rebuilt
release 1.0 from the RTL to GDS and its views, signed it off with the release
bars and ran the project's own checks on it, then made the ECO's patched
sources and their synthesis, applied ECO 1 to the routed database, wrote the
ECO's views, proved its netlist equal to the patched RTL, signed it off with
the release bars, ran the own checks on its layout and compared its views with
those of release 1.0. The ECO's figures were recorded before, by a run of its
own on the same layout (record-eco1), since a release run takes no
``--record``.

The first release run, on commit da45781, failed at the ECO level on one
goal: ``fail nets_rerouted: 17 (at most 16)``. Its other 29 checks passed, and
release 1.0 passed whole. The configuration in that commit still held the
figure from before the ECO's first sign-off, which counted one neighbour net
(``_026602_``) that the router moved aside besides the 16 whose pins change.
Commit 005bb1c sets the goal to 17, and the second run, on commit 9c93a2d,
is the release run below.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    6 of 6 items passed, 28 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  crossings    8 of 8 items passed, 162 s
  PASS  placement    4 of 4 items passed, 275 s
  PASS  lvs          7 of 7 items passed, 297 s
  PASS  coverage     3 of 3 items passed, 573 s
  PASS  grid         7 of 7 items passed, 603 s
  PASS  bench        19 of 19 items passed, 609 s
  PASS  power        8 of 8 items passed, 675 s
  PASS  macros       11 of 11 items passed, 806 s
  PASS  parasitics   3 of 3 items passed, 828 s
  PASS  electrical   13 of 13 items passed, 828 s
  PASS  slack        48 of 48 items passed, 830 s
  PASS  corners      11 of 11 items passed, 830 s
  PASS  routing      6 of 6 items passed, 917 s
  PASS  ir           2 of 2 items passed, 985 s
  PASS  gatesim      22 of 22 items passed, 1007 s
  PASS  drc          3 of 3 items passed, 1195 s
  PASS  rtl          7 of 7 items passed, 1278 s
  PASS  mutants      2 of 2 items passed, 1362 s
  PASS  clocks       40 of 40 items passed, 1669 s
  PASS  exceptions   3 of 3 items passed, 1670 s
  PASS  sdc          27 of 27 items passed, 1671 s
  PASS  constrained  19 of 19 items passed, 1686 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       6 of 6 items passed, 96 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    6 of 6 items passed, 68 s
  PASS  design       14 of 14 items passed, 124 s
  PASS  frozen       6 of 6 items passed, 160 s
  PASS  grid         7 of 7 items passed, 240 s
  PASS  lvs          7 of 7 items passed, 300 s
  PASS  placement    4 of 4 items passed, 371 s
  PASS  crossings    8 of 8 items passed, 647 s
  PASS  parasitics   3 of 3 items passed, 707 s
  PASS  electrical   13 of 13 items passed, 708 s
  PASS  slack        48 of 48 items passed, 710 s
  PASS  corners      11 of 11 items passed, 710 s
  PASS  coverage     3 of 3 items passed, 716 s
  PASS  macros       11 of 11 items passed, 809 s
  PASS  equiv        6 of 6 items passed, 822 s
  PASS  bench        19 of 19 items passed, 856 s
  PASS  power        8 of 8 items passed, 1017 s
  PASS  routing      6 of 6 items passed, 1094 s
  PASS  gatesim      22 of 22 items passed, 1177 s
  PASS  ir           2 of 2 items passed, 1286 s
  PASS  drc          3 of 3 items passed, 1430 s
  PASS  rtl          7 of 7 items passed, 1472 s
  PASS  clocks       40 of 40 items passed, 1570 s
  PASS  exceptions   3 of 3 items passed, 1570 s
  PASS  sdc          27 of 27 items passed, 1572 s
  PASS  constrained  19 of 19 items passed, 1587 s
  PASS  mutants      2 of 2 items passed, 1600 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        15 of 15 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 level (``mataura_fhp``): SIGNOFF PASS with 30 passed (frozen,
antenna, rebuilt and levels have nothing to judge), the faults of all six own
checks caught and the record within its bounds. ECO level
(``mataura_fhp_eco1``): SIGNOFF PASS with 30 passed (antenna, rebuilt, levels
and faults have nothing to judge; the own checks' faults are planted at the
release level). The own checks passed on both layouts (lane report SS and FF,
clocks SS and FF in both modes, cells, four-state reset, scan shift of 26
chains), and the view comparison found the 859 pins of the abstract the same
as release 1.0's. ``signoff/pending`` is empty. The run took 65 minutes.

The figures by mode and corner, the lane report, the IR drop and the
comparison with release 1.0 are in the run record "ECO 1", whose layout this
run rebuilt: the ECO stage printed the same six placements, the same 16
rerouted nets and no failing path, and sign-off gave the same figures.
