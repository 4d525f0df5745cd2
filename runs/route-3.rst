route-3: padded lane cells and more reserve on met2
===================================================

Route-3 takes the three changes that the marker analysis of route-2 called
for (``runs/route-2.rst``): the lanes' o22ai, a21oi and o21ai cells keep a
free site on each side in every legalization, the middle-gap stubs are capped
at 15% during global placement, and global routing keeps more reserve on met2.
It starts again from the floorplan of route-2 (the same synthesis netlist and
floorplan, flow of a74b639).

Placement and clock tree
------------------------

::

    Padding: 8024 lane cells keep a free site on each side
    3_placed slow setup WNS 0.588 ns TNS 0.00 ns, fast hold WNS 0.061 ns TNS 0.00 ns
    4_cts slow setup WNS 0.057 ns TNS 0.00 ns, fast hold WNS 0.051 ns TNS 0.00 ns

A scan of every row of the placed database found 12,499 neighbours of padded
cells and none of them closer than one site. Channel density (cells only, in
100 x 50 um bins, clock-tree database) has a mean of 58.9% and a maximum of
74.1%. The lower stub cap moved cells back into the channel, and setup after
placement is 0.45 ns better than route-2's.

Clock targets on the clock-tree database (``scripts/clock_targets.tcl``,
placement parasitics, so estimates):

::

    PASS insertion_delay: clk 3.176 ns at the slow corner, limit 3.5 ns (fast corner 1.290 ns)
    PASS clock_skew: clk 0.529 ns at the slow corner, limit 0.7 ns (fast corner 0.186 ns)

Global routing
--------------

Two copies of the clock-tree database were routed side by side:

=========================== ========= ======== ======== ======================
met1 / met2 / met3 / met4   Overflow  met2 use met4 use Setup WNS, TNS (ns)
=========================== ========= ======== ======== ======================
0.25 / 0.15 / 0.1 / 0.1     306       56.9%    23.6%    -0.627, -1.41
0.25 / 0.3 / 0.1 / 0.1      392       63.4%    30.8%    -0.101, -0.36
=========================== ========= ======== ======== ======================

The second takes about 16,000 units of north-south demand off met2 and puts
11,000 on met4, which is what the marker analysis asked for, and its timing is
better, so detailed routing starts from it. Both end with more overflow than
route-2 (167), since the padding takes area in the lanes. Hold is +0.052 ns.
Only one trunk net lost the trunk rule (GRT-0273 on ``clk_trunk_2_3_net``),
against four in route-1 and route-2.

::

    met1            323765        187168           57.81%             2 /  1 / 115
    met2            237325        150430           63.39%             0 /  2 / 131
    met3            248359        123972           49.92%             2 /  0 / 120
    met4            151488         46579           30.75%             1 /  2 / 26
    Total           960937        508149           52.88%             5 /  5 / 392
    5_global_route slow setup WNS -0.101 ns TNS -0.36 ns, fast hold WNS 0.052 ns TNS 0.00 ns

The step took 29 minutes (pin access 10 minutes, first route 11).

Timing ECO on a small routed design
-----------------------------------

The timing ECO before the filler cells (``flow/eco.tcl``) had not run on a
routed database. It was run on the flow's own small example (gcd, sky130hd,
met1 to met4, both corners, a 3.0 ns clock so that setup misses after routing)
with the project's hooks, through fill and GDS. It failed in four ways, each
fixed in a74b639:

* buffering stopped the repair (RSZ-0074, no tree from the global routes of a
  routed database), so the ECO sizes cells and swaps pins only;
* the fill step erases the slack margins before the hook runs, so the repair
  ran without them; they are now settings of the ECO's own;
* pin swaps change a cell's nets but not its master or place, so those nets
  kept their old wires; the ECO now compares the nets too;
* nothing timed the result; the ECO now extracts the repaired database again
  and reports it (stage ``5_2_eco``).

After the fixes the small design ran to GDS: 7 cells resized and 26 pins
swapped, 29 nets routed again (router markers 119, 55, 28, 0), antennas clean,
and the ECO's setup figure (-1.902 ns after repair) within 32 ps of the final
report's. Hold repair was not exercised, since hold was met there, and it may
meet the same buffering limit.

Detailed routing
----------------

Detailed routing runs at 14 threads. Counts at the end of each round:

==========  ===========  ===========
Round       route-3      route-2
==========  ===========  ===========
0           116,902      121,658
1           102,123      101,708
2           95,525       94,659
3           57,354       54,263
4           39,758       37,086
5           31,392       29,396
6           26,719       24,757
7           23,967       21,256
8           21,816       18,167
==========  ===========  ===========

Through round 8 route-3 follows route-2 within a fifth, and both stay behind
route-1 (30,825 in round 4), whose placement was packed to 0.60 with
routability mode on. Neither the padding nor the wire moved from met2 to met4
made the router converge faster, so the markers are not mainly a matter of
pin access or of met2 alone. What the three runs share is the channel's
east-west supply: the guides of route-2 cross the two marker spots with 95 to
101% of the usable met1 and met3 tracks, and spreading the cells only adds
wire there. Round 8 took 37 minutes, alone on the machine, against 12 to 16 for rounds
4 to 7. The run goes on at the time of this record.

The placement of the clean clone of a74b639 that ran ``make ci`` (8 threads)
is byte-identical to this run's (4 threads).
