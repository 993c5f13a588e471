Release notes
=============

Mataura-FHP is released as commits of this repository. Each release is
signed off at its own sign-off level. Releases 1.0 and 1.1 run ``core_clk``
at 1.0 GHz. Releases 2.0, 2.1 and 2.2 are the speed grade at 1.2 GHz, and
release 3.0 is a derivative at 1.0 GHz with other buffer macros. Release 4.0
lays out the block, the grade and the derivative anew from one RTL. All are in
release 1.0's outline with its pins and pin order. Each release is rebuilt
from its own commit (Rebuilding a release).

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - Release
     - Commit
     - Sign-off level
     - Content and state
   * - 1.0
     - df07587
     - ``mataura_fhp``
     - the block at 1.0 GHz, signed off
   * - 1.1
     - 9c93a2d
     - ``mataura_fhp_eco1``
     - release 1.0 with ECO 1, a functional ECO of the lane merge, signed off
   * - 2.0
     - 127d302
     - ``mataura_fhp_1200``
     - the 1.2 GHz grade laid out anew from release 1.1's patched RTL,
       signed off and rebuilt from its own commit
   * - 2.1
     - acd6c4b
     - ``mataura_fhp_1200``
     - the grade re-implemented with less cell power and area and with spare
       cells, signed off
   * - 2.2
     - c767510
     - ``mataura_fhp_1200_eco2``
     - release 2.1 with ECO 2, a metal-only change after which AGE_PRESCALE
       resets to 1,200, signed off
   * - 3.0
     - ed49a31
     - ``mataura_fhp_256x256``
     - the derivative with one 256x256 macro a buffer bank, release 1.1's
       function laid out anew, signed off
   * - 4.0
     - 0dc5e2a
     - ``mataura_fhp``, ``mataura_fhp_1200``, ``mataura_fhp_256x256``
     - the block, the grade and the derivative laid out anew from one RTL with
       six corrections to the interface's rules, signed off

RTL freeze
----------

The RTL was frozen with the key table, the page reserve on every page, the
lane frame count and the reset chains as its last changes. At 54 percent
utilisation the frozen netlist gives a die of 309.096 x 141.750 um
(43,814 um2) and a core of 306.936 x 139.590 um. The sign-off configuration
holds the die to that outline as goals. A later RTL change needs a reason
from a report, a review or a failing test. Two such changes followed, both in
the lane FIFO:

* A bench trial with ``core_clk`` stopped across a lane reset left the lane
  inactive. The lane FIFO now reports the lane running only once it accepts
  words again.
* A review of the interface document asked for every outcome that it left
  open to be settled and checked. Its bench trials found that a lane clock
  stopped across a core reset, before the lane saw the reset, let the merge
  pair that lane's words from before the reset. After a core reset, the core
  side of each lane FIFO now takes no word until it has seen the lane in
  reset (four flops). The same trials found that a lane clock stopped outside
  a reset cannot be detected by any merge, and the interface states that as a
  limit rather than an outcome.

The core keeps the frozen outline, and the netlist is 57,139 cells.

Release 1.0
-----------

Release 1.0 is commit df07587. Every figure of the README's table of targets
that names release 1.0 comes from its release run, which the run record
"Release 1.0" describes: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty build folder, SIGNOFF PASS with 30 checks passed (frozen,
antenna, rebuilt and levels have nothing to judge), the faults of all six own
checks caught, nothing in ``signoff/pending``, and the project's own checks
passing, in 36 minutes. The sign-off command takes no ``--record`` in a
release run, so the figures were recorded by a run of their own on the same
sources before it.

What is signed off is the block ``mataura_fhp`` as the hand-off views give it:
the GDS, the abstract LEF, the four timing models (functional and scan mode,
SS and FF), the routed netlist, the SPEF, the SDC of both modes and the lane
report, at 1.0 GHz ``core_clk``, 425 MHz lane clocks and 50 MHz ``ring_clk``.
The integration notes list each file with its corner and mode, and the limits
of the views.

Two limits of this release are faults that release 1.1 removes. Right after a
core or lane reset the lanes can be paired one single-word frame apart while
every frame is one word long, and frames are then delivered with words of
neighbouring frames until a longer frame arrives. A start word without sof on
some lanes while the lanes resynchronize after an overflow leaves those lanes'
frame counts behind, and the lanes are not paired again until the next reset.
The other limits under Known limits hold for both releases.

The release is rebuilt from its commit as Rebuilding a release describes. The
flow gives the same layout at its pinned thread count. Later work adds to this
commit and leaves what ``make signoff`` rebuilds for release 1.0 unchanged.

Release 1.1
-----------

