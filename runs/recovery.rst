Power and area recovery
=======================

Release 2.1 re-implements the grade ``mataura_fhp_1200`` with less cell power
and area than release 2.0, and with spare cells (specification, Power and area
recovery). Every run below used release 2.0's sources, outline, pins and
constraints, and changed only the grade's make variables, whose defaults keep
the releases. Release 2.0's figures come from its release run (run record
Release 2.0), measured again by ``make grade1200-power-groups``, ``make
grade1200-hold-buffers`` and ``make grade1200-hold-gap`` in that run's build
folder.

Measurements on release 2.0
---------------------------

Power at TT on the bench's workload, from sign-off's instance power, and cell
area from the cells' LEF sizes:

::

  group                 internal switching   leakage     total   cells      area
  clock tree buffers       2.109     4.760     0.002     6.871     493     126.4
  clock gates              0.051     0.031     0.001     0.084      60      23.8
  registers               16.923     0.520     0.054    17.497   16246    5936.4
  hold buffers             0.099     0.086     0.003     0.188    9486     574.1
  logic                    0.559     2.040     0.036     2.635   46021    3837.6
  cells without macros    19.741     7.437     0.096    27.274   72306   10498.2

Hold buffers by the endpoints that they serve and by the stage that put them
in (the routed column holds the functional repair and the shift repair's 22):

::

  class                  cts  groute   route   total   serving
  scan inputs           6282     526    1752    8560      8560
  lane FIFO entries       18     110       4     132       132
  synchronizers            2       1       6       9         9
  macro pins              74       6      43     123       123
  other registers         95      74     127     296       296
  logic                   36     221     109     366       733
  all                   6507     938    2041    9486

Gap between each stage's FF hold slack and sign-off's, functional mode, at the
endpoints within 25 ps at sign-off (near) and at all endpoints that both
tables hold:

::

  endpoints          near          cts worst   median        route worst   median    cts all  route all
  scan inputs       11738              16.87     0.41               2.50     0.48      16.87       3.03
  other registers    1675               9.29     0.96               2.36     0.61      17.64       4.49
  synchronizers        70               2.00     0.28               1.29     0.42       9.21       1.76
  macro pins           76              35.98     3.56               2.86     1.32      35.98       6.85
  all               13559              35.98     0.44               2.86     0.49      35.98       6.85

Two causes stood out. The registers' clock pins take 64 percent of the cells'
power, since only the lane FIFO entries and a few walker and merge registers
are behind clock gates. Nine in ten hold buffers pad a scan input, on the path
from a flop to the next flop of its chain, which crosses from one clock leaf to
another because the chains are stitched before the trees exist. The 15 ps
margin then pads thousands of such paths that the clock tree stage already
met.

Trials
------

Each trial ran the grade's flow from synthesis to the final database in a
build folder of its own, at 7 threads (5 or 6 where two ran side by side; the
adopted settings gave the same database at 8). Slack is the flow timer's on
extracted wires after the routed repairs. Cell power is sign-off's power check
alone (``signoff run --only power``) on the trial's final layout.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 14 12 16

   * - Run
     - Settings against release 2.0
     - Hold buffers (clock tree, global route, routed)
     - Cells, area (um2)
     - Setup SS, hold FF
     - Cell power, outcome
   * - recovery-1
     - hold margins of 4 ps at every repair
     - 2,077, 2,279, 1,064: 5,420
     - 68,239, 10,234
     - +43.2, +7.9
     - -; scan inputs still take 4,981
   * - recovery-2
     - recovery-1 and clock gates from synthesis on enables of 16 bits or
       more
     - 4,243, 2,195, 1,584: 8,022
     - 64,926, 10,010
     - +43.5, +8.1
     - 19.07 mW; the gates add leaf-to-leaf skew on the chains
   * - recovery-3
     - recovery-1 and scan chains in leaf order
     - 146, 757, 51: 954
     - 63,820, 9,968
     - +34.8, +7.7
     - -; scan inputs take 266
   * - recovery-4
     - recovery-2 and scan chains in leaf order
     - 355, 1,081, 70: 1,506
     - 58,137, 9,632
     - +44.2, +8.1
     - 19.05 mW
   * - recovery-5
     - recovery-4 and 49 spare groups put in before legalisation
     - 485, 895, 169: 1,549
     - 59,113, 9,704
     - +27.2, +8.1
     - -; the walker's groups pushed its logic aside, 17 ps of setup lost
   * - recovery-6
     - recovery-5 and power recovery after the global route repair
       (``repair_timing -recover_power 100`` with a 25 ps margin)
     - as recovery-5
     - as recovery-5
     - as recovery-5
     - -; no cell changed, since the worst path had 16.3 ps; not adopted
   * - recovery-7
     - recovery-4 and the spare groups put in after the first global
       placement and held through the second
     - 883, 806, 146: 1,835
     - 59,256, 9,737
     - +34.9, +8.4
     - 18.95 mW
   * - recovery-8
     - recovery-7 with the tree builder barred from SLVT clock gates
     - 523, 1,301, 137: 1,961
     - 59,354, 9,778
     - +28.4, +8.4
     - 19.37 mW; gates 0.08 mW less, tree buffers 0.50 mW more; not adopted
   * - recovery-9
     - recovery-7 and power recovery with a 10 ps margin
     - 883, 806, 158: 1,847
     - 59,230, 9,714
     - +17.0, +8.4
     - 18.87 mW; 2,785 cells resized and 106 cones rebuilt for 0.08 mW,
       18 ps of setup lost; not adopted
   * - grade21-1
     - recovery-7's settings committed, at 8 threads (commit 6204a71)
     - 883, 806, 146: 1,835
     - 59,256, 9,737
     - +34.9, +8.4
     - the same database as recovery-7
   * - grade21-2
     - hold margins of 7 ps, after the review found a 6.9 ps gap to sign-off
       at a buffer macro's write data pin (commit 472668c without the spare
       filter)
     - 904, 816, 353: 2,073
     - 59,494, 9,756
     - +30.0, +8.8
     - -
   * - grade21-3
     - grade21-2 without the four grid groups that stood in the banks' pin
       channels with no register near (commit 472668c)
     - 488, 684, 468: 1,640
     - 59,398, 9,659
     - +37.5, +8.9
     - its whole sign-off g21-record-1 passed (29 passed; 18.93 mW, 9,659.5
       um2, setup +42.2 ps, hold +8.1 ps at FF), but its gap to sign-off
       reached 8.7 ps at a buffer macro's write data pin, over the 7 ps margin
   * - grade21-4
     - hold margins of 9 ps (commit 6611e2f)
     - 566, 582, 803: 1,951
     - 59,709, 9,678
     - +37.8, +10.9
     - release 2.1's layout

