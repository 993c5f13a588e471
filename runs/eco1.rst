ECO 1: lane pairing
===================

Release 1.0 paired the lanes after a reset by fill level alone and later ones
by a per-lane count of start words. Two of its listed limits were functional
faults. Right after a core or lane reset, while every frame is one word long,
the fill levels cannot tell aligned lanes from lanes one frame apart, and
frames were delivered with words of neighbouring frames. A start word without
sof on some lanes while the lanes resynchronize after an overflow left those
lanes' counts behind the recorded differences for good, and the lanes were not
paired again until the next reset.

ECO 1 pairs the lanes only at a frame of two words or more, where a lane one
frame away shows a spread of two words at least once in every lane period and
the four samples of a pairing see it. Four one-word start words at the heads are
discarded together, and the start-word count goes out of use (interface
document, Merge and resynchronization). The release's RTL, bench and scripts
stay as they are. The RTL and test changes are the patches
``eco/eco1_rtl.patch`` and ``eco/eco1_tests.patch``, which make applies to a copy
under ``build/eco1/source``, and the layout change is ``flow/eco1.tcl`` on the
release's routed database.

Tests that fail on release 1.0
------------------------------

The test patch adds four scenarios: ``core_reset_pairing``,
``lane_reset_pairing`` and ``pairing_trace`` to the ``resets`` run and
``overflow_pairing`` to the ``resync`` run. ``pairing_trace`` is the protocol
model's counterexample on four lanes. Every delivered lane word carries a tag of
its frame, so a frame made of two is seen at once. Each case was run alone with
the bench built by Verilator, on the release RTL and on the patched RTL, at the
bench's seed 1 and at seeds 7 and 23:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Release 1.0, seeds 1 / 7 / 23
     - ECO 1, seeds 1 / 7 / 23
   * - ``core_reset_pairing``
     - fail, 1128 / 1051 / 1169 mismatches
     - pass
   * - ``lane_reset_pairing``
     - fail, 680 / 628 / 714
     - pass
   * - ``overflow_pairing``
     - fail, 1137 / 1635 / 1389
     - pass
   * - ``pairing_trace``
     - fail, 4210 / 3927 / 4182
     - pass

Lines from the release 1.0 runs (seed 1):

::

  [201.500 ns] mismatch in core_reset_pairing: words of two frames delivered: key 7000/12 with section ID 011
  [201.500 ns] mismatch in core_reset_pairing: words of two frames delivered: byte 6 of a beat of section ID 011 is 12
  [327.500 ns] mismatch in lane_reset_pairing: after the core reset the lanes paired at a one-word frame
  [10368.500 ns] after a reset of lane 3 at 10113.509 ns and one-word frames the lanes paired at frame 8 of 24 (1 words), 5 frames of two words or more lost
  [4124.500 ns] after an overflow and a start word without sof on lane 2 the lanes did not pair again: all 24 frames lost, 20 of two words or more
  [4124.500 ns] up to an overflow and a start word without sof on lane 2, 166 descriptors or beats carried words of two frames, the first with key 7001/48 with section ID 147
  [218.500 ns] mismatch in pairing_trace: words of two frames delivered: key 7000/11 with section ID 012

On the patched RTL all 222 rounds of the four scenarios over the three seeds
paired at the first frame of two words or more after the disturbance. None
lost such a frame and none delivered words of two frames, so the bound of the
interface (the first or the second such frame) held with room. The second
frame was never needed, so that branch of the bound is allowed but was not
reached.

Two existing scenarios rested on the old rule and follow the new one in the
test patch. The one-word phase of ``lane_slip`` expected pairing on one-word
frames after an overflow; it now requires those frames to be lost and the
second of two following two-word frames to arrive. Round 0 of
``lane_stop_core_reset`` sent one-word frames straight after a core reset and
now sends two two-word frames first. The ``lane_clock_slip`` scenario checked
that a message ending before the first missed lane edge arrives. With the
timing of the new bench it failed at seeds 1, 7 and 23 on both RTLs, the same
195 mismatches on both: the word presented just before the first missed edge
waits in the capture register for the next edge, so its write is late too and
the spread reaches two before it is popped. The interface statement was wrong
for that word and now excludes it, and the scenario keeps both boundary cases
(a stop at word 3, where the message ending in word 2 may be lost, and at
word 4, where it must arrive). The release bench still makes the old check, and
passes at its own seed.

