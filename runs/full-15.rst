Runs ant-1 and full-15: antenna repair at global routing
========================================================

Why the repair after detailed routing failed
--------------------------------------------

full-12's clean route (``runs/full-9.rst``) had 678 nets and 801 pins over
the antenna ratio. Read again from its saved database (``check_antennas
-verbose``), 686 of the violations are on met3, 75 on met2, 53 on met4 and 23
on met1, all of the side-area kind: long met3 runs in the channel that reach
a gate before a higher layer joins them to their driver. The pins are mostly
scan flops' (205), buffers' (196) and small gates', and 36 are SRAM inputs.

The flow's repair after detailed routing put 373 diodes in its first round.
The router's first incremental round after it read the whole design's guides
again (473,100) and ended with 25,212 markers spread over the channel (y = 300
to 600 um, every 200 um column of it), with 16,344 met1 shorts; two more rounds
left 20,680, and the third repair round ended at 31,084. With two rounds a
repair (``NLC_DRT_REPAIR_END_ITER`` = 2) the route never came back.

ant-1: the repair at global routing, outside the flow
-----------------------------------------------------

On full-12's global-route database, routed again with the flow's layers and
reserves and the placement padding (4 threads), ``repair_antennas
-iterations 5 -ratio_margin 30 -allow_congestion`` with the held clock nets
released:

::

    TRIAL global route 395 s
    TRIAL antenna nets before repair: 730
    [INFO GRT-0302] Inserted 323 jumpers for 297 nets.
    [INFO GRT-0015] Inserted 3980 diodes.
    [INFO GRT-0015] Inserted 1311 diodes.
    [INFO GRT-0015] Inserted 463 diodes.
    [INFO GRT-0015] Inserted 157 diodes.
    [INFO GRT-0015] Inserted 76 diodes.
    TRIAL repair rc=0 msg=5987 212 s

Five rounds took 730 nets to 14 in 212 s, with 5,987 diodes and 353 jumpers
(a short piece of the next layer up that breaks a long run). An earlier try
of the same repair without the padding stopped in its legalizer (DPL-0036 on
four diodes) and, before that, on a held clock net (ODB-0373). The SRAMs'
read-data nets take the most diodes (up to eleven each): the kit's LEF gives
their output pins no diffusion area, so the checker sees the whole net from
the SRAM's edge to the first buffer as undriven.

The flow now runs this repair after its first global route
(``flow/antenna_grt.tcl``, ``NLC_ANTENNA_GRT_ITERATIONS`` = 5,
``NLC_ANTENNA_RATIO_MARGIN`` = 30), and the repairs after detailed routing and
in the timing ECO route to a route without markers
(``NLC_DRT_REPAIR_END_ITER`` = 64).

full-15
-------

Run full-15 (16f0efa) starts from full-12's clock-tree database, whose stages
share its flow, in a copy of the sources at that commit. Its global-route
step was run three times:

* The first stopped on the repair's placement check: ``[WARNING DPL-0011]
  Padding check failed (1)`` on ``u_tile_0/u_lane_1/_2185_``, a lane cell whose
  padding the repair's legalizer did not keep. The lanes' padding served
  placement; it is now released before the check, as in the timing ECO, and the
  tie cells keep theirs.
* The second stopped on the guide check: after the repair's reroutes one met1
  guide of ``net11555`` lay in the lower left corner cell of ``u_buffer_1``'s
  SRAM (959.10, 683.10 to 966.00, 690.00 um). The check now stops the flow on
  the first route only, before the repair, and reports after it: the detailed
  router marks wire on an SRAM's obstructions as a short, and the steps after
  detailed routing wait for a route without markers.
* The third passed:

::

    met1 302474 156708 51.81%  4 | met2 304171 138091 45.40% 22
    met3 249732 116225 46.54%  0 | met4 165483  28465 17.20%  0
    Total 1021860 439489 43.01% 26, wirelength 4078224 um
    Guide check: 481734 guides read, 0 inside a macro on an obstructed layer, 0 nets
    Antenna repair at global routing: 740 nets over the ratio before the repair
    [INFO GRT-0015] Inserted 3984 diodes.  (then 1351, 421, 198, 95)
    Antenna repair at global routing: 3 nets over the ratio after the repair
    Guide check: 493194 guides read, 1 inside a macro on an obstructed layer, 1 nets
    5_global_route slow setup WNS -0.212 ns TNS -0.21 ns, fast hold WNS 0.053 ns TNS 0.00 ns