The adopted measures are those of grade21-4: clock gates from synthesis on
enables of 16 bits or more, scan chains in leaf order, hold margins of 9 ps,
and 45 spare groups held through the second global placement. Two measures
failed and are not in the flow: power recovery on paths with slack
(recovery-6 and recovery-9) and LVT clock gates (recovery-8). The 4 ps margin
of recovery-1 to recovery-7 was replaced after the review found that it
rested on the endpoints near the margin alone (design review R42), and the 7
ps margin that followed after the same measurement on grade21-3's own
sign-off found a larger gap:

::

  endpoints          near          cts worst   median        route worst   median    cts all  route all
  scan inputs       14144              10.98     0.40               2.65     0.40      10.98       4.60
  other registers    2650               9.07     0.24               3.70     0.88      19.57       6.09
  synchronizers        65               0.84     0.30               1.05     0.34       2.54       1.51
  macro pins          150              41.07     3.50               6.64     2.94      41.07       8.74
  all               17009              41.07     0.39               6.64     0.45      41.07       8.74

The largest, 8.74 ps at ``u_buffer.u_bank[0].u_high.u_macro/wd_in[62]``
(46.7 ps routed, 37.9 ps at sign-off), sets the margin at 9 ps.

Stages of grade21-4
-------------------

Slack is the flow timer's, on placement estimates before routing and on
extracted wires after it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - core_clk setup at SS, hold at FF
     - Cells, SLVT, other figures
   * - synthesis
     - ideal clocks and wires by fan-out
     - 50,769 cells, 847 SLVT; 473 clock gates for 6,576 register bits
   * - floorplan
     - -
     - release 2.0's outline, pins and bump points; 16,080 scan flops; the
       473 gates' test enables joined to ``scan_en``
   * - placement and repair
     - +66.6 ps, ideal clocks
     - 61,606 cells, 2,905 SLVT (4.7 percent); 26 scan chains; 45 spare
       groups (21 on the grid, 24 among the walker, tracker, merge and
       emitter) of 630 cells; 680 port registers at most 0.73 um from their
       pins; 56 synchronizer pairs side by side
   * - clock trees
     - before repair -15.0 ps (12 endpoints) and hold -13.4 ps at FF (97
       endpoints); after repair +32.0 ps and +9.0 ps
     - leaf changes along the chains 10,836 before and 1,523 after the leaf
       order; 566 hold buffers; 58,314 cells, 3,245 SLVT
   * - global routing
     - before repair +25.7 ps and +4.5 ps; after +25.7 ps and +9.1 ps
     - 582 hold buffers; 58,906 cells, 3,287 SLVT
   * - detailed routing and routed repair
     - before the routed repair +37.8 ps and +6.6 ps; after +37.8 ps and
       +10.9 ps; shift mode +10.9 ps hold at FF after its own repair
     - router violations 4,737 in the first pass and 0 from the sixth; 723
       hold buffers in the functional repair and 80 in the shift repair;
       59,709 cells, 3,287 SLVT (5.5 percent)