Release 1.1 is commit 9c93a2d: release 1.0 with ECO 1, a functional ECO of the
lane merge made on the release's routed database. Its release run (run record
"Release 1.1") rebuilt both from a fresh clone with an empty build folder and
gave SIGNOFF PASS with 30 checks passed at each level, the own checks passing
on both layouts and the view comparison passing, in 65 minutes. The mutation
check caught 28 of 30 and 19 of 20 mutants of the patched RTL, with the same
three survivors as release 1.0, and coverage stayed at 99.7 percent of lines
and 99.2 percent of branches. The lanes are paired only at a frame of two
words or more, where the fill levels tell lanes one frame apart from aligned
ones, and the start-word count goes out of use. This removes both faults of
release 1.0 (interface document, Merge and resynchronization, and run record
"ECO 1: lane pairing").

* The RTL and the bench of release 1.0 stay as they are. ``eco/eco1_rtl.patch``
  changes the merge and ``eco/eco1_tests.patch`` adds four bench scenarios and
  the lane pairing model. make applies both to a copy under
  ``build/eco1/source`` and synthesises the patched RTL.
* ``flow/eco1.tcl`` reads the release's routed database, ties the one
  functional load of ``offsets_known`` to logic one, adds the discard of four
  one-word heads with five more cells, places the six cells beside their logic
  with no other cell moved, reroutes the changed nets and refills, under
  ``build/eco1/final``. Sign-off's equivalence checks prove the result equal to
  the patched RTL.
* ``signoff/mataura_fhp_eco1.toml`` signs the ECO off with the same locked
  limits, a ``[frozen]`` table that keeps ports, pins, pin order, outline,
  placement and clock trees of the release, and the ECO's own goals: six cells
  added, none removed, resized or moved, at most 17 nets rerouted.

``runs/eco1.png``, drawn by ``make eco1-picture`` from the ECO's routed DEF,
shows the six cells (red) among the merge (purple) and the lane FIFOs (green)
in a window of 24 x 14 um.

.. image:: ../runs/eco1.png
   :width: 480

What is signed off for release 1.1 is the block ``mataura_fhp`` as the views in
``build/eco1/views`` give it, with the same files and conditions as release
1.0, from the sign-off level ``mataura_fhp_eco1``.

``make signoff`` at the release commit rebuilds release 1.0 from the RTL to
GDS and its views, signs it off (level ``mataura_fhp``) with the project's own
checks, then applies ECO 1 to that routed database, writes its views, and
signs it off (level ``mataura_fhp_eco1``) with the own checks on its layout,
and fails where any of them fails. Release 1.0 alone is rebuilt from commit
df07587, or from any later commit by ``make views``, since later work leaves
what it builds unchanged.

Release 2.0
-----------

Release 2.0 is commit 127d302. Its release run (run record "Release 2.0")
rebuilt all three levels from a fresh clone with an empty build folder and
gave SIGNOFF PASS with 30 checks passed at each, the own checks passing on the
three layouts and both view comparisons passing, in 104 minutes, with release
1.0's netlist and routed DEF and release 1.1's DEF unchanged. The grade is the
speed grade ``mataura_fhp_1200``: release 1.1's function with ``core_clk`` at
1.2 GHz (833 ps), for chips whose core PLL runs at that rate, in release 1.0's
outline with its pins and pin order. The lane clocks, ``ring_clk``, the scan
shift at 100 MHz and every other target of the specification are unchanged
(specification, 1.2 GHz speed grade). It is synthesized from release 1.1's
patched RTL, so it does not carry the 296 unread registers of release 1.1's
layout, and it was laid out anew by the release's make targets and stage
scripts with the grade's settings (run record "Layout of the 1.2 GHz grade"):

* ``constraints/func_1200.sdc`` sets the core clock period to 833 ps and the
  bound of the crossings that ``core_clk`` launches to 0.7 ns, and then reads
  the block's ``constraints/func.sdc``, so a later change of the block's
  constraints reaches both grades.
* ``grade1200/grade1200.mk`` runs the release's targets in a make of its own
  with the build folder ``build/1200``, the patched RTL, those constraints and
  ``SYNC_PAIRS_ADJACENT=1``, which puts the two stages of each synchronizer
  side by side on one clock leaf. Every such variable of the Makefile has the
  release's value as its default.
* ``signoff/mataura_fhp_1200.toml`` signs the grade off with its locked
  limits and a ``[frozen]`` table that holds its ports, pins, pin order and
  outline to release 1.0's routed layout.

What is signed off for release 2.0 is the block ``mataura_fhp`` as the views
in ``build/1200/views`` give it (``make grade1200-views``): the GDS, the
abstract LEF, the four timing models, the routed netlist, the SPEF, the SDC of
both modes and the lane report, at 1.2 GHz ``core_clk``, 425 MHz lane clocks
and 50 MHz ``ring_clk``. Its abstract has release 1.0's 859 pins, shape for
shape. Its timing models are its own. For the chip, the grade changes the
following (integration notes, 1.2 GHz speed grade):

