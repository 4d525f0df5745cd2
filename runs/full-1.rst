full-1: bounded detailed routing and antenna repair on a dirty route
===================================================================

Full-1 was the first try of the bounded route stage (flow of 154dece), on the
global-route database of route-3 (``runs/route-3.rst``), with the router held
to rounds 0 and 1 (``NLC_DRT_END_ITER=1``) at its pinned 14 threads, to reach
the stages after detailed routing early.

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 116902.     round 0, 14 minutes
    [INFO DRT-0199]   Number of violations = 102123.     round 1, 14 minutes

Both counts equal route-3's rounds 0 and 1, so at a fixed thread count the
router repeats its rounds on this database (route-1's round 0 had differed
between two runs).

Antenna repair on the dirty route
---------------------------------

The antenna hook then found 781 nets over the antenna ratio and put in 1,722
diodes (``repair_antennas``, one warning GRT-0243 for a net that already had
diodes). The router's incremental run that routes the nets of those diodes
took 10 minutes for its first round and ended it with 252,770 markers, against
102,123 before:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 102123 violations.
        Completing 30% with 136080 violations.
        Completing 60% with 178023 violations.
        Completing 80% with 209012 violations.
        Completing 100% with 247781 violations.
    [INFO DRT-0199]   Number of violations = 252770.

Its second round was stopped; why the count rose was not found. The count rose
steadily as the round went over the die, not in one step where the diodes
went, so the diodes' own wiring does not explain it alone. Since the timing ECO routes again in the same way, both
the antenna repair (``flow/antenna_repair.tcl``) and the timing ECO
(``flow/eco.tcl``) now run only on a route without markers, read from the
router's report, and otherwise report what they would have repaired
(98550d4). The stages after detailed routing were not reached in this run; run
full-2 covers them.

The run was stopped at 06:03 so that the clean-checkout run (full-2) could
take the machine.
