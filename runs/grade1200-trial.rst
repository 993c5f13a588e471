Trial of the 1.2 GHz speed grade
================================

The trial takes release 1.1's patched RTL through the release's synthesis,
floorplan, placement and clock tree scripts with ``core_clk`` at 833 ps, to
find where the grade's budgets bind before its own layout job. It is made by
``make grade1200-trial``, which links the project's scripts and the patched RTL
into ``build/1200/trial`` beside the grade's functional constraints, runs the
release's stages up to the clock tree and its repair, and then reads the worst
path of each budget group with ``grade1200/trial_paths.tcl``, setup at SS and
hold at FF, one corner in each session. The same script was run on the
release's clock tree stage at 1.0 GHz (``make grade1200-trial-paths``) for the
comparison below. A second run of the trial from an empty folder gave the same
figures. Wires are estimated from the placement, nothing was routed, and the
macro figures rest on the typical-only ``fakeram`` view.

Synthesis at 833 ps gave 57,373 cells with 2,102 SLVT (release 1.0: 57,149
cells with 280). Its own report of ideal slack is dominated by the register
ring's request fields into the read data register, which are held by the
handshake and bounded in the layout's constraints, as in the release.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release, clock tree stage, 1.0 GHz
     - Grade trial, clock tree stage, 833 ps
   * - setup WNS ``core_clk``, SS
     - +93.5 ps (walker ``prb_count`` to ``job_left``)
     - +31.0 ps (page table state to ``page_free_count``)
   * - hold WNS ``core_clk``, FF
     - +15.0 ps
     - +15.0 ps
   * - ``eg_`` and ``sd_`` outputs, SS
     - +286.4 ps
     - +111.2 ps (``sd_valid``)
   * - ``eg_ready`` and ``sd_ready``, SS
     - +106.5 ps
     - +40.9 ps (``eg_ready`` to ``eg_last``)
   * - into the macros, SS
     - +102.2 ps
     - +63.1 ps (emitter ``step_remaining`` to a bank address)
   * - out of the macros, SS
     - +132.2 ps
     - +78.2 ps (context macro to ``open_slot``)
   * - walker offset update, SS
     - +113.7 ps (``base_word`` to ``prb_size``)
     - +51.7 ps (``next_word`` to ``prb_size``)
   * - walker window, SS
     - +128.9 ps
     - +62.6 ps
   * - crossings into synchronizers (0.8 ns bound)
     - +629.3 ps
     - +603.0 ps
   * - ``core_clk`` endpoints under 50 ps setup slack
     - 0
     - 133 (emitter 111, walker 8, page table 6, tracker 5)
   * - ``core_clk`` insertion at SS
     - 231.0 to 291.1 ps
     - 226.3 to 287.2 ps
   * - cells, SLVT share
     - 70,788, 0.9 percent
     - 70,859, 4.9 percent

Lines from the grade's path report (``build/1200/trial/build/cts/paths_slow.log``)::

  worst setup core_clk, any                         31.0 ps  u_pages.state[17][1]$_DFFE_PP_/QN -> u_pages.page_free_count[6]$_DFF_P_/D
  worst setup eg_ready and sd_ready                 40.9 ps  eg_ready -> u_emitter.eg_last$_DFFE_PP_/D
  worst setup walker offset update                  51.7 ps  u_walker.next_word[9]$_DFFE_PP_/QN -> u_walker.prb_size[5]$_DFFE_PP_/D
  core_clk setup endpoints under 0 / 25 / 50 / 75 / 100 ps: 0 / 0 / 133 / 1410 / 873

Before its repair, the grade's tree stage read -53.4 ps at SS on 5 endpoints
and -8.9 ps of hold at FF on 72. The repair mended both.

Reading
-------

The release's scripts close the grade up to the clock tree with 31 ps of
setup slack and the hold margin met, using 4.9 percent SLVT, far inside the
25 percent limit. The walker's one-cycle offset update holds with +51.7 ps.
Synthesis at 833 ps made it 105 ps faster than in the release's tree stage,
which would miss the grade's period there by 53 ps. The emitter's ready fan-out is the tightest group: its
budget is 353 ps after the uncertainty, and the release's layout would miss it
by 32 ps. Routing added about 10 ps of setup slack in release 1.0 (from +93.5
ps at the tree to +104.1 ps at sign-off), so the trial gives no cause for a
change of architecture or floorplan.

Not run: detailed routing, extraction and sign-off timing, the scan mode,
the lane report, IR drop and power. The budgets in the specification that
rest on those are derived, not measured.
