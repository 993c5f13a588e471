Release 4.0
===========

Release 4.0 lays out the block, its 1.2 GHz grade and its derivative with
256x256 buffer macros anew from one RTL, release 1.1's function with six
corrections to rules of the interface document. This record holds the bench
runs that show each correction, the three layout runs and their sign-off.

Corrections and their scenarios
-------------------------------

Each scenario was written from the interface document and run on the RTL
before the corrections (commit bbb955a, release 1.1's function) and after
them, with ``signoff run signoff/mataura_fhp.toml --only design,bench``. The
answer-field scenario fails before only through the ring node's assertion,
which was added to a copy of the earlier handshake for that run.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Scenario (run)
     - Before (bench lines)
     - After
   * - ``fragment_rate`` (``latency``)
     - 49, 76 and 83 of 90 messages delivered at 68, 72 and 76 bytes a
       fragment, 3,032 mismatches
     - passes, every message delivered, no overflow
   * - ``valid_gap`` (``format``)
     - "DROP_BAD_FRAME grew by 0 ... expected 4", "DROP_FORMAT is 7, expected
       0", sections that no message explains
     - passes
   * - ``late_lane_frame`` (``short``)
     - "words of two frames delivered: byte 6 of a beat of section ID 051 is
       50", frames cut
     - passes
   * - ``ring_clock_stop`` (``ring``)
     - "no ring answer to read of 0x000 within 12 cycles", twice
     - passes
   * - ``ring_short_reset`` and ``ring_core_reset`` (``ring``)
     - "%Error: ring_node.sv: Assertion failed in mataura_fhp_tb.dut.u_ring:
       answer fields changed while the node may load them"
     - passes
   * - ``power_up`` (``short``, ``backpressure``, ``reorder``)
     - ``short``: "LANE_OVERFLOWS is 1, expected 0 to 0"; ``backpressure``:
       "no ring answer to read of 0x000 within 12 cycles" with ``core_clk``
       idle; ``reorder`` (seed 5) passes
     - passes

Before the corrections the block's bench passed 14 of 19 runs; after them it
passes 19 of 19 (bench-final), the grade's 20 of 20 and the derivative's 19 of
19. The latency run reads 18.2 ns at 1.0 GHz (16.2 ns in release 1.1), two
core cycles more from the judged pop, and 15.6 ns on the grade.

The tracker's change was also run outside the bench on the input that showed
the miss, three frames of about 8,000 bytes of four-fragment messages at full
rate: at 68 bytes LANE_OVERFLOWS went from 12 to 0 and the messages delivered
from 24 to 90 of 90, and the lane FIFOs held at most 3 entries (10 before).
The ring handshake's change was run outside the bench on the answer-field
case with the reset swept 18 to 38 ns after the acknowledge in 0.25 ns steps:
the fields changed under the synchronized acknowledge in 74 of 81 trials
before and in none after.

Layout runs
-----------

The three layouts were made by ``make final``, ``make grade1200-final`` and
``make derivative-final`` with 8 threads, in 6.5, 7.5 and about 8 minutes.
Timing below is the flow's own at the final stage (r40-block, r40-grade,
r40-derivative).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Block
     - Grade
     - Derivative
   * - core_clk setup at SS, hold at FF
     - +97.5 ps, +16.0 ps
     - +31.9 ps, +11.5 ps
     - +96.5 ps, +11.9 ps
   * - cells, cell area
     - 73,835, 10,580 um2
     - 59,608, 9,823 um2
     - 58,368, 9,710 um2
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route wire length
     - 716,587 um
     - 692,025 um
     - 686,167 um

The routed DEF's PINS section is the same at all three levels and the same as
release 3.0's, whose frozen check held it to release 1.0's.

Sign-off
--------

The sign-off was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=2
SIGNOFF_THREADS=7`` on the sources of commit e3ecbff, in the build folder that
held the three layout runs above, so it rebuilt nothing but the views and the
equivalence proofs. It started at 04:17 and ended at 06:45, 147 minutes, the
block and the grade side by side and then the derivative. Later commits of
the release change only documents and the record.

