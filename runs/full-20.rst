Runs eco-1, eco-2 and full-20 to full-22: the timing ECO on full-15's final route
=================================================================================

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
now handled in the script; the fourth is full-22:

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
* Try 4, sizing and pin swaps only: 76 endpoints over, 393 cells up-sized
  (each within its footprint) and 37 pin swaps, -0.078 ns by the resizer's
  estimate; the three diodes inside the tie cells' padding legalized again,
  ``clk`` and 49 other nets routed again (9,932 markers after round 0, then
  4,689, 3,945, 2,141, 1,215, 828, 545, 407, 338, 243, 90, 42, 42, 0), then
  two antenna rounds (4 nets, 51 diodes; 1 net, 18 diodes; each rerouted to
  no markers) and none left. The step took 5,695 s. Extracted:

  ::

      5_2_eco slow setup WNS -0.564 ns TNS -3.06 ns, fast hold WNS -0.016 ns TNS -0.02 ns

  The worst paths are still tile 1's partial-sum registers: the last adder
  level's buffer, now a buf_6 (``u_tile_1/place7456``), drives 0.48 pF with
  18 diodes, and the slew of 2.0 ns at the register makes its setup time
  1.18 ns. Sizing within the footprint cannot go further there.

  The fill step then stopped on its placement check (``Padding check failed
  (2)``): the antenna rounds had put diodes beside the same two tie cells.
  The ECO now takes the tie cells' padding off once it ends, as the fill step
  has it without an ECO (full-16, full-19), and leaves the judgement to the
  DRC deck, which passed full-19 with three such diodes. full-22's fill
  database was completed from the ECO's saved database
  (``eco/5_2_eco.odb``) by the same filler placement and placement check
  outside the step (116,054 filler cells, as in the step), instead of a
  second 95-minute ECO.

The ruled nets lost their rule's width. Compared wire by wire with full-15's
final route, 21 of the 399 clock nets changed: the nine nets whose rules
were off for the route (the seven trunk nets, ``rclk`` and
``clknet_0_rclk``) came back without their rule entries
(``clk_trunk_root_net`` 228 wire elements to 164, ``clk_trunk_4_7_net`` 279
to 194), that is drawn at the default width, and twelve leaf and mid nets
were routed again in the router's regions. ``clk`` kept its first route's
form. The router writes back every net it holds, so a net whose rule is off
comes back at the default width. The clock targets on full-22 read 2.749 ns
of insertion and 0.586 ns of skew at the slow corner (full-19: 3.092 and
0.423 ns).

full-22's ``make signoff`` (12 cores; ``signoff run --record`` in the source
copy, where the lock check reads N/A):

