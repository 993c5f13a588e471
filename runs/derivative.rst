Derivative with 256x256 buffer macros
=====================================

The derivative ``mataura_fhp_256x256`` has one ``fakeram7_256x256`` a bank of
the reassembly buffer in place of two ``fakeram_256x128``, so it has six
macros. It is release 1.1's function at the specification's 1.0 GHz targets,
in release 1.0's outline and with its pins, and becomes release 3.0. The
specification's section Derivative with 256x256 buffer macros gives the plan,
and findings R65 to R69 of the design review come from its review.

The RTL is release 1.1's patched copy with ``derivative/buffer_rtl.patch``
(wrapper ``sram_256x256``, one ``u_sram`` a bank), which make applies under
``build/256x256/source``. The layout is made by the release's stage scripts in
a make of their own (``derivative/derivative.mk``) with ``BUFFER_MACRO``,
release 2.1's practice (synthesis clock gates, scan chains in clock leaf order,
spare cells) and the derivative's own hold margins. Synthesis gives 50,168
cells with 16,246 registers, the registers of release 1.1's synthesis name for
name, so none of the 296 registers that release 1.1's layout kept without a
reader.

Floorplans
----------

Each floorplan was judged at placement and at global route against release
1.1, whose placement and global route are release 1.0's (ECO 1 changed the
routed database). Setup is core_clk at the slow corner by each stage's own
timer, and the routed figure is the final stage's extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Setup, placed
     - Setup, global route
     - Wire length, global route
     - Tightest gcell
     - Overflow
     - Setup, routed
   * - release 1.0 (1.1)
     - +75.5 ps
     - +74.0 ps
     - 735,030 um
     - 110 percent
     - 0
     - +88.3 ps
   * - d256-1: one channel a macro, hold margins 15 ps
     - +54.8 ps
     - +64.1 ps
     - 678,343 um
     - 100 percent
     - 0
     - +59.3 ps
   * - d256-2: banks mirrored in pairs (``BUFFER_PAIRS=1``)
     - +82.6 ps
     - +93.3 ps
     - 681,532 um
     - 102 percent
     - 0
     - +98.1 ps
   * - d256-3: one channel a macro, hold margins 8 ps, port repeaters held
     - +54.8 ps
     - +93.6 ps
     - 678,522 um
     - 98 percent
     - 0
     - +103.8 ps

d256-1 is the plan: each macro unmirrored (R0) with its 523 pins on an 18.90
um channel of its own, under a soft blockage. It routed with no overflow and
no router violation, 8 percent less wire than the release, and the tightest
gcell (100 percent of what detailed routing can fill) lies just below the row
at x = 196 um, where bank 1's channel opens into the logic band. The
congestion maps (``make derivative-congestion-picture``) show the same picture
as the release's: the obstructed macros, free channels and a crowded band at
the channel mouths and below the row. The picture ``runs/derivative-congestion.png``
has release 1.0's global route on top, d256-3 in the middle and d256-2 below,
each from the west end of the buffer row to the east edge.

The worst setup paths by budget group at global route (``grade1200/paths.tcl``
at the slow corner, the groups of the specification's timing budgets) are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst setup at global route, SS (group)
     - release 1.0 (1.1)
     - d256-1
     - d256-2
     - d256-3
   * - core_clk, any
     - +80.7 ps
     - +68.8 ps
     - +91.7 ps
     - +87.5 ps
   * - eg_ and sd_ outputs
     - +287.7 ps
     - +307.2 ps
     - +302.0 ps
     - +307.2 ps
   * - eg_ready and sd_ready
     - +109.5 ps
     - +84.7 ps
     - +119.2 ps
     - +115.9 ps
   * - into the macros
     - +104.0 ps
     - +82.7 ps
     - +127.5 ps
     - +113.6 ps
   * - out of the macros
     - +132.0 ps
     - +158.7 ps
     - +133.5 ps
     - +147.2 ps
   * - walker offset update
     - +80.7 ps
     - +90.3 ps
     - +113.0 ps
     - +99.8 ps
   * - walker window
     - +102.7 ps
     - +121.8 ps
     - +137.0 ps
     - +126.6 ps
   * - clock gate enables
     - +111.0 ps
     - +94.1 ps
     - +104.3 ps
     - +87.5 ps
   * - lane FIFO words into the merge
     - +148.4 ps
     - +124.8 ps
     - +151.9 ps
     - +125.0 ps

The worst path into a buffer macro is the emitter's read address into bank 0
in the release; in the derivative every worst macro path is a context macro's.

d256-2 mirrors banks 2 and 0 onto the channels of banks 3 and 1, which are
twice as wide (37.8 um), as the release pairs its two macros of a bank. It
also routed clean, with 29 ps more setup at global route, none of it in the
buffer macros' paths (the worst macro paths of both are the context macros').
The worst core_clk path, a register file counter at +68.8 ps in d256-1, was a
page table path at +91.7 ps in d256-2, and the walker's offset update went
from +90.3 to +113.0 ps, away from the buffer row. Its channels take 1,046
pins each. d256-3 keeps the reviewed plan of d256-1 with the hold
margins derived below, and recovers the same setup (+93.6 ps at global route)
with 3,800 fewer cells, so the plan stands.

