Layout of the 1.2 GHz grade
===========================

The grade ``mataura_fhp_1200`` is laid out by the release's make targets and
stage scripts, run in a make of their own (``grade1200/grade1200.mk``) with
the build folder ``build/1200``, release 1.1's patched RTL (``make
eco1-source``), the grade's functional constraints
``constraints/func_1200.sdc`` and ``SYNC_PAIRS_ADJACENT=1``. The constraints
file sets ``core_clk`` to 833 ps and the bound of the crossings that
``core_clk`` launches to 700 ps, and then reads the block's
``constraints/func.sdc``, which is the one body of constraints of both
grades. No stage script was copied and no folder links the project's tree.
The Makefile's variables ``FUNC_CONSTRAINTS``, ``SIGNOFF_LEVEL``,
``LAYOUT_PICTURE`` and ``SYNC_PAIRS_ADJACENT`` have the release's values as
defaults.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - What was run
     - Outcome
   * - grade1200-1
     - ``make grade1200-final`` with the release's scripts and settings:
       synthesis at 833 ps, floorplan, placement with scan chains, clock
       trees with repair, global routing with repair, detailed routing with
       routed repair in both modes, fill and GDS (sources of commit 5aefa19)
     - routed, 0 router violations, no overflow; core_clk +45.7 ps setup at
       SS and +15.0 ps hold at FF (flow timer, extracted wires). Path report:
       synchronizer resolution 652.7 ps, with the two stages of a pair up to
       11.50 um apart (the overflow synchronizers)
   * - g1200-1
     - ``signoff run signoff/mataura_fhp_1200.toml -j 8`` on grade1200-1
     - 29 checks passed; SIGNOFF FAIL on the record check alone, since
       ``runs/signoff.csv`` had no row for the level. Setup +55.4 ps (func
       SS), hold +14.7 ps (FF), IR 2.42 percent
   * - exp-slew-1
     - a clock-path slew limit of 80 ps (``set_max_transition -clock_path``)
       in the shared functional and scan constraints, in a scratch work tree:
       release 1.0 and the grade rebuilt
     - release 1.0's routed DEF changed (SHA-256 f4d66d3f... against
       fd1f64ee...), from placement on; not adopted (see Clock trees)
   * - grade1200-2
     - as grade1200-1, with each synchronizer's second stage put beside its
       first before legalisation (``SYNC_PAIRS_ADJACENT=1``, placement only)
     - pairs at most 2.21 um apart, but resolution fell to 630.3 ps, under
       the 650 ps kept: lane 3's write pointer bit 0 had its second stage on
       another clock leaf, 34 ps later at the early arrival, and hold repair
       put two HB1xp67 buffers (47 ps) between the stages
   * - grade1200-3
     - as grade1200-2, and each core and ring side second stage takes its
       clock from its first stage's leaf (4 pairs moved) (commit cd90a76)
     - resolution 676.5 ps; core_clk +56.3 ps setup at SS and +15.1 ps hold
       at FF; 0 router violations. This is the grade's layout.
   * - g1200-own-3
     - ``make grade1200-own-checks`` on grade1200-3: lane report, clocks,
       cells, four-state reset and scan shift through its 26 chains
     - all passed
   * - g1200-views-3
     - ``make grade1200-view-read``: the grade's views (``make
       grade1200-views``), read as the top level reads them, and compared
       with release 1.0's
     - abstract: the 859 pins are the same, shape for shape
   * - g1200-record
     - ``signoff run signoff/mataura_fhp_1200.toml --record -j 8`` on
       grade1200-3
     - SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults and record have nothing to judge); 15 figures written to ``runs/signoff.csv``

grade1200-1 and grade1200-2 ran in build folders that later runs reused, so
their databases are not kept; their figures above are from their logs.

Stages of grade1200-3
---------------------

