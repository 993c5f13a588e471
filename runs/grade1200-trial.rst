Trial of the 1.2 GHz speed grade
================================

The trial takes release 1.1's patched RTL through the release's synthesis,
floorplan, placement and clock tree scripts with ``core_clk`` at 833 ps, to
find where the grade's budgets bind before its own layout job. It is made by
``make grade1200-trial``, which links the project's scripts and the patched RTL
into ``build/1200/trial``, copies the grade's functional constraints there
under the name that the scripts read, runs the release's stages up to the
clock tree and its repair, and then reads the worst path of each budget group
with ``grade1200/trial_paths.tcl``, setup at SS and hold at FF, one corner in
each session. The same script was run on the release's clock tree stage at
1.0 GHz (``make grade1200-trial-paths``) for the comparison below. Wires are
estimated from the placement, nothing was routed, and the macro figures rest
on the typical-only ``fakeram`` view.

The trial's target and its linked folder were later replaced by the grade's
own flow, which runs the release's targets with the grade's variables (run
record Layout of the 1.2 GHz grade). Its path script became
``grade1200/paths.tcl`` (``make grade1200-paths``), which reads any stage.

First trial: synthesis without the crossing constraints
--------------------------------------------------------

The first trial linked the constraint files into its folder. Synthesis reads
no SDC from outside its folder, so it skipped the crossing constraints with a
warning only (the line is on the Tools page). The ring's request fields into
the register file's read data were then timed against the nearest core edge
after a ring edge, 1 ps at 833 ps against 1,000 ps at 1.0 GHz, so synthesis
reported -417.9 ps, gave up its period target for the whole clock, and mapped
2,102 cells to SLVT. The placement and
clock tree stages read the crossings, and that trial reached +31.0 ps of setup
slack with 4.9 percent SLVT. The review of the grade's budgets found the
warning (design review R33). Synthesis now stops on that warning, and it did
on that trial's folder (``make: *** [Makefile:44: build/synth/mataura_fhp.v] Error
1``). The trial copies the constraints, and its figures below replace the
first trial's. The specification keeps two clock figures of the first trial,
which are named as such.

Results
-------

Synthesis at 833 ps gave 57,366 cells with 1,263 SLVT (release 1.0: 57,149
cells with 280), with no SDC line skipped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release, clock tree stage, 1.0 GHz
     - Grade trial, clock tree stage, 833 ps
   * - setup WNS ``core_clk``, SS
     - +93.5 ps (walker ``prb_count`` to ``job_left``)
     - +22.1 ps (page table state to ``page_free_count``)
   * - hold WNS ``core_clk``, FF
     - +15.0 ps
     - +15.0 ps
   * - ``eg_`` and ``sd_`` outputs, SS
     - +286.4 ps
     - +99.1 ps (``eg_valid``)
   * - ``eg_ready`` and ``sd_ready``, SS
     - +106.5 ps
     - +27.8 ps (``eg_ready`` to ``beats_sent``)
   * - into the macros, SS
     - +102.2 ps
     - +58.2 ps (tracker ``scrub_index`` to a context macro's enable)
   * - out of the macros, SS
     - +132.2 ps
     - +66.8 ps (context macro to the page table)
   * - walker offset update, SS
     - +113.7 ps (``base_word`` to ``prb_size``)
     - +46.9 ps (``prb_size`` to ``section_start``)
   * - walker window, SS
     - +128.9 ps
     - +67.5 ps
   * - clock gate enables, SS
     - not read
     - +44.7 ps (``job_start`` to a window gate)
   * - crossings into synchronizers (0.8 ns bound)
     - +629.3 ps
     - +562.6 ps
   * - ``core_clk`` endpoints under 50 ps setup slack
     - 0
     - 193 (emitter 174, register file 7, walker 6)
   * - ``core_clk`` insertion at SS (clock report)
     - 231.0 to 291.1 ps
     - 214.7 to 277.2 ps
   * - cells, SLVT share
     - 70,788, 0.9 percent
     - 69,679, 2.1 percent (407 flops, 10 clock gates)

Lines from the grade's path report (``build/1200/trial/build/cts/paths_slow.log``)::

  worst setup core_clk, any                         22.1 ps  u_pages.state[19][1]$_DFFE_PP_/QN -> u_pages.page_free_count[6]$_DFF_P_/D
  worst setup eg_ready and sd_ready                 27.8 ps  eg_ready -> u_emitter.beats_sent[0]$_DFF_P_/D
  worst setup walker offset update                  46.9 ps  u_walker.prb_size[1]$_DFFE_PP_/QN -> u_walker.section_start[9]$_DFFE_PP_/D
  core_clk setup endpoints under 0 / 25 / 50 / 75 / 100 ps: 0 / 2 / 191 / 1037 / 820

Before its repair, the grade's tree stage read -9.3 ps at SS on 2 endpoints
and -13.6 ps of hold at FF on 229. The repair mended both. A second run of
the trial from an empty folder gave the same figures.

Reading
-------

The release's scripts close the grade up to the clock tree with 22 ps of
setup slack and the hold margin met, using 2.1 percent SLVT, far inside the
25 percent limit. The walker's one-cycle offset update holds with +46.9 ps.
The emitter is the tightest group: its ready fan-out has 353 ps after the
uncertainty, the release's layout would miss it by 32 ps, and the trial has
+27.8 ps there, with most of the grade's SLVT flops among the emitter's port
registers. Routing added about 10 ps of setup slack in release 1.0 (from +93.5
ps at the tree to +104.1 ps at sign-off), so the trial gives no cause for a
change of architecture or floorplan.

Not run: detailed routing, extraction and sign-off timing, the scan mode,
the lane report, IR drop and power. The budgets in the specification that
rest on those are derived, not measured.