* The context timeout counts AGE_PRESCALE core cycles for each age count, so
  AGE_PRESCALE is written 1.2 times larger for the same timeout in
  microseconds.
* The minimum reset lengths stay 9.41 ns and 80 ns, which are 12 and 97
  ``core_clk`` cycles.
* The port delays count from the mean core clock arrival over the block's
  registers, as in the releases, with 383 ps left of the period.
* The macros draw 1.2 times the power. The block read 93.7 mW against
  79.4 mW.

``runs/grade1200.png``, drawn by ``make grade1200-picture`` at commit 127d302
from the grade's routed DEF with the colours of the README's picture, shows
the same floorplan placed anew.

.. image:: ../runs/grade1200.png
   :width: 600

Release 2.0's layout was the grade's until release 2.1 took its place. It
is rebuilt from its own commit, 127d302, as Rebuilding a release describes.
Later commits lay the grade out as release 2.1. The comparison of release 2.0
with release 1.1 by mode and corner, with power, area and the lane report, is
the run record "Grade against release 1.1".

Release 2.1
-----------

Release 2.1 is commit acd6c4b. It re-implements the 1.2 GHz grade with release
2.0's function, outline, pins, pin order and targets, with less cell power and
area, and with spare cells in its base layers for later metal-only changes,
and takes the grade's place: the level ``mataura_fhp_1200`` signs off its
layout. Its release run (run record "Release 2.1") rebuilt all three levels
from a fresh clone with an empty build folder and gave SIGNOFF PASS with 30
checks passed at each, the own checks passing on the three layouts and both
view comparisons passing, in 136 minutes, with release 1.0's netlist and
routed DEF and release 1.1's DEF unchanged. The causes, each measure with its
expected saving and why timing still holds, and the rule for the spare cells
are in the specification's section Power and area recovery. The trials,
including the measures that failed, are in the run record "Power and area
recovery", and the comparison with release 2.0 is the run record "Release 2.1
against release 2.0".

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Recovery target
     - Release 2.0
     - Bar
     - Release 2.1 (g21-record-2)
   * - cell power at TT (``power_mw`` less ``macro_power_mw``)
     - 27.27 mW
     - 25.91 mW, 95 percent
     - 18.93 mW, 69.4 percent
   * - cell area (``cell_area_um2``)
     - 10,498.2 um2
     - 10,183 um2, 97 percent
     - 9,677.9 um2, 92.2 percent
   * - hold buffers (own cell check)
     - 9,486
     - 4,743, half
     - 1,951, 20.6 percent

Spare cells count in all three. The first two are goals of the grade's
sign-off configuration, the third a bar of the own cell check. Every other
target is met as in release 2.0 (the README's table of targets). No RTL
changed. The grade's make include sets, against release 2.0:

* ``SYNTH_CLOCK_GATE_BITS=16``: synthesis puts clock gates on the enables of
  register sets of 16 bits or more (473 gates for 6,576 bits), and the
  floorplan stage joins their test enables to ``scan_en``. The registers'
  power fell from 17.5 to 9.4 mW. Equivalence with the patched
  RTL is proved with ``scan_en`` at 0.
* ``SCAN_ORDER_BY_LEAF=1``: after the clock trees each scan chain takes its
  flops leaf by leaf, so that a chain crosses between clock leaves 1,523
  times instead of 10,836. Nine in ten of release 2.0's hold buffers padded
  such crossings.
* ``HOLD_MARGIN_CTS``, ``HOLD_MARGIN_GROUTE``, ``HOLD_MARGIN_ROUTE`` and
  ``HOLD_MARGIN_SHIFT`` at 9 ps, the largest gap between the routed repair's
  hold slack and sign-off's that any endpoint showed on release 2.0's layout
  and on release 2.1's first layout, against 15 ps.
* ``SPARE_CELLS=1``: 45 groups of 14 cells (ties, inverters, NAND, NOR,
  and-or, or-and, a multiplexer of an and-or gate and an inverter, a buffer
  and a flop with set and reset), 21 on a grid over the logic band and 24
  among the walker, tracker, merge and emitter. Their inputs are tied and
  their outputs open, the gates are dont_touch, and the flops are on
  ``core_clk`` and out of the scan chains.

Every such variable of the Makefile keeps the release's value as its default,
and no stage script was copied. Release 1.0's synthesized netlist and routed
DEF and release 1.1's ECO DEF keep their hashes (ca740fa6..., fd1f64ee...,
3ab2dbb1...). What is signed off for release 2.1 is the block as the views in
``build/1200/views`` give it, with the files of release 2.0. Its abstract has
release 1.0's 859 pins, shape for shape. Its timing models are its own. For
the chip it changes the following (integration notes, 1.2 GHz speed grade):

