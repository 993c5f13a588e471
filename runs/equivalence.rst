Equivalence of the placed netlist
=================================

The first equivalence job compared the placed netlist directly with the RTL.
After 13 minutes it ended without a verdict:

::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Two further direct attempts with a named reset also stopped without an answer
after 11 and 16 minutes. The proof was then split in two: the synthesised
netlist against the RTL, with the synthesis stages as hints, and the placed
netlist against the synthesised one, register by register. Both parts pass
in about 30 s together at FIFO_DEPTH 12, with ``scan_en`` held at 0 and the
scan outputs left out. The first part holds in the mode in which each power-up
of the netlist acts as some power-up of the RTL, and the second in the strict
mode, register by register.
