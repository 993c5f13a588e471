Release 2.2
===========

Release 2.2 is release 2.1 of the 1.2 GHz grade with ECO 2, the metal-only
change after which AGE_PRESCALE resets to 1,200, made from commit c767510. It
was built by ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone, with an
empty build folder, beside the locked limits. The run rebuilt release 1.0 from
the RTL to GDS and its views and signed it off with the release bars, applied
ECO 1 to its routed database and signed that off, laid the grade out as
release 2.1 and signed it off, made ECO 2 on release 2.1's final database
after checking its hash, wrote release 2.2's views, proved its netlist equal
to the patched RTL and signed it off at the level ``mataura_fhp_1200_eco2``,
ran the project's own checks on each of the four layouts, and compared the
views of releases 1.1, 2.1 and 2.2 with release 1.0's, and those of release
2.2 with release 2.1's. The ECO's figures were recorded before by a run of
their own on the same layout (eco2-record), since a release run takes no
``--record``. The run started at 10:47 and ended at 14:00, 193 minutes, 57 more
than release 2.1's three levels.

Verdict
-------

::

  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mataura_fhp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mataura_fhp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mataura_fhp_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.2 (``mataura_fhp_1200_eco2``):

::

  PASS  equiv        6 of 6 items passed, 120 s
  PASS  frozen       21 of 21 items passed, 330 s
  PASS  slack        48 of 48 items passed, 664 s
  PASS  bench        20 of 20 items passed, 976 s
  PASS  routing      6 of 6 items passed, 1488 s
  PASS  gatesim      24 of 24 items passed, 1883 s
  PASS  drc          3 of 3 items passed, 2070 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mataura_fhp_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

At each level the record check found the run's figures within their bounds
of ``runs/signoff.csv`` (17, 17, 18 and 18 figures), and the goals held.
At release 2.2's level the frozen check found the base layers, ports, pins,
pin order, outline, clock trees and the 15 frozen layers unchanged against
release 2.1's final DEF, with 19 nets rerouted and no cell added, removed,
moved or resized. The own checks passed on all four layouts: lane report at
SS and FF, clocks at SS and FF in both modes, cells (at both grade layouts
1,951 hold buffers against the bar of 4,743, and 630 spare cells), four-state
reset and the scan shift of 26 chains. ``tb/pending`` is empty.

The view comparisons found the 859 pins of the abstract the same as release
1.0's, shape for shape, for releases 1.1, 2.1 and 2.2. Against release 2.1's
timing models, release 2.2's differ in a few tables by at most 0.12 ps, and
no table moved by more than 1 ps:

::

  PASS abstract: the 859 pins are the same, shape for shape
  model func_slow: 6 of 3378 tables differ, 0 of them with other index points; largest difference of the others 0.12 ps
    0 tables moved by more than 1 ps
  model func_fast: 8 of 3378 tables differ, 0 of them with other index points; largest difference of the others 0.07 ps
    0 tables moved by more than 1 ps
  model scan_slow: 9 of 3418 tables differ, 0 of them with other index points; largest difference of the others 0.12 ps
    0 tables moved by more than 1 ps
  model scan_fast: 10 of 3418 tables differ, 0 of them with other index points; largest difference of the others 0.07 ps
    0 tables moved by more than 1 ps

The releases' databases are those of their own commits, and ECO 2's is
eco2-3's (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Hash
     - Same as
   * - release 1.0 synthesized netlist
     - ca740fa621102da9
     - release 2.1's release run
   * - release 1.0 routed DEF
     - fd1f64eecac09ca1
     - release 2.1's release run
   * - release 1.0 final DEF
     - a3bc2c04346aff15
     - release 2.1's release run
   * - release 1.1 (ECO 1) final DEF
     - 3ab2dbb14e01c58d
     - release 2.1's release run
   * - release 2.1 synthesized netlist
     - c5294fbfb79feb0e
     - release 2.1's release run
   * - release 2.1 final DEF
     - 9f2a0b06ffba3ad2
     - release 2.1's release run, and the hash that ECO 2's stage requires
   * - ECO 2 synthesized netlist (patched RTL)
     - a1b15be3d6cd6cca
     - eco2-3
   * - release 2.2 final DEF
     - 6cb5b3b85f6768a9
     - eco2-3

Release 2.2's plan, attempts, masks, bench and sign-off figures against
release 2.1 are in the run record "ECO 2".