* The block draws 85.4 mW at TT on the bench's workload, against 93.7 mW.
  The macros' 66.5 mW, an estimate, are unchanged.
* Inside the block hold is met at FF by +9.3 ps at sign-off, against
  +14.6 ps.
* ``scan_en`` now also opens 473 more clock gates, so it must stay low in
  the functional mode, as before.
* The spare cells are named ``spare_G_KIND`` (group G, kind as above) for a
  metal-only change.

``runs/release-2.1.png``, drawn by ``make grade1200-picture`` with the colours
of the README's picture, shows release 2.1's layout. The spare groups are the
small dark green marks scattered over the logic band, apart from the lanes'
FIFO block, which is drawn in the lighter green of the lane FIFOs.

.. image:: ../runs/release-2.1.png
   :width: 600

Release 2.2
-----------

Release 2.2 is commit c767510 (ECO 2 on release 2.1, sign-off level
``mataura_fhp_1200_eco2``). It changes one register's reset value in metal
only: on the 1.2 GHz grade AGE_PRESCALE resets to 1,200 (0x04B0) instead of
1,000, so that a context opened after reset times out after about 256 us on
both grades and one software image serves both. A written AGE_PRESCALE, the
other registers and the ports behave as in release 2.1. Its release run (run
record "Release 2.2") rebuilt all four levels from a fresh clone with an empty
build folder, made ECO 2 on the rebuilt release 2.1, and gave SIGNOFF PASS at
each, the own checks passing on the four layouts and the view comparisons
passing, with the hashes of release 1.0's netlist and routed DEF, ECO 1's DEF
and release 2.1's final DEF unchanged. The plan, the spares, the masks and the
slack of the changed paths are in the run record "ECO 2", and the rules in the
specification's section Metal-only changes.

* Eleven spare cells, every gate of group 17, take the new
  function after the six changed bits' present gates. No cell is added,
  removed, moved or resized, the fill stays, and so do the ports, pins, pin
  order, outline and clock trees.
* 19 nets are routed again, on M2 and M3. M1, V1, M2, V2 and M3 change. V0,
  V3 to V9, M4 to M9 (the power grid's M8 and M9 among them) and Pad stay
  exactly as release 2.1 has them, which sign-off's frozen check holds.
* Timing, power, IR drop, the clock trees and the lanes are as in release 2.1
  (eco2-record). The changed paths keep at least +79.3 ps of setup at SS, and
  their hold at FF grows.
* The abstract has release 1.0's 859 pins, shape for shape, and no table of
  the four timing models moved by more than 1 ps against release 2.1's (at
  most 0.12 ps).

The bench of release 2.2 has a twelfth run, ``timeout``, which reads
AGE_PRESCALE right after each of twelve core resets and lets contexts time out
at the reset values, judged in nanoseconds. Both of its scenarios fail on
release 2.1's RTL and on its netlists. What is signed off for release 2.2 is
the block as the views in ``build/eco2/views`` give it. For the chip only the
reset value changes (integration notes).

``runs/eco2.png``, drawn by ``make eco2-picture``, shows the change: the six
registers in yellow, the spares in use in red, the group's flop and ties in
dark green and the changed nets in cyan, among the register file's cells.

.. image:: ../runs/eco2.png
   :width: 400

Release 3.0
-----------

Release 3.0 is commit ed49a31, the derivative ``mataura_fhp_256x256`` for
chips that take it in release 1.1's place. Its release run (run record
"Release 3.0") rebuilt all five levels from a fresh clone of commit 450b452
and gave SIGNOFF PASS at the four earlier levels, with their hashes unchanged.
The derivative's frozen check found no start file, which that commit's ``make
signoff`` did not build; commit ed49a31 builds it, and the derivative's
sign-off then passed on the same layout, 30 checks, with the own checks on all
five layouts passing. Each bank of the reassembly buffer is one
``fakeram7_256x256`` behind the wrapper ``sram_256x256``, in place of two
``fakeram_256x128``, so the block has six macros. The function is release
1.1's, with AGE_PRESCALE resetting to 1,000, and the ports, pins, pin order,
outline and 1.0 GHz targets are release 1.1's. The derivative is synthesized
anew from release 1.1's patched RTL with ``derivative/buffer_rtl.patch``, so
it carries none of the 296 registers that release 1.1's layout kept without a
reader, and it takes release 2.1's synthesis clock gates, scan chains in clock
leaf order and spare cells, with hold margins of its own (8 ps). The plan is
the specification's section Derivative with 256x256 buffer macros, and the
floorplans tried, the congestion maps and the margins are in the run record
"Derivative with 256x256 buffer macros".

