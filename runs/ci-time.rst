CI time
=======

CI aims at 20 minutes. The last dry run before this record took about an hour
beside a sign-off run. ``.ci/run`` now prints the time of each step, and it
was timed in a clean clone with an empty HOME, on the 15-core machine.

Before
------

The first timed run (commit 55c0f2c, steps one after another) took 3,644 s.
Other simulation runs shared the machine for part of it, with about four
busy cores between them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - sign-off: lock, design, bench, coverage, mutants (``-j 8``)
     - 3,421
   * - flow through global placement
     - 29
   * - equivalence of the placed netlist with the RTL
     - 25
   * - early sign-off on the placed design
     - 166
   * - floorplan and scan targets, bump sources, swapped-pin case
     - 3

The function checks ran side by side inside the sign-off command and reported
bench 1,518 s, coverage 1,630 s and mutants 3,420 s. Each of the three builds
the bench with Verilator, and each build spent 20 to 25 minutes in one call of
the C++ compiler, on ``Vbench_mataura_fhp_tb__0.cpp``. That file held one
coroutine of about 219,000 lines: Verilator had inlined every scenario task,
and the tasks that each of them calls, into the bench's one initial block.
The runs themselves take about a second each.

Fix
---

``run_scenario`` now starts each scenario in a fork of its own and joins it at
once, which Verilator builds as a separate function. The largest function is
then about 60,000 lines, the compiler output is spread over several files, and
a bench build takes under a minute. The scenarios, runs and mutants are the
same, and the bench and coverage checks pass with it (coverage 99.7 percent of
lines and 99.1 percent of branches).

``.ci/run`` then runs the function checks and the flow branch side by side.
The flow keeps the 8 threads that it is pinned to, since its results depend on
the thread count, and the sign-off command takes the other cores (``-j 7`` on
15). Each branch prints with a prefix, and the run fails unless all seven steps
pass.

After
-----

A first run of the new ``.ci/run`` (commit bedec28), with other simulation
runs on the machine, took 436 s. The function branch took 436 s (bench 135 s,
coverage 138 s and mutants 434 s side by side) and the flow branch 213 s. Its
early sign-off failed on a constraint change of that commit, which the next
commit mended.

The final run (commit bd1dc77, with the new bench scenarios and the lane FIFO
change) ran alone on the machine in a clean clone with an empty HOME and took
466 s, with all seven steps passing.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
   * - sign-off: lock, design, bench, coverage, mutants
     - 3,421
     - 466 (``-j 7``; bench 147, coverage 151, mutants 464)
   * - flow through global placement
     - 29
     - 25
   * - equivalence of the placed netlist with the RTL
     - 25
     - 22
   * - early sign-off on the placed design
     - 166
     - 176
   * - floorplan and scan targets, bump sources, swapped-pin case
     - 3
     - 3
   * - whole run
     - 3,644
     - 466, the flow branch (226) beside the function checks

The mutation check caught 28 of 30 and 19 of 20 mutants, the same survivors as
before. CI now keeps within its 20-minute aim. The function checks set the
time, and within them the mutation check, whose 50 mutants each run the eleven
bench runs.

With ECO 1
----------

CI now also makes the ECO's patched sources, runs the ECO's sign-off checks of
lock, design and bench on them, takes the flow on to the routed release,
applies the ECO there and proves the ECO's netlist equal to the patched RTL.
A dry run of commit d650475, alone on the machine in a clean clone with an
empty HOME, passed all eleven steps in 509 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ECO 1 patched sources
     - 0
   * - sign-off: lock, design, bench, coverage, mutants (``-j 7``)
     - 391
   * - ECO 1 sign-off: lock, design, bench, after it
     - 118
   * - flow through global placement
     - 21
   * - equivalence of the placed netlist with the RTL
     - 19
   * - early sign-off on the placed design
     - 139
   * - floorplan and scan targets, bump sources, swapped-pin case
     - 2
   * - ECO 1 on the routed release, with the clock tree and routing before it
     - 160
   * - equivalence of the ECO 1 netlist with the patched RTL
     - 29
   * - whole run
     - 509, the flow branch (370) beside the function checks (509)

With the 1.2 GHz grade
----------------------