The first route equals full-12's (26 overflow), as the flow runs
deterministically at a pinned thread count. The step took 19 minutes (pin
access 130 s, the first route 278 s, repair_design 318 s, repair_timing
193 s, the antenna repair and reports 176 s).

Its detailed route (14 threads) reached no markers after round 21, in 6,587 s:

=========== =========================================================
Rounds      Markers at the end of each round
=========== =========================================================
0 to 4      53,084, 37,615, 34,902, 10,302, 3,695
5 to 9      2,067, 1,413, 1,034, 797, 563
10 to 14    242, 151, 87, 85, 85
15 to 19    60, 40, 40, 2, 2
20 to 21    2, 0
=========== =========================================================

Wire 3,084,618 um (met1 1,114,771, met2 963,465, met3 831,898, met4
174,482) and 455,714 vias; full-12 had taken 6,759 s to the same end. The
6,049 diodes cost the router nothing that the rounds show.

The route then had 119 nets over the ratio, against 3 at global routing: the
detailed routes of those nets are longer on met3 than their global routes, by
more than the margin of 30%. The repair after detailed routing put in 527
diodes (227 violations by the global router's count), and the router's first
round after it, working on the whole design again, ended with 14,393 markers
(5,669 and 4,579 after the next two). That run went on at low priority, and
its database is kept apart from the next two runs: the reroute reached no
markers again, the second round found 21 nets over the ratio, the third 4,
and after the third repair and reroute 2 nets were left. The timing ECO
after it (``make signoff``) read setup -1.354 ns from the extracted route,
sized 393 cells and swapped pins on 37, and stopped on the placement check:
two tie cells (``u_buffer_1/u_macro_146`` and ``_147``) beside diodes of the
repair after detailed routing, which does not keep the tie cells' padding.

full-19: full-15's final route through sign-off, without the ECO
-----------------------------------------------------------------

Run full-19 takes the route of full-15's three antenna rounds through ``make
signoff`` without the ECO (``PRE_FILLCELL_TCL=``), as full-16 did:

::

    OPEN  electrical   6 of 19 items passed
          fail slew/func/ss_100C_1v60: 1607 pins over; worst ANTENNA_5789/DIODE 4.896 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 48 pins over; worst u_tile_0/place7541/X 575.3 fF (at most 198.7)
          fail slew/func/tt_025C_1v80: 509 pins over
          fail capacitance/func/tt_025C_1v80: 20 pins over
    OPEN  slack        35 of 36 items passed
          fail setup/func/ss_100C_1v60: -1.2874 ns (at least 0), u_tile_1/u_lane_1/negated_im[10]$_SDFFE_PP0P_/Q
          to u_tile_1/chain_out[0][40]$_DFF_P_/D; 48 of 12224 endpoints miss, by 18.36 ns in all
    OPEN  antenna      0 of 1 items passed
          fail nets: 2 nets break an antenna rule: g_tile_3.u_tile_3/u_lane_1/net8891 on met3
          (ratio 5158.74, at most 3478.04), u_seq/net9487 on met3 (ratio 1544.95, at most 400.00)

Its routing, drc, lvs, clocks and goals checks fail only on the pending rows
of its source copy (taken before these rows were removed): DRC is clean here
too (1,773 s), although the ECO's placement check had found two tie cells
beside diodes. Every other check passes as in full-16; hold +0.079 ns, power
106.82 mW, SIGNOFF FAIL with slack, electrical and antenna open.


full-16: full-15's clean route to sign-off, antennas left
---------------------------------------------------------

Run full-16 takes the database that full-15's antenna step saved before its
repair (the clean route) through ``make signoff`` with the antenna rounds
off (``NLC_ANTENNA_ROUNDS=0``), so that the rest of sign-off reads a clean
route of the present netlist while the antenna loop goes on. Extracted from
the routed wires, the timing is far worse than at global routing:

::

    5_2_routed slow setup WNS -1.978 ns TNS -25.47 ns, fast hold WNS 0.054 ns TNS 0.00 ns

The worst path ends at tile 1's partial-sum register ``chain_out[0][13]``:
six levels of full adders (1.25 to 1.46 ns each at the slow corner) and then
a buffer (``u_tile_1/place7492``, buf_4 at x = 1,678 um) that drives 0.487 pF
with a slew of 1.98 ns to the register at x = 2,236 um, 560 um away over T2,
where the antenna repair had put 18 diodes beside it. The slew report before
the ECO lists 1,699 pins over the 1.0 ns limit, the worst tile 0's
``chain_out[0][53]`` with 24 diodes at 4.92 ns. The cause is the placement
that ``runs/full-9.rst`` found: the partial-sum registers of the outer tiles
sit with the final sum over T2 instead of beside their own last stage, so the
channel-long wire comes at the end of the six adder levels, and the antenna
repair then loads the same long wires with diodes.

The ECO sized 439 cells and swapped pins on 43 (setup repair only), and its
reroute of 46 nets again started from the whole design: 9,489 markers after
its first round, then 4,895, 4,008, 2,330, 1,437, 698, 575, 463, 391, 311,
42, ... 2, 2, 0 (72 minutes for the step). The extraction after it then
wrote a parasitics file that the timer could not read:

::

    [ERROR STA-1670] .../eco/slow.spef line 174640, syntax error

The ``clk`` net's entry in it has no connections. In the rerouted database
the ``clk`` wire is a met3 stub at the port (0.15 um long) and a met2 path
that starts at the same point without a via and runs to x = 13.57 um, where
the first route had met3 from the port to a via at x = 13.57 um: an open
at the clock port, which the router does not report as a marker. The router's
first rounds rip up every net of their regions, the clock port net too, and
neither the ECO nor the antenna step holds the clock nets or checks the
port's connection after the reroute.

Why the clock port net opens: ``detailed_route -droute_end_iter 1`` in a
fresh session on full-16's clean route, with nothing changed (8 threads,
470 s), ended its rounds 0 and 1 with 43 markers, all metal spacing on
nets with a non-default rule (17 on ``clk_trunk_root_net``, 9 on
``clk_trunk_4_7_net``, the rest on the trunk's other nets and on the root
nets of ``rclk``), and rewrote the ``clk`` wire into the same open form. The
router that drew these nets did not mark them, but a router that reads them
back holds them to their rules' spacing, rips them up and reroutes them. The
antenna rounds, which run in the routing session itself, kept ``clk`` whole
(its parasitics were read after three of them). A repair after detailed
routing therefore belongs in the routing session, or the non-default nets
must be routed so that a fresh router finds them clean.

