Runs full-36 and full-37: the clock balance mended
==================================================

full-35, the handed-off layout of 8cb4916's RTL, missed the ``clk`` insertion
delay (3.787 ns), the skew (0.973 ns) and the port-register skew (0.617 ns)
that full-30 had met, and its setup (-0.237 ns), first global-route overflow
(50) and trunk wire below met3 (173.6 um away from the pins) were worse than
full-30's (-0.222 ns, 26, 69.5 um). The tree step's balance had weakened tap 2
to a clkinv_2: estimated at a 0.48 ns slew on the placement's wires, it drove
its mid buffers through 0.98 ns once routed, and its group arrived about 0.5
ns late. These runs mend the balance in the flow and take the present RTL
from synthesis again.

Trial cts-3: the balance bounded by slew, with delay stages
-----------------------------------------------------------

The tree step of bd99045 on a copy of full-33's placement (4 threads). A
weakening step that leaves a changed cell's output slew above 0.44 ns (slow
corner, placement estimate) is undone; a tap then keeps its size and its mid
buffers are tried, and a group still early gets clock buffers in series ahead
of its tap (``NLC_CLOCK_BALANCE_DELAY_CELLS``). In full-33 the cells estimated
at 0.44 ns or less kept their slews within 0.05 ns after routing (taps 1 and 4
to 7, the gate taps), and only tap 2 (0.48 ns estimated) doubled.

::

    slew bound alone:            group means 2.650 to 3.013 ns (target 3.006 ns), no clkinv_2;
                                 the mid buffers' steps to clkbuf_8 reached 0.56 to 0.75 ns
                                 and were undone
    with delay stages:           group means 2.805 to 3.038 ns, one clkbuf_1 or clkbuf_2
                                 stage ahead of taps 1, 2, 3, 5, 6 and 7
    estimated sink arrivals:     2.726 to 3.143 ns over the 13 groups (placement estimate,
                                 after the step's repair)
    4_cts slow setup WNS 0.079 ns, fast hold WNS 0.051 ns

full-33's balance had ended at 2.814 to 3.035 ns on the estimate, with
clkinv_2 taps. The trial's global-route step (60 congestion rounds and the
trunk reserve of bd99045) ended its first route with 42 overflow (met1 2, met2
30, met3 9, met4 1) in 11.4 minutes, repaired setup to +0.051 ns, and then
stopped on the guide check: two guides of the repair's incremental routes lay
in corner tiles at the middle gap's mouth, ``u_buffer_2``'s lower-left tile
(1835.40, 683.10) on met1, where cts-2 had stopped, and ``u_tile_2``'s
template macro's upper-left tile (1835.40, 427.80) on met2. Both tiles lie
0.8 um inside the macro's edges, wholly inside its obstructions (0.62 um in),
where the detailed router can draw no wire without a short marker. 36d7fd3
reports such guides and stops only on guides inside a macro but outside its
obstructions.

Trials grt-i60, grt-i100 and grt-edge: the first route's overflow
-----------------------------------------------------------------

``scripts/route_trial.tcl`` routes a tree database once with the flow's layers
and layer adjustments, without the step's repairs (4 threads). On full-33's
tree database:

::

    rounds  overflow  time     congestion report's sum after rounds 10, 20, ...
    30      93        1.5 min  (30 rounds: 93 in the report)
    60      22        4.3 min  163, 104, 97, 51, 23, 17
    100     10        10.0 min ..., 17 (60), 9 (70), 6 (80), 6 (90)

The flow's first route of full-33 read 50 where the trial read 93 after 30
rounds, so the trial's figures compare with each other, not with the flow's.
7aeef16 gives the first route 100 rounds.

Where the overflow lies: 65 of the 69 overflowed tiles of full-33's first
route, and 85 of 90 in the 30-round trial, are ``Vertical congestion`` in
the tile row along the template macros' pin edge (y = 434.7 to 441.6 um),
with capacity 0 to 2 and the read-data nets as sources. The global router
closes every tile that a macro's obstructions reach into to wires across
that edge, and gives each pin one track out of it. The SRAM's obstructions
lie 0.62 um in from its edges, and the south row's edge sits 0.88 um inside
its tile, so its obstructions reach 0.26 um into the pin tile. Trial grt-edge
moved the macro rows of the same database, nothing else:

::

    south row -0.30 um (edge 0.58 um inside its tile)             no overflow, 43 s (30 rounds allowed)
    south row -0.34 um (edge 0.54 um inside its tile)             no overflow after 17 rounds, 48 s
    both rows -0.34 um                                            no overflow, 73 s

Run full-36: the edge moved by the outline (stopped)
----------------------------------------------------

