Bench of the 1.2 GHz grade
==========================

The grade runs release 1.1's patched bench with ``+period_ns=0.833``. Its
first sign-off of design and bench passed ten of the eleven runs, with
``bench_line_rate_pct`` 100 and ``bench_latency_ns`` 13.808 in 15.5 s of
simulation, and the ``resync`` run failed in ``lane_slip``. The bench built
from the committed sources gave the same lines with seeds 1, 7 and 23:

::

  mismatch in lane_slip: 18 of 252 stalls did not overflow a lane FIFO
  mismatch in lane_slip: 18 of 252 stalls did not overflow each of the four lanes once
  mismatch in lane_slip: RESYNCS grew by 234 over 252 stalls, expected 252
  mismatch in lane_slip: LANE_OVERFLOWS grew by 936 over 252 stalls, expected 1008
  mismatch in lane_slip: RESYNCS is 234, expected at least 251
  BENCH FAIL: 5 mismatches in test resync (resync 0, lane_slip 5, lane_clock_slip 0, overflow_pairing 0)

Cause
-----

``lane_slip`` sized its stalls in sections, 20 to 61 nine-byte sections. A
section takes the walker two core cycles and arrives in 9/32 of a lane word,
so at 0.833 ns each section puts the lanes 0.43 words ahead of the walker,
against 0.57 at 1.0 ns. A copy of the bench that printed the overflows of each
stall showed that the 18 stalls of 20 to 25 sections in the two-word phase,
at each of the three gaps, overflowed no lane. In the one-word phase the
frames behind the stall outrun the walker, and every stall overflowed.

The bench was then read for other assumptions of the 1.0 ns period. The
sign-off's clock probe in the failing run read ``SIGNOFF clock core_clk
0.834000 259699``. The clock process added a half period of 0.4165 ns at each
edge, which the simulator rounded to 0.417 ns, while the bench computes core
edges, the model's cycle count and the scrubber's schedule on the 0.833 ns
grid. A copy that counted edges found 100,000 of them where the bench counted
100,120 cycles. Four smaller slips of units were found, none of which failed
at 0.833 ns, but each of which put its event at another point than at 1.0 ns.
The scrubber race that takes a slot freed by a timeout subtracted three lane
periods as core cycles, the scrubber races started from the first visit after
1,300 ns where 1,300 cycles are meant, the last beat in ``status_hold`` came
3.5 ns before a STATUS read where the interface's bound is three core cycles,
and the tail of one-word frames in ``overflow_pairing`` ran 3 ns per stall
section where three walker cycles are meant.

Fix
---

The clock process now waits for the next point of a grid of half periods
counted from time 0, so its edges stay within half a picosecond of the
computed ones. ``lane_slip`` derives its shortest stall from the period as
11.3 words ahead of the walker, 20 sections at 1.0 ns and 27 at 0.833 ns, and
its optional window as 200 ns plus two walker cycles per section. The four
slips above are now taken in core cycles, and the scrubber race's three lane
words in nanoseconds. The ECO's test patch was made again from the changed
bench and its patched copy, and ``make eco1-source`` applies both patches to
the new tree without offset or fuzz. The verification document gives the
derivation and what scales with the period (Core clock period).

At 1.0 ns the stimulus is unchanged. Every run of the release bench and of the
patched bench was run at 1.0 ns with seeds 1, 7 and 23 from the committed
sources and from the changed ones, and the printed output was the same line
for line (170 lines a seed for the release bench, 264 for the patched one),
apart from the simulator's closing report of wall and CPU time. Copies of all
four benches that also hashed every port value at every clock and reset event
gave the same digest in all 66 pairs of runs, about 3.5 million events a seed
for the release bench and 3.9 million for the patched one. The digests of the
committed and the changed patched bench differ at 0.833 ns (``workload``, seed
1), as the clock fix makes them.

Results
-------

The grade's sign-off of design and bench then passed, with the probe at
``SIGNOFF clock core_clk 0.833000 260755`` in the ``resync`` run:

::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        19 of 19 items passed, 104 s
  figures: bench_line_rate_pct=100 bench_latency_ns=14.003

