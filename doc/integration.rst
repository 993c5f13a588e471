Integration notes
=================

``mataura_fhp`` is one flat hard block on ASAP7. The SoC has two instances,
one for each 100GbE fronthaul port. Each instance sits between the MAC of its
port, which feeds the four ingress lanes, and the radio datapath, which takes
the ``eg_`` and ``sd_`` ports. Both instances hang on the chip's register ring.
The behaviour at the ports is specified in the interface document.

Pin order
---------

All wide ports are on the south edge, in the fronthaul spine's order. Within a
bus, bit 0 is the westmost pin. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Group
     - Pins, west to east
     - Count
   * - lane 0
     - ``rx_data0[0]`` to ``rx_data0[35]``, ``rx_fclk0``, ``rx_rst0_n``,
       ``rx_data0[36]`` to ``rx_data0[63]``, ``rx_ctrl0[0]`` to ``rx_ctrl0[7]``
     - 74
   * - lane 1
     - as lane 0, with ``rx_data1``, ``rx_fclk1``, ``rx_rst1_n``, ``rx_ctrl1``
     - 74
   * - lane 2
     - as lane 0, with ``rx_data2``, ``rx_fclk2``, ``rx_rst2_n``, ``rx_ctrl2``
     - 74
   * - lane 3
     - as lane 0, with ``rx_data3``, ``rx_fclk3``, ``rx_rst3_n``, ``rx_ctrl3``
     - 74
   * - egress
     - ``eg_valid``, ``eg_data[0]`` to ``eg_data[255]``, ``eg_first``,
       ``eg_last``, ``eg_bytes[0]`` to ``eg_bytes[5]``, ``eg_section[0]`` to
       ``eg_section[11]``, ``eg_ready``
     - 278
   * - descriptor
     - ``sd_valid``, ``sd_ready``, then ``sd_pc_id``, ``sd_seq_id``,
       ``sd_dir``, ``sd_payload_version``, ``sd_filter_index``,
       ``sd_frame_id``, ``sd_subframe_id``, ``sd_slot_id``, ``sd_symbol_id``,
       ``sd_section_id``, ``sd_rb``, ``sd_sym_inc``, ``sd_start_prb``,
       ``sd_num_prb``, ``sd_comp_present``, ``sd_comp_hdr``, ``sd_bytes``,
       each from bit 0 up
     - 116

The 690 south pins are spread evenly along the edge on M5, 0.432 um (nine
tracks) apart, from x = 5.724 um to 303.372 um. Each lane's 72 signal bits are split around its clock pin so that the
capture flops lie at matched distances from it.

All other ports are on the north edge. The ring ports and ``ring_node_id`` are
at the west end, above the ring node, ``core_clk`` and ``core_rst_n`` at the
middle, and the scan ports east of them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Clock
     - Frequency
     - Source and requirements
   * - ``core_clk``
     - 1.0 GHz
     - chip PLL. It must run whenever ``core_rst_n`` is high, and for at least
       12 cycles after ``core_rst_n`` rises.
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 425 MHz
     - forwarded by the MAC with each lane, all four from one source. The
       lanes' words must reach the pins within half a lane period (1.18 ns) of
       each other, or lane resynchronization cannot pair them. A lane clock may
       stop only while its lane or the core is in reset. After a stop outside
       a reset the MAC must reset that lane, and until then frames can be lost
       or mixed (interface document, Merge and resynchronization).
   * - ``ring_clk``
     - 50 MHz
     - chip register ring

The clocks are asynchronous to each other. All crossings are inside the block.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Requirement at the pins
   * - ``rx_dataN``, ``rx_ctrlN``
     - launched center-aligned, valid from 520 ps before to 520 ps after each
       rising edge of ``rx_fclkN``
   * - ``eg_*``, ``sd_*`` outputs
     - 450 ps output delay against ``core_clk``
   * - ``eg_ready``, ``sd_ready``
     - 450 ps input delay against ``core_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 9 ns input and output delay against ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 3 ns input and output delay at the 10 ns scan clock

Resets
------

