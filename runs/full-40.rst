Runs full-40 and full-41: the trunk routed on its own, leaves split by span
===========================================================================

full-37, the handed-off layout, missed the ``clk`` insertion delay (3.665 ns)
and skew (0.718 ns) and the clock slew at the typical corner (158.19 ps at
22 register clock pins), and its first global route ended with 28 overflow
against full-30's 26. Two causes were open: the global router's congestion
rounds take the trunk's long nets out of the channel (full-38's root net ran
540 um south and back, trials rt-30 and rt-100), and the leaf
``clk_tap_2_leaf_3`` drove 22 registers spread over 101 by 136 um through
545 um of met1 and met2. The clock nets stay on met3 and met4.

Trial tr-1: the trunk nets routed again on their own
----------------------------------------------------

``flow/trunk_route.tcl`` (3438036) on full-39's global-route database (4
threads, 4 s): the eight nets under the trunk rule are routed alone with
``grt::add_net_to_route``, on met3 and met4, and the router saves guides for
those nets only, so every other net keeps its guides. Their met3 and met4
guides lie between y = 552.0 and 572.7 um, the root net's on one tile row
from the pin to the centre (x = 6.9 to 1,642.2 um). Arrivals on the global
routes' parasitics (slow corner, ``estimate_parasitics -global_routing``),
before and after:

::

    group           before: mean   latest     after: mean   latest
    clk_tap_0               3.226   3.359            2.880   3.013
    clk_tap_2               3.604   3.677            3.226   3.298
    clk_gate_tap_3          3.503   3.584            3.125   3.205
    clk_tap_4               3.210   3.360            2.836   2.986
    clk_tap_7               3.356   3.386            2.987   3.017

Every group moves about 0.37 ns earlier. A met3 guide added 100 um above the
die's south edge for the root net stops the check (``trunk route: 1 guides
outside the channel``).

Trial cts-4: leaves split by span
---------------------------------

3438036 splits a leaf group further while its registers span more than
``NLC_CLOCK_LEAF_SPAN`` (150 um, width plus height). On full-37's placement
27 of 360 leaves spanned more than 150 um (``clk_tap_4_leaf_16`` 408 um,
``clk_tap_2_leaf_3`` 237 um); the tree step now builds 406 leaves, the widest
154 um by the pins' shapes, and the balance ends with group means of 2.807 to
3.086 ns against 2.794 to 3.079 ns before (3 min 32 s).

Trials res-2 to res-9: the met3 reserve and the first route's overflow
-----------------------------------------------------------------------

The flow's global-route step on a tree database, ``NUM_CORES`` 8 (res-2 and
res-3: 4), first route only unless stated. The wide reserve is the flow's of
full-37 to full-39 (a share of met3 over the trunk's rows, one tile to each
side); the reserve along the trunk's own route is 0997356's (per trunk net,
over the met3 guides of the trunk routed alone, the trunk nets without their
rule during the step).

::

    trial   tree              reserve                          first route overflow
    res-2   full-39's         wide 0.2                         23 (met1 2, met2 14, met3 5, met4 2)
    res-3   full-39's         wide 0.3                         25
    full-39 full-39's         wide 0.4                         49
    res-1   full-39's         none                             10
    res-5   span-split        wide 0.3                         42 (met1 6, met2 19, met3 12, met4 5)
    res-6   span-split        wide 0.2                         32 (after a second pass, see below)
    res-7   span-split        0.25 per net, own route          31 (met1 3, met2 10, met3 18, met4 0)
    res-8   span-split        0.2 per net, own route           30 (met3 20)
    res-9   span-split        none                             7 (met1 0, met2 1, met3 5, met4 1)

res-4 (wide 0.4 on the span-split tree) was stopped in its second pass. With
the rule on the trunk nets the router, when its rounds end with overflow,
drops one net's rule (GRT-0273) and starts again: res-4 dropped
``clk_trunk_4_7_net``'s after 100 rounds and res-6 ``clk_trunk_6_7_net``'s
after 65. In res-7 10 of the 13
congested tiles lay in the tile row along the template macros' pin edge
(y = 434.7 um). The reserve's cost falls on met3, which the trunk's rows
already fill to about 72% without it (res-1: 72 to 83 of 357 tiles in each
of those rows with no free met3 track). 658214f turns the reserve off.

res-7's step went on to its end: setup at global routing -0.707 ns during
the repair and -2.773 ns after the antenna repair. res-9's: setup -0.002 ns
after the repair and -2.180 ns after the antenna repair (3,342 diodes), the
worst path ending at tile 1's partial-sum register ``chain_out[0][35]``,
whose buffer then drives 0.423 pF (23 loads with the diodes).

Trial tr-2: the detailed-route stage's start on res-9
-----------------------------------------------------

