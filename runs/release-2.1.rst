Release 2.1
===========

Release 2.1 is the 1.2 GHz speed grade ``mataura_fhp_1200`` re-implemented
with less cell power and area and with spare cells, made from commit acd6c4b.
It was built by ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone,
with an empty build folder, beside the locked limits. The run rebuilt release
1.0 from the RTL to GDS and its views and signed it off with the release bars,
applied ECO 1 to its routed database and signed that off, laid the grade out
as release 2.1 from release 1.1's patched RTL at 833 ps with the grade's
settings, wrote its views, proved its placed netlist equal to the patched RTL
and signed it off, ran the project's own checks on each of the three layouts,
and compared the views of releases 1.1 and 2.1 with release 1.0's. The
grade's figures were recorded before by a run of their own on the same layout
(g21-record-2), since a release run takes no ``--record``. The run started at
06:23 and ended at 08:39, 136 minutes.

Verdict
-------

Release 1.0 (``mataura_fhp``):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    6 of 6 items passed, 47 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 78 s
  PASS  placement    4 of 4 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 310 s
  PASS  crossings    8 of 8 items passed, 315 s
  PASS  lvs          7 of 7 items passed, 491 s
  PASS  parasitics   3 of 3 items passed, 1026 s
  PASS  electrical   13 of 13 items passed, 1026 s
  PASS  slack        48 of 48 items passed, 1029 s
  PASS  corners      11 of 11 items passed, 1029 s
  PASS  coverage     3 of 3 items passed, 1029 s
  PASS  power        8 of 8 items passed, 1036 s
  PASS  grid         7 of 7 items passed, 1040 s
  PASS  bench        19 of 19 items passed, 1090 s
  PASS  ir           2 of 2 items passed, 1463 s
  PASS  routing      6 of 6 items passed, 1526 s
  PASS  gatesim      22 of 22 items passed, 1576 s
  PASS  macros       11 of 11 items passed, 1632 s
  PASS  rtl          7 of 7 items passed, 1879 s
  PASS  drc          3 of 3 items passed, 1930 s
  PASS  mutants      2 of 2 items passed, 2116 s
  PASS  exceptions   3 of 3 items passed, 2413 s
  PASS  clocks       40 of 40 items passed, 2413 s
  PASS  sdc          27 of 27 items passed, 2416 s
  PASS  constrained  19 of 19 items passed, 2435 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       6 of 6 items passed, 176 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 (``mataura_fhp_eco1``):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 88 s
  PASS  structure    6 of 6 items passed, 108 s
  PASS  design       14 of 14 items passed, 193 s
  PASS  frozen       6 of 6 items passed, 223 s
  PASS  lvs          7 of 7 items passed, 379 s
  PASS  placement    4 of 4 items passed, 403 s
  PASS  parasitics   3 of 3 items passed, 586 s
  PASS  electrical   13 of 13 items passed, 586 s
  PASS  slack        48 of 48 items passed, 590 s
  PASS  corners      11 of 11 items passed, 590 s
  PASS  bench        19 of 19 items passed, 838 s
  PASS  crossings    8 of 8 items passed, 891 s
  PASS  grid         7 of 7 items passed, 982 s
  PASS  coverage     3 of 3 items passed, 986 s
  PASS  equiv        6 of 6 items passed, 1216 s
  PASS  power        8 of 8 items passed, 1275 s
  PASS  macros       11 of 11 items passed, 1396 s
  PASS  routing      6 of 6 items passed, 1672 s
  PASS  gatesim      22 of 22 items passed, 1675 s
  PASS  ir           2 of 2 items passed, 1829 s
  PASS  drc          3 of 3 items passed, 1985 s
  PASS  rtl          7 of 7 items passed, 2057 s
  PASS  mutants      2 of 2 items passed, 2173 s
  PASS  clocks       40 of 40 items passed, 2197 s
  PASS  exceptions   3 of 3 items passed, 2197 s
  PASS  sdc          27 of 27 items passed, 2198 s
  PASS  constrained  19 of 19 items passed, 2216 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        15 of 15 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.1 (``mataura_fhp_1200``):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 90 s
  PASS  structure    6 of 6 items passed, 101 s
  PASS  design       14 of 14 items passed, 144 s
  PASS  frozen       4 of 4 items passed, 172 s
  PASS  equiv        6 of 6 items passed, 229 s
  PASS  parasitics   3 of 3 items passed, 373 s
  PASS  electrical   13 of 13 items passed, 374 s
  PASS  slack        48 of 48 items passed, 378 s
  PASS  corners      11 of 11 items passed, 380 s
  PASS  lvs          7 of 7 items passed, 571 s
  PASS  grid         7 of 7 items passed, 666 s
  PASS  bench        19 of 19 items passed, 827 s
  PASS  placement    4 of 4 items passed, 860 s
  PASS  power        8 of 8 items passed, 901 s
  PASS  crossings    8 of 8 items passed, 935 s
  PASS  coverage     3 of 3 items passed, 981 s
  PASS  macros       11 of 11 items passed, 1122 s
  PASS  ir           2 of 2 items passed, 1348 s
  PASS  gatesim      22 of 22 items passed, 1583 s
  PASS  routing      6 of 6 items passed, 1665 s
  PASS  exceptions   3 of 3 items passed, 1742 s
  PASS  clocks       40 of 40 items passed, 1742 s
  PASS  sdc          27 of 27 items passed, 1745 s
  PASS  constrained  19 of 19 items passed, 1763 s
  PASS  drc          3 of 3 items passed, 1767 s
  PASS  rtl          7 of 7 items passed, 1924 s
  PASS  mutants      2 of 2 items passed, 1938 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mataura_fhp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three levels gave SIGNOFF PASS with 30 checks passed. At the release 1.0
level the faults of all six own checks were caught; at each level the record
check found the run's figures within their bounds of ``runs/signoff.csv`` (17,
17 and 18 figures), and at the grade's level the goals held its cell power and
cell area to the recovery's bars. The own checks passed on all three layouts:
lane report at SS and FF, clocks at SS and FF in both modes, cells (at the
grade with 1,951 hold buffers against the bar of 4,743), four-state reset and
the scan shift of 26 chains. Both view comparisons found the 859 pins of the
abstract the same as release 1.0's, shape for shape. ``tb/pending`` is empty.
The run took longer than release 2.0's 104 minutes, since each sign-off ran
some minutes longer.

The releases' databases are those of their own commits, and the grade's is
grade21-4's (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Hash
     - Same as
   * - release 1.0 synthesized netlist
     - ca740fa621102da9
     - release 2.0's release run
   * - release 1.0 routed DEF
     - fd1f64eecac09ca1
     - release 2.0's release run
   * - release 1.0 final DEF
     - a3bc2c04346aff15
     - release 2.0's release run
   * - release 1.1 (ECO 1) final DEF
     - 3ab2dbb14e01c58d
     - release 2.0's release run
   * - grade synthesized netlist
     - c5294fbfb79feb0e
     - grade21-4
   * - grade final DEF
     - 9f2a0b06ffba3ad2
     - grade21-4

Release 2.1's figures against release 2.0's, from the two release runs, are in
the run record "Release 2.1 against release 2.0" (``runs/release-2.1-table.rst``),
and its trials and layout in "Power and area recovery".