The block has five reset inputs, all active low with asynchronous assertion:
``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n`` and ``ring_rst_n``. Each is
synchronized inside the block, so the SoC may assert and release them in any
order, alone or together, and at any time. Their minimum lengths and the time
until each port accepts again are given in the interface document (Resets).

A core or lane reset does not block the register ring. While the core of an
instance is in reset, its node still forwards other nodes' packets and answers
its own with an error. A ring reset stops the node's output, so packets that
pass through the instance during a ring reset are lost. The SoC should reset
the ring nodes together, or hold ring traffic during a ring reset.

Ring node ID
------------

``ring_node_id[5:0]`` is a strap, tied at the SoC top level. A packet is for
this instance when ``addr[15:10]`` equals the strap, and ``addr[9:0]`` is the
register word index. The two instances must get two different IDs, and no
other node on the ring may use either of them. The strap must be stable while
``ring_rst_n`` is high.

Scan
----

The block has ``scan_en`` and ``SCAN_CHAINS`` (26) chains on ``scan_in`` and
``scan_out``. Chains 0 to 3 are
clocked by ``rx_fclk0`` to ``rx_fclk3``, chain 4 by ``ring_clk`` and the others
by ``core_clk``, with at most 600 flops in a core chain. No chain crosses a
clock domain, so there are no lockup latches. The SoC's test controller must
drive each of the six clock inputs during scan, at 10 ns. Only shift is timed
(the scan mode), and ``scan_en`` must be low in functional operation. Reset and
CDC synchronizer flops are not on the chains.

Power
-----

The block has one supply pair, VDD and VSS, reached on its M9 straps. Sign-off
assumes flip-chip bumps 50 um apart on each rail. Static IR drop inside the
block is at most 3 percent per rail. The block is one level, so this is all of
its share, and the SoC's own drop above the M9 straps adds to it.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final database,
and writes them again only when the database, the view script or the
constraints change. ``make grade1200-views`` writes them for the 1.2 GHz grade
into ``build/1200/views/``, with its functional SDC written out in full, and
``make grade1200-view-read`` finds its abstract's pins the same as the
block's, shape for shape. ``make derivative-views`` writes them for the
derivative into ``build/256x256/views/``, and ``make derivative-view-read``
finds its abstract's pins the same as the block's and lists the timing tables
that differ from the block's by more than 10 ps. Each timing model is written
in a session of its own with one corner and one mode loaded, because with both
corners loaded the fast model took the slow clock-to-output delays. The
constraints are read without their ``set_driving_cell`` lines, so the port
driver is not counted into every arc and the top applies its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - File
     - Corner and mode
     - Contents
   * - ``mataura_fhp.gds``
     - all
     - the routed block with the kit's cell layouts merged. The SRAM macros
       have no layout in the kit and stay as their LEF shapes.
   * - ``mataura_fhp.lef``
     - all
     - outline, pins, and M1 to M9 blocked over the whole die
   * - ``mataura_fhp_func_slow.lib``
     - SS (0.63 V, 100 C), ``func``
     - timing model from the extracted parasitics
   * - ``mataura_fhp_func_fast.lib``
     - FF (0.77 V, 0 C), ``func``
     - timing model from the extracted parasitics
   * - ``mataura_fhp_scan_slow.lib``
     - SS (0.63 V, 100 C), ``scan``
     - timing model of scan shift, with ``scan_en`` held high
   * - ``mataura_fhp_scan_fast.lib``
     - FF (0.77 V, 0 C), ``scan``
     - timing model of scan shift, with ``scan_en`` held high
   * - ``mataura_fhp.v``
     - all
     - routed netlist with scan chains, without fill and tap cells
   * - ``mataura_fhp.spef``
     - SS and FF, both modes
     - extracted parasitics of the routed block. The kit has one set of
       extraction rules, so both corners use the same file.
   * - ``mataura_fhp_func.sdc``
     - SS and FF, ``func``
     - the block's functional constraints, written flat, without drivers
   * - ``mataura_fhp_scan.sdc``
     - SS and FF, ``scan``
     - the block's shift constraints, written flat, without drivers
   * - ``lanes_slow.txt``
     - SS, ``func``
     - for each lane, the forwarded-clock insertion, the data-minus-clock
       spread at the capture flops and the setup and hold margin left in the
       520 ps window
   * - ``lanes_fast.txt``
     - FF, ``func``
     - the same at FF

