ECO 2: AGE_PRESCALE reset value on the 1.2 GHz grade
====================================================

Release 2.1 resets AGE_PRESCALE to 1,000, as the 1.0 GHz releases do, so boot
software that leaves the register at its reset value gets a context timeout of
256 x 1,000 x 0.833 ns = 213 us on the grade against 256 us at 1.0 GHz. ECO 2
resets it to 1,200 (0x04B0) on the grade, so that the timeout after reset is
256 us on both (interface document, Timeout). Six bits change their reset
value: 3, 6, 8 and 9 from 1 to 0, 4 and 10 from 0 to 1. The change is made in
metal only on release 2.1's final database, and is signed off as release 2.2
at the level ``mataura_fhp_1200_eco2``. The specification's section Metal-only
changes gives the rules that it follows.

The RTL change is ``eco/eco2_rtl.patch`` and the bench change
``eco/eco2_tests.patch``. make applies them after ECO 1's patches to a copy
under ``build/eco2/source``. The layout change is the stage ``make eco2``
(``flow/eco2.tcl``, ``flow/eco2_route.tcl``, ``flow/eco2_splice.py`` and
``flow/eco2_final.tcl``) on release 2.1's final database, and writes its
database, DEF, GDS and netlist under ``build/eco2/final``.

Plan
----

Each register bit is a scan flop (SDFHx1) whose multiplexer is inside the cell,
so its functional data is the D pin. The register has an enable, and synthesis
folded the enable, the write data and the synchronous reset into one gate in
front of D. In that gate the enable S is high during the reset (the reset
drives S through an OAI21), and a reset copy forces the reset value. For a bit
that resets to 1 the gate is an OAI221, D = not((S or not Q) and (not W or not
S) and reset_n), with W the ring side's write data register (bit 8 has an
OAI22 fed by a NOR2 instead). For a bit that resets to 0 it is an OAI32,
D = S ? (W and not reset) : Q.

While the reset is asserted, the present D gives the old reset value, and
otherwise the register's next value. So the new function needs only one gate
after the present one:

- a bit going from 1 to 0: new D = old D and reset_n;
- a bit going from 0 to 1: new D = old D or reset.

The present gates stay in use, and no cell falls out of use. Their own reset
inputs (pin C of the OAI221s, A2 of the OAI32s) no longer decide the six bits.
The stage finds everything by query on the database:

1. The asserted level of the core reset at the reset synchronizer's output is
   the level for which all 16 D pins read the bits of 1,000 by constant
   propagation (QN at 0). The reset's 98 copies behind buffers and inverters
   carry their level when asserted.
2. Spare groups are taken nearest first to the mean place of the six
   registers. Group 17, 9 to 14 um below them, has all the kinds needed.
3. The group reads the reset once: its BUFx2 takes the nearest copy of
   reset_n whose wires lie on M1 to M3 only, and its second INVx2 gives the
   asserted level. That copy is net9601, the output of a delay cell
   (HB1xp67) of the hold repair with one load before.
4. An AND takes OA21, AO21 or AO22 with the unused inputs left on the group's
   low tie, then NAND2 with the group's INVx1. An OR takes NOR2 with the first
   INVx2, then NOR2 with a NAND2 whose two inputs are joined.
5. Two checks in the stage: with the reset asserted the 16 D pins read 1,200;
   with it released each changed D pin follows its present data net held at
   0 and at 1. ``make eco2-check-fails`` plants a spare input on the high tie
   and sees the second check fail (``with the reset released and _071678_/Y
   at 0, bit 3 reads 1``).

.. list-table:: Changed bits (``make eco2``, log ``build/eco2/final/eco2.log``)
   :header-rows: 1

   * - Bit
     - Reset value
     - Present gate at D (data net, its layers)
     - Spare cells (distance to the flop)
   * - 3
     - 1 to 0
     - OAI221 ``_071678_`` (``_038010_``, M1 to M3)
     - OA21x2 ``spare_17_or_and`` (9.8 um)
   * - 4
     - 0 to 1
     - OAI32 ``_071679_`` (``_038011_``, M1 to M3)
     - NOR2xp33 ``spare_17_nor_0`` (12.4 um), INVx2 ``spare_17_inv_0`` (11.5 um)
   * - 6
     - 1 to 0
     - OAI221 ``_071681_`` (``_038013_``, M1 to M3)
     - AO21x1 ``spare_17_and_or`` (9.5 um)
   * - 8
     - 1 to 0
     - OAI22 ``_071683_`` (``_038015_``, M1 to M3)
     - AO22x1 ``spare_17_mux`` (10.5 um)
   * - 9
     - 1 to 0
     - OAI221 ``_071684_`` (``_038016_``, M1 to M3)
     - NAND2xp5 ``spare_17_nand_0`` (11.9 um), INVx1 ``spare_17_mux_select`` (13.7 um)
   * - 10
     - 0 to 1
     - OAI32 ``_071685_`` (``_038017_``, M1 to M3)
     - NOR2xp33 ``spare_17_nor_1`` (14.0 um), NAND2xp5 ``spare_17_nand_1`` (13.9 um)