Protocol model
--------------

``lane_pairing.m`` (two lanes, FIFOs of three words, frames of one and two
words, up to three words hidden after a reset) explores 14,348 states without
an error on the new rule and proves the pairing by the second frame of two
words. With the rule of release 1.0 it stops with ``mixed-frame word
delivered``. ``make model`` runs both, with the other models and their
variants, in 49 s.

Netlist change
--------------

The patched RTL was synthesised whole (``make eco1-synth``, 57,021 cells against
the release's 57,139, since synthesis drops the frame count and the offsets).
Compared with the release's merge, two next-state functions change. The paired
flag's is the release's with ``offsets_known`` at 0. ``mismatch_drop``'s is the
release's with ``offsets_known`` at 0, or-ed with four one-word heads while
the lanes are not paired. ``flow/eco1.tcl`` makes exactly that change by
query on the routed database, with six cells, and takes no cone of the
resynthesised netlist, whose gates share no names with the release's.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Connections
   * - ``eco1_tie_differences``
     - TIEHIx1
     - logic one onto the one functional load of ``offsets_known``'s output
       (``_059999_/A``); the scan path stays on the register
   * - ``eco1_one_word_heads``
     - NOR4xp25
     - the four inverted head eof bits, the copies that ``mismatch_drop``
       already reads (``net2577``, ``net2557``, ``net2579``, ``net5148``)
   * - ``eco1_discard_0`` to ``_3``
     - AO21x1
     - one-word heads and the inverted paired flag, or the released next
       state, into ``mismatch_drop[N]/D``

The script finds each head bit as the net whose fan-in starts at exactly that
bit's twelve FIFO entries and the lane's twelve read slots, takes the copy
nearest to the register that reads it, and reads its polarity by case
analysis. It places each new cell at the mean place of the cells it connects
and legalizes with every other cell fixed (the new cells moved 2.4 um in all,
at most 0.7 um), takes out the wires of the 16 nets whose pins changed, routes
them incrementally (2 violations after the router's first pass, 0 after its
second), and finds
no failing path and no pin over a limit, so the routed repair does not run.

The registers of the frame count (20 in the lanes, 240 stored with the FIFO
entries) and of the merge's offsets (36) stay in the layout and in the scan
chains, and no longer act. The patched synthesis has no partner for them, so
the register-by-register equivalence job ends without an answer
(``unmatched-registers``). ``make eco1-equivalence`` compares the ECO's netlist
with the patched synthesis in mode ``replace`` instead, with free registers:

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

Sign-off's ``equiv`` (against the patched synthesis) and ``rtl`` (against the
patched RTL) pass, which is the proof that the hand edit matches the RTL
change.

Frozen check
------------

::

  PASS  frozen       6 of 6 items passed
  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, clock_tree 0 changes
  cells_added 6, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17

The 16 nets whose pins changed were rerouted, and the router moved one more,
``_026602_``, aside. The ECO's goals are these figures: six cells added, none
removed, resized or moved, and at most 17 nets rerouted.

Views
-----

``make eco1-views`` writes the GDS, the abstract LEF, the four timing models,
the netlist, the SPEF, the SDC of both modes and the lane report of the ECO's
layout into ``build/eco1/views`` with the release's view script. ``make
eco1-view-read`` compares them with the views of release 1.0
(``scripts/compare_views.py``), and fails on an abstract with one pin moved
(``make eco1-view-read-fails``, seen to fail with ``FAIL abstract: 1 of 859
pins differ, such as rx_data0[5]``):