The folder also holds the two constraint files that the views are written
from (``func.sdc``, ``scan.sdc``), the session logs and the input stamp.
These are not hand-off files.

Supply pins
~~~~~~~~~~~

VDD and VSS are each 25 straps on M9, 1.6 um wide and 12.5 um apart, running
from y = 1.07 um to within 1.1 um of the north edge. VDD straps start at x =
4.405 um and VSS straps at x = 1.28 um. The bump points of the sign-off's IR
analysis all lie on straps of their own rail, 12 VDD straps and 6 VSS straps
carrying bumps. Because M1 to M9 are blocked over the whole die, the top routes
no signal across the block and joins the supplies from above M9.

Limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model holds the block's delays without on-chip variation. The top applies
its own derating, and with the block's 0.95 and 1.05 the models reproduce the
block's clock-to-output times within 0.4 ps. Every model contains the clock
latency of the block inside its arcs and gives the clock-tree insertion delay
of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The
scan models are valid only with ``scan_en`` held high, and the functional
models keep setup arcs on ``scan_en``.

The port budgets of the block's constraints count from the mean clock arrival
at the block's registers, not from the clock pin. This holds for the ``eg_``,
``sd_`` and ring ports in both modes, and for the lane and scan ports in the
scan mode. A top that times the models with its port registers clocked at the
block's clock pin therefore sees each such port shifted by about that arrival.
The table gives the insertion delay of each clock in release 1.0's layout and
the worst port of each group as the models show it to such a top (view read of
release 1.0, run record "Release 1.0").

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Clock
     - SS insertion (ps)
     - FF insertion (ps)
     - Seen at a top clocked at the pin
   * - ``core_clk``
     - 210.8 to 268.0
     - 123.6 to 159.5
     - ``eg_ready`` and ``sd_ready`` hold short by 152.4 ps at SS and 101.7
       ps at FF, and in the scan mode ``scan_in`` hold by 169.0 ps and 103.5
       ps. ``eg_`` setup has 100.8 ps left at SS.
   * - ``ring_clk``
     - 69.8 to 84.3
     - 39.3 to 48.1
     - ``ring_in_*`` hold short by 13.0 ps at SS and 17.7 ps at FF
   * - ``rx_fclk0`` to ``rx_fclk3`` (scan mode only)
     - 89.0 to 139.5
     - 49.9 to 81.2
     - none of the lane ports misses

The top meets the block's budgets when its own port registers receive their
clock as late as the block's registers, which the clock-tree arcs of the models
give. The functional lane inputs count from the lane clock at the pin, and the
models give exactly the block's margins there.

The models keep path exceptions given with ``-from`` and leave out those given
with ``-to`` or ``-through``. The exceptions of the clock crossings end on
registers inside the block and do not reach a port. Two kinds of exception do:

* The 800 ps bound on the asynchronous inputs (resets, ``ring_node_id``,
  ``scan_en`` and, in the functional mode, ``scan_in``) ignores clock latency
  in the block. The model carries it as a setup arc that includes the latency
  of the capturing register, so the bound reads about 200 ps looser at SS and
  120 ps at FF through the model (``core_rst_n`` at SS: 953.7 ps of slack
  against 768.2 ps in release 1.0).
* In the functional mode the scan outputs have an 800 ps bound that ignores
  clock latency and no hold check. The functional models give
  ``scan_out`` clock-to-output arcs with the latency inside them, so the bound
  reads about 230 ps tighter at SS and 130 ps at FF, and the top must keep the
  hold exception.

The scan inputs are timed in the block without a driver, so their hold inside
the block does not depend on the top's scan-in driver. In release 1.0 the
worst has 21.8 ps at SS and 9.9 ps at FF from an ideal edge at the pin.

The SRAM macros have a typical view only. No port path passes through a macro
pin, so the port arcs of the models rest on the SS and FF cell libraries alone.
The ``minimum_period`` of ``core_clk`` in the functional models is set by the
block's worst internal path: 911.8 ps at SS and 594.0 ps at FF in release 1.0.
Where that path starts or ends at a macro, the period rests on the macros'
typical view and is an estimate.

