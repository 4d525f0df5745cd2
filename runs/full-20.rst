Runs eco-1, eco-2 and full-20 to full-22: the timing ECO on full-15's final route
===============================================================================

Where full-19 missed
--------------------

full-19 (full-15's final route through sign-off without the ECO,
``runs/full-15.rst``) misses setup by 1.287 ns at the slow corner on 48
endpoints. Read again from its sign-off database and parasitics with the
flow's SDC (``report_checks -format end``), the misses fall in two groups:

* Partial-sum registers of tiles 0, 1 and 2 (``chain_out``), worst -1.36 ns.
  Tile 1's last adder level sits at x = 1,670 to 1,840 um, under the middle
  gap, and its registers at x = 2,060 to 2,250 um beside the final sum, so a
  wire of about 525 um ends six full-adder levels (``place7497``, clkbuf_8,
  0.442 pF, 1.85 ns to the repeater at the register). Tile 0's registers sit
  about 290 um from their last level; ``u_tile_0/place7541`` (buf_2) drives
  0.574 pF through 30 antenna diodes, with a slew of 3.27 ns at the register
  and a setup time of 1.58 ns.
* The detector's first stage (``u_detect/s1_rows``), worst -0.94 ns: the read
  pointer of the input stage reaches the detector through a buf_12 that drives
  0.537 pF, and the buf_4 at its far end takes 2.99 ns.

On both groups the capture clock arrives 0.6 to 0.7 ns before the launch
clock: the launching lanes hang on taps 3 and 0 (2.95 to 3.0 ns with the late
derates), the registers on tap 5 (2.28 to 2.39 ns with the early ones), and
only the root and the first trunk stage are common.

eco-1 and eco-2: a fresh router on the unchanged route
------------------------------------------------------

full-19's notes found that a detailed router started in a session of its own
on a routed database marks 43 spacing faults on the nets under the trunk rule
and the clock tree's rule, and rewrites the ``clk`` port net into an open
form. Two runs on full-15's final route (the database of full-19), with
nothing changed, 6 threads:

* eco-1: the rules taken off all ten ruled nets (``setNonDefaultRule NULL``:
  ``clk``, the seven trunk nets, ``rclk`` and ``clknet_0_rclk``), then
  ``detailed_route -droute_end_iter 1``: 3 markers in rounds 0 and 1 (met3
  spacing on ``clk_trunk_4_7_net``), against 43 with the rules on; the ``clk``
  wire was rewritten all the same: the port's met3 segment (0.15 to 13.57 um)
  became a met2 path from the port with no via to the pin's met3.
* eco-2: the same with ``-droute_end_iter 0`` and every net's wire compared
  before and after: one net changed, ``clk`` (12 wire elements to 11).

So the router rewrites the clock port net as it reads it, whether or not it
routes, and the rules add only spacing markers. The timing ECO
(``flow/eco.tcl``) now takes the rules off the nets whose wires stay for its
route and puts them back before it writes the database, and lets ``clk`` lose
its wire and be routed again with the rest, its pins reconnected so that the
global router routes it too.

full-20 and full-21: repair margins at placement (trials)
---------------------------------------------------------

Two placements from full-12's floorplan (7 threads each), with
``SLEW_MARGIN`` 50 and ``CAP_MARGIN`` 20 for the resizer, so that nets are
buffered with room for the diodes that antenna repair adds later; full-20
also had ``-timing_driven_net_weight_max 5`` for the global placer, to pull
the partial-sum registers toward their last adder level:

::

    3_3_place_gp  full-20 2a61de7da9665a6f587c   full-21 2a61de7da9665a6f587c
    [INFO RSZ-0038] Inserted 766 buffers in 386 nets.   (full-12: 411 in 193)
    3_placed slow setup WNS 0.271 ns   (full-12: 0.497 ns)
    4_cts slow setup WNS 0.052 ns      (full-12: 0.062 ns)

The global placements are the same file (and the same as CI's), so the net
weight changes nothing in this placer, and full-20 was stopped. full-21's
global routing:

::

    Total 1021802 441021 43.16% 28  (met1 1, met2 22, met3 3, met4 2)
    repair_design: 2,550 slew and 87 capacitance misses, 648 buffers in 394 nets
    repair_timing: final WNS 0.050 ns (full-15: -0.212 ns at the same point)
    Guide check: 494839 guides read, 1 inside a macro on an obstructed layer, 1 nets
    u_tile_2/u_lane_0/net13296 met1 u_buffer_2/u_macro (1835.40 683.10) - (1842.30 690.00)

The margins take the setup at global routing from -0.212 to +0.050 ns with
the same placement, but the first route leaves one met1 guide in the lower
left corner tile of ``u_buffer_2``, at the middle gap's mouth, and the guide
check stopped the step. The congested tiles lie where full-15's did: along
the template macros' pin edge (y = 434 um) and in the columns at x = 945 um
and 1,828 um, the east edges of the west macro gap and the middle gap.

full-22: the timing ECO on full-15's final route
------------------------------------------------

Run full-22 runs the fill step's timing ECO (``make orfs-do-5_3_fillcell``,
``NUM_CORES`` 8, the router at its pinned 14 threads) on full-15's final
route, the database of full-19, in a copy of the sources with this commit's
``flow/eco.tcl``. It read setup -1.354 ns at the slow corner from the
extracted route. The first three tries stopped or failed, and each stop is
now handled in the script:

* Try 1 stopped on the placement check after the repair: ``[WARNING
  DPL-0011] Padding check failed (2)`` on the port-1 tie cells
  ``u_buffer_1/u_macro_146`` and ``_147`` (as full-15's own ECO had). The
  repair after detailed routing had put diodes beside them (``ANTENNA_6135``,
  ``_6136``, ``_6139``). The tie cells are firm, and the detailed placer
  leaves a cell that overlaps nothing where it is, so the ECO now steps each
  cell inside a tie cell's padding one site onto the tie cell and lets the
  legalizer move it (a trial on the same database moved the three diodes by
  up to 5.5 um and the placement check passed); their nets are routed again.
* Try 2 (with ``repair_design`` before the sizing, as in full-17) routed to
  no markers (13,690, 3,661, 3,293, 1,264, 767, 291, ... 6, 0 in 37
  minutes), and the ``clk`` wire came out as the first route had drawn it
  (met3 under the trunk rule from the port to x = 13.57 um, then the via
  stack). 19 nets were over the antenna ratio; the repair put in 190 diodes,
  and the router then stopped: ``[ERROR DRT-0352] Input route guides are
  congested``. The repair's own incremental global route had marked its
  guides congested; it now runs with ``-allow_congestion`` in the ECO, as
  the ECO's own incremental route does.
* Try 3 ran the whole ECO: the route reached no markers again, the antenna
  rounds took 19 nets to 1 and then 0 (190 and 8 diodes), and the
  extraction read:

::

    5_2_eco slow setup WNS -7.737 ns TNS -255.49 ns, fast hold WNS -0.043 ns TNS -0.08 ns

  The worst paths run from ``in_chan[0]`` through ``u_input/wire13087`` and
  ``wire13086``, buf_1 repeaters that ``repair_design`` had put on nets of
  the input stage: after the reroute they drive 0.264 and 0.334 pF (nets
  spanning x = 184 to 860 um and 140 to 1,100 um) with slews of 2.94 and 6.10
  ns. Read from the extracted file, the nets that the repair creates have no
  parasitics, so the repair sized their drivers as if they had no wire. The
  ECO therefore sizes cells and swaps pins only, as before full-17.
