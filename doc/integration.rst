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
     - ``eg_data[0]`` to ``eg_data[255]``, ``eg_bytes[0]`` to ``eg_bytes[5]``,
       ``eg_section[0]`` to ``eg_section[11]``, ``eg_first``, ``eg_last``,
       ``eg_valid``, ``eg_ready``
     - 278
   * - descriptor
     - ``sd_pc_id``, ``sd_seq_id``, ``sd_dir``, ``sd_payload_version``,
       ``sd_filter_index``, ``sd_frame_id``, ``sd_subframe_id``,
       ``sd_slot_id``, ``sd_symbol_id``, ``sd_section_id``, ``sd_rb``,
       ``sd_sym_inc``, ``sd_start_prb``, ``sd_num_prb``, ``sd_comp_present``,
       ``sd_comp_hdr``, ``sd_bytes``, each from bit 0 up, then ``sd_valid``,
       ``sd_ready``
     - 116

The 690 south pins are spread evenly along the edge on M5, about 0.42 um
apart. Each lane's 72 signal bits are split around its clock pin so that the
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
       stop, and the lane is then best held in reset.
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

The block has ``scan_en`` and ``SCAN_CHAINS`` chains on ``scan_in`` and
``scan_out`` (22). Chains 0 to 3 are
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

``make views`` writes the views into ``build/views/`` from the final database.
Each timing model is written in a session with its one corner loaded, because
with both corners loaded the fast model took the slow clock-to-output delays.
The constraints are read without their ``set_driving_cell`` lines, so the port
driver is not counted into every arc and the top applies its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Corners or modes
     - Contents
   * - ``mataura_fhp.gds``
     -
     - the routed block with cells and macros merged
   * - ``mataura_fhp.lef``
     -
     - outline, pins, and every layer in use blocked over the die
   * - ``mataura_fhp_slow.lib``, ``mataura_fhp_fast.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C), ``func``
     - timing model of the block from its extracted parasitics
   * - ``mataura_fhp.v``
     -
     - routed netlist with scan chains, without fill and tap cells
   * - ``mataura_fhp.spef``
     -
     - extracted parasitics of the routed block
   * - ``mataura_fhp_func.sdc``, ``mataura_fhp_scan.sdc``
     - ``func``, ``scan``
     - the block's constraints for each mode, written flat
   * - ``lanes_slow.txt``, ``lanes_fast.txt``
     - SS, FF
     - for each lane, the forwarded-clock insertion, the data-minus-clock
       spread at the capture flops and the setup and hold margin left in the
       520 ps window

The arcs through the SRAM macros rest on their typical-only views and are
estimates. The timing model leaves out path exceptions given with ``-through``
or ``-to``, such as the bound and hold exception on the scan outputs, so it
can be tighter than the block at those pins.