1.2 GHz speed grade
-------------------

The speed grade ``mataura_fhp_1200`` is the block's function with ``core_clk``
at 1.2 GHz, in the same outline, with the same pins, pin order and port timing
as above (specification, 1.2 GHz speed grade). Its views, in
``build/1200/views/``, are the same files as the block's. Its abstract has the
block's pins, shape for shape, so the grade takes the block's place in the
chip unchanged; its timing models are its own. Its functional constraints
bound the crossings that ``core_clk`` launches at 0.7 ns, against 0.8 ns in
the block, which concerns only paths inside the block.
Its port delays count from the mean clock arrival over the core clock's
registers, as the block's do, so the top level balances the block's core
clock insertion to that mean. The minimum reset lengths stay 9.41 ns and
80 ns, which is 12 and 97 ``core_clk`` cycles at the grade.

The grade is laid out with release 2.1's measures for less power and area
(specification, Power and area recovery). The top level sees these
differences, with release 2.1's figures against release 2.0's:

* The block draws 85.4 mW at TT on the bench's workload, against 93.7 mW
  in release 2.0; the macros' 66.5 mW, an estimate, are unchanged.
* Synthesis puts clock gates on register enables, 473 more in release 2.1.
  Their test enables are tied to ``scan_en``, like the design's own gates, so
  ``scan_en`` must stay low in the functional mode, as before, and the scan
  shift clocks every flop.
* Hold inside the block is met at FF by +9.3 ps at sign-off, against
  +14.6 ps in release 2.0, since the hold repair's margin is 9 ps. Flat
  timing across the top reads the block's internal paths with the top's own
  parasitics and derates, and less margin is left there for differences.
* Groups of spare cells (45 in release 2.1) stand in the logic band for
  metal-only changes, each cell named ``spare_G_KIND``: ``tie_low``,
  ``tie_high``, ``inv_0``, ``inv_1``, ``nand_0``, ``nand_1``, ``nor_0``,
  ``nor_1``, ``and_or``, ``or_and``, ``mux`` with ``mux_select``, ``buf`` and
  ``flop``. Gate inputs are tied to the group's ties, outputs are open, and
  the flop is clocked by ``core_clk`` with its set and reset held inactive and
  is in no scan chain.

The grade's RTL resets AGE_PRESCALE to 1,200, where the block's resets it to
1,000. The context timeout counts AGE_PRESCALE core cycles for each age
count, so the reset values give the same timeout at both rates. Each
release resets it as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Release
     - AGE_PRESCALE after reset
     - Timeout with the reset values
   * - 1.0 and 1.1 (1.0 GHz)
     - 1000
     - about 256 us
   * - 2.0 and 2.1 (1.2 GHz)
     - 1000
     - about 213 us
   * - 2.2 (1.2 GHz)
     - 1200
     - about 256 us
   * - 3.0 (1.0 GHz)
     - 1000
     - about 256 us
   * - 4.0, block and derivative (1.0 GHz)
     - 1000
     - about 256 us
   * - 4.0, grade (1.2 GHz)
     - 1200
     - about 256 us

Boot software that leaves AGE_PRESCALE at its reset value therefore gets the
same timeout at 1.0 GHz and on the grade, and needs no change for the grade.
Software that writes AGE_PRESCALE still writes a value 1.2 times larger on the
grade for the same timeout in microseconds, on every release, because the
register counts core cycles. On releases 2.0 and 2.1 software must write 1200
to get 256 us.

Derivative with 256x256 buffer macros
-------------------------------------

The derivative ``mataura_fhp_256x256`` takes the block's place in the chip:
the same ports, pins, pin order, outline, supplies, constraints, register map
and function. Inside, each buffer bank is one 256x256 macro, so the block has
six macros, and it has the grade's synthesis clock gates and spare cells. Its
timing models are its own, since it is laid out on its own. In release 3.0
the port arcs differed from release 1.1's by up to 40 ps on ``eg_`` and
``sd_`` at SS, and by more on the ring and scan ports, whose budgets are 9 ns
and 3 ns (release notes, Release 3.0). A top level that was timed with the
block's models must be timed again with the derivative's.