The eleven runs took 14.8 s of simulation together against the 40 s that the
design description gives, the longest being ``resync`` (217 us simulated,
3.9 s) and ``resets`` (201 us, 3.7 s). The release's and the ECO's sign-offs of
design and bench passed on the same tree, 19 of 19 bench items each, with
``bench_latency_ns`` 16.213 as before, in 11.9 s and 13.2 s of simulation.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Bench, period, seeds
     - Committed bench
     - Changed bench
   * - patched, 0.833 ns, default seed and 1, 7, 23
     - 10 of 11 pass, ``resync`` fails in ``lane_slip`` (5); latency 13.808,
       13.808, 14.970 and 14.953 ns
     - 11 of 11 pass; latency 14.003, 14.003, 15.572 and 15.420 ns
   * - patched, 1.0 ns, 1, 7, 23
     - 11 of 11 pass; latency 16.213, 18.101 and 18.142 ns
     - the same output line for line
   * - release, 1.0 ns, 1, 7, 23
     - 11 of 11 pass; latency 16.213, 18.101 and 18.142 ns
     - the same output line for line
   * - release, 0.833 ns, default seed and 1, 7, 23 (information only)
     - 10 of 11 pass, ``resync`` fails in ``lane_slip`` (5)
     - 11 of 11 with seed 23; 10 of 11 with the others, ``resync`` fails in
       ``lane_clock_slip`` (79, 79 and 83)

``line_rate_pct`` was 100.00 in every run. The bench prints no cycle count.
The latency moved at 0.833 ns because the clock now runs at 0.833 ns and not
0.834 ns, which changes the phases at which messages end against the core
clock. The worst of 48 samples stays under 16 ns, against the limit of 24 ns.

The ``lane_slip`` check was seen to fail on stalls that are too short. With
the old sizing (20 sections) at 0.833 ns on the changed bench:

::

  mismatch in lane_slip: 18 of 252 stalls did not overflow a lane FIFO
  mismatch in lane_slip: 20 of 252 stalls did not overflow each of the four lanes once
  mismatch in lane_slip: RESYNCS grew by 234 over 252 stalls, expected 252
  mismatch in lane_slip: LANE_OVERFLOWS grew by 930 over 252 stalls, expected 1008
  mismatch in lane_slip: RESYNCS is 234, expected at least 251
  BENCH FAIL: 5 mismatches in test resync (resync 0, lane_slip 5, lane_clock_slip 0, overflow_pairing 0)

With the derived length less two sections (25 at 0.833 ns, 10.7 words):

::

  mismatch in lane_slip: 1 of 252 stalls did not overflow a lane FIFO
  mismatch in lane_slip: 2 of 252 stalls did not overflow each of the four lanes once
  mismatch in lane_slip: RESYNCS grew by 251 over 252 stalls, expected 252
  mismatch in lane_slip: LANE_OVERFLOWS grew by 1001 over 252 stalls, expected 1008
  BENCH FAIL: 4 mismatches in test resync (resync 0, lane_slip 4, lane_clock_slip 0, overflow_pairing 0)

The derived length less one section (26 at 0.833 ns, 19 at 1.0 ns) passed at
both periods, so the margin is one section at each. At 1.0 ns, 18 sections
overflowed only one lane and 17 none.

Not checked, and what failed
----------------------------

* The release bench fails ``lane_clock_slip`` at 0.833 ns with seeds 1 and 7
  and the default seed. Each time the 74-byte message of a six-word frame is
  lost after a stop of lane 1 or lane 3 over word 3 (``2 descriptors and 2
  sections still expected after 4000 ns``), and every later descriptor then
  meets the stale expectation (``sd_ descriptor differs``). The word before
  the missed edge waits in the capture register, which the interface of
  release 1.1 allows for and ECO 1's test patch expects. On the committed
  bench, with the clock at 0.834 ns, it passed.
* The interface's bounds in nanoseconds (41 ns after a core reset, 19 ns after
  a ``core_clk`` restart) are kept at 0.833 ns, where the lanes accept words
  earlier, so frames in the last few nanoseconds before them are optional
  rather than certain.
* The model's assumed latencies of 20 and 40 core cycles were not derived again
  for 0.833 ns, where the lane and pin parts of them take more cycles. The
  ``scrubber``, ``reorder`` and ``pages`` runs pass with them.
* The overflow threshold of about 11 words was measured with the lane phases
  of ``lane_slip`` only.
* In the four-state simulator the changed patched bench was run with the
  default seed only. All eleven runs passed at both periods, with
  ``latency_ns`` 14.738 at 0.833 ns and 16.581 at 1.0 ns.
* Coverage and mutants of the grade's configuration were run once with the
  default draw: 1,526 of 1,530 lines (99.7 percent) and 726 of 733 branches
  (99.0 percent) covered, 28 of 30 mutants and 19 of 20 control mutants
  caught. The three survivors are in the tracker's unrolled context state: a
  free assignment stuck at 1, a write address bit inverted, and
  ``!fragment_bypass`` inverted in the completion write. The contexts that
  they act on were not looked up.