* Each macro stands unmirrored in the release's macro row with its 523 pins
  on an 18.90 um channel of its own. The row runs 18.7 um further west than
  release 1.1's.
* The interface's bound on a lane's first word after a core reset is
  corrected to the RTL's behaviour at every release (interface document,
  Resets): the lanes are released one core edge before the core, discard the
  words on their first 10 edges after the 10th ``core_clk`` edge and take
  every word from the 12th lane edge after the 11th, at most 39.3 ns after the
  rise (41 ns before). No other promise changes, and no RTL changes. The
  bench judges the bound exactly, and its ``resets`` run has a new scenario,
  ``core_release_phase``, which fails against the old bound.
* The bench's budget stays at 40 s at every level, 28 percent above the 31.2
  s that release 2.2's release run measured for ECO 2's twelve runs, the
  longest bench (verification document, Bench time).

At its commit, release 3.0 is rebuilt by ``make signoff`` with the four
levels before it, or alone by ``make derivative-views`` and signed off by
``signoff run signoff/mataura_fhp_256x256.toml``. Its views are written to
``build/256x256/views``, and ``make derivative-view-read`` compares the
abstract with release 1.0's and lists every timing table that moved by more
than 10 ps against release 1.1's.

``runs/derivative.png``, drawn by ``make derivative-picture``, shows the
derivative's routed design in the colours of the README's picture.

.. image:: ../runs/derivative.png
   :width: 400

Release 4.0
-----------

Release 4.0 is commit 0dc5e2a. Its RTL is release 1.1's function, with ECO
1's change now in the sources, and six corrections that bring the block to
rules that its interface document states. The block (level ``mataura_fhp``),
the 1.2 GHz grade (``mataura_fhp_1200``, whose copy of the RTL resets
AGE_PRESCALE to 1,200 as release 2.2 does) and the derivative with 256x256
buffer macros (``mataura_fhp_256x256``) are each laid out anew from it, with
the layout settings of releases 1.0, 2.1 and 3.0. Ports, pins, pin order,
outline and targets are unchanged, and so is every figure that the interface
states: the 24 ns latency, the line-rate envelope, the reset release windows
and the 8-cycle ring bound.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Rule (interface document)
     - Correction
   * - Throughput and latency: no overflow while each other fragment is 68
       bytes or more
     - The tracker compares a fragment's key in the ``frag_start`` cycle, so
       a fragment that hits a live context is decided 4 cycles after
       ``frag_start`` (5 before) and a continuing fragment takes the five
       walker cycles that the specification plans (Line rate).
   * - Merge and resynchronization: lanes that disagree on valid are a lane
       disagreement
     - Each lane FIFO entry carries a 2-bit count of the lane cycles with
       valid low since the frame's start word, and the merge takes heads whose
       counts differ as a disagreement at that word. The unread frame count of
       release 1.0 is gone from the entries (74 bits in place of 77).
   * - Merge and resynchronization: a spread of two or more words is a
       disagreement, and no word of one frame is delivered with a word of
       another
     - Paired lanes pop only heads whose fill levels the spread check has
       already judged, so a lane one frame ahead is taken as a disagreement
       before any of its words is paired (specification, Lane skew). This adds
       two core cycles to the latency.
   * - Resets: a request that arrives while the core is in reset leaves one
       ring cycle later with done and error
     - The ring node sees ``core_rst_n`` through a reset synchronizer of its
       own on ``ring_clk``, so it refuses requests while the core is in reset
       also when ``core_clk`` is stopped.
   * - Resets: a held request leaves with error or with its normal answer
     - The core side of the ring handshake leaves a core reset only after the
       node has seen that reset, and takes no request raised before it, so the
       answer fields hold while the node's synchronized acknowledge is high.
   * - Registers: LANE_OVERFLOWS counts words that find their FIFO full
     - A lane turns active only on the edge that clears its write side and
       takes no word while its reset is asserted, so its first edges after
       power-up count no overflow.

Each correction has a bench scenario that fails on release 1.1's RTL, which
release 3.0 shares, and passes on release 4.0's (verification document, Line
rate, lane merge, ring handshake and power-up). The answer fields' rule is
checked by an assertion in the ring node, since a simulator never shows a mixed
capture, and the ring run fails through it on release 1.1's handshake with the
assertion added. The run record
"Release 4.0" holds the runs and the figures against the earlier releases.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=2 SIGNOFF_THREADS=7``
laid the three levels out, wrote their views and gave SIGNOFF PASS at each,
29 checks passed, with the own checks and the view comparisons passing. The
grade's and the derivative's abstracts have the block's 859 pins, shape for
shape, and the block's routed pins are release 1.0's. The recorded figures are
in ``runs/signoff.csv``. A clean clone rebuilt the same final DEF at each
level.