The derivative's branch of the floorplan check (``make
derivative-check-floorplan``) passes on d256-1 and d256-3 and fails on d256-2,
whose mirrored banks it does not allow:

.. code-block:: text

   FAIL bank 2: MY at x 203.70, pins west onto a channel of 18.90 um: missing
   FAIL bank 1: R0 at x 170.45, pins west onto a channel of 18.90 um: kept
   FAIL bank 0: MY at x 99.37, pins west onto a channel of 18.90 um: missing
   FAIL channel blockages: 2 soft blockages

Sign-off of the first floorplan
-------------------------------

The whole sign-off of d256-1 (d256-1-signoff) gave 27 passed, with setup +73.7
ps (func SS), hold +14.4 ps (FF), IR drop 1.48 percent and 61.1 mW at TT, of
which 44.3 mW in the macros. Three checks failed:

- frozen: its start was release 1.0's routed DEF, which names the 256x128
  macros that the derivative's sign-off does not read. The start is now that
  DEF with its eight 256x128 macros and their 2,136 connections taken out
  (``derivative/frozen_start.py``), and the check passes (d256-frozen, 4 of 4).
- electrical: ``2 ports meet logic with no buffer or pad between: core_rst_n,
  rx_rst0_n``. After placement those ports already met a repair buffer
  (BUFx6f, HB1xp67), so the clock tree stage's port buffering added none, and
  the stage's repair then removed both buffers. ``PORT_REPEATERS_HELD=1`` holds
  such a buffer as the port buffers are held. In d256-3 all 857 signal ports
  meet a buffer.
- record: no recorded figures yet, as expected before the record run.

Hold margins
------------

``make derivative-hold-gap`` read each functional endpoint's FF hold slack on
d256-1 by the clock tree stage's estimate, the routed repair's extraction and
sign-off's parasitics (27,142 to 28,000 endpoints under 60 ps):

.. code-block:: text

   endpoints          near          cts worst   median        route worst   median    cts all  route all
   scan inputs       10869              11.48     0.47               3.11     0.43      11.48       3.81
   other registers    2240               8.79     1.06               2.71     0.81      20.13       5.30
   synchronizers        67               3.18     0.56               1.32     0.37       6.34       1.38
   macro pins           93              37.26     3.38               2.93     1.19      37.26       5.32

The routed repair's margin must cover the largest gap of any endpoint after
routing (specification, Power and area recovery), 5.3 ps here, at a macro pin
and at a register. On the grade the same gap grew by 1.8 ps when the margins
went from 15 to 7 ps, so the derivative takes 8 ps at every repair, the shift
repair included. d256-3 has 1,867 hold buffers against d256-1's 5,710 (own
cell check), and 3,806 fewer cells.

Adopted layout
--------------