The group's reset takes ``spare_17_buf`` (BUFx2) and ``spare_17_inv_1``
(INVx2). So all eleven gates of the group are in use, and its flop and ties
stay as they were.

The nets to cut and join, 19 in all:

- the six data nets ``_038010_`` to ``_038017_`` (M1 to M3, V1, V2), cut from
  the register's D pin and joined to the spare's input;
- eleven new nets: ``eco2_age_prescale_N`` from the spare to D,
  ``eco2_age_prescale_N_0`` between the two cells of bits 4, 9 and 10, and
  ``eco2_reset_n_17`` and ``eco2_reset_17`` from the group's buffer and
  inverter;
- net9601 (M1 to M3, V1, V2), which gains the group's buffer;
- ``spare_17_low`` (M1 to M3), which loses the reconnected inputs and keeps
  the others.

The scan inputs (SI, SE) and the chains are not touched.

Routing and masks
-----------------

The router rips up and moves other nets' wires, whatever their wire type. So
the stage routes on a copy read from the patched DEF, in which every other
net is special with its wires as special shapes. There the 19 nets are routed
on M2 and M3 from the pins on M1, and their new wiring is spliced into the
patched DEF, whose other lines are kept as written. The splice stops on a net
named twice, on a net whose pins differ between the two files and on a via
that neither the technology LEF nor the patched DEF defines (seen to fail
with a via renamed). The spliced DEF is the ECO's final layout. The sign-off
configuration holds every layer but M1 to M3, V1 and V2 in its frozen
layers, with the base layers, ports, pins, pin order, outline and clock
trees.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Plan
     - Outcome
   * - eco2-1
     - The nearest reset copy of each level on M1 to M4 (net9968 for the
       ANDs, net6188 for the ORs, both ripped up whole), routed on M2 to M4;
       18 nets.
     - Whole sign-off: 29 checks passed (the record check had no figures
       yet); setup +42.1 ps at SS and hold +9.3 ps at FF as in release 2.1.
       M1, V1, M2, V2, M3, V3 and M4 changed, 15 of the 18 nets on M4. The
       two copies' other sinks lost 4 to 12 ps. Not adopted: M4 and V3 need
       not change.
   * - eco2-2
     - Copies on M1 to M3 only: the gates read net9601, a delay cell's
       output, directly; the ORs as an inverter and a NAND2 of reset_n, bit
       10 in group 19 for want of NAND2s in group 17.
     - Flow timing: the delay cell drove seven loads at a slew of 179.5 ps,
       bit 10's path ran 23 um to group 19 and back, and the grade's worst
       setup fell from 37.8 to 19.1 ps (two-corner session). Not adopted.
   * - eco2-3
     - The plan above: the group's buffer reads net9601 once, its inverter
       gives the asserted level, all six bits in group 17; 19 nets on M2 and
       M3.
     - Adopted. Router 0 violations; the grade's worst setup and hold as
       before.

Slack of the changed paths
--------------------------

``make eco2-slack`` on eco2-3 reads the worst path over every path group to
each changed register and through the reset copy, one corner a session with
the flow's extraction (``build/eco2/final/slack.txt``):

::

  path                    setup SS before    after  hold FF before    after
  to bit 3                          233.0    131.2            31.1     53.9
  to bit 4                          234.1    107.2            33.4     62.5
  to bit 6                          233.2    130.6            30.9     54.6
  to bit 8                          181.4    105.7            34.4     61.5
  to bit 9                          225.0    106.3            33.3     62.8
  to bit 10                         234.6     79.3            34.9     70.3
  through net9601                   191.2     79.3           124.4    139.8
  core_clk worst                     43.0     43.0            10.9     10.9

Each changed bit's worst setup path starts at the core reset register and runs
through the enable S into the present gate and then the spares. Bit 10 has two
spare stages and the longest wire, 14 um. Setup stays above 79 ps and hold
grows on every changed path. The worst path through the reset copy's old load
(net9968) is the same bit 10 path. The first version of this table (on
eco2-1) took each register's first path group and not its worst, and read
100 to 150 ps too high. That was corrected before the table above was made.