Sign-off of release 2.1's layout
--------------------------------

``signoff run signoff/mataura_fhp_1200.toml -j 8 --record`` on grade21-4
(run g21-record-2) ended in SIGNOFF PASS, 29 passed, and wrote 16 figures to
``runs/signoff.csv``:

::

  PASS  slack        48 of 48 items passed, 629 s
  PASS  power        8 of 8 items passed, 1139 s
  PASS  ir           2 of 2 items passed, 1513 s
  PASS  drc          3 of 3 items passed, 1905 s
  PASS  clocks       40 of 40 items passed, 1920 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS mataura_fhp_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``cell_power_mw`` 18.932 (at most 25.91) and
``cell_area_um2`` 9677.9 (at most 10183). The own checks (``make
grade1200-own-checks``, run g21-own-4) passed: lane report, clocks, cells,
four-state reset and the scan shift through the 26 chains in their new
order. The cell check read 1,951 hold buffers of 117.2 um2 against the bar of
4,743, and 630 spare cells of 56.4 um2. ``make grade1200-equivalence`` proved
the placed netlist equal to the patched RTL, and ``make grade1200-view-read``
found the abstract's 859 pins the same as release 1.0's on grade21-3, whose
floorplan and pins grade21-4 shares.

The grade's path report (``make grade1200-paths`` on grade21-4, flow timer
on extracted wires, each corner in a session of its own) reads the plans of
the grade's section:

::

  worst setup eg_ready and sd_ready                 50.7 ps  sd_ready -> u_emitter.descriptors_sent[5]$_DFF_P_/D
  worst setup walker offset update                  51.4 ps  u_walker.message_start[6]$_DFFE_PP_/QN -> u_walker.prb_size[4]$_DFFE_PP_/D
  worst setup clock gate enables                    52.2 ps  u_walker.base_word[10]$_DFFE_PP_/QN -> u_walker.u_window.g_slot_gate[0].u_gate.u_cell/ENA
  synchronizer resolution slack, least into core_clk   689.1 ps
  synchronizer stages: 56 pairs, at most 2.27 um apart, centre to centre
  lane write pointers into the core: 20 bits, arrival less core clock -81.3 to -58.3 ps, internal spread 23.0 ps
  hold buffers on the worst setup paths of 257 endpoints under 100 ps: 25 paths carry 32 buffers, at most 88.8 ps on one path, least setup slack among them 50.7 ps
  SLVT clock tree buffers       0 of    709
  SLVT clock gates            193 of    533
  worst hold  into the macros                       12.7 ps  u_walker.u_row_writer.row_write_data[127]$_DFF_P_/QN -> u_buffer.u_bank[3].u_low.u_macro/wd_in[127]

