Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade ``mataura_fhp_1200``, made from commit
127d302. It was built by ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone, with an empty build folder, beside the locked limits. The run rebuilt
release 1.0 from the RTL to GDS and its views and signed it off with the
release bars, applied ECO 1 to its routed database and signed that off, laid
the grade out from release 1.1's patched RTL at 833 ps, wrote its views,
proved its placed netlist equal to the patched RTL and signed it off, ran the
project's own checks on each of the three layouts, and compared the views of
releases 1.1 and 2.0 with release 1.0's. The grade's figures were recorded
before by a run of their own on the same layout (g1200-record), since a
release run takes no ``--record``. The run started at 01:36 and ended at
03:20, 104 minutes.

Verdict
-------

Release 1.0 (``mataura_fhp``), then release 1.1 (``mataura_fhp_eco1``):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    6 of 6 items passed, 36 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  crossings    8 of 8 items passed, 205 s
  PASS  grid         7 of 7 items passed, 389 s
  PASS  lvs          7 of 7 items passed, 412 s
  PASS  placement    4 of 4 items passed, 530 s
  PASS  coverage     3 of 3 items passed, 563 s
  PASS  macros       11 of 11 items passed, 564 s
  PASS  parasitics   3 of 3 items passed, 690 s
  PASS  electrical   13 of 13 items passed, 690 s
  PASS  slack        48 of 48 items passed, 692 s
  PASS  corners      11 of 11 items passed, 692 s
  PASS  bench        19 of 19 items passed, 821 s
  PASS  gatesim      22 of 22 items passed, 954 s
  PASS  routing      6 of 6 items passed, 989 s
  PASS  power        8 of 8 items passed, 1162 s
  PASS  rtl          7 of 7 items passed, 1206 s
  PASS  drc          3 of 3 items passed, 1232 s
  PASS  ir           2 of 2 items passed, 1339 s
  PASS  mutants      2 of 2 items passed, 1448 s
  PASS  clocks       40 of 40 items passed, 1629 s
  PASS  exceptions   3 of 3 items passed, 1630 s
  PASS  sdc          27 of 27 items passed, 1632 s
  PASS  constrained  19 of 19 items passed, 1648 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       6 of 6 items passed, 134 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    6 of 6 items passed, 83 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  frozen       6 of 6 items passed, 146 s
  PASS  placement    4 of 4 items passed, 245 s
  PASS  lvs          7 of 7 items passed, 258 s
  PASS  parasitics   3 of 3 items passed, 365 s
  PASS  electrical   13 of 13 items passed, 366 s
  PASS  slack        48 of 48 items passed, 368 s
  PASS  corners      11 of 11 items passed, 370 s
  PASS  crossings    8 of 8 items passed, 410 s
  PASS  grid         7 of 7 items passed, 472 s
  PASS  equiv        6 of 6 items passed, 639 s
  PASS  coverage     3 of 3 items passed, 756 s
  PASS  bench        19 of 19 items passed, 765 s
  PASS  power        8 of 8 items passed, 816 s
  PASS  macros       11 of 11 items passed, 858 s
  PASS  gatesim      22 of 22 items passed, 1096 s
  PASS  ir           2 of 2 items passed, 1167 s
  PASS  routing      6 of 6 items passed, 1177 s
  PASS  drc          3 of 3 items passed, 1327 s
  PASS  clocks       40 of 40 items passed, 1358 s
  PASS  exceptions   3 of 3 items passed, 1358 s
  PASS  sdc          27 of 27 items passed, 1360 s
  PASS  constrained  19 of 19 items passed, 1376 s
  PASS  rtl          7 of 7 items passed, 1413 s
  PASS  mutants      2 of 2 items passed, 1496 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        15 of 15 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0 (``mataura_fhp_1200``):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 39 s
  PASS  structure    6 of 6 items passed, 45 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 125 s
  PASS  frozen       4 of 4 items passed, 144 s
  PASS  placement    4 of 4 items passed, 149 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  lvs          7 of 7 items passed, 417 s
  PASS  crossings    8 of 8 items passed, 438 s
  PASS  parasitics   3 of 3 items passed, 544 s
  PASS  electrical   13 of 13 items passed, 545 s
  PASS  slack        48 of 48 items passed, 547 s
  PASS  corners      11 of 11 items passed, 547 s
  PASS  coverage     3 of 3 items passed, 688 s
  PASS  bench        19 of 19 items passed, 755 s
  PASS  grid         7 of 7 items passed, 797 s
  PASS  power        8 of 8 items passed, 836 s
  PASS  macros       11 of 11 items passed, 1081 s
  PASS  ir           2 of 2 items passed, 1252 s
  PASS  gatesim      22 of 22 items passed, 1282 s
  PASS  routing      6 of 6 items passed, 1321 s
  PASS  drc          3 of 3 items passed, 1530 s
  PASS  exceptions   3 of 3 items passed, 1586 s
  PASS  clocks       40 of 40 items passed, 1586 s
  PASS  sdc          27 of 27 items passed, 1590 s
  PASS  constrained  19 of 19 items passed, 1611 s
  PASS  rtl          7 of 7 items passed, 1729 s
  PASS  mutants      2 of 2 items passed, 1730 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three levels gave SIGNOFF PASS with 30 checks passed. At the release 1.0
level the faults of all six own checks were caught; at each level the record
check found the run's figures within their bounds of ``runs/signoff.csv`` (17
of 17). The own checks passed on all three layouts: lane report at SS and FF,
clocks at SS and FF in both modes, cells, four-state reset and the scan shift
of 26 chains. Both view comparisons found the 859 pins of the abstract the
same as release 1.0's, shape for shape. ``tb/pending`` is empty.

The releases' databases are those of their own commits, and the grade's is
grade1200-3's (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Hash
     - Same as
   * - release 1.0 synthesized netlist
     - ca740fa621102da9
     - the build from before this work
   * - release 1.0 routed DEF
     - fd1f64eecac09ca1
     - the build from before this work
   * - release 1.0 final DEF
     - a3bc2c04346aff15
     - the build from before this work
   * - release 1.1 (ECO 1) final DEF
     - 3ab2dbb14e01c58d
     - the build from before this work
   * - grade synthesized netlist
     - bb659f34d1eb38bc
     - grade1200-3
   * - grade final DEF
     - c297b142ff96df1c
     - grade1200-3

The grade's figures against release 1.1's, from this run, are in the run
record "Grade against release 1.1" (``runs/grade1200-table.rst``), and its
layout runs in "Layout of the 1.2 GHz grade".