CI now also makes the grade's design description and runs its sign-off checks
of lock, design and bench after the ECO's, and checks the grade's bump points
in the flow branch. A dry run of commit e1d91c7, alone on the machine in a
clean clone with an empty HOME, passed all 13 steps in 632 s. The function
branch sets the time: the grade's bench adds 99 s after the ECO's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ECO 1 patched sources and the grade's design description
     - 0
   * - sign-off: lock, design, bench, coverage, mutants (``-j 7``)
     - 412
   * - ECO 1 sign-off: lock, design, bench, after it
     - 121
   * - 1.2 GHz grade sign-off: lock, design, bench, after it
     - 99
   * - flow through global placement
     - 25
   * - equivalence of the placed netlist with the RTL
     - 22
   * - early sign-off on the placed design
     - 151
   * - floorplan and scan targets, both bump checks, swapped-pin case
     - 1
   * - ECO 1 on the routed release, with the clock tree and routing before it
     - 167
   * - equivalence of the ECO 1 netlist with the patched RTL
     - 28
   * - whole run
     - 632, the flow branch (about 394) beside the function checks (632)

With the grade's layout steps
-----------------------------

CI now also runs the grade's flow through global placement, the equivalence of
its placed netlist with the patched RTL, its early sign-off, its floorplan and
scan targets and its bump check, in the flow branch after the ECO's steps,
since the grade's early sign-off holds its pins to the release's routed
layout, which the ECO's step makes. A dry run of commit 131e384, alone on the
machine in a clean clone with an empty HOME, passed all 17 steps in 845 s. The
function branch still sets the time (845 s); the flow branch took about 763 s.
The main function step took 530 s here against 412 s in the run before, with
the same checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ECO 1 patched sources and the grade's design description
     - 0
   * - sign-off: lock, design, bench, coverage, mutants (``-j 7``)
     - 530
   * - ECO 1 sign-off: lock, design, bench, after it
     - 161
   * - 1.2 GHz grade sign-off: lock, design, bench, after it
     - 154
   * - flow through global placement
     - 33
   * - equivalence of the placed netlist with the RTL
     - 29
   * - early sign-off on the placed design
     - 211
   * - floorplan and scan targets, bump check, swapped-pin case
     - 3
   * - ECO 1 on the routed release, with the clock tree and routing before it
     - 216
   * - equivalence of the ECO 1 netlist with the patched RTL
     - 41
   * - 1.2 GHz grade: flow through global placement
     - 30
   * - 1.2 GHz grade: equivalence of the placed netlist with the patched RTL
     - 22
   * - 1.2 GHz grade: early sign-off on the placed design
     - 177
   * - 1.2 GHz grade: floorplan and scan targets, bump check
     - 1
   * - whole run
     - 845, the flow branch (about 763) beside the function checks (845)

With release 2.1's settings
---------------------------

The grade's steps now synthesize with clock gates and place the spare cells.
A dry run of commit 208efd5, alone on the machine in a clean clone with an
empty HOME (ci-6), took 792 s and passed 16 of the 17 steps. The grade's bump
check failed: it reads the sign-off configuration from the bump list to its
end, and the grade's new goals stood after the list.

::

  the bump sources in signoff/mataura_fhp_1200.toml differ from build/1200/floorplan/bump_sources.toml
  FAIL 0 s: 1.2 GHz grade: sign-off supply sources match its floorplan
  16 passed, 1 failed, 792 s in all

Commit 6611e2f puts the goals before the list, and ``make
grade1200-check-bumps`` then passed on its own. The whole CI was not run
again after the fix.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - sign-off: lock, design, bench, coverage, mutants (``-j 7``)
     - 482
   * - ECO 1 sign-off: lock, design, bench, after it
     - 150
   * - 1.2 GHz grade sign-off: lock, design, bench, after it
     - 160
   * - flow through global placement
     - 27
   * - equivalence of the placed netlist with the RTL
     - 22
   * - early sign-off on the placed design
     - 185
   * - floorplan and scan targets, bump check, swapped-pin case
     - 3
   * - ECO 1 on the routed release, with the clock tree and routing before it
     - 191
   * - equivalence of the ECO 1 netlist with the patched RTL
     - 34
   * - 1.2 GHz grade: flow through global placement
     - 26
   * - 1.2 GHz grade: equivalence of the placed netlist with the patched RTL
     - 23
   * - 1.2 GHz grade: early sign-off on the placed design
     - 171
   * - 1.2 GHz grade: floorplan and scan targets, bump check
     - 1
   * - whole run
     - 792, the function checks (792) beside the flow branch (about 683)

With ECO 2's checks
-------------------

