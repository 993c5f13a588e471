Release 3.0
===========

Release 3.0 is the derivative ``mataura_fhp_256x256``, with one 256x256 macro
in each bank of the reassembly buffer, at release 1.1's function and the
specification's 1.0 GHz targets, in release 1.0's outline and with its pins.
Its release run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=2
SIGNOFF_THREADS=7`` from a fresh clone of commit 450b452 with an empty build
folder, beside the locked limits. It rebuilt every level from the RTL to GDS
and its views, made ECO 1 and ECO 2 on their rebuilt bases, laid the
derivative out, proved each netlist equal to its RTL, and then signed the five
levels off two at a time, each followed by its own checks and its view
comparison. It started at 16:44 and ended at 18:34, 110 minutes (release
2.2's four levels, one at a time, took 193).

Verdict
-------

::

  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mataura_fhp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mataura_fhp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mataura_fhp_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mataura_fhp_256x256 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The derivative's frozen check could not run:

::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/256x256/frozen/start.def

The frozen start is release 1.0's routed DEF without its 256x128 macros, which
``make derivative-frozen-start`` writes. ``make signoff`` did not list it
among the builds that come before the sign-offs, and the record run had found
it only because it had been made by hand in that build folder. Every other
check of the derivative passed, its record check among them (17 of 17). Commit
ed49a31 adds the frozen start to ``make signoff``'s builds. In the same clone,
updated to that commit with nothing rebuilt, ``make derivative-frozen-start``
and ``make signoff-derivative SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` then
signed the derivative off again on the same layout:

::

  PASS  frozen       4 of 4 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 141 s
  PASS  drc          3 of 3 items passed, 1194 s
  PASS  mutants      2 of 2 items passed, 1367 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp_256x256: 30 passed; not applicable: antenna, rebuilt, levels, faults

That run took 25 minutes, and the own checks and view comparison that
``signoff-derivative`` runs after it passed again. A whole ``make signoff``
from a fresh clone of ed49a31 was not run; the two commits differ in no file
that a layout, view or sign-off configuration reads, only in ``make
signoff``'s list of builds, the table generator and documents.

At each level the record check found the run's figures within their bounds
of ``runs/signoff.csv`` (17, 17, 18, 18 and 17 figures), and the goals held.
The frozen checks found release 1.1's placement, pins, outline and clock trees
as release 1.0's routed layout has them, the grade's pins and outline as
release 1.0's, release 2.2's base layers and 15 frozen layers as release
2.1's, and the derivative's ports, pins, pin order and outline as release
1.0's. The own checks passed on all five layouts: lane report at SS and FF,
clocks at SS and FF in both modes, cells, four-state reset and the scan shift
of 26 chains. ``tb/pending`` is empty.

The view comparisons found the 859 pins of the abstract the same as release
1.0's, shape for shape, for releases 1.1, 2.1, 2.2 and 3.0. Release 2.2's
timing models differ from release 2.1's by at most 0.12 ps. Release 3.0's are
those of a new layout, and the 739 (func slow), 320 (func fast), 773 (scan
slow) and 340 (scan fast) tables that moved by more than 10 ps against release
1.1's are the ones of d256-3 in the run record "Derivative with 256x256 buffer
macros", which gives them by port group with their cause.

The releases' databases are those of their own commits, and the derivative's
is d256-3's, the layout of d256-record (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Hash
     - Same as
   * - release 1.0's synthesized netlist
     - ca740fa621102da9
     - release 1.0
   * - release 1.0's routed DEF
     - fd1f64eecac09ca1
     - release 1.0
   * - release 1.0's final DEF
     - a3bc2c04346aff15
     - release 1.0
   * - ECO 1's final DEF (release 1.1)
     - 3ab2dbb14e01c58d
     - release 1.1
   * - release 2.1's final DEF
     - 9f2a0b06ffba3ad2
     - release 2.1
   * - ECO 2's final DEF (release 2.2)
     - 6cb5b3b85f6768a9
     - release 2.2
   * - the derivative's synthesized netlist
     - 9d8ed8b844f2583b
     - d256-3
   * - the derivative's final DEF (release 3.0)
     - 7b61dbace902ebaf
     - d256-3

The table of the derivative against release 1.1, from this run's reports, own
checks and global routing logs, is ``runs/derivative-table.rst``.