b8a178f took the core's distance from the die origin in met1 pitches (18.70
um for 19.04) to put the south edge 0.54 um inside its tile. ``make signoff``
on a clean clone of b8a178f showed that the floorplan step puts the core on
the row grid from the die origin all the same: the database's core ran from
19.04 to 1096.16 um (396 rows), and the macro step, which places the rows
flush with the database's core, left the south row at 19.04 um (0.88 um
inside its tile) and moved the north row down a row. Its first global route
reached 1,504 overflow after 10 rounds and 7,391 after 20, with ``clk_trunk_2_3_net`` carried
through ``u_tile_1``'s template macro (usage 200 against capacity 0); the run
was stopped, and 5d0373e restored the outline. On the row grid no bottom
margin near the present one puts the south edge 0.53 to 0.62 um inside its
tile (every five rows move it 0.2 um: 0.68 um at 32.64 um, 0.48 um at 46.24
um, the latter also past the die goal), and the macro placer refuses a macro
below the core's edge (MPL-0034 at 0.30 um below it). That leaves a row
lifted off the core's edge (trial lift-1).

Trial lift-1: the south row lifted off the core's edge
------------------------------------------------------

A copy of the checkout at 36d7fd3 with full-33's synthesis (the same RTL) ran
the floorplan to the global-route step with ``NLC_SOUTH_ROW_LIFT`` 6.6 (4
threads). The south row then stands 6.6 um above the core's edge, from 25.64
to 442.18 um, its pin edge 0.58 um inside its tile, and the channel is 6.6 um
lower. The rows under it lie inside its halo.

::

    3_placed slow setup WNS 0.389 ns, fast hold WNS 0.032 ns
    4_cts slow setup WNS 0.085 ns, fast hold WNS 0.050 ns (delay stages ahead of taps 1, 4, 5)
    first global route: no overflow (the report's sum 784, 86, 39, 13, 7, 6 after rounds 10 to 60), 851 s
    repair_design: 200 buffers in 236 nets; repair_timing: final WNS -0.052 ns
    Guide check: 478171 guides read, none outside the macros' obstructions, 8 inside them
    Antenna repair at global routing: 563 nets over the ratio before the repair, 1 after
    after the antenna repair: 1 guide inside u_tile_2's template macro outside its obstruction
        (u_seq/net9276 on met1 at (1835.40, 434.70) - (1842.30, 441.60), reported)
    5_global_route slow setup WNS -0.426 ns TNS -3.88 ns, fast hold WNS 0.051 ns

The first route is the first of any run without overflow, and the pin row
holds none. Setup at global routing is 0.195 ns worse than full-33's after
the antenna repair. The tile of the reported guide ends 0.04 um above the
lifted macro's obstruction, so the lift puts the tile below the pin tile
just outside the obstruction. The trial stopped after its global-route step.
The lift stays an option (``NLC_SOUTH_ROW_LIFT``, 0): the project's
floorplan check requires the rows flush with the core's edges, and a full
run with it has not been made.

Run full-37
-----------

``make signoff`` on a clean clone of 5d0373e with ``build/`` empty,
``NUM_CORES`` 8 and the router at its pinned 14 threads, brought to 36d7fd3
before its global-route step (that commit changes only the guide check). Its
flow is that of 7aeef16 with the new guide check, and the later commits change
nothing that it reads (``NLC_SOUTH_ROW_LIFT`` stays 0).

::

    1_synth                 52,958 cells (synth_stat), as full-33
    3_placed slow setup WNS 0.381 ns, fast hold WNS 0.023 ns (full-33's placement, the same figures)
    clock balance: group means 2.805 to 3.038 ns, one delay stage ahead of taps 1, 2, 3, 5, 6, 7
    4_cts slow setup WNS 0.079 ns, fast hold WNS 0.051 ns
    first global route: met1 1, met2 12, met3 11, met4 4 overflow (28 in all), 1,303 s
        (full-33: 50); the report's sum after rounds 10 to 60: 222, 77, 64, 51, 46, 39
    repair_design: 390 buffers in 295 nets; repair_timing: final WNS +0.007 ns, 17 buffers,
        20 hold buffers
    Guide check: 484908 guides read, none inside a macro
    Antenna repair at global routing: 660 nets over the ratio before the repair, 9 after
    5_global_route slow setup WNS -0.077 ns TNS -0.16 ns, fast hold WNS 0.051 ns
    step times: 5_1_grt 3,342 s, 5_2_route 5,807 s
    detailed route: 55,189, 38,037, 34,293, 9,420, 3,408 ... markers, none after round 16
    antenna rounds: 112 nets over the ratio, then 11, then none
    5_2_routed slow setup WNS -2.921 ns TNS -25.09 ns, fast hold WNS 0.028 ns
    timing ECO: 362 cells resized, 44 pin swaps, setup -0.126 ns on the estimate before the
        reroute; 111 keep-outs over the held wires

The pin-row tiles along the template macros again hold most of the first
route's overflow (65 of the report's 79). Setup at global routing is 0.154 ns
better than full-33's after the antenna repair.

After the ECO's reroute (no markers) one antenna round took 17 violations
to none, every held wire came back unchanged, and the ECO's own timing read
``5_2_eco slow setup WNS -0.161 ns TNS -0.24 ns, fast hold WNS 0.037 ns``.
The step took 2,637 s. ``make finish views`` followed in the same run.

Clock targets on the final database (``build/views/clock_targets.rpt``):

::

    clk  slow insertion  3.665 ns at u_detect/snap_pos[22]$_DFFE_PP_/CLK   (limit 3.5; full-35 3.787, full-30 3.094)
    clk  slow earliest   2.947 ns at u_tile_2/u_lane_0/shadow_offset[9]$_SDFFE_PP0P_/CLK
    clk  slow skew       0.718 ns                                          (limit 0.7; full-35 0.973, full-30 0.405)
    trunk below met3: 33.8 um of pin access, 58.6 um away from the pins    (full-35 173.6, full-30 69.5)
        clk_trunk_root_net 8.0 um (full-35 89.0), clk_trunk_0_3_net 18.4, clk_trunk_4_7_net 15.3
    trunk met3 and met4 inside the pin gaps 449.4 um (information)

The latest sink hangs on tap 2 (slow corner, without the derates that the
report adds)::

    clk_trunk_root/Y    clkinv_16  load 0.452 pF  0.292 ns
    clk_trunk_0_3/Y     clkinv_16  load 0.295 pF  0.649 ns
    clk_trunk_2_3/Y     clkinv_16  load 0.124 pF  0.317 ns
    clk_tap_2_delay_0/X clkbuf_1   load 0.010 pF  0.275 ns
    clk_tap_2/Y         clkinv_4   load 0.155 pF  0.373 ns, slew 0.467 ns (0.276 ns estimated at the tree)
    clk_tap_2_mid_1/X   clkbuf_16  load 0.266 pF  0.638 ns
    clk_tap_2_leaf_14/X clkbuf_16  load 0.103 pF  0.449 ns

Two causes remain. Tap 2's net again routes far longer than its estimate:
the bound kept it a clkinv_4, whose slew went from 0.28 to 0.47 ns, and the
balance also gave its group a delay stage. And the met3 reserve along the
trunk's rows, which took the root net's wire below met3 from 89.0 to 8.0 um,
also made the root net longer: 1,720.6 um of met3 and 1,088.0 um of met4,
through the pin gaps, against 1,562.9 and 8.2 um in full-35 (0.452 pF
against 0.323 pF), which delays every sink. A balance by delay stages alone,
with the taps and mid buffers at full strength, and a reserve that leaves the
trunk's own rows to the trunk are the next changes; neither has been run.

Sign-off of full-37's database in the checkout (``signoff run --record``
with the open items of 71264ef, ``runs/signoff.csv``):