full-17: the ECO with buffering for slew (trial)
------------------------------------------------

Run full-17 repeats full-16 with an ECO that runs ``repair_design`` (slew,
capacitance and fanout, by buffering and sizing) before the timing repair:
210 slew, 24 capacitance and 10 fanout misses found, 114 cells resized, 59
buffers in 240 nets, then 398 cells up-sized and 45 pin swaps; 1,417 nets to
route again. The reroute reached no markers (14,226, 4,059, 3,457, 1,572,
... 139, 101, 61, 30, 0) sooner than full-16's, and stopped at the same
extraction error on ``clk``. Neither run gave timing after its ECO, so the
buffering is not taken yet.

full-16 without the ECO
-----------------------

So that one complete sign-off run reads the present netlist, full-16 was run
again from its clean route with the ECO left out (``make signoff
PRE_FILLCELL_TCL=`` with the antenna rounds off): fill, GDS, views, the whole
``signoff run`` and the own checks, on a route that misses setup by 1.978 ns
and has 117 nets over the antenna ratio.

Its ``signoff run`` (``--record``) at the time of this record:

::

    PASS  design, size, structure, grid, bench, macros, crossings, parasitics,
          equiv, corners, placement, coverage, constrained, exceptions, sdc,
          gatesim, mutants, power, ir, rtl
    OPEN  electrical   6 of 19 items passed
          fail slew/func/ss_100C_1v60: 1637 pins over; worst ANTENNA_5789/DIODE 4.92 ns (at most 1)
          fail capacitance/func/ss_100C_1v60: 52 pins over; worst u_tile_0/place7541/X 577.2 fF (at most 198.7)
          fail slew/func/tt_025C_1v80: 577 pins over; worst u_buffer_2/u_macro/din0[7] 3.164 ns (at most 1)
    OPEN  antenna      0 of 1 items passed: 119 nets break an antenna rule
    OPEN  slack        35 of 36 items passed
          fail setup/func/ss_100C_1v60: -1.9057 ns, u_tile_1/u_lane_1/negated_im[10]$_SDFFE_PP0P_/Q
          to u_tile_1/chain_out[0][13]$_DFF_P_/D; 55 of 12224 endpoints miss, by 21.64 ns in all
    FAIL  clocks       16 of 17: nothing fails under the pending row diaspore_nlc:clocks: remove the row
    FAIL  routing      5 of 6: nothing fails under the pending row diaspore_nlc:routing: remove the row
    FAIL  lvs          10 of 11: nothing fails under the pending row diaspore_nlc:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1799 s: nothing fails under the pending row diaspore_nlc:drc: remove the row
          note: density was not checked
    FAIL  goals        3 of 4: nothing fails under the pending row diaspore_nlc:goals: remove the row
    figures: ... synth_cells=53933 die_area_um2=3.6588e+06 cell_area_um2=4.6225e+05 wire_length_um=3.0846e+06
             power_mw=106.87 period_ns=13.333 setup_slack_ns=-1.9057 hold_slack_ns=0.079447
    SIGNOFF FAIL diaspore_nlc (not signed off): 20 passed; failed: routing, drc, lvs, clocks, goals;
          open: antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold is met at every corner (+0.079 ns at ff_n40C_1v95), and the static drop