The stage of 658214f up to its start hook on a copy of res-9's result
(``SKIP_DETAILED_ROUTE`` 1): ``flow/clock_trunk.tcl`` gives the eight nets
their rule again and the trunk route keeps their guides between y = 552.0 and
572.7 um. On the global routes' parasitics the latest arrival falls from
3.673 to 3.285 ns (tap 2's group), and the group maxima lie between 2.839
and 3.285 ns.

Run full-40: make signoff of 0997356, stopped
----------------------------------------------

``make signoff`` on a clean clone of 0997356 (reserve 0.25 per trunk net),
``NUM_CORES`` 8. Its first global route matched res-7 tile for tile after
every tenth round (31 overflow), and the run was stopped there for 658214f.

Run full-41: make signoff of 658214f
------------------------------------

``make signoff`` on a clean clone of 658214f with ``build/`` empty,
``NUM_CORES`` 8 and the router at its pinned 14 threads.

::

    synthesis to clock tree: 16 min (3_3_place_gp 455 s, 4_1_cts 218 s)
    first global route: 7 overflow (met2 1, met3 5, met4 1), the same tiles as res-9 after every tenth round
    5_global_route slow setup WNS -2.180 ns TNS -71.22 ns, fast hold WNS 0.053 ns (as res-9)
    guide check: no guide deeper than a macro's edge band, none in it
    trunk route before detailed routing: the eight nets' guides between y = 552.0 and 572.7 um
    detailed route: 55,536, 39,068, 35,161, 12,220, 4,917, 2,695 ... 27, 27, 0 markers after round 16 (60 min)
    antenna repair in the stage's session: signal 11 in GlobalRouter::addDirtyNet at its first diode

The global router kept the eight trunk nets as its list of nets to route for
the rest of the stage's session, so the antenna repair rebuilt its nets from
those alone and crashed when a diode joined another net. ae2a11a makes the
list whole again after the trunk route (seen on this route with the trunk
nets' wires removed and routed again: the repair crashed without the change
and inserted 175 diodes with it). The stage had kept its route before the
repair (``5_2_route_drt.odb``), and ``scripts/route_resume.tcl`` (84e61e2)
ran the rest of the stage from it in a session of its own, in the clone
brought to 84e61e2:

::

    antenna rounds: 80 nets over the ratio, then 8, 1 and 0; each reroute ended without markers
        (4,272 to 0 in 10 rounds, 1,050 to 0 in 5, 142 to 0 in 4), 1,766 s
    5_2_route.odb written; the fill step's timing ECO then stopped reading its parasitics:
        STA-1670, syntax error in the slow SPEF at the net clk

The antenna rounds' reroutes rewrote ruled nets' wires (the opcode counts of
six of the eight trunk nets and of ``clknet_0_rclk`` changed), and ``clk``,
the pin's net, lost its met3 segment from the pin to x = 13.57 um: its met3
path holds one point. The extractor then found no connection on ``clk`` and
wrote it without a ``*CONN`` section, which the ECO's reading of the
parasitics rejects. The timing ECO holds the ruled nets as fixed copies for
its reroute (flow/eco.tcl); the antenna rounds do not. No later stage ran,
so full-41 has no final database and no sign-off.

Clock targets on the route before the antenna rounds (``5_2_route_drt.odb``,
parasitics extracted at both corners with ``flow/eco_extract.tcl``,
``scripts/clock_targets.tcl``):

::

    clk  slow insertion  3.261 ns at u_tile_1/u_lane_0/parity$_SDFFE_PP0P_/CLK   (limit 3.5; full-37 3.665)
    clk  slow earliest   2.554 ns at u_buffer_2/u_macro/clk0
    clk  slow skew       0.707 ns                                                (limit 0.7; full-37 0.718)
    clk  fast insertion  1.174 ns, skew 0.214 ns
    trunk below met3: 24.5 um of pin access, 61.6 um away from the pins (full-37 58.6 um, full-30 69.5 um)

The trunk routed on its own takes the insertion delay 0.404 ns below
full-37's. The skew misses by 7 ps, between a register of tile 1 and the
clock pin of a buffer macro, which has a leaf of its own and is the earliest
sink; the balance matches the taps' mean register arrivals and leaves the
macro leaves as they are.

Trial ant-2: the antenna rounds with the ruled nets held
--------------------------------------------------------

31def56's ``flow/antenna_repair.tcl`` through ``scripts/route_resume.tcl`` on a
copy of full-41's saved route (``5_2_route_drt.odb``):

::

    held: 10 nets under a non-default rule as fixed wires, 95 keep-outs at the rules' widths
    antenna rounds: 80 nets over the ratio, then 8, 1 and 0; each reroute ended without markers
        (4,275 to 0, ... to 0, 78 to 0)
    held nets released, each with its wire as before; 0 net and 0 pin antenna violations

The ten ruled nets' wires in the stage's database are opcode for opcode those
of the route before the rounds, and the extractor writes ``clk`` with its pin
and the root inverter's input again.
