Hand-off views of both modes, read as the top level reads them
==============================================================

The views were written again from the routed-4 database (die 309.096 x
141.750 um, 73,462 cells, WNS +118.6 ps at SS), now with a timing model of the
scan mode beside each functional one, and every view was then read back as the
top-level owner would read it.

Views
-----

``make views`` wrote the four models, each in a session with one corner and
one mode loaded, the abstract, the SPEF, both SDC files and the lane report in
1 min 13 s. A second call with no changed input returned in 0.4 s. The
functional models are the same as before apart from their library names, and
the LEF and both SDC files are unchanged.

.. list-table::
   :header-rows: 1

   * - Timing model
     - Before
     - After
   * - SS, ``func``
     - ``mataura_fhp_slow.lib``
     - ``mataura_fhp_func_slow.lib``
   * - FF, ``func``
     - ``mataura_fhp_fast.lib``
     - ``mataura_fhp_func_fast.lib``
   * - SS, ``scan``
     - none
     - ``mataura_fhp_scan_slow.lib``
   * - FF, ``scan``
     - none
     - ``mataura_fhp_scan_fast.lib``

The scan models differ from the functional ones only at the scan ports. They
have hold arcs on ``scan_in``, which the functional mode leaves to its 800 ps
bound, and no arcs on ``scan_en``, which is held high. The session that wrote
the FF functional model used to leave an 86 MB copy of the parasitics in the
views folder. Each session other than the SS functional one now deletes its
copy.

Abstract
--------

``make view-read`` (52 s) read the LEF into the layout tool on its own, with
``scripts/read_abstract.tcl``:

::

  macro mataura_fhp, class BLOCK, 309.096 x 141.750 um
  pins north M5: 167
  pins south M5: 690
  south pitch 0.432 to 0.432 um, first pin at 5.724 um, last at 303.372 um
  supply VDD: 360 of 360 bump points on its pins, on 12 of 25 straps
  supply VSS: 180 of 180 bump points on its pins, on 6 of 25 straps

Every signal pin lies on M5 at the south or north edge. The south edge runs
lanes 0 to 3, each as ``rx_dataN[0..35]``, ``rx_fclkN``, ``rx_rstN_n``,
``rx_dataN[36..63]``, ``rx_ctrlN[0..7]``, then ``eg_valid``, ``eg_data``,
``eg_first``, ``eg_last``, ``eg_bytes``, ``eg_section``, ``eg_ready``,
``sd_valid``, ``sd_ready`` and the descriptor fields, every bus from bit 0 up.
This is the order of the floorplan's pin script. The pin order table of the
integration notes, to which the specification refers, gave the egress group
as ``eg_data`` first with ``eg_valid`` and ``eg_ready`` last, and the
descriptor group with ``sd_valid`` and ``sd_ready`` last. Both orders keep the
requirement's lane order and bit order, so the table was corrected to the
layout. The notes' pitch (about 0.42 um) was made exact, and their chain count,
given as 22, was made 26 as in the netlist. The notes also described the GDS
with macros merged. The kit has no layout for the SRAMs, so they stay as their
LEF shapes.

The supply pins are 25 straps of each rail on M9, and every bump point of the
sign-off configuration lies on a strap of its own rail. M1 to M9 and the Vt
layers are blocked over the whole die.

Timing models
-------------

Each model was read by the layout tool's timer with ``scripts/model_paths.tcl``
in a wrapper netlist with one instance of the block, the model as the block's
only Liberty and the abstract as its LEF. The constraints were the mode's own
without drivers, as the model was written from, less the crossings and the
macro derates, which name cells inside the block. The block was timed from the
routed database with parasitics extracted and read back from SPEF, under the
same constraints with their crossings. Each row is the worst path of its group,
so block and model can name different pins of one group (``scripts/model_table.tcl``
prints the table):

