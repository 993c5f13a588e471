Release 1.0
===========

Release 1.0 is the signed-off block as the top-level owner receives it, made
from commit df07587. It was built by ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone, with an empty build folder, beside the locked limits, so the
run rebuilt the design from the RTL to GDS and the hand-off views, ran the
whole sign-off with the release bars and then the project's own checks. The
run was made from a checkout of this tree before an earlier commit message
was reworded, which changed the hashes but no file.

The sign-off command refuses ``--record`` in a release run ("CI and releases
compare figures with the record; write it in a run of your own"). The figures
were therefore recorded first, on a clean rebuild of commit bd1dc77, which
differs from the release commit only in the record and the README, by the
checks that make them (bench, size, placement, routing, power, slack, sdc,
exceptions and constrained: 9 passed, 22 minutes at ``-j 10``). The release
run's record check then compared its figures with that record.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    6 of 6 items passed, 35 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 212 s
  PASS  crossings    8 of 8 items passed, 214 s
  PASS  lvs          7 of 7 items passed, 402 s
  PASS  parasitics   3 of 3 items passed, 538 s
  PASS  electrical   13 of 13 items passed, 538 s
  PASS  slack        48 of 48 items passed, 541 s
  PASS  corners      11 of 11 items passed, 541 s
  PASS  grid         7 of 7 items passed, 580 s
  PASS  bench        19 of 19 items passed, 658 s
  PASS  placement    4 of 4 items passed, 673 s
  PASS  coverage     3 of 3 items passed, 674 s
  PASS  power        8 of 8 items passed, 972 s
  PASS  macros       11 of 11 items passed, 1067 s
  PASS  ir           2 of 2 items passed, 1347 s
  PASS  routing      6 of 6 items passed, 1363 s
  PASS  gatesim      22 of 22 items passed, 1471 s
  PASS  exceptions   3 of 3 items passed, 1540 s
  PASS  clocks       40 of 40 items passed, 1540 s
  PASS  sdc          27 of 27 items passed, 1544 s
  PASS  drc          3 of 3 items passed, 1552 s
  PASS  constrained  19 of 19 items passed, 1564 s
  PASS  rtl          7 of 7 items passed, 1685 s
  PASS  mutants      2 of 2 items passed, 1730 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       6 of 6 items passed, 85 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mataura_fhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check planted all six cases of the project's own checks, the
slew-limit case among them, which only a release run plants, and each own
check failed on its bad input. The project's own checks then passed on the
release layout (lane report SS and FF, clocks SS and FF in both modes, cells,
four-state reset, scan shift of 26 chains). ``signoff/pending`` is empty.

Worst paths by mode and corner
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path; worst hold path
   * - func, SS
     - +104.1
     - +36.6
     - ``u_walker.base_word[5]`` to ``u_walker.prb_size[5]``;
       ``u_lane[2].u_fifo.u_read_sync.stage1[1]`` to its ``stage2[1]``
   * - func, FF
     - +310.0
     - +14.2
     - ``eg_ready`` to ``u_emitter.egress_queue[1][114]``;
       ``u_walker.u_row_writer.row_write_data[45]`` to
       ``u_buffer.u_bank[1].u_low.u_macro/wd_in[45]``
   * - scan, SS
     - +169.9
     - +36.6
     - ``u_lane[0].u_fifo.entry[10].entry_word[68]`` to
       ``u_merge.merge_bytes[2]``; as func, SS
   * - scan, FF
     - +470.7
     - +14.2
     - as scan, SS; as func, FF

The worst hold path ends at a macro pin, so its figure rests on the macros'
typical view and is an estimate. Output hold is at least +46.4 ps (FF,
``eg_data[215]``), removal at least +19.6 ps (FF, a lane FIFO's overflow
synchronizer) and recovery at least +559 ps.

Lane report
-----------

The lane report of the release layout (``lanes_slow.txt`` and
``lanes_fast.txt`` among the views), one line of each kind for each lane and
corner:

::

  lane 0 SS data minus clock -58.9 to -57.3 ps for setup, spread 1.7 ps, -81.5 to -79.4 ps for hold, spread 2.1 ps, bar 60 ps
  lane 0 SS margin in the 520 ps window 484.9 ps setup, 423.3 ps hold, worst of 72 flops
  lane 0 SS clock insertion 110.2 to 139.5 ps at 1028 registers, bar 150 ps
  lane 1 SS data minus clock -57.3 to -55.8 ps for setup, spread 1.5 ps, -80.0 to -78.2 ps for hold, spread 1.8 ps, bar 60 ps
  lane 1 SS margin in the 520 ps window 483.3 ps setup, 425.0 ps hold, worst of 72 flops
  lane 1 SS clock insertion 109.1 to 137.9 ps at 1028 registers, bar 150 ps
  lane 2 SS data minus clock -57.9 to -56.3 ps for setup, spread 1.6 ps, -80.7 to -78.9 ps for hold, spread 1.9 ps, bar 60 ps
  lane 2 SS margin in the 520 ps window 483.9 ps setup, 424.2 ps hold, worst of 72 flops
  lane 2 SS clock insertion 110.1 to 138.0 ps at 1028 registers, bar 150 ps
  lane 3 SS data minus clock -57.2 to -55.5 ps for setup, spread 1.7 ps, -79.8 to -77.9 ps for hold, spread 1.9 ps, bar 60 ps
  lane 3 SS margin in the 520 ps window 483.0 ps setup, 425.2 ps hold, worst of 72 flops
  lane 3 SS clock insertion 108.9 to 137.7 ps at 1028 registers, bar 150 ps
  lane 0 FF data minus clock -34.8 to -33.2 ps for setup, spread 1.6 ps, -46.2 to -44.1 ps for hold, spread 2.1 ps, bar 60 ps
  lane 0 FF margin in the 520 ps window 471.1 ps setup, 459.4 ps hold, worst of 72 flops
  lane 0 FF clock insertion 59.7 to 81.2 ps at 1028 registers, bar 150 ps
  lane 1 FF data minus clock -34.2 to -32.8 ps for setup, spread 1.4 ps, -45.5 to -43.7 ps for hold, spread 1.8 ps, bar 60 ps
  lane 1 FF margin in the 520 ps window 470.7 ps setup, 460.1 ps hold, worst of 72 flops
  lane 1 FF clock insertion 59.5 to 80.3 ps at 1028 registers, bar 150 ps
  lane 2 FF data minus clock -34.6 to -33.2 ps for setup, spread 1.4 ps, -46.0 to -44.3 ps for hold, spread 1.7 ps, bar 60 ps
  lane 2 FF margin in the 520 ps window 471.1 ps setup, 459.5 ps hold, worst of 72 flops
  lane 2 FF clock insertion 60.2 to 80.0 ps at 1028 registers, bar 150 ps
  lane 3 FF data minus clock -34.2 to -32.8 ps for setup, spread 1.4 ps, -45.4 to -43.6 ps for hold, spread 1.8 ps, bar 60 ps
  lane 3 FF margin in the 520 ps window 470.6 ps setup, 460.2 ps hold, worst of 72 flops
  lane 3 FF clock insertion 59.3 to 80.1 ps at 1028 registers, bar 150 ps

IR drop
-------

::

  ir drop/VDD | 1.9847 % (at most 3), 13.9 mV at macro_clock_driver_5 (20.25, 98.01)
  ir drop/VSS | 2.0171 % (at most 3), 14.1 mV at macro_clock_driver_5 (20.25, 98.28)

Static drop at the power of the workload run (79.4 mW, 55.6 mW of it the
macros at the specification's figure), fed at the 18 bumps of each rail. Both
rest on the macros' assumed power and are estimates.

Against whole sign-off 5
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off 5
     - Release 1.0
   * - setup slack, func SS / FF (ps)
     - +128.4 / +330.2
     - +104.1 / +310.0
   * - setup slack, scan SS / FF (ps)
     - +168.6 / +466.3
     - +169.9 / +470.7
   * - hold slack, func SS / FF (ps)
     - +37.3 / +12.7
     - +36.6 / +14.2
   * - hold slack, scan SS / FF (ps)
     - +12.6 / +5.2
     - +36.6 / +14.2
   * - IR drop VDD / VSS (percent)
     - 2.33 / 2.11
     - 1.98 / 2.02
   * - power, of it macros (mW)
     - 79.3, 55.6
     - 79.4, 55.6
   * - cells, synthesised / routed
     - 57,203 / 73,462
     - 57,139 / 74,323
   * - cell area (um2)
     - 10,618
     - 10,697
   * - die (um2)
     - 43,814
     - 43,814
   * - clock latency, skew, port skew (ps)
     - 252.1, 26.3, 21.4
     - 236.9, 26.1, 20.6
   * - wire length (um)
     - 558,379
     - 580,111
   * - DRC, LVS
     - 0 judged markers, pass
     - 0 judged markers, pass
   * - line rate (percent), latency (ns)
     - 100, 16.2
     - 100, 16.2
   * - coverage, lines / branches (percent)
     - 99.7 / 99.1
     - 99.7 / 99.1
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - checks passed
     - 29
     - 30 (faults now has six cases)

Setup at func SS lost 24 ps with the new layout, since the lane FIFO change
gave a new netlist and placement; the worst path is inside the walker. The scan hold margin grew from +5.2 ps to +14.2 ps, because the
scan-input paths are now repaired from an ideal edge, and the worst hold is now
the same path in both modes. The three surviving mutants are those of whole
sign-off 5, in the tracker's state of contexts that cannot be reached.

Views read as the top level reads them
--------------------------------------

``make view-read`` on the release layout (52 s) found the abstract's 690 south
and 167 north pins on M5 in the order of the pin script, every bump point on a
strap of its own rail, and the four models against the block (worst slack in
ps, model in a one-instance wrapper against the routed block, both without
drivers):

::

  func mode, worst slack in ps
  
  ==============  =====  ========  ========  ========  ========
  Path            Check  SS block  SS model  FF block  FF model
  ==============  =====  ========  ========  ========  ========
  lane input      setup  482.4     482.4     470.1     470.1
  lane input      hold   430.1     430.1     462.0     462.0
  egress output   setup  299.9     100.8     399.6     283.8
  egress output   hold   76.6      283.5     33.8      163.1
  ready input     setup  151.0     373.9     320.1     451.7
  ready input     hold   38.4      -152.4    11.7      -101.7
  ring input      setup  10286.8   10343.7   10565.7   10600.7
  ring input      hold   35.2      -13.0     12.3      -17.7
  ring output     setup  10726.4   10675.0   10813.7   10781.8
  ring output     hold   92.3      146.1     44.3      77.6
  reset input     setup  768.2     953.7     784.3     898.5
  reset input     hold   none      none      none      none
  scan input      setup  511.9     704.7     651.0     762.2
  scan input      hold   none      none      none      none
  scan output     setup  395.5     229.0     588.4     467.2
  scan output     hold   none      none      none      none
  ==============  =====  ========  ========  ========  ========
  
  scan mode, worst slack in ps
  
  ==============  =====  ========  ========  ========  ========
  Path            Check  SS block  SS model  FF block  FF model
  ==============  =====  ========  ========  ========  ========
  lane input      setup  7986.8    8100.4    8020.2    8088.1
  lane input      hold   521.8     430.1     516.3     462.0
  egress output   setup  9229.9    9030.8    9329.6    9213.8
  egress output   hold   76.6      283.5     33.8      163.1
  ready input     setup  9081.0    9303.9    9250.1    9381.7
  ready input     hold   38.4      -152.4    11.7      -101.7
  ring input      setup  286.8     343.7     565.7     600.7
  ring input      hold   35.2      -13.0     12.3      -17.7
  ring output     setup  726.4     675.0     813.7     781.8
  ring output     hold   92.3      146.1     44.3      77.6
  reset input     setup  768.2     953.7     784.3     898.5
  reset input     hold   none      none      none      none
  scan input      setup  6581.8    6804.7    6739.6    6862.2
  scan input      hold   21.8      -169.0    9.9       -103.5
  scan output     setup  6499.7    6329.0    6683.1    6567.2
  scan output     hold   136.5     249.8     74.3      131.5
  ==============  =====  ========  ========  ========  ========
  

The reading of the differences is that of the first view read (run record
"Hand-off views of both modes"): the models agree with the block at the lane
inputs and at output arrival, and the other rows differ by the clock arrival
at the block's registers, from which the port budgets count.

Time
----

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis
     - 7 s
   * - floorplan, placement, scan chains
     - 16 s
   * - clock trees and repair, with clock reports
     - 20 s
   * - global route and repair
     - 9 s
   * - detailed route, routed repair, scan repair
     - 51 s
   * - fill, GDS merge, clock reports
     - 1 min 30 s
   * - views and lane report
     - 1 min 8 s
   * - sign-off (``-j 8``)
     - 30 min 15 s; its longest checks mutants (29 min), rtl (28 min) and
       drc (26 min) ran side by side
   * - own checks
     - 1 min 6 s
   * - whole run
     - 35 min 43 s

The recording run before it took 22 minutes, and CI on the release sources
466 s (run record "CI time").

Not checked
-----------

The DRC deck ran on 93 of the die's 465 windows, as the sign-off command
samples them, and 48,840 markers of 16 rules that stock blocks also break were
not judged. The macros have no layout and were taken as their LEF pins. The
abstract was not placed in a top-level design.