::

  PASS abstract: the 859 pins are the same, shape for shape
  model func_slow: 88 of 3378 tables differ, largest 0.04 ps
    scan_in[9] from core_clk (setup_rising, rise_constraint): 0.04 ps
    scan_in[9] from core_clk (setup_rising, fall_constraint): 0.04 ps
    rx_fclk2 from rx_fclk2 (minimum_period, rise_constraint): 0.03 ps
  model func_fast: 43 of 3378 tables differ, largest 0.03 ps
    scan_in[9] from core_clk (setup_rising, fall_constraint): 0.03 ps
    rx_fclk2 from None (max_clock_tree_path, cell_rise): 0.02 ps
    scan_in[9] from core_clk (setup_rising, rise_constraint): 0.02 ps
  model scan_slow: 95 of 3418 tables differ, largest 0.04 ps
    scan_in[9] from core_clk (hold_rising, rise_constraint): 0.04 ps
    scan_in[9] from core_clk (hold_rising, fall_constraint): 0.04 ps
    scan_in[9] from core_clk (setup_rising, rise_constraint): 0.04 ps
  model scan_fast: 50 of 3418 tables differ, largest 0.03 ps
    scan_in[9] from core_clk (setup_rising, fall_constraint): 0.03 ps
    rx_fclk2 from None (max_clock_tree_path, cell_rise): 0.02 ps
    scan_in[9] from core_clk (hold_rising, fall_constraint): 0.02 ps

The abstract's pins are those of release 1.0, shape for shape. The timing
models move by at most 0.04 ps. The largest changes are in arcs of
``scan_in[9]`` and ``rx_fclk2``, and their cause in the layout was not traced.

Against release 1.0
-------------------

The figures of ECO 1 come from its first whole sign-off (eco1-1), on the
layout that release 1.1 rebuilds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup slack, func SS / FF (ps)
     - +104.1 / +310.0
     - +104.1 / +309.1
   * - setup slack, scan SS / FF (ps)
     - +169.9 / +470.7
     - +169.8 / +470.6
   * - hold slack, func and scan, SS / FF (ps)
     - +36.6 / +14.2
     - +36.0 / +12.4
   * - IR drop VDD / VSS (percent)
     - 1.98 / 2.02
     - 1.98 / 2.02
   * - power (mW)
     - 79.4
     - 79.4
   * - cells, routed
     - 74,323
     - 74,329
   * - DRC, LVS, routing
     - 0 judged markers, pass, 0 violations
     - 0 judged markers, pass, 0 violations
   * - lane margins, SS setup / hold (ps)
     - 483.0 / 423.3
     - 483.0 / 423.3
   * - lane margins, FF setup / hold (ps)
     - 470.6 / 459.4
     - 470.6 / 459.4
   * - line rate (percent), latency (ns)
     - 100, 16.2
     - 100, 16.2

The worst hold path moved. Taking the functional load off ``offsets_known``'s
output made its scan path to ``u_lane[2].u_fifo.read_index[2]/SI`` faster, and
that path is now the worst at +12.4 ps (FF, both modes), where the release's
worst was +14.2 ps into a buffer macro's write data. The lane report and the
clock trees are unchanged, since the ECO touches no clock net and no lane path.

What failed or was not checked
------------------------------

* The first whole sign-off of the ECO ran before the test patch existed, with
  the release bench on the patched RTL. It failed bench, coverage, mutants
  and gatesim on ``lane_slip`` (1841 mismatches) and ``lane_stop_core_reset``
  (59), whose expectations rested on the old rule, and record, which had no
  row for the ECO. The other 25 checks passed.
* The reviewer's overflow cases (design review, R25 and R26) were not rebuilt
  word for word. The rounds of ``overflow_pairing`` with a lane just under half
  a lane period ahead found no mixing.
* The drain after an overflow cannot be seen at the ports, so
  ``overflow_pairing`` checks the bound only after a tail of one-word frames.
* The four-lane protocol model took 622 s, over the five-minute limit, and is
  not kept.