::

    FAIL  antenna      1 of 2 items passed, 194 s
            fail pending/*: nothing fails under the pending row diaspore_nlc:antenna: remove the row
    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 2 of 56743 loaded nets have no or partial parasitics (unrouted or open?):
            clk_trunk_4_7_net, clk_trunk_root_net
    OPEN  electrical   6 of 19 items passed
            fail slew/func/ss_100C_1v60: 1523 pins over; worst u_buffer_2/u_macro/din0[7] 4.706 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 43 pins over; worst u_seq/_1196_/Y 540.7 fF (at most 209.7)
    OPEN  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -0.5051 ns (at least 0), u_tile_1/u_lane_0/g_direct.digits[19]$_SDFFE_PP0P_/Q
            to u_tile_1/chain_out[0][97]$_DFF_P_/D; 15 of 12224 endpoints miss, by 2.189 ns in all
    FAIL  routing      3 of 5 items passed, 713 s
            fail opens: 2 of 56999 signal nets open: clk_trunk_root_net (clk_trunk_root/Y on li1 at 22.312 560.982 um
            does not reach clk_trunk_0_3/A), clk_trunk_4_7_net (clk_trunk_4_7/Y on li1 at 1647.033 559.658 um
            does not reach clk_trunk_4_5/A)
            fail rules/Min_Area/met3: 2: clk_trunk_4_7_net at 2155.100 517.140 um, clk_trunk_root_net at 836.510 562.020 um
    FAIL  lvs          9 of 10 items passed, 1096 s
            fail opens: clk_trunk_root_net is in 2 pieces, clk_trunk_4_7_net is in 2 pieces
    FAIL  drc          3 of 4 items passed, 1911 s
            fail rule/m3.6: 2 of 'm3.6 : min. m3 area : 0.240um2' at (836.51, 562.02), (2155.10, 517.14)
    figures: ... cell_area_um2=4.6525e+05 wire_length_um=3.0526e+06 power_mw=106.76 setup_slack_ns=-0.5051
             hold_slack_ns=0.011614
    SIGNOFF FAIL diaspore_nlc (not signed off): 21 passed; failed: routing, antenna, drc, lvs, parasitics;
          open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The ECO took setup from -1.287 to -0.505 ns (15 endpoints; the five that
the report lists are tile 1's partial-sum registers), hold stays met
(+0.012 ns), and no net is over the antenna ratio (the antenna check fails
only because the pending row asks for a failure). But two trunk nets are
open: each ends in a met3 piece under the minimum area where its via stack
down to the next trunk inverter had been, the same form as ``clk``'s open in
full-16. Both are nets whose rule was off for the route. Scan shift, reset
and the clock insertion and skew pass; the trunk layer report and the start
utilization fail as before. The ECO now keeps every rule and lets the router
route the pieces it marks again under them (run full-25), and full-22 stands
as the record of the sizing, not as a candidate for release.

full-23: the repair margins from global routing on (trial)
----------------------------------------------------------

full-21 had the margins from placement on, which changed the placement and
added four minutes to the resizer's step (and to CI's flow). Run full-23
starts from full-12's clock-tree database (the one that full-15 routed) with
``SLEW_MARGIN`` 50 and ``CAP_MARGIN`` 20 set only before global routing (4
threads):

::

    Total 1021860 439489 43.01% 26   (full-15's first route, unchanged)
    repair_design: 5,275 slew misses at the margin, 5,057 cells resized, 888 buffers in 607 nets (+1.0% area)
    repair_timing: final WNS 0.008 ns (full-15: -0.212 ns at the same point); hold repair 0.040 ns
    Guide check: 494297 guides read, 1 inside a macro on an obstructed layer, 1 nets
    u_seq/net12872 met1 u_buffer_2/u_macro (1835.40 683.10) - (1842.30 690.00)

With the same first route the margins again take setup at global routing to
about zero, and again the reroutes after the repair leave one met1 guide in
``u_buffer_2``'s lower left corner tile, which stopped the step. The
margins are therefore not taken into the flow yet: the guides at that corner
need relief first.

full-24 and full-25
-------------------

* full-24 (trial): the ECO of 0f8bea2 with ``NLC_ECO_REPAIR_DESIGN`` = 1,
  ``SLEW_MARGIN`` 30 and ``CAP_MARGIN`` 20 on full-15's final route: after
  the sizing, 1,655 slew and capacitance misses read from the extracted route;
  on estimated parasitics ``repair_design`` found 200 slew, 27 capacitance and
  10 fanout misses and put 115 buffers in 71 nets (165 cells resized), and
  1,365 nets were routed again (18,948 markers after round 0, none after
  round 24), then antenna rounds (30 nets, 209 diodes; 3 nets, 31 diodes) to
  none; 2 hours 26 minutes at low priority beside full-25. Its reroute ran
  with the rules off, as full-22's did. Extracted:

  ::

      5_2_eco slow setup WNS -0.887 ns TNS -5.80 ns, fast hold WNS -0.010 ns TNS -0.01 ns

  Worse than the sizing alone (-0.564 ns by the same report): the worst path
  now runs from a template SRAM's read data (launched on the falling edge)
  through five ``clkdlybuf4s15_1`` delay cells in a row (0.50 to 0.58 ns
  each; ``fanout13099`` to ``fanout13107``) that the repair put in as
  repeaters, into a lane. The buffering option stays off; the resizer would
  need the delay cells kept out of its buffer list first.
* full-25: e1c7f33's ECO (sizing only, every rule kept, ``clk`` routed
  again) on the same route: 10,228 markers after round 0 (full-22: 9,932),
  none after round 21 (10,228, 5,150, 4,097, 2,787, 1,604, ... 29, 22, 22,
  22, 0); 5 nets over the antenna ratio, 56 diodes, and the reroute after
  them was at 49 markers when this record was written. The database that
  the ECO keeps after its first reroute (``eco/5_2_eco_route.odb``),
  extracted at the slow corner outside the flow (``flow/eco_extract.tcl``,
  56 s) and read for opens (below), has four trunk nets open:
  ``clk_trunk_0_3_net``, ``clk_trunk_2_3_net``, ``clk_trunk_4_7_net`` and
  ``clk_trunk_root_net``, each in two pieces; ``clk`` is whole. With the
  rules kept the router routed the trunk nets again under them (more wire
  elements than the first route: ``clk_trunk_root_net`` 228 to 339), and
  opened more of them than with the rules off.

Reading a parasitics file for opens: for each net of the file, the
resistors join its nodes, and a net whose pins fall into more than one
joined piece is open (a script outside the checkout, 5 s for the 56,743
loaded nets). On full-22's extracted file it finds exactly the two nets of
signoff's routing and LVS checks; on full-15's final route (full-19) none.

A detailed router started on this routed database in a session of its own
therefore opens trunk nets wherever it routes them again, whether their
rules are on or off, and the port net ``clk`` even when it routes nothing.
The timing ECO's reroute must leave the trunk alone (or run in the routing
session, where the antenna rounds kept it whole); until then no ECO'd
database is a release candidate, and the flow's ECO is not.

CI
--

A clean clone of 0f8bea2 with an empty ``HOME``, beside the routes of
full-22 and full-24: 7 passed, 0 failed, 1,329 s (flow 1,172 s, function
246 s, scan shift ending at 1,329 s). Its tap step took 8 s (full-12's
placement database, sha fed8003, as before), against 129 s on 0756784's
clone; global placement took 871 s beside the routes, against 762 s. A
clean clone of 828789d likewise, beside full-24's and full-25's routes: 7
passed, 0 failed, 1,203 s (flow 1,074 s, function 228 s, scan shift ending
at 1,203 s).
