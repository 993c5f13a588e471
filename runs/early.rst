Early sign-off on the placed design
===================================

The early sign-off reads the placed DEF and holds the constraints of both
modes to the limits. The first run failed the sdc check, since the locked
limits give drivers, loads and budgets for the functional ports in the
functional mode only, while the scan SDC sets delays on the same ports. The
project configuration added the specification's budgets for those ports in
scan mode, and a driver and load for every other port. A first form of that
entry also set the capture budget against the clock pin, which the lock check
refused because it moves a locked budget:

::

  fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets

Without that key the run passes every check that it makes:

::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          27 of 27 items passed
  PASS  constrained  19 of 19 items passed
  SIGNOFF PARTIAL mataura_fhp (not signed off): 5 passed

In scan mode the lane budgets are now taken against the mean clock arrival,
while the scan SDC sets them against the lane clock pin. The early run does
not judge what a port delay counts from, so a whole run may still report
that difference.