ECO 1 and ECO 2 are not needed by the new layouts. Their patches, make
includes, layout scripts and sign-off configurations (``eco/``,
``flow/eco1*.tcl``, ``flow/eco2*``, ``signoff/mataura_fhp_eco1.toml``,
``signoff/mataura_fhp_1200_eco2.toml``) stay in the tree, outside the build and
CI, and run at commit ed49a31 (Rebuilding a release). Releases 1.1, 2.2 and
3.0 are unchanged for chips that have taken them.

``runs/release-4.0.png``, ``runs/release-4.0-1200.png`` and
``runs/release-4.0-256x256.png``, drawn by ``make picture``, ``make
grade1200-picture`` and ``make derivative-picture``, show the three routed
layouts in the colours of the README's picture.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, a timing model for each mode
and corner (``mataura_fhp_func_slow.lib``, ``mataura_fhp_func_fast.lib``,
``mataura_fhp_scan_slow.lib``, ``mataura_fhp_scan_fast.lib``), the netlist,
the SPEF, the SDC of both modes and the lane report into ``build/views/``, and
``make grade1200-views`` and ``make derivative-views`` write the same files
for the grade and the derivative. ``make view-read`` reads the abstract and each model as the top level would,
and the run record "Hand-off views of both modes, read as the top level reads
them" holds what it found. The integration notes describe the views and their
limits.

Rebuilding a release
--------------------

``make signoff`` with the tools listed on the Tools page in ``tools/``, the
ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME``, the ``signoff``
command installed, an empty ``build`` folder (or a link to one) and the
release commit checked out rebuilds that release with the levels before it.
It rebuilds the design from the RTL to GDS and the views, runs the whole
sign-off and then the project's own checks at each level, and fails where any
of them fails.

From the release 4.0 commit ``make signoff`` lays out the block, the grade
and the derivative from the RTL, writes their views, proves each netlist equal
to its RTL, signs the three levels off (``mataura_fhp``, ``mataura_fhp_1200``,
``mataura_fhp_256x256``) and runs the own checks on each layout and the view
comparison of the grade and the derivative with the block's views. Every
layout and view is built first, and the levels are then signed off one after
the other, or ``SIGNOFF_PARALLEL`` at a time with ``SIGNOFF_THREADS`` threads
each. The ECO levels are not built from this commit.

From the release 3.0 commit ``make signoff`` rebuilds the five levels of
releases 1.0, 1.1, 2.1, 2.2 and 3.0: release 1.0 from its RTL, ECO 1 on its
routed database, release 2.1 from release 1.1's patched RTL, ECO 2 in metal
on release 2.1's final database, which must have release 2.1's hash, and the
derivative from release 1.1's patched RTL with the buffer patch. Earlier
release commits rebuild the levels before them in the same way, and release
2.0 comes from commit 127d302.

The sign-off's lock check compares the project with the locked limits in the
lock folder that ``signoff lock`` reads (``signoff help`` names it). Today's
lock holds the limits of the five levels and nothing else: the bench files,
ECO 1's test patch and ``tb/pending`` left it with release 3.0's limits. Each
release commit lacks the limits of the levels locked after it, and carries
the others unchanged. The table gives what ``signoff lock`` printed in a clone
of each commit beside today's lock, and with the missing files copied in from
the lock folder:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Release, commit
     - Beside today's lock
     - With the missing limits copied in
   * - 1.0, df07587
     - fails: 4 of 5 missing (the limits of ``mataura_fhp_eco1``,
       ``mataura_fhp_1200``, ``mataura_fhp_1200_eco2`` and
       ``mataura_fhp_256x256``)
     - LOCK PASS, 0 of 5 missing or changed
   * - 1.1, 9c93a2d
     - fails: 3 of 5 missing (both grade levels and the derivative)
     - LOCK PASS, 0 of 5
   * - 2.0, 127d302
     - fails: 2 of 5 missing (``mataura_fhp_1200_eco2`` and
       ``mataura_fhp_256x256``)
     - LOCK PASS, 0 of 5
   * - 2.1, acd6c4b
     - fails: 2 of 5 missing (the same two)
     - LOCK PASS, 0 of 5
   * - 2.2, c767510
     - fails: 1 of 5 missing (``mataura_fhp_256x256``)
     - LOCK PASS, 0 of 5
   * - 3.0, ed49a31
     - passes, 0 of 5 missing or changed
     - not needed
   * - 4.0
     - passes, 0 of 5 missing or changed
     - not needed

A release is therefore rebuilt beside today's lock with the missing files
copied into the checkout:

::

  git checkout acd6c4b
  for file in LOCK/signoff/*.limits.toml; do
      test -f signoff/$(basename $file) || cp $file signoff/
  done
  signoff lock
  make signoff

where ``LOCK`` is the lock folder that ``signoff lock`` reads. The copied files
hold only the limits of levels that the commit's make does not build, and no
configuration of the commit includes them. ``signoff lock`` gave ``LOCK PASS``
so at all five release commits. ``make signoff`` was not run on them with the
copied files; each commit's bench is its own version, which no longer needs
to equal a locked copy.

Known limits
------------

* While the lanes resynchronize, they are paired only at a frame of two words
  or more, so every one-word frame that arrives before such a frame is lost,
  and traffic of one-word frames alone is never delivered after a reset, an
  overflow or a disagreement (interface document, Merge and
  resynchronization). In release 1.0 the lanes could instead be paired one
  single-word frame apart right after a reset.
* A lane clock may stop only while its lane or the core is in reset. The block
  cannot detect a lane that misses lane edges while it receives words, so
  after such a stop the MAC must reset that lane, and until then frames can be
  delivered with words of other frames (interface document, Merge and
  resynchronization). No RTL change can detect it, since the lane words carry
  no position of their own.
* The pairing bound of the first or second frame of two words or more rests on
  the merge seeing a lane within three lane words of its accepting words again,
  which the specification derives and the lane pairing model checks at two
  lanes. The bench has seen every pairing at the first such frame.
* A lane's count of valid-low lane cycles is two bits wide, so lanes whose
  counts differ by a multiple of four compare equal at the merge. Such lanes
  are four words or more apart and are left to the spread check.
* Paired lanes pop only judged heads, which adds two core cycles to the
  latency: the bench's latency run reads 18.2 ns at 1.0 GHz, against the
  interface's 24 ns.
* After a core reset of the minimum length, the first request served comes on
  the 8th ``ring_clk`` edge after the rise at worst, exactly the interface's
  bound.
* The lane FIFO refuses words while its reset is asserted. No scenario
  needs that gate on its own, since the lane's active flag stays low then
  too, so a mutant on it can survive the bench.
* The interface sets no upper limit on a frame's length. The walker's word
  and byte counts wrap without effect; frames of up to 8,193 words were
  simulated outside the bench, which has no long-frame scenario.
* A fragment that starts close to a configuration write uses the old value for
  certain only within the traffic limits under Throughput and latency of the
  interface document.
* The mutation check caught 28 of 30 and 19 of 20 mutants. The three survivors
  change the tracker's state of contexts that cannot be reached at the ports,
  because contexts are opened lowest first and the page reserve never lets
  more than 47 be live. The Verification document lists them with the other
  survivors that change nothing at the ports.
* The bench does not stop ``core_clk`` across a ring reset or across resets
  of several lanes at once.
* The SRAM macros have a typical view only, so the macro timing at SS and FF,
  the power and the drop are estimates.
* The sign-off's DRC deck runs on a sample of windows of the die, not on all
  of it. Release 2.1 uses cell masters that release 2.0 did not, such as the
  larger clock gates that the tree builder chose, some of them in one
  instance, which a sample can miss.
* The constraints set no clock-path slew limit, and neither do the
  specification or the locked limits. The own clock check measures the slew
  at every clock tree pin at each corner and mode and reports it (release
  2.0: at most 91.4 ps at SS, at a macro clock driver), but it judges it
  against no limit. A limit of 80 ps in the constraints that both grades
  share changed release 1.0's layout, so none was added.
* Hold repair puts its buffers where setup keeps its margin, but no step of
  the flow moves them from an input that a setup-critical path shares onto
  the short branch alone, as the grade's budgets plan. In release 2.0, 61 of
  the 1,377 worst paths under 100 ps of setup slack carry 63 hold buffers, at
  most 68.4 ps on one path, with at least +58.0 ps left. The walker's
  ``prb_size`` inputs carry none.
* Release 2.1's hold margin of 9 ps covers the largest gap between the routed
  repair and sign-off that two layouts showed (6.9 and 8.7 ps, both at write
  data pins of buffer macros). The gap belongs to each endpoint's wires, so
  another layout can show a larger one. Sign-off then fails on it and the
  margin is raised. Sign-off reads release 2.1's hold at FF +9.3 ps inside
  the block, less than release 2.0's +14.6 ps, which leaves less for the top
  level's flat timing.
* Release 2.1's core clock spread at SS is 70.1 ps of the 80 ps allowed,
  against 55.7 ps in release 2.0, since the tree builder balances the 473
  gated branches only coarsely. Its utilisation in the frozen outline is 52.4
  percent, about 170 um2 of cell area above the own check's floor.
* The own cell check counts as hold buffers the cells that hold repair names
  as its own. Setup and limit repair also use the same HB cells, 307 of them
  in release 2.0 and 397 in release 2.1, which are not counted.
* Synthesis judges the enables of its clock gates on ideal clocks, so none
  kept its multiplexer. The ready fan-out and the offset update now end at
  clock gate enables too, which sign-off times (specification, Power and area
  recovery).
* For release 2.0 the bench keeps the interface's bounds in nanoseconds at
  833 ps, so frames near those bounds are optional rather than certain there.
  Its model's 20- and 40-cycle latency assumptions were not derived again for
  833 ps. The lane_slip overflow threshold of about 11 words was measured
  with that scenario's lane phases only. The release 1.0 bench fails
  lane_clock_slip at 833 ps with three of four seeds, a word before a missed
  lane edge being lost, which release 1.1's interface allows (run record
  "Bench of the 1.2 GHz grade").
* ECO 2's rerouted nets are not checked for antennas, since the kit has no
  antenna rules and sign-off reads none. The longest, net9601, runs about
  20 um on M2 and M3.
* ECO 2 took every gate of spare group 17, the nearest to the register file.
  A later metal-only change there takes group 19, about 20 um further, or a
  group beyond it.
* The present gates' reset inputs no longer decide AGE_PRESCALE's six changed
  bits, so a stuck-at fault on those five pins is not observable. The project
  has no fault coverage bar.
* The lanes are released one ``core_clk`` edge before the core after a core
  reset. The interface now states that window, and no promise depends on the
  later count, but the bench resolves every synchronizer on its first edge, so
  the lane edges that may go either way are only ever taken on the earlier
  side in simulation. ``core_release_phase`` requires the first frame from the
  first accepting edge to arrive, which is more than the pairing bound
  promises.
* The grade's ``timeout`` run simulates 281 us. Its twelve runs took 50.1 s
  in release 4.0's sign-off, over the design description's 40 s, which the
  sign-off notes and which ends no run. The gate-level runs were not tried
  with a smaller budget. The ``power_up`` scenarios of ``backpressure`` and
  ``reorder`` set their own seeds, so the gate-level check repeats one random
  start of those two runs in place of three.
* The kit's typical view gives the 256x256 macro a 256x128's clock and access
  energy, so the derivative's power and IR analysis count four clocked buffer
  macros instead of eight, about 11 mW less, and read optimistic for a real
  256x256 macro. Scaled by hand, release 1.1's drop would rise from 2.33 to
  about 2.65 percent (specification, Derivative floorplan).
* Release 3.0's mirrored floorplan d256-2 was taken to the routed flow only,
  not to sign-off, and its congestion at the channel mouths was judged on
  the global router's map.
* ECO 1's and ECO 2's scripts no longer apply to the sources of later
  commits. Releases 1.1 and 2.2 are rebuilt at commit ed49a31.
* Release 4.0 was signed off by ``make signoff`` with the record flag in the
  build folder of its layout runs. From an empty build folder only the
  block's level was signed off with the release bars (SIGNOFF PASS, 30
  passed). The grade's run with the release bars was stopped unfinished, and
  the derivative's was not started; a clean clone rebuilt their final DEFs
  unchanged.

Repository
----------

The repository holds the folders below. ``make place`` builds the
design through placement under ``build/``, and each stage is redone only when
the content of its inputs changes.

===================  ==========================================================
Folder               Contents
===================  ==========================================================
``rtl/``             the RTL, one module per file
``sim/``             simulation models of the three SRAM macros
``tb/``              reference model, self-checking testbench and the list
                     of open items (``tb/pending``)
``models/``          Murphi models of the reassembly protocol and the tracker
``constraints/``     SDC for the functional and scan modes, and the
                     grade's functional SDC that reads the block's
``flow/``            layout scripts and settings, one script per stage
``tools/``           everything that names the synthesis, layout, simulation
                     and equivalence tools, with their versions
``scripts/``         the floorplan and scan target check, the own checks and
                     the view comparison
``eco/``             the patches, make includes and table script of ECO 1
                     and ECO 2, which run at commit ed49a31 and are not
                     built from later commits
``grade1200/``       the 1.2 GHz grade's make include and RTL and test
                     patches, its path report by budget group, and the
                     measurements and tables of its power and area recovery
``derivative/``      the derivative's make include, buffer patch, frozen start
                     and the table script of release 3.0
``signoff/``         sign-off configurations and locked limits
``doc/``             specification, interface, microarchitecture, integration
                     notes, design review, protocol models, verification,
                     own checks and these release notes
``runs/``            table of runs and a record of each run that decided
                     something
===================  ==========================================================