CI makes ECO 2's patched copy with the others and runs its sign-off checks of
lock, design and bench after the grade's. A dry run of commit d8e9173 in a
clean clone with an empty HOME (ci-7) ran beside a whole sign-off of ECO 2's
layout (eco2-record), so its times are longer than alone. Every step passed,
and the run failed only on its count of passing steps, which still said 17:

::

  pass 170 s: ECO 2 on the grade, sign-off: lock, design, bench
  18 passed, 0 failed, 1220 s in all

Commit c767510 expects 18. A second dry run, of commit e6965f0 alone on the
machine in a clean clone with an empty HOME (ci-8), passed all 18 steps in
980 s, the function checks (980) beside the flow branch (about 748):

::

  pass 504 s: sign-off: lock, design, bench, coverage, mutants
  pass 172 s: ECO 1 sign-off: lock, design, bench
  pass 165 s: 1.2 GHz grade sign-off: lock, design, bench
  pass 139 s: ECO 2 on the grade, sign-off: lock, design, bench
  18 passed, 0 failed, 980 s in all

The table gives ci-7's steps, run beside a whole sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - sign-off: lock, design, bench, coverage, mutants
     - 640
   * - ECO 1 sign-off: lock, design, bench, after it
     - 211
   * - 1.2 GHz grade sign-off: lock, design, bench, after it
     - 198
   * - ECO 2 sign-off: lock, design, bench, after it
     - 170
   * - flow through global placement
     - 37
   * - equivalence of the placed netlist with the RTL
     - 58
   * - early sign-off on the placed design
     - 260
   * - floorplan and scan targets, bump check, swapped-pin case
     - 4
   * - ECO 1 on the routed release, with the clock tree and routing before it
     - 330
   * - equivalence of the ECO 1 netlist with the patched RTL
     - 58
   * - 1.2 GHz grade: flow through global placement
     - 53
   * - 1.2 GHz grade: equivalence of the placed netlist with the patched RTL
     - 55
   * - 1.2 GHz grade: early sign-off on the placed design
     - 195
   * - 1.2 GHz grade: floorplan and scan targets, bump check
     - 1
   * - whole run
     - 1,220, the function checks (1,219) beside the flow branch (about 1,051)

With the derivative
-------------------

The derivative adds six steps: its lock, design and bench checks on the
function branch, and its flow through global placement, the equivalence of
its placed netlist, its early sign-off, its floorplan targets and its bump
check on the flow branch. A dry run of commit 450b452 in a clean clone with an
empty HOME (ci-9), beside the layout builds of the release 3.0 run on the same
machine, passed all 24 steps in 906 s. The function branch, whose steps follow
one another, ended last:

::

  pass 436 s: sign-off: lock, design, bench, coverage, mutants
  pass 124 s: ECO 1 sign-off: lock, design, bench
  pass 113 s: 1.2 GHz grade sign-off: lock, design, bench
  pass 115 s: ECO 2 on the grade, sign-off: lock, design, bench
  pass 118 s: derivative with 256x256 macros, sign-off: lock, design, bench
  24 passed, 0 failed, 906 s in all

The derivative's flow steps took 25 s (placement), 19 s (equivalence), 141 s
(early sign-off) and under 1 s (floorplan and bump checks), inside the time of
the function branch.

Three levels from one RTL
-------------------------

Release 4.0 builds no ECO, so CI has 21 steps: the block's function checks and
its flow through detailed routing, which the grade's early sign-off holds its
pins to, and the lock, design and bench checks, flow through global
placement, equivalence, early sign-off, floorplan targets and bump check of
the grade and the derivative. A dry run of commit 9cd9a9f in a clean clone
with an empty HOME (ci-10), beside the derivative's whole sign-off with 7
threads on the same machine, passed all 21 steps in 2,004 s:

::

  pass 947 s: sign-off: lock, design, bench, coverage, mutants
  pass 295 s: 1.2 GHz grade sign-off: lock, design, bench
  pass 295 s: derivative with 256x256 macros, sign-off: lock, design, bench
  pass 426 s: equivalence of the placed netlist with the RTL
  pass 381 s: early sign-off on the placed design
  pass 178 s: flow through detailed routing
  21 passed, 0 failed, 2004 s in all

Each step took two to three times as long as in ci-9, with the machine
shared, so the 20-minute aim was not judged by this run; CI alone was not
timed. The clone's synthesized netlist, routed DEF and the grade's placed DEF
equal those of the release run's build, byte for byte.
