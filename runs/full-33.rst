Runs full-33 to full-35: the template-write change laid out
===========================================================

8cb4916 changes the RTL: a TEMPLATE write that the register file has carried
out goes on to the template macros through a ``clk`` reset. Before it, the
write pulse, the west bus's held write and the tiles' macro select, write,
address and data registers took ``rst``, so a reset that took effect in the
few cycles between the register file's access and the macro's write edge
dropped a write whose ``reg_ack`` still rose. The bench's ``reset_template``
run (0fa9d3e) sweeps ``rst_n`` over every ``clk`` cycle of such a write:
on the RTL before the change it loses TEMPLATE129, 278 and 427 (one cycle of
assertion times, at 8 and at 6 lanes), and on 8cb4916 it passes.

Every earlier layout holds the old RTL, so full-33 is a new run from
synthesis: ``make signoff`` on a clean clone of 8cb4916 with ``build/``
empty, ``NUM_CORES`` 8 and the router at its pinned 14 threads.

Placement, tree and global routing
----------------------------------

::

    1_synth                 52,958 cells (synth_stat)
    3_placed slow setup WNS 0.381 ns, fast hold WNS 0.023 ns
    4_cts slow setup WNS 0.051 ns, fast hold WNS 0.050 ns
    first global route: met1 0, met2 34, met3 12, met4 4 overflow (50 in all), 40.60% used
    repair_design: 172 slew and 90 capacitance misses, 304 buffers in 255 nets
    repair_timing: final WNS 0.050 ns, 39 hold buffers
    Guide check: 472987 guides read, 0 inside a macro on an obstructed layer, 0 nets
    Antenna repair at global routing: 645 nets over the ratio before the repair, 2 after (4,868 diodes)
    5_global_route slow setup WNS -0.231 ns TNS -0.26 ns, fast hold WNS 0.050 ns

The step took 972 s. The first route has 50 overflow against full-12's 26,
in the same tiles along the template macros' pin edge and at the middle
gap's mouth.

Trial grt-m1: repair margins at global routing
----------------------------------------------

A copy of full-33's clock-tree database ran the global-route step with
2640f19's ``NLC_GRT_SLEW_MARGIN`` 50 and ``NLC_GRT_CAP_MARGIN`` 20 (4
threads), to give the nets room for the antenna diodes that come after the
repair:

::

    repair_design: 5,234 slew and 107 capacitance misses at the margins, 5,007 cells resized,
        793 buffers in 572 nets (+0.9% area), 2,059 s
    repair_timing: final WNS 0.015 ns
    Antenna repair at global routing: 594 nets over the ratio before the repair, 1 after (2,952 diodes)
    Guide check: 494828 guides read, 3 inside a macro on an obstructed layer, 3 nets
    5_global_route slow setup WNS -0.389 ns TNS -2.14 ns, fast hold WNS 0.050 ns

