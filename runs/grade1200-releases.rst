Releases 1.0 and 1.1 after the grade's preparation
==================================================

The preparation of the 1.2 GHz grade changed the bench, the ECO's test patch
and the synthesis make function, which now stops on an SDC line that it cannot
run. To show that the releases sign off as before, ``make signoff
SIGNOFF_FLAGS=--release`` was run on commit dc73394 in a fresh clone beside
the lock, with an empty build folder. It rebuilt release 1.0 to GDS and its
views, applied ECO 1, and ran the whole sign-off of both levels and the own
checks, in about 65 minutes.

::

  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mataura_fhp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 17 of 17 figures at each level with
``runs/signoff.csv`` and passed, with the bench latency at 16.213 ns and the
line rate at 100 percent at both. The synthesized netlist had the same hash as
before the change to the synthesis function, and the routed DEFs of release
1.0 and of the ECO were byte for byte those of the release 1.1 run's build. The
own checks passed on both layouts (lane reports at SS and FF, clocks, cells,
four-state reset and scan shift), and so did the view comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run (commit 9c93a2d)
     - This run (commit dc73394)
   * - setup slack, worst
     - +104.1 ps
     - +104.1 ps (both levels)
   * - hold slack, worst
     - +14.2 ps (1.0), +12.4 ps (1.1)
     - +14.2 ps (1.0), +12.4 ps (1.1)
   * - bench latency, line rate
     - 16.213 ns, 100 percent
     - 16.213 ns, 100 percent
   * - power
     - 79.4 mW
     - 79.4 mW
   * - faults, frozen, goals
     - 6 of 6, 6 of 6, 9 and 15 of 15
     - 6 of 6, 6 of 6, 9 and 15 of 15
