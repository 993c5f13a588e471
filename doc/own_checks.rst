Own checks
==========

Sign-off measures timing, layout and function, but not every target of the
specification. The lane capture window, the core clock tree, the threshold
voltage mix and the outline, the control outputs after reset and the scan
chains are checked by the project's own scripts in ``scripts/``. They run on
the final database, netlist and stitch log of the layout flow and take under a
minute together.

``make own-checks`` runs every check, goes on past a failure and fails if any
check failed. ``make grade1200-own-checks`` and ``make derivative-own-checks``
run the same checks on the layouts of the 1.2 GHz grade and of the derivative
with 256x256 buffer macros, the grade's with its functional constraints and
each with its own settings, and ``make signoff`` runs all three. The clock
check expects six macro clock pins on the derivative and ten elsewhere.
``make own-checks-fail`` feeds each check a bad input and passes only when
every check fails on it with the expected fault. Logs and the
inputs made for the failure cases are written to ``build/own-checks``.

Timing checks
-------------

The timing checks run in the layout tool, one session for each corner with only
that corner's Liberty loaded, and the macros' typical view in both. Clocks are
propagated. Parasitics are extracted from the routed layout where the database
has wires, and estimated from placement where it has none. The constraints are
the functional mode's unless stated.

Lane report
~~~~~~~~~~~

``scripts/lane_report.tcl`` is also the lane report handed to the top level
(``lanes_slow.txt`` and ``lanes_fast.txt``). For every lane and corner it lists
the 72 capture flops, each with its data delay from the pin, its clock delay
from ``rx_fclkN``, the data-minus-clock arrival, the library setup and hold
times and the margin left in the window. The input delays are removed, so the
delays read from the pins.

The setup check pairs the late data with the early capture clock and the hold
check pairs the early data with the late clock, as the timer does, so each side
has its own data-minus-clock figure and spread. The margin is what remains of
the 520 ps on either side of the edge after the uncertainty, the library time
and the data-minus-clock arrival. It must equal the timer's slack within 1 ps,
or the report fails, since the constraints no longer describe the window.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure, for each lane and corner
     - Bar
     - Failure
   * - spread of data minus clock over the 72 capture flops, setup and hold
       side each
     - 60 ps
     - ``FAIL lane N`` with ``data minus clock spreads``
   * - ``rx_fclkN`` insertion at every register of the lane, late arrival
     - 150 ps
     - ``FAIL lane N`` with ``clock insertion``
   * - setup margin, 520 - 70 ps uncertainty - setup time - data minus clock
     - 0 ps
     - ``FAIL lane N`` with ``margin``
   * - hold margin, 520 - 8 ps uncertainty - hold time + data minus clock
     - 0 ps
     - ``FAIL lane N`` with ``margin``

A lane also fails if fewer or more than 72 capture flops are timed, or if a
capture flop is reached from anything but one ``rx_dataN`` or ``rx_ctrlN`` pin.
Each session ends with a PASS or FAIL line for every lane and a last line for
the corner, and exits with 1 on any failure.

Core clock and clock-path slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_clocks.tcl`` takes the clock arrival at every ``core_clk``
register and the ten macro clock pins. Insertion is the latest late arrival.
Skew is the latest late arrival minus the earliest early one, so it includes
the derating between them. The bars apply at SS, where insertion must be at
most 350 ps and skew at most 80 ps, and the figures at FF are reported only.

The check reads the constraint files of each mode, and the files they source,
for ``set_max_transition -clock_path``. The slew is read at every pin of every
clock tree at each corner and mode, from the clock port through buffers,
inverters, clock gates and muxes to the clock pins of registers and macros,
and the worst pin is printed. Where a limit is set, each pin over it is a
failure. Where no limit is set, as in the project's constraints, the output
says so and the slew is reported only; it then judges nothing. A limit line
whose value cannot be read is a failure.

Cells and outline
-----------------

``scripts/check_cells.tcl`` reads the database alone. Fill and decap cells are
left out, and tap cells are counted in the area but not in the cell count.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Bar
   * - SLVT cells (masters ending in ``_SL``) over all cells
     - at most 25 percent
   * - cells neither LVT nor SLVT
     - none
   * - cell and macro area over the core area
     - 54 percent within 2 points
   * - core width over height
     - 2.2 within 0.1, with the long side south

The utilization target of the specification counts the cells after scan, clock
tree and repair, which is what the final database holds, so the final figure is
held to it. The floorplan check covers the same target at placement, within 1.5
points. The derivative keeps release 1.0's outline with a smaller netlist, so
its floorplan check holds the placed utilization to at most 55.5 percent, and
checks each 256x256 macro unmirrored at its place with a soft blockage over the
18.90 um pin channel to its west.