The margins bring setup to zero before the antenna repair, as in full-23,
but the repair's diodes and reroutes then leave it 0.158 ns worse than
full-33's, and three guides of the repair's reroutes lie in SRAM corner
tiles (``u_buffer_1``, ``u_buffer_2`` and ``u_tile_2``'s template macro).
The margins stay off; full-33 went on without them.

Detailed routing and antenna rounds
-----------------------------------

::

    markers after rounds 0 to 16: 51,748 36,548 33,429 9,593 3,259 1,807 1,276 856 589
        549 153 84 47 43 39 39 0
    Antenna round 0: 86 nets violate, 418 diodes, reroute 9,997 ... 13 13 0 (15 rounds)
    Antenna round 1: 9 nets violate, 88 diodes, reroute 1,876 552 501 220 65 62 62 1 1 0
    Antenna round 2: 0 nets violate
    5_2_route 7,161 s

The route reached no markers after round 16 (full-15: round 21), and two
antenna rounds left no net over the ratio.

Timing ECO
----------

The fill step's ECO (``flow/eco.tcl`` of 8cb4916) on the routed database:

::

    5_2_routed slow setup WNS -2.224 ns TNS -27.02 ns, fast hold WNS 0.017 ns
    [INFO RSZ-0051] Resized 408 instances: 408 up
    [INFO RSZ-0043] Swapped pins on 61 instances.
    repair_timing final WNS -0.257 ns (estimate before the reroute), 11 hold buffers
    Timing ECO: 10 nets under a non-default rule held as fixed wires for the reroute
    markers after rounds 0 to 13: 8,512 4,554 3,726 2,095 1,253 834 384 306 171 115 46 2 2 0
    no net over the antenna ratio after the reroute
    Timing ECO: 10 held nets released, each with its wire as before
    5_2_eco slow setup WNS -0.359 ns TNS -1.04 ns, fast hold WNS 0.048 ns

The step took 2,018 s, a third of full-30's ECO. The worst paths before it
end at tile 1's partial-sum registers, as in every earlier route.

Sign-off
--------

``make signoff`` went on to the views, the signoff command and the own
checks:

::

    OPEN  electrical   6 of 19 items passed
            fail slew/func/ss_100C_1v60: 822 pins over; worst ANTENNA_2834/DIODE 2.996 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 22 pins over; worst place8794/X 530.7 fF (at most 353.4)
            (and tt_025C_1v80: 157 and 14, ff_n40C_1v95: 42 and 8, each the same in shift)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[7]
    OPEN  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -0.29242 ns (at least 0), u_tile_1/u_lane_0/g_direct.digits[2]$_SDFFE_PP0P_/Q
            to u_tile_1/chain_out[0][9]$_DFF_P_/D; 6 of 12221 endpoints miss, by 0.5737 ns in all
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.61687 ns (at most 0.5), u_detect/entry_position[20]$_DFFE_PP_/CLK at 3.401, mean 2.785
    FAIL  routing      4 of 5 items passed
            fail rules/Metal_Spacing/met3: 4 ...: clk_trunk_root_net and u_detect/net12376 at 1014.070 561.612 um, ...
    FAIL  drc          3 of 4 items passed, 1142 s
            fail rule/m3.2: 2 of 'm3.2 : min. m3 spacing : 0.3um' at (1030.90, 561.61), (1014.07, 561.61)
    SIGNOFF FAIL diaspore_nlc (not signed off): 23 passed; failed: routing, drc, clocks; open: slack, electrical
    figures: ... synth_cells=52950 power_mw=106.33 setup_slack_ns=-0.29242 hold_slack_ns=0.077736 ...
    scan shift: 8 of 8 chains (838 flops each on clk, 90 on rclk); reset_x: 111 of 111 checks
    clock targets: FAIL (clock_skew, insertion_delay, trunk_layers, utilization)

With the broad open items of 8cb4916 (one row for all of slack, one for all
of electrical) the electrical check also hid ``port_buffers``: the scan
stitching after placement joins each chain's last register to its
``scan_out`` port, and three of those registers also drive logic. The open
items are now keyed to the items that fail.

The spacing faults: ``u_detect/net12376`` was routed again by the ECO, since
its driver ``u_detect/place9346`` went from buf_2 to buf_6 and moved 5.4 um.
The trunk root runs there on met3 at y = 562.02 um, 0.6 um wide under the
trunk rule. The router read the held wire at met3's default width of 0.3 um
and kept 0.3 um from that narrow image, 0.15 um from the real edge.
9b928c9 covers each held segment with an obstruction of the rule's width for
the reroute (124 on this database).

The clock figures of ``scripts/clock_targets.tcl`` on the views:

::

    clk  slow insertion  3.786 ns at u_tile_0/u_lane_1/negated_im[5]$_SDFFE_PP0P_/CLK
    clk  slow skew       0.975 ns
    rclk slow insertion  0.867 ns, skew 0.014 ns
    clk  fast insertion  1.332 ns, skew 0.276 ns
    Totals: 8 trunk nets, below met3 29.9 um of pin access and 173.6 um away from the pins
    FAIL utilization: 36.08%, target 46% within 1 point

The tree step's balance had brought the groups' mean arrivals to 2.814 to
3.035 ns by its estimate, weakening tap 2 (``clk_tap_2``) to a clkinv_2. On
the routed parasitics that tap drives its two mid buffers (0.181 pF) with a
0.978 ns slew, its mids leave at 3.21 to 3.24 ns against 2.40 to 2.85 ns for
the other groups, and its registers set both the insertion delay and the
skew. full-30's tree (full-15's) had met both.

Trial cts-2: no clkinv_2 in the balance
---------------------------------------

full-33's placement through the tree and global-route steps with
``NLC_CLOCK_BALANCE_CELLS`` of clkinv_16, clkinv_8 and clkinv_4 (4 threads):

