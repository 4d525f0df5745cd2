route-2: spread placement and a routed database
================================================

Run route-1 showed that the detailed router's markers gathered in the lanes of
tiles 0 and 1, on met1 and met2 at the cell pins, where the placer had packed
the cells to its target density of 0.60. Route-2 starts again from synthesis
with the placement spread, and then routes to the end.

Placement
---------

The placer's target density is now 0.50 and its routability mode is off. At
0.60 the mode inflated cells in the congested lanes and then stopped short of
the target (GPL-0089, overflow 0.19), so the lanes kept their density. At 0.50
the cells lie nearly evenly over the channel and the west band, and the
middle-gap stubs keep their cap of 30%.

Cell density in bins of 100 x 50 um, over the channel (y from 440 to 640 um,
x from 300 um), on the clock-tree database:

::

    channel bins 120 mean 0.577 max 0.684
      50%: 27   55%: 44   60%: 37   65%: 8

The spread costs wire: setup after placement fell from +0.730 ns (place-7) to
+0.137 ns, and after the clock tree from +0.144 ns to +0.083 ns. Clock skew
within ``clk`` rose from 0.617 to 0.673 ns and insertion from 3.262 to
3.300 ns (placement parasitics), against limits of 0.7 and 3.5 ns.

A second placement with one site of padding on each side of every cell, for
pin access, stopped in detailed placement: the legalizer placed every cell,
but its own check then failed on 213 cells (DPL-0011, DPL-0033), none of them
closer than two sites to a neighbour. That variant was left, since its cause
was not found within the session.

The clean clone of ca578b2 that ran ``make ci`` at 8 threads wrote a placed
database byte-identical to the one of this run, which was placed at 4 threads.

Global routing
--------------

Three copies of the clock-tree database were routed globally side by side,
with three sets of layer adjustments. The first route's overflow decided:

======================== =================== ====================================
met1 / met2 / met3 /     Overflow            Outcome
met4 adjustment
======================== =================== ====================================
0.25 / 0.15 / 0.1 / 0.1  167 after 30 rounds taken, 30 minutes for the step
0.45 / 0.35 / 0.1 / 0.1  5,871 congested    stopped after 20 rounds
                         cells in round 20
0.6 / 0.45 / 0.2 / 0.15  20,000 congested    stopped after 20 rounds
                         cells in round 20
======================== =================== ====================================

Every congested cell of the two stopped runs was horizontal. The channel's
east-west nets have only met1 and met3, and with the larger reserve on met1
they no longer fit, so the detailed router keeps met1 at 0.25. Usage in the
run that was taken:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            323796        192019           59.30%             2 /  1 / 21
    met2            292367        170204           58.22%             0 /  2 / 101
    met3            248359        118638           47.77%             2 /  1 / 39
    met4            151488         34114           22.52%             0 /  1 /  6
    Total          1016010        514975           50.69%             4 /  5 / 167

    5_global_route slow setup WNS -0.283 ns TNS -0.28 ns, fast hold WNS -0.022 ns TNS -0.02 ns

The remaining setup miss is one endpoint (``u_seq/busy``) and the hold miss one
scan input of the output FIFO. Both are left to the timing ECO after detailed
routing. The router dropped the trunk rule from four trunk nets again
(GRT-0273 on ``clk_trunk_2_3_net``, ``clk_trunk_0_3_net``,
``clk_trunk_4_7_net`` and ``clk_trunk_root_net``), and the hook before
detailed routing gives it back.

Detailed routing
----------------

Detailed routing of that database ran at 14 threads, alone on the machine
until round 7. Counts at the end of each round, from its log:

==========  ===========  =============  ===========
Round       route-2      route-1        Time (min)
==========  ===========  =============  ===========
0           121,658      115,585        15
1           101,708      101,321        14
2           94,659       95,611         14
3           54,263       50,066         22
4           37,086       30,825         17
5           29,396       21,828         12
6           24,757       16,986         12
7           21,256       13,655         15
8           18,167       not run        32
==========  ===========  =============  ===========

Round 8 ran beside the placement and global routing of route-3, but
route-3's own round 8 took 37 minutes alone on the machine, so the long round
is the router's own schedule more than the load. At 14 threads a round takes about a third of its time at 8, but the spread
placement converges more slowly than route-1 from round 4 on, at about a
sixth fewer markers a round. At that pace the router would need some 25 more
rounds, more than the session had left. It ran on while the next placement
and its global routes were made beside it, and was stopped in round 9 when
route-3 was ready for detailed routing.

Where the markers are
---------------------

The router's report written after round 5 lists 18,554 markers (it keeps at most
10,000 of one kind, so the shorts are cut off there): 78% on met1 and 19% on
met2, in the channel between x = 600 and 1,000 um and between x = 1,400 and
1,800 um, at y = 550 to 650 um. By net they are in the lanes and the
tile-level logic of tiles 0, 1 and 2.

The global-route guides saved in the database (650,730 of them, within 1 to
4% of the router's own layer totals) were counted against vertical cuts
across the channel. The channel has about 713 usable east-west tracks at the
router's reserve (404 on met1, 309 on met3). The crossings peak at the two
marker spots: 721 at x = 980 um and 708 at x = 1,642 um (the mouth of the
middle gap), against 415 to 556 elsewhere. Top-level buses are only 15 to
20% of the crossings there. The rest is the local logic of a lane's Booth
partial products over its tile's carry-save compressor, whose nets give
about 70% of the east-west and 85 to 90% of the north-south demand inside
each spot.

In 50 x 50 um bins the markers follow north-south demand (met2 at 94% of its
capacity in the marker bins, 61% elsewhere) and pin density (332 against 266
pins per 1,000 um2), not cell density (54% against 59%). The o22ai cells of
the lanes lie under markers 2.2 times as often as their share of the area,
a21oi and o21ai 1.4 to 1.5 times. Tile 1 also has 1,253 cells in the north
stub of the middle gap, and 291 of the 351 nets through that mouth are its
own. The SRAM data pins are not involved: 3.5% of the markers lie within
50 um of them, which cover 31% of the channel.

The padding trial failed because every padded cell was checked against the
well taps, which took the global padding too: 213 tie cells that the
detailed-placement hook fixes one site from a tap could then not satisfy both.
Taps take no padding now.

What route-3 changes, each for a figure above:

* the lanes' o22ai, a21oi and o21ai cells (8,024) keep a free site on each
  side in every legalization, and the improver that ignores padding is off;
* the middle-gap stubs are capped at 15% instead of 30% during global
  placement, to keep tile 1's compressor out of the north stub;
* a global-route trial with more reserve on met2, which would move
  north-south wire to met4 (54% in the marker spots).