Against release 2.0 (grade1200-3) the ready fan-out lost 7.3 ps, the offset
update 12.5 ps, and the synchronizers gained 12.6 ps of resolution.

Before and after
----------------

Release 2.0 is its release run, release 2.1 is g21-record-2 with the own
checks of g21-own-4.

Power at TT by group, with cells and area:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - Release 2.0
     - Release 2.1
     - Change
   * - clock tree buffers
     - 6.871 mW, 493, 126.4 um2
     - 5.976 mW, 709, 135.6 um2
     - -0.90 mW
   * - clock gates
     - 0.084 mW, 60, 23.8 um2
     - 0.836 mW, 533, 275.5 um2
     - +0.75 mW
   * - registers
     - 17.497 mW, 16,246, 5,936.4 um2
     - 9.379 mW, 16,246, 5,924.5 um2
     - -8.12 mW
   * - hold buffers
     - 0.188 mW, 9,486, 574.1 um2
     - 0.079 mW, 1,951, 117.2 um2
     - -0.11 mW
   * - other logic
     - 2.635 mW, 46,021, 3,837.6 um2
     - 2.592 mW, 39,640, 3,168.7 um2
     - -0.04 mW
   * - spare cells
     - none
     - 0.071 mW, 630, 56.4 um2
     - +0.07 mW
   * - cells
     - 27.274 mW, 72,306, 10,498.2 um2
     - 18.932 mW, 59,709, 9,677.9 um2
     - -30.6 percent, -7.8 percent
   * - internal, switching, leakage of the cells
     - 19.741, 7.437, 0.096 mW
     - 12.115, 6.699, 0.118 mW
     -

Hold buffers by class and stage:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Endpoints
     - Release 2.0 (clock tree, global route, routed: total)
     - Release 2.1
   * - scan inputs
     - 6,282, 526, 1,752: 8,560
     - 386, 255, 499: 1,140
   * - lane FIFO entries
     - 18, 110, 4: 132
     - 4, 38, 19: 61
   * - synchronizers
     - 2, 1, 6: 9
     - none
   * - macro pins
     - 74, 6, 43: 123
     - 70, 31, 63: 164
   * - other registers
     - 95, 74, 127: 296
     - 74, 124, 176: 374
   * - through logic
     - 36, 221, 109: 366
     - 32, 134, 46: 212
   * - all
     - 6,507, 938, 2,041: 9,486
     - 566, 582, 803: 1,951