Simulations
-----------

Both benches run in the simulator in four states on the final netlist, from an
unknown start, with the kit's cell models and their timing blocks off, and the
project's macro models. The kit's models are RVT only, so
``scripts/cell_wrappers.tcl`` writes a module for each LVT and SLVT cell that
passes its pins to the RVT model of the same function. The wrappers are
generated under ``build/`` and never committed. The simulator is called through
the ``simulate`` function of the tools include.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_x_tb.sv`` asserts every reset at time 0 with all clocks running
and releases each after the minimum length given under Resets in the interface
document, 9.41 ns for ``core_rst_n`` and the four lane resets and 80 ns for
``ring_rst_n``.
The data inputs are 0, the lanes carry no valid words, the readies are high and
``scan_en`` is low. The control outputs ``eg_valid``, ``eg_first``,
``eg_last`` and ``sd_valid`` are sampled from the core release and
``ring_out_valid``, ``ring_out_done`` and ``ring_out_error`` from the ring
release, on every falling edge of ``core_clk`` up to 680 ns, well after every
domain has left reset. Any unknown sample fails the check with
``FAIL name unknown``. ``make own-reset-x-rtl`` runs the same bench on
the RTL.

Scan shift
~~~~~~~~~~

``scripts/scan_shift_tb.sv`` drives all six clock inputs from one 10 ns clock,
each through its own enable, and holds ``scan_en`` high and every reset
inactive. The chain lengths are read from the stitch log of the placement, and
each chain's clock is the one given for it in the interface document. All 26
chains are first flushed with zeros on every clock for the longest chain plus
eight cycles, and the value that then appears at each ``scan_out`` gives the
chain's polarity, since the scan flops have only an inverted output.

A random pattern is then shifted into the chains of one clock at a time, with
the other clocks stopped, for the longest of those chains plus 64 cycles. After
each edge, every ``scan_out`` of that clock must show the bit applied one chain
length earlier, corrected for the polarity, or the flush value before that. A
chain that is one flop longer or shorter, cut or stuck, or that holds a flop on
another clock, fails with ``FAIL chain N``.

Failure cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Bad input
     - Expected fault
   * - lane report
     - the clock tree database with ``lane_word[30]`` of lane 2 moved to the
       south-east corner of the core
     - ``FAIL lane 2 SS: data minus clock spreads``
   * - clock check
     - the clock tree database with ``u_tracker.u_context_low`` moved to the
       south-east corner
     - ``FAIL clocks SS func``, core clock skew
   * - clock check
     - the final database with a clock-path slew limit of 20 ps added
     - pins over the 20 ps limit in both modes
   * - cell check
     - the final database with three in ten LVT cells made SLVT
     - ``FAIL SLVT share``
   * - reset check
     - the final netlist with ``eg_valid`` also driven unknown
     - ``FAIL eg_valid unknown``
   * - scan shift
     - the final netlist with the first scan input in the file tied low
     - ``FAIL chain``

The moved instances are placed in the clock tree database rather than the
routed one, because extraction follows the routed wires and would not see the
move. The scripts and edits that make the bad inputs are ``own_*`` in
``tests/cases/``. Each bad input is written by a make target of its own
(``own-case-*``), which ``own-checks-fail`` and the sign-off configuration
both use.

Every case is also a fault of the sign-off configuration. It is planted in a
copy of the project and its build, where the bad input takes the place of the
built file that the check reads (the clock tree database for the moved
instances, and the final database or netlist for the others) and the slew
limit is added to the constraints of both modes. The check must pass on a
clean copy and fail on the planted one with the expected fault, so the release
run of the sign-off shows each own check failing on its bad input. The slew
limit case extracts the final database in four sessions and takes about a
minute, so it is planted only in a release run (``--release``, which always
runs every check). The other five cases run whenever the faults check runs.

Limits
------

The lane report and the clock check see the macros through their typical-only
timing view, so their figures at the macro pins are estimates. The clock check
bounds ``core_clk`` only, and ``ring_clk`` and the lane clocks have no
insertion or skew bar here apart from the lane insertion above.

The simulations have no cell delays, so they check logic and connection, not
timing. The reset bench asserts all resets together and does not apply them
alone, in mid-traffic or from a random start, which the functional testbench
covers. The scan bench checks shifting only. It does not capture, and it does
not test the chains' hold timing, which sign-off checks in the scan mode.