::

  func mode, worst slack in ps
  ==============  =====  ========  ========  ========  ========
  Path            Check  SS block  SS model  FF block  FF model
  ==============  =====  ========  ========  ========  ========
  lane input      setup  482.2     482.2     469.3     469.3
  lane input      hold   431.0     431.0     462.4     462.4
  egress output   setup  262.3     17.5      386.1     240.9
  egress output   hold   54.0      296.0     24.9      168.6
  ready input     setup  165.6     410.8     333.4     479.2
  ready input     hold   37.3      -172.9    17.4      -108.7
  ring input      setup  10440.4   10494.4   10644.5   10678.0
  ring input      hold   33.1      -11.7     11.1      -17.3
  ring output     setup  10716.2   10667.4   10806.5   10775.8
  ring output     hold   96.0      146.2     45.7      77.1
  reset input     setup  721.8     924.2     757.7     880.5
  scan input      setup  555.0     687.0     663.1     747.2
  scan output     setup  414.1     184.9     592.0     463.4

  scan mode, worst slack in ps
  ==============  =====  ========  ========  ========  ========
  Path            Check  SS block  SS model  FF block  FF model
  ==============  =====  ========  ========  ========  ========
  lane input      setup  7984.8    8100.2    8017.6    8087.3
  lane input      hold   523.6     431.0     518.5     462.4
  egress output   setup  9192.3    8947.5    9316.1    9170.9
  egress output   hold   54.0      296.0     24.9      168.6
  ready input     setup  9095.6    9340.8    9263.4    9409.2
  ready input     hold   37.3      -172.9    17.4      -108.7
  ring input      setup  440.4     494.4     644.5     678.0
  ring input      hold   33.1      -11.7     11.1      -17.3
  ring output     setup  716.2     667.4     806.5     775.8
  ring output     hold   96.0      146.2     45.7      77.1
  reset input     setup  721.8     924.2     757.7     880.5
  scan input      setup  6615.6    6787.0    6742.5    6847.2
  scan input      hold   -2.3      -212.4    -0.9      -126.9
  scan output     setup  6496.5    6284.9    6680.7    6563.4
  scan output     hold   91.4      233.6     44.7      128.3

Hold rows of the reset input, and in the functional mode of the scan ports,
have no path on either side and are left out above.

The models are faithful to the block. The functional lane inputs agree to 0.1
ps, and the data arrival at the outputs agrees within 0.4 ps (``eg_valid`` at
SS, 502.1 ps in the block and 502.5 ps through the model). The other
differences come from the constraints. The block's budgets on the ``eg_``,
``sd_`` and ring ports, and in the scan mode on the lane and scan ports, count
from the clock arrival at a reference register inside the block, which the
wrapper cannot see. At the inputs the difference equals that arrival (210.1 ps
early and 245.2 ps late for ``core_clk`` at SS), and at the outputs that
arrival plus the reconvergence credit between the launching register and the
reference. The 800 ps bounds that ignore clock latency read differently
because the model folds the latency into its arcs. The ``core_rst_n`` bound
reads 202 ps looser at SS and 123 ps at FF, and the functional scan output
bound 229 ps and 129 ps tighter.

``scan_in[19]`` misses hold inside the block by 2.3 ps at SS and 0.9 ps at FF
in the scan mode under the views' constraints. With the block's own
constraints, whose ``BUFx4_ASAP7_75t_L`` driver slows the pin, the same path
has 23.4 ps at SS, which is why sign-off passed. The model places the
requirement 212.4 ps after the ``core_clk`` edge at the pin.

A model's arcs carry no derating. With the derates taken out of the wrapper's
constraints, ``eg_valid`` arrived at 478.5 ps, and 1.05 times that is the
502.5 ps above. The stock static timer, run once by hand on the SS functional
model in the same wrapper, gave the same slack on six paths of the table
(egress setup and hold, ready setup and hold, ring input hold and reset setup). No port path passes through or ends at a macro pin.
The ``core_clk`` minimum period in the models (881.4 ps at SS and 569.7 ps at
FF, functional) is 1 ns less the block's worst internal slack, and at FF that
path is a read from a context macro, so it rests on the macros' typical view.

The integration notes now state these limits and list every hand-off file with
its corner and mode.

Fix that followed
-----------------

The hold of a scan input should not rest on the driver that the block's
constraints assume, since the top may drive the pin with a faster cell. The
shift constraints now give the scan inputs no driver, so the routed scan-mode
repair sees them at an ideal edge. On the same routed database it found four
scan inputs under hold (worst -6.0 ps at SS and -2.4 ps at FF in the layout
tool's timer) and added 40 cells (73,502 in all). The functional slack did not
move (``core_clk`` +118.6 ps at SS, hold +39.2 ps SS and +14.5 ps FF, against
+15.3 ps before). ``make views`` and ``make view-read`` on that layout gave:

::

  scan mode, worst slack in ps
  Path            Check  SS block  SS model  FF block  FF model
  scan input      hold   28.0      -164.3    12.4      -102.5
  ready input     hold   37.3      -172.9    18.2      -107.8

Every other row of both tables is unchanged.

Not checked
-----------

The abstract was not placed in a top-level design, so pin access through the
blockage that covers every layer and the join to the M9 supply pins were not
tried. The GDS was not compared with the LEF. The models' pulse-width and
clock-tree arcs were not compared with the block. The driver that makes
``scan_in[19]`` pass was not measured at FF.