::

    Clock balance round 5: group means 2.764 to 3.013 ns against 3.006 ns, 0 taps changed
    4_cts slow setup WNS 0.079 ns, fast hold WNS 0.051 ns
    Guide check: 474971 guides read, 1 inside a macro on an obstructed layer, 1 nets
      buffer_address\[30\] met1 u_buffer_2/u_macro (1835.40 683.10) - (1842.30 690.00)

The guide check stopped the step on the corner tile of ``u_buffer_2`` where
full-21 and full-23 had left theirs. The setting stays as it was.

The open items keyed to items
-----------------------------

``signoff/pending`` now names each failing item (``slack:setup/func/...``,
each slew and capacitance item by mode and corner, ``port_buffers``,
``clocks:port_skew/...``, ``routing:rules/Metal_Spacing/met3``,
``drc:rule/m3.2``). ``signoff run signoff/diaspore_nlc.toml --record`` in
the checkout, on full-33's database and views:

::

    PASS  lock         2 of 2 items passed
    OPEN  electrical   6 of 19 items passed
    OPEN  slack        35 of 36 items passed
    SIGNOFF OPEN diaspore_nlc (not signed off): 24 passed; open: routing, drc, slack, clocks, electrical

Every failing item has its row and every row has a failing item under it,
so any other miss under these checks now reads SIGNOFF FAIL. This run
renewed ``runs/signoff.csv``.

full-35: the ECO with keep-outs over the held wires
---------------------------------------------------

full-35 runs the fill step of 9b928c9 (``make orfs-do-5_3_fillcell``,
``NUM_CORES`` 8, the router at its pinned 14 threads) on full-33's detailed
route in a source copy, then ``make finish views``. The sizing is full-33's
(408 cells up-sized, 61 pin swaps, 11 hold buffers); the reroute has 124
keep-outs over the ten held wires:

::

    Timing ECO: 124 keep-outs at the rules' widths over the held wires
    markers after rounds 0 to 16: 8,668 4,575 3,693 2,122 1,143 675 468 328 288 275 103 23 2 1 1 1 0
    antenna round: 2 nets, 41 diodes, reroute 770 222 168 59 43 43 3 2 2 0
    Timing ECO: 10 held nets released, each with its wire as before
    5_2_eco slow setup WNS -0.304 ns TNS -0.87 ns, fast hold WNS 0.047 ns

The keep-outs leave no marker of their own: the router judges no fault
between them and the held wires, and the reroute ends as full-33's did,
three rounds later. The step took 2,560 s. ``signoff run
signoff/diaspore_nlc.toml --record`` in the checkout on its database and
views:

::

    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed, 1021 s
    OPEN  electrical   6 of 19 items passed
            fail slew/func/ss_100C_1v60: 817 pins over; worst ANTENNA_2834/DIODE 2.996 ns (at most 1)
            (capacitance 22, typical 157 and 14, fast 42 and 8, the same in shift; port_buffers as full-33)
    OPEN  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -0.237 ns (at least 0), u_tile_1/u_lane_1/g_delay.digits_delayed[13]$_SDFF_PP0_/Q
            to u_tile_1/chain_out[0][9]$_DFF_P_/D; 5 of 12221 endpoints miss, by 0.4134 ns in all
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.61727 ns (at most 0.5), u_detect/entry_position[20]$_DFFE_PP_/CLK at 3.404, mean 2.786
    SIGNOFF OPEN diaspore_nlc (not signed off): 26 passed; open: slack, clocks, electrical
    figures: ... power_mw=106.33 setup_slack_ns=-0.237 hold_slack_ns=0.076174 ...
    scan shift: 8 of 8 chains; reset_x: 111 of 111 checks
    clock targets: insertion 3.787 ns, skew 0.973 ns, trunk 173.6 um below met3 away from the pins, 36.08%

The spacing faults are gone and routing and DRC pass. The open items for
them were taken out before this run, which renewed ``runs/signoff.csv``.
full-35 is the handed-off database.

full-34: repeaters on every net over a limit (trial)
----------------------------------------------------

Beside full-35, at low priority, full-33's route through the ECO of 2640f19
with ``NLC_ECO_REPEATERS`` = 1: after the same sizing, 157 buf_8 repeaters on
158 nets that carry the 839 pins over their limits (865 antenna diodes moved
to the repeaters' nets), 168 cells added and 148 nets routed again. Its
reroute read 20,251 12,232 10,780 8,719 7,304 6,099 4,789 4,032 3,762
markers in rounds 0 to 8 and was stopped for time. Like
full-29 and full-31, it disturbs far more of the channel than the sizing
ECO, whose reroute had 8,512 markers after round 0.