::

    SIGNOFF FAIL diaspore_nlc (not signed off): 26 passed; failed: clocks; open: slack, electrical
    slack       setup/func/ss_100C_1v60 -0.088 ns, 1 of 12,221 endpoints (u_tile_1/chain_out[0][35]),
                hold +0.059 ns
    clocks      slew/func/tt_025C_1v80 and slew/shift/tt_025C_1v80: 158.19 ps (at most 150) at
                u_tile_0/u_lane_0/shadow_im[4]$_SDFFE_PP0P_/CLK, 22 of 5,956 pins over; the
                port-skew item open since full-33: nothing fails under it
    electrical  slow corner 1,053 slew pins (worst 4.327 ns, place11142/A) and 34 capacitance pins,
                typical 183 and 19, fast 44 and 9, the same in shift; scan_out port buffers
    drc 1,420 s, lvs, routing, antenna, parasitics, power 106.56 mW, IR 0.88% / 0.74%: pass
    own checks: scan shift 8 of 8 chains, reset-x 111 of 111

Against full-35, setup (-0.088 against -0.237 ns), the port-register skew
(passes against 0.617 ns), insertion (3.665 against 3.787 ns), skew (0.718
against 0.973 ns), the first route's overflow (28 against 50) and the trunk
wire below met3 (58.6 against 173.6 um) are better; slew and capacitance
(1,053 and 34 pins against 817 and 22 at the slow corner) and the clock slew
(158.19 against 140.58 ps) are worse. Against full-30, setup and the trunk
wire are better, and the insertion delay, skew and overflow (26) are not.
Where the clock slew and the added slew pins come from has not been traced.
full-37 is the handed-off database.