Slack is the flow timer's, on placement estimates before routing and on
extracted wires after it, with the derates and uncertainty of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - core_clk setup at SS, hold at FF
     - Cells, SLVT, other figures
   * - synthesis
     - ideal clocks and wires by fan-out
     - 57,252 cells (sign-off's count), 1,314 SLVT
   * - floorplan
     - -
     - die 309.096 x 141.750 um and core 306.936 x 139.590 um as the
       release; 690 south pins at 0.432 um; 16,080 scan flops; the bump
       points are the release's (``make grade1200-check-bumps`` passes)
   * - placement and repair
     - +47.8 ps, ideal clocks
     - 66,993 cells, 1,650 SLVT (2.5 percent); 26 scan chains; 680 port
       registers at most 0.89 um from their pins; 56 synchronizer pairs put
       side by side
   * - clock trees
     - before repair -5.0 ps (2 endpoints) and hold -15.9 ps at FF (209
       endpoints); after repair +29.4 ps and +15.0 ps
     - 69,324 cells, 1,255 SLVT; 6,507 hold buffers; 4 second stages moved to
       their first stage's leaf; each lane tree 72 capture flops, 39 other
       registers and 12 gates
   * - global routing
     - before repair +30.4 ps and +8.3 ps; after +50.3 ps and +15.0 ps
     - no overflow, largest use 26.0 percent (M6); 3 buffers and 1 resized
       cell for slew; 938 hold buffers; 70,265 cells, 1,284 SLVT
   * - detailed routing and routed repair
     - before the routed repair +56.2 ps and +7.6 ps; after +56.3 ps and
       +15.1 ps; shift mode +15.1 ps hold at FF after its own repair
     - router violations 5,296 in the first pass, 0 from the sixth; 0
       antenna violations; 2,019 hold buffers; 72,306 cells, 1,284 SLVT (1.8
       percent)

Closure by violation class
--------------------------

The grade met every limit in its first layout. The one plan that it then
missed by its own figure, the synchronizers' resolution with their stages
side by side, was found in grade1200-2 and mended at its cause in
grade1200-3. Each other class was closed by the stage of the release's flow
that owns it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Where it was seen and what closed it
     - Sign-off (g1200-record)
   * - setup, core_clk
     - 2 endpoints at -5.0 ps after the clock trees, met by the repair that
       follows them (+29.4 ps); +50.3 ps after global routing's repair;
       +56.3 ps routed
     - func SS +56.7 ps (``eg_ready`` into an egress queue register), TT +140.1, FF +181.7; scan SS +162.8, FF +469.5
   * - hold
     - 209 endpoints at FF after the clock trees (-15.9 ps), 402 at global
       routing, 104 after detailed routing, each met to the 15 ps margin by
       that stage's repair, with LVT buffers only
     - func FF +14.6 ps, SS +37.3, TT +24.0; scan FF +14.6
   * - synchronizer resolution
     - 630.3 ps in grade1200-2, where skew between the two stages' leaves
       made hold repair buffer the first stage's output; the second stage
       now takes the first stage's leaf
     - 676.5 ps (path report on grade1200-3)
   * - slew, capacitance, fanout
     - at global routing, mended by 3 buffers and 1 resized cell
     - electrical 13 of 13; worst slew 270.7 ps against 320 ps at SS
   * - congestion and routing
     - no overflow at global routing; the router's 5,296 first-pass
       violations fell to 0
     - routing 6 of 6, DRC deck 0 violations (93 of 465 windows), LVS 7 of 7
   * - clocks
     - none
     - clocks 40 of 40; clock skew 21.2 ps, port skew 16.2 ps
   * - IR drop
     - none
     - VDD 2.38 percent (16.6 mV), VSS 2.42 percent (17.0 mV), limit 3

Plans of the specification's grade section, as runs
---------------------------------------------------

Each figure is from the path report on grade1200-3 (``make grade1200-paths``,
flow timer, extracted wires, SS for setup and FF for hold) unless it names
another run.

* Crossings launched by ``core_clk`` are bounded at 0.7 ns in the grade's
  constraints (``core_crossing_bound``). The worst of them, the core reset
  into lane 0's reset synchronizer, has +523.2 ps against that bound, so it
  takes 177 ps. The worst crossing into any synchronizer has +482.7 ps.
* Hold delay and setup-critical inputs: the walker's ``prb_size`` inputs,
  which carried 53 ps of hold buffers in release 1.0, have none on their
  worst setup paths here (setup slack +87.4 to +122.0 ps); the offset update
  has +63.9 ps (``prb_size`` to ``section_start``). Over all 1,377
  ``core_clk`` endpoints with less than 100 ps of setup slack, 61 worst
  paths carry 63 hold buffers, at most 68.4 ps on one path, and the least
  setup slack among those paths is +58.0 ps. The repair places its buffers
  where setup keeps its margin; it does not move a buffer from a shared pin
  onto the short branch, and no step of the flow does.
* Synchronizer resolution: the least setup slack from a first to a second
  stage is 676.5 ps into ``core_clk`` (kept: 650 ps), and at least 2,163.5 ps
  into the lane clocks. The 56 pairs stand at most 2.21 um apart, centre to
  centre.
* Ports: the ready inputs have +58.0 ps (``sd_ready`` to ``sd_seq_id``), so
  the fan-out takes 295.0 ps of its 353 ps budget; the outputs have +162.3
  ps (``eg_valid``), 190.7 ps used. The 680 port registers stand at most 0.89
  um from their pins. Hold at the ports is at least +25.0 ps at FF.
* SLVT: 1,284 of 72,306 cells (1.8 percent) in the own cell check, against
  the bar of 25 percent. By kind: clock tree buffers 0 of 493, lane capture
  flops 0 of 288, synchronizer flops 0 of 166, hold buffers 0 of 9,486, clock
  gates 10 of 60, other flops 402 of 15,792 and other logic 872 of 46,021.
* IR drop, from the grade's own analysis in g1200-record with the macros'
  power scaled to 1.2 GHz by the grade's limits: VDD 2.38 percent (16.6 mV) and VSS 2.42 percent (17.0 mV) at 93.7 mW, 66.4 mW of it the macros, against the estimate of 2.40 and 2.45 percent and the limit of 3 percent.
* Lane skew for pairing: the write pointer bits reach their core-side first
  stages 15.1 to 39.6 ps before the core clock edge there, counted from the
  clock edges at the pins, a spread of 24.5 ps over the 20 bits of all
  lanes, against the 324 ps that the specification leaves beyond the pins.

The same path report, run at SS on release 1.1's final database for
comparison (``grade1200/paths.tcl`` with ``BUILD_DIR=build/eco1`` and the
block's constraints), reads a resolution of 825.3 ps with pairs up to 5.94 um
apart, a write pointer spread of 44.0 ps, and 2 hold buffers (54.5 ps) on one
of the 2 worst paths under 100 ps of setup slack, the ``prb_size`` path that
the specification names. No clock tree buffer, lane capture flop,
synchronizer flop or hold buffer is SLVT there either.

Clock trees
-----------

From the own checks on grade1200-3 (g1200-own-3):

* ``core_clk``: insertion 199.8 to 255.5 ps at SS (bar 350 ps) and 116.6 to
  152.5 ps at FF, with the derates; skew by the own check 55.7 ps at SS (bar
  80 ps) and 35.9 ps at FF. Sign-off reads a clock skew of 21.2 ps, and a ``core_clk`` port skew of 4.5 ps against its 41.7 ps limit.
* Lane trees: insertion at most 132.5, 131.2, 133.6 and 131.9 ps at SS (bar
  150 ps), 77.4, 76.9, 78.4 and 77.7 ps at FF; each lane's capture data minus
  clock spreads 1.5 to 2.1 ps at SS and 1.2 to 2.2 ps at FF (bar 60 ps).
  Window margins at least 483.5 ps setup and 424.0 ps hold at SS, 470.7 and
  459.7 ps at FF.
* Clock-pin slew: the worst pin of all trees has 91.4 ps at SS and 46.3 ps
  at FF, in both modes, at the output of the driver of two macro clock pins
  (``macro_clock_driver_1``). The constraints set no clock-path slew limit,
  and neither do the specification or the locked limits, so there is no
  limit to meet, and the own clock check reports the slew without judging
  it. A limit of 80 ps in the shared constraints (exp-slew-1) changed release
  1.0's layout from placement on, which the releases may not do, and a
  limit in the grade's constraints alone would make them differ from the
  block's in more than the period and the crossing bound.

Releases 1.0 and 1.1 unchanged
------------------------------

After each change of the shared files (constraints with variables, the
Makefile's grade variables, the synchronizer steps that only the grade turns
on), the release's flow was rebuilt in a separate build folder: the
synthesized netlist (SHA-256 ca740fa6...), the routed DEF (fd1f64ee...), the
final DEF (a3bc2c04...) and the ECO's final DEF (3ab2dbb1...) are identical
to the build before the changes.

Views
-----

``make grade1200-views`` writes the GDS, the abstract, the four timing models,
the netlist, the SPEF, the SDC of both modes and the lane report into
``build/1200/views``. The functional SDC there is the grade's with the block's
body written out in it. ``make grade1200-view-read`` read the abstract and
each model as the top level reads them and compared the abstract with release
1.0's: the 859 pins are the same, shape for shape, 167 on the north edge and
690 on the south edge, with 360 of 360 VDD bump points on the M9 straps. Each
model differs from release 1.0's in nearly every table, 320 (SS) and 300 (FF)
of them with other index points, since the netlist is another one.

Picture
-------

``runs/grade1200.png`` is drawn by ``make grade1200-picture`` from
grade1200-3's routed DEF, with the colours of the release's picture.