is 0.76% on VDD and 0.68% on VSS. The routing, drc, lvs, clocks and goals
checks pass: their failures only ask that the pending rows go, which this
commit does. The whole run took 1,799 s, most of it the DRC deck. The lock
check reads N/A in this copy of the sources, which lies outside the checkout;
``runs/signoff.csv`` is not renewed from this run, whose source copy is not a
commit.

``scripts/clock_targets.tcl`` on full-16's final database and views read the
clock skew as 1.733 ns at first: six antenna diodes that the repair had put
on clock-tree nets counted as sinks, the earliest of them at 1.350 ns. A
diode has no output and no timing check, so the script now lists such pins
and leaves them out; then insertion is 3.083 ns and skew 0.413 ns at the
slow corner (limits 3.5 and 0.7 ns), 1.121 and 0.124 ns at the fast one.
The trunk layer report still fails: 46.8 um of met1 and met2 away from the
pins over the eight trunk nets, met2 drops of 2.5 to 6 um from the trunk's
met3 track to the trunk inverters' pins and met1 links between abutting tap
cells' pins, beyond the 2 um that the report takes as pin access.

CI of 16f0efa on a clean clone with an empty ``HOME``, at low priority beside
full-15's detailed route: 7 passed, 0 failed, 1,318 s (flow 1,219 s). CI of
0756784 likewise, with only a 2-minute clock-target run beside it at its
start: 7 passed, 0 failed, 1,257 s (flow 1,117 s, function 195 s, scan
shift ending at 1,257 s), 57 s over the 20-minute aim that 67a25a9 met
alone (1,000 s).

full-18: every partial-sum register onto its driver (trial)
-----------------------------------------------------------

The branch's register move of full-13, widened to all 448 partial-sum
registers (``Partial-sum registers: 448 of 448 moved onto their drivers``),
from full-12's floorplan at 8 threads and low priority:

::

    3_placed slow setup WNS 0.721 ns TNS 0.00 ns, fast hold WNS 0.026 ns TNS 0.00 ns
    4_cts slow setup WNS 0.110 ns TNS 0.00 ns, fast hold WNS 0.050 ns TNS 0.00 ns
    Total 1021958 453260 44.35% 73

Its first global route ends with 73 overflow (full-15: 26), and the guide
check stopped the step on 8 guides of 4 nets inside SRAMs: at the middle
gap's mouth (``u_buffer_2`` at x = 1,835 to 1,849 um, ``u_buffer_1`` at
1,628 to 1,635 um) and at ``u_buffer_1``'s west corner (959 to 966 um), all
at y = 683 to 697 um, the buffer row's bottom edge. Moving the registers
beside their stages crowds the mouth of the middle gap, as in full-13; the
move needs relief there before it can be taken.