d256-3 is the derivative's layout, made by ``make derivative-final``. Its
whole sign-off with ``--record`` (d256-record) gave SIGNOFF PASS, 29 passed,
and the own checks passed on it (lane report, clocks, cells, four-state reset
and scan shift).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - d256-1
     - d256-3 (d256-record)
   * - setup, func SS
     - +73.7 ps
     - +113.5 ps
   * - hold, FF
     - +14.4 ps
     - +9.8 ps
   * - sign-off clock skew
     - 25.9 ps
     - 27.1 ps
   * - core_clk insertion and spread at SS (own check)
     - 214.9 to 281.2 ps, 66.3 ps (flow's report)
     - 215.4 to 282.2 ps, 66.8 ps
   * - cells synthesised and placed
     - 50,162 and 62,233
     - 50,162 and 58,427
   * - hold buffers (own cell check)
     - 5,710
     - 1,867
   * - cell area, utilisation
     - 9,876.8 um2, 52.7 percent
     - 9,662.2 um2, 52.2 percent
   * - routed wire length
     - 544,163 um
     - 544,789 um
   * - power at TT, of it the macros
     - 61.1 mW, 44.3 mW
     - 61.1 mW, 44.3 mW
   * - IR drop, worst rail
     - 1.48 percent
     - 1.49 percent VDD (10.4 mV), 1.45 percent VSS
   * - DRC deck, router violations
     - 0, 0
     - 0, 0

The hold gap measured again on d256-3 against d256-record's parasitics is 5.7
ps at the worst endpoint after routing (a register) and 4.8 ps at a macro pin,
within the 8 ps margin, and sign-off reads +9.8 ps at FF:

.. code-block:: text

   endpoints          near          cts worst   median        route worst   median    cts all  route all
   scan inputs       14307              16.33     0.41               3.35     0.39      16.33       3.35
   other registers    2174              12.98     0.16               3.14     0.83      18.26       5.70
   synchronizers        69               4.16     0.57               1.24     0.38       4.16       1.87
   macro pins          121              39.41     3.01               3.02     1.03      39.41       4.76

The worst IR drop point is a repair buffer at (118.4, 54.3) um, at the mouth of
bank 0's channel below the row. The table of the derivative against release
1.1 from the release run (run record "Release 3.0") is
``runs/derivative-table.rst``.

Views
-----

``make derivative-view-read`` on d256-3 found the abstract's 859 pins the same
as release 1.0's, shape for shape. The derivative is a new layout, so every
timing table of its four models differs from release 1.1's. The tables that
moved by more than 10 ps (739 in func slow, 320 in func fast, 773 in scan
slow, 340 in scan fast) are listed in ``build/256x256/view-read.txt``. By port
group, with the largest move, they are:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - Ports
     - func slow
     - func fast
     - scan slow
     - scan fast
     - Cause
   * - ``core_clk``
     - 5 (18.9 ps)
     - 3 (18.0 ps)
     - 5 (18.9 ps)
     - 3 (18.0 ps)
     - clock tree path and pulse width: the new tree, 215 to 282 ps of insertion at SS against 211 to 268 ps
   * - ``core_rst_n``
     - 1 (45.7 ps)
     - 1 (21.0 ps)
     - 1 (45.7 ps)
     - 1 (21.0 ps)
     - the reset synchronizer chain placed anew
   * - ``eg_*``
     - 426 (40.3 ps)
     - 72 (25.7 ps)
     - 426 (40.3 ps)
     - 72 (25.7 ps)
     - clock-to-output and ready setup follow each output register's clock arrival and port buffer, both new
   * - ``ring_clk``
     - 6 (229.5 ps)
     - 3 (127.9 ps)
     - 6 (229.5 ps)
     - 3 (127.9 ps)
     - minimum period and tree paths of the 20 ns ring clock, from the ring node placed anew
   * - ``ring_in_*``
     - 168 (127.0 ps)
     - 135 (80.0 ps)
     - 168 (127.0 ps)
     - 135 (80.0 ps)
     - setup and hold of the ring node's inputs (9 ns budgets on a 20 ns clock)
   * - ``ring_node_id``
     - 12 (97.0 ps)
     - 12 (43.2 ps)
     - 12 (97.0 ps)
     - 12 (43.2 ps)
     - the strap's paths into the ring node
   * - ``ring_out_*``
     - 109 (407.1 ps)
     - 58 (28.2 ps)
     - 109 (407.1 ps)
     - 58 (28.2 ps)
     - clock-to-output (+54 ps at the smallest load) and output transition at the largest load, with other index points in some tables
   * - ``rx_fclkN``
     - 6 (78.6 ps)
     - 6 (40.5 ps)
     - 6 (78.6 ps)
     - 6 (40.5 ps)
     - minimum period of the lane clocks, from their FIFO read paths
   * - ``rx_rstN_n``
     - 2 (20.8 ps)
     - 0
     - 2 (20.8 ps)
     - 0
     - the lane reset synchronizers placed anew
   * - ``scan_en``
     - 10 (71.0 ps)
     - 10 (28.5 ps)
     - 0
     - 0
     - scan enable setup, functional mode
   * - ``scan_in``
     - 46 (139.2 ps)
     - 31 (65.8 ps)
     - 90 (139.2 ps)
     - 61 (65.8 ps)
     - chains in clock leaf order start at other flops
   * - ``scan_out``
     - 90 (147.4 ps)
     - 88 (92.2 ps)
     - 90 (147.4 ps)
     - 88 (92.2 ps)
     - chains in clock leaf order end at other flops
   * - ``sd_*``
     - 223 (38.5 ps)
     - 143 (26.1 ps)
     - 223 (38.5 ps)
     - 143 (26.1 ps)
     - as eg_

No lane data or control input moved by more than 10 ps, since the capture
rows stand at their pins as before. The largest moves are on the ring and
scan ports, whose budgets are 9 ns and 3 ns; on ``eg_`` and ``sd_`` the
largest is 40.3 ps at SS.

Not checked
-----------

- The macros have a typical view only, so macro timing, power and IR are
  estimates, and the kit gives the 256x256 macro a 256x128's clock energy, so
  the IR analysis counts four clocked buffer macros (specification, Derivative
  floorplan).
- d256-2 was taken only to the routed flow, not to sign-off.
