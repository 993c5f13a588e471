Whole sign-off, first routed design
===================================

One whole sign-off run on the routed design with the port registers at their
pins and the grid without M7 straps. It took 45 minutes on 8 cores.

::

  PASS  lock, size, structure, design, lvs, placement, equiv, grid, parasitics,
        electrical, slack (48 of 48), corners, bench, coverage, macros, power,
        rtl, routing, ir, gatesim (22 of 22), exceptions, clocks (40 of 40),
        constrained, goals
  FAIL  crossings    20290 crossings with no [[crossing]] entry
  FAIL  drc          rule/M6.W.2: 54 of 'Max. vertical width of M6 : 640nm'
                     rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7'
  FAIL  mutants      nothing fails under the pending row mataura_fhp:mutants
  FAIL  sdc          input_delay/scan: rx_ctrl0[0] ... [0.3876, 1.7] ns against the mean clock arrival
  FAIL  record       no recorded figures
  SIGNOFF FAIL mataura_fhp (not signed off): 24 passed

What followed each failure:

* crossings: every crossing is now listed by scheme with its reason (the
  Gray pointers, reset confirmations, overflow flag and ring handshake into
  synchronizers, the resets, the FIFO words and held ring fields as qualified
  data, and the node ID strap). Not yet re-run.
* drc: the grid takes the mesh down through sparse M7 straps. A sign-off run
  of drc, grid, ir and routing on the new grid passed drc, grid and routing
  and failed ir at 3.7 percent on VDD and 4.1 percent on VSS.
* mutants: the bench extended for the survivors catches the draw, so the
  pending row was to be removed.
* sdc: the scan SDC now sets the lane input budgets from the mean register
  arrival, as the scan limits take them.
* record: no whole run has been recorded to runs/signoff.csv yet.