Masks
-----

A probe of sign-off's frozen check with M1 to M3, V1 and V2 listed as well
(``--only frozen``, run eco2-masks-3, kept out of the project) shows which of
them changed:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mask
     - Nets changed
     - Why
   * - M1
     - 18
     - the new pin accesses of the spares and of the registers' D pins (the
       lower plate of each new V1), and the old stubs taken out
   * - V1
     - 18
     - the same pin accesses
   * - M2
     - 19
     - east-west wires, 39 um in all
   * - V2
     - 19
     - between M2 and M3
   * - M3
     - 19
     - north-south wires, 129 um in all, from group 17 up to the registers

V0 and every layer from V3 up, the power grid's M8, M9 and their vias among
them, are in the frozen list of ``signoff/mataura_fhp_1200_eco2.toml`` and
are unchanged. The first plan (eco2-1) changed M4 and V3 too.

Bench
-----

The test patch gives the model the reset value of 1,200, writes it back where
the ``config_write`` and ``ring`` scenarios restore the reset values, and adds
a twelfth run, ``timeout``, with two scenarios (Verification document, the
run table). The eleven earlier runs print the same lines as before on ECO 2's
RTL.

* ``timeout`` opens four contexts a quarter of an age count apart at the
  reset values and reads DROP_TIMEOUT until all four are freed. Each read is
  judged against bounds in nanoseconds from the fragment's words at the pins:
  more than 256 x 1,200 core cycles after the first word and at most
  (257 x 1,200 + 4,096) core cycles plus 24 ns after the last (interface
  document, Timeout), 255.9 to 260.3 us at 0.833 ns.
* ``prescale_reset`` runs twelve core resets from random states and reads
  AGE_PRESCALE on the first ring edge after each, which must give 1,200.

Release 2.1 against ECO 2 (runs h-bench-rel21-rtl and h-bench-rel21-gates on
private configurations that name release 2.1's RTL and netlists with the
patched bench, and eco2-record):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 2.1
     - ECO 2
   * - bench, RTL
     - ``ring`` and ``timeout`` fail, 18 of 20 items
     - 20 of 20 items, 12 runs pass
   * - gatesim, synthesized and final netlists, four starts each
     - ``ring`` and ``timeout`` fail from every start, 20 of 24 items
     - 24 of 24 items

The lines from release 2.1, the same on the RTL and on both netlists:

::

  [1130.100 ns] mismatch in ring: read of 0x005: 0x000003e8, expected 0x000004b0
  [216110.100 ns] mismatch in timeout: DROP_TIMEOUT is 4 in a read between 215862.5 and 215962.5 ns after the first fragment, at most 0 contexts may have timed out
  [262630.100 ns] mismatch in prescale_reset: AGE_PRESCALE reads 1000 on ring edge 5 after the rise of a 9.4 ns core reset
  BENCH FAIL: 13 mismatches in test timeout (timeout 1, prescale_reset 12)

On ECO 2 the four contexts were freed 259.2 to 259.4 us after the first
fragment, and every first read after a reset returned 1,200:

::

  [1070.100 ns] timeouts expected from 255897.6 to 261095.6 ns after the first fragment
  [259590.100 ns] DROP_TIMEOUT rose to 4 between 259222.5 and 259442.5 ns after the first fragment
  [279650.100 ns] first reads served: 3 on edge 3 1 on edge 4 7 on edge 5 1 on edge 6
  BENCH PASS

The ``timeout`` run simulates 281 us and takes 8.6 to 9.7 s of the bench's
wall time, the longest of the twelve. The twelve runs took 30.0 s together
in eco2-record and up to 37.0 s in a bench run beside other jobs, against
the design description's 40 s. On the final netlist each start of
``timeout`` takes 79 to 85 s, as ``resets`` does.

Mutants of the patched RTL (h-mutants, the default draw) caught 28 of 30 and
19 of 20 in control logic, and coverage reached 1,526 of 1,530 lines and 726
of 733 branches, both as in the grade's record. The three survivors are the
grade's: a context state forced free, a state write address bit inverted,
and ``!fragment_bypass`` inverted in the completion write. The first two act
on contexts 184 and 174. No test was written for them. At most 64 contexts
are live and the lowest free one is taken, so by that reasoning no port
sequence reaches them, which was not proved. eco2-record's own mutants check
passed with the same draw.