Timing, clocks, lanes and the rest:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup func SS, TT, FF
     - +56.7, +140.1, +181.7 ps
     - +42.1, +137.8, +185.9 ps
   * - setup scan SS, FF
     - +162.8, +469.5 ps
     - +161.8, +461.5 ps
   * - hold func and scan SS, TT, FF
     - +37.3, +24.0, +14.6 ps
     - +28.7, +15.8, +9.3 ps
   * - sign-off clock skew, port skew
     - 21.2 ps, 16.2 ps
     - 28.9 ps, 16.9 ps
   * - core_clk insertion and skew at SS (own check)
     - 199.8 to 255.5 ps, 55.7 ps
     - 224.2 to 294.3 ps, 70.1 ps
   * - core_clk insertion and skew at FF (own check)
     - 116.6 to 152.5 ps, 35.9 ps
     - 132.1 to 174.6 ps, 42.5 ps
   * - lane clock insertion at SS, FF
     - 131.2 to 133.6 ps, 76.9 to 78.4 ps
     - 131.2 to 133.3 ps, 76.9 to 78.5 ps
   * - lane data minus clock spread at SS, FF
     - 1.5 to 2.1 ps, 1.2 to 2.2 ps
     - 1.4 to 2.3 ps, 1.5 to 2.3 ps
   * - lane window margin at SS (setup, hold)
     - 483.5 ps, 424.0 ps
     - 482.5 ps, 424.9 ps
   * - lane window margin at FF (setup, hold)
     - 470.7 ps, 459.7 ps
     - 469.7 ps, 460.1 ps
   * - SLVT cells
     - 1,284 of 72,306 (1.8 percent)
     - 3,287 of 59,709 (5.5 percent)
   * - static IR drop VDD, VSS
     - 2.38 percent (16.6 mV), 2.42 percent (17.0 mV)
     - 1.60 percent (11.2 mV), 1.59 percent (11.1 mV)
   * - wire length
     - 552,829 um
     - 547,372 um
   * - cells synthesised, registers
     - 57,252, 16,246
     - 50,769, 16,246
   * - utilisation (sign-off)
     - 54.4 percent
     - 52.4 percent
   * - line rate, latency
     - 100 percent, 14.003 ns
     - 100 percent, 14.003 ns

The SLVT share grew from placement on (4.7 percent after placement, against
2.5 percent in release 2.0), where repair takes SLVT cells only where they
gain time; it stays far under the 25 percent allowed. The worst setup path at
SS is the ready fan-out, from ``sd_ready`` into
``u_emitter.descriptors_sent[5]`` (+42.1 ps), as in release 2.0, which read
+56.7 ps from ``eg_ready``. The drop fell with the cells'
power. The table of release 2.1 against release 2.0 by their release runs is
generated by ``grade1200/release_table.py`` (run record Release 2.1 against
release 2.0).

RTL findings
------------

No RTL changed. Release 2.1's instance power, with the synthesis record of
which registers sit behind a gate, shows the largest banks that still take
the clock in every cycle (TT, bench workload):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Registers
     - Flops
     - Power
     - Why ungated, and the change it would take
   * - ``u_pages.owner``, ``next_page``, ``subseq``, ``state``
     - 1,403
     - 2.09 mW
     - each page's fields load under their own enables of 14 bits or fewer
       (owner and subseq at commit, next_page with rows and last at close),
       under the 16 bit rule. No RTL change is needed: a lower rule gates
       them, at about twice the gates on the clock tree (a trial synthesis
       with 8 bits put in 1,017 gates); it was not tried to routing
   * - ``u_tracker.state``
     - 512
     - 0.77 mW
     - two bits for each of 256 contexts, each with its own enable; too
       narrow to gate
   * - ``u_regs.counter``
     - 416
     - 0.62 mW
     - the 13 event counters add their increment, 0 in most cycles, in
       every cycle, so synthesis sees no enable. Writing the add only where
       the increment is not 0 (``else if (increment[index] != 0)``) gives a
       32-bit enable that synthesis gates
   * - ``u_buffer.row_read_data``
     - 256
     - 0.58 mW
     - loads the bank multiplexer in every cycle, zero when no bank is
       read. Loading it only when a bank is read (``if (|read_select)``)
       would let it be gated; the register then keeps its last row while
       ``row_read_valid`` is low, which the bench would have to confirm

Not checked
-----------

* The hold gap between the stages and sign-off was measured on release 2.0's
  layout in the functional mode at FF; shift-only paths and SS were not part
  of it. Sign-off checked both modes at SS, TT and FF on release 2.1.
* recovery-1, recovery-3, recovery-5 and recovery-6 had no power run; their
  hold buffer counts decided them.
* The trials ran at 5 to 7 threads; only grade21-1 was compared with its
  trial at 8 threads (the same database).
* The repair's own buffers on setup and limit paths, some of which use the
  HB cells, are not counted as hold buffers: 307 such cells in release 2.0
  and 397 in release 2.1.