::

  SIGNOFF PASS mataura_fhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS mataura_fhp_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mataura_fhp_256x256: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since the run wrote its figures to
``runs/signoff.csv``. The own checks passed at each level (lane report at SS
and FF, clocks in both modes and corners, cells, reset, scan shift of 26
chains), and the view comparisons of the grade and the derivative found the
block's 859 pins, shape for shape. In a clean clone (the one of ci-10),
``make final``, ``make grade1200-final`` and ``make derivative-final`` gave
final DEFs equal to the signed-off ones (7fe3d7a5, aa59670d and 515fa501 are
the first hex digits of their SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sign-off figure
     - Block (release 1.1)
     - Grade (release 2.1)
     - Derivative (release 3.0)
   * - setup, func SS
     - +101.3 ps (+104.1)
     - +41.7 ps (+42.1)
     - +106.4 ps (+113.5)
   * - hold, FF
     - +15.4 ps (+12.4)
     - +11.1 ps (+9.3)
     - +11.6 ps (+9.8)
   * - bench latency
     - 18.2 ns (16.2)
     - 15.6 ns (14.0)
     - 18.2 ns (16.1)
   * - cells synthesised, placed
     - 57,542, 73,835 (57,011, 74,329)
     - 50,623, 59,608 (50,769, 59,709)
     - 50,401, 58,368 (50,162, 58,427)
   * - cell area
     - 10,579.7 um2 (10,697.9)
     - 9,823.1 um2 (9,677.9)
     - 9,709.7 um2 (9,662.2)
   * - power at TT, workload
     - 79.6 mW (79.4)
     - 86.3 mW, cells 19.8 (85.4, 18.9)
     - 61.6 mW (61.1)
   * - IR drop, VDD
     - 2.08 percent
     - 1.70 percent
     - 1.50 percent (1.49)
   * - wire length, routed
     - 564,275 um (580,140)
     - 555,631 um (547,372)
     - 551,566 um (544,789)
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.74 and 99.19 percent
     - 28 of 30, 19 of 20; 99.74 and 99.05 percent
     - 28 of 30, 19 of 20; 99.74 and 99.19 percent

The earlier figures in brackets are those that ``runs/signoff.csv`` held for
release 1.1 (level ``mataura_fhp_eco1``), release 2.1 (``mataura_fhp_1200``)
and release 3.0 (``mataura_fhp_256x256``). The grade's goals against release
2.0 hold: cell power 19.8 of at most 25.91 mW and cell area 9,823 of at most
10,183 um2. The bench's runs took 37.8 s at the block, 38.9 s at the
derivative and 50.1 s at the grade, against the design description's 40 s;
the sign-off notes the grade's excess, which ends no run.

Release bars from an empty build folder
---------------------------------------

A fresh clone of the release's sources (a tree that differs from commit
0dc5e2a's in documents only) with an empty build folder ran ``make final views
check-bumps`` and ``make signoff-release SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=14``, from 06:50 to 08:07 beside the grade's run below. The
final DEF equals the signed-off one (7fe3d7a5), and the record check compared
the run with the figures above:

::

  PASS  faults       6 of 6 items passed, 256 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed on that layout. In the same clone the grade's views,
bump check and equivalence were built and ``make signoff-grade1200
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7`` started. It had passed 24 checks
(lock, size, structure, design, frozen, equiv, lvs, placement, grid,
crossings, coverage, parasitics, electrical, slack, corners, bench, power,
macros, gatesim, routing, ir, exceptions, clocks and sdc), with none failed,
when it was stopped unfinished so that the release could land; drc, mutants,
rtl, constrained, goals and record had not ended.

Not run
-------

* The grade's and the derivative's sign-off with the release bars from an
  empty build folder, to its end.
* CI alone on the machine: ci-10 ran beside the derivative's sign-off.