A first draft of ``prescale_reset`` let traffic run through the reset and
failed on ECO 2's own RTL. A frame whose first word arrived on the lane edge
between the core's 10th and 11th clock edges after the reset was delivered.
The bench, like the interface's words ("The core leaves reset on the 11th or
12th edge"), expected it discarded. The lanes start counting when the core's
reset register falls after its 10th edge. The scenario now leaves out frames
that have not started when the reset asserts. Neither the RTL nor the bench's
bound in the ``resets`` run was changed, and the mismatch is listed as a
weakness.

Sign-off
--------

eco2-record, the whole sign-off of eco2-3 with ``--record``, gave SIGNOFF PASS
at the level ``mataura_fhp_1200_eco2`` with 29 checks passed (antenna, rebuilt,
levels, faults and record not applicable: the kit has no antenna rules, and
the record was being written):

::

  PASS  frozen       21 of 21 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 347 s
  PASS  slack        48 of 48 items passed, 687 s
  PASS  bench        20 of 20 items passed, 712 s
  PASS  routing      6 of 6 items passed, 1926 s
  PASS  gatesim      24 of 24 items passed, 1950 s
  PASS  drc          3 of 3 items passed, 2060 s
  PASS  goals        12 of 12 items passed, 0 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19
  SIGNOFF PASS mataura_fhp_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 2.1 (g21-record-2) against release 2.2 (eco2-record)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup, func SS / TT / FF (ps)
     - +42.1 / +136.7 / +185.9
     - +42.1 / +136.7 / +185.9
   * - setup, scan SS (ps)
     - +161.8
     - +161.8
   * - hold, FF / SS (ps)
     - +9.3 / +28.7
     - +9.3 / +28.7
   * - core_clk skew, insertion at SS (ps)
     - 28.9, 224.2 to 294.3
     - 28.9, 224.2 to 294.3
   * - power, cells (mW)
     - 85.39, 18.93
     - 85.39, 18.93
   * - IR drop
     - 1.60 percent
     - 1.60 percent
   * - cell area (um2), utilisation
     - 9,677.9, 52.4 percent
     - 9,677.9, 52.4 percent
   * - wire (um), vias
     - 547,372
     - 547,533, 629,508
   * - line rate, latency
     - 100 percent, 14.003 ns
     - 100 percent, 14.003 ns
   * - nets rerouted, cells added, moved, resized, removed
     - -
     - 19, 0, 0, 0, 0

The project's own equivalence (``make eco2-equivalence``) proved the patched
RTL equal to its synthesis and that synthesis equal to the ECO's layout
netlist, register by register (mode strict). The own checks on the ECO's
layout (``make eco2-own-checks``) passed: lanes, clocks at SS and FF in both
modes, SLVT 5.5 percent, 1,951 hold buffers and 630 spare cells, utilisation
52.4 percent, the reset check and the scan shift of 26 chains.

Views
-----

``make eco2-views`` writes release 2.2's views, and ``make eco2-view-read``
compares them. The abstract has release 1.0's 859 pins, shape for shape. Of
the timing models' tables, 6 of 3,378 differ from release 2.1's in func SS, 8
in func FF, 9 of 3,418 in scan SS and 10 in scan FF, by at most 0.12 ps, so no
arc moved by more than 1 ps.

Not checked
-----------

* Antennas on the rerouted nets: the kit has no antenna rules, and sign-off
  reads none. The longest changed net, net9601, runs about 20 um on M2 and M3.
* The DRC deck reads a sample of windows. eco2-record's draw held 97 of the
  460 wire points of the changed nets, around the registers and not around
  group 17. The deck alone with two other draws (``--only drc --seed 4`` and
  ``--seed 7``, runs eco2-drc-4 and eco2-drc-7) held 390 each, and seed 0
  with seed 4 held all 460; both passed (3 of 3 items each). The points were
  counted from the windows' GDS files by a script outside the project. The
  router's checker in sign-off's routing check reads the whole die.
* The router's copy leaves its own markers among held shapes out of its count
  (one M4 supply spacing that release 2.1 has too); the record cites
  sign-off's routing check instead.
* The present gates' reset inputs no longer decide the six bits, so a stuck-at
  fault on them is not observable; the project has no fault coverage bar.

Release
-------

The release run on commit c767510 (run record "Release 2.2") rebuilt every
level from a fresh clone, made ECO 2 on the rebuilt release 2.1, whose final
DEF had its release hash, and gave SIGNOFF PASS at ``mataura_fhp_1200_eco2``
with 30 checks passed, the record check among them. Its ECO 2 DEF has eco2-3's
hash (6cb5b3b85f6768a9).
