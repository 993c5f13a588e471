Mutation run
============

The first run of the mutation and coverage checks on the passing bench, at
FIFO_DEPTH 8:

::

  FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
                 pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  ERROR coverage error run: make exited with 2: Vbench_mataura_fhp_tb__0.cpp:1565:100:
                 error: '__Vfork_2__sync' was not declared in this scope

The survivors sit in the lane reset paths into the merge and the lane
synchronizers, the ring abort, constant address bits of the tracker's state
and the page table's subsequence writes, the page match, the late-fragment
mask and the page allocator. Each needs a test that shows the behaviour at
the ports, such as a single lane reset in mid-frame, messages of three or more
fragments out of order and late fragments at each last subsequence. The
coverage build failed in the simulator on the bench's fork statements, so
coverage was not measured. Both items stand in the pending list until the
bench is extended.

After the bench was extended for each survivor (single lane and core resets
in mid-frame, ring accesses across a long core reset, every slot pair, late
fragments at each last subsequence, page exhaustion and refill), the runs on
the current RTL gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, default draw
     - 22 of 30, control 16 of 20
     - 29 of 30, control 19 of 20
   * - mutants, second draw (seed 2)
     - not run
     - 28 of 30, control 18 of 20
   * - coverage
     - did not build
     - 99.7 percent of lines, 99.2 percent of branches

The coverage build failed on blocking fork statements that the simulator
split across functions; the bench now starts concurrent steps with join_none
and waits on a counter. The remaining survivors change nothing that the
interface document defines at the ports (egress flags while eg_valid is low,
the lane write side's wait with both clocks running, zeroing that the walker
already does, an ignored page-match answer after reset, one idle cycle).
