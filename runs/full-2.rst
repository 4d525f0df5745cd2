full-2 and full-3: the first full pass to GDS and a sign-off verdict
====================================================================

Full-2 was ``make signoff NUM_CORES=4`` from a clean clone of the flow of
154dece (98550d4 and 1139055 came in before the files they change were read),
with an empty HOME and ``build`` linked outside the checkout. It went through
every stage to GDS, wrote the hand-off views, ran the whole ``signoff run`` and
the project's own checks, and ended on the failed verdict. Its build folder was
lost when the machine was replaced, so full-3 repeated it from a clean clone of
3896a36, whose flow is the same and whose sign-off configuration drops the
unused shift entry for the reset bypass. Full-3 repeated every figure of
full-2 that was compared (global routing, each router round, the antenna
count, the routed timing below). The picture and the excerpts are full-3's.

Stages
------

Synthesis, placement, the clock tree and global routing repeated route-3
exactly (392 overflow, setup -0.101 ns, TNS -0.36 ns, hold +0.052 ns at the
global-route estimate). The detailed router, bounded to rounds 0 to 4 at its
pinned 14 threads, gave route-3's counts in both runs:

==========  ===========
Round       Markers
==========  ===========
0           116,902
1           102,123
2           95,525
3           57,354
4           39,758
==========  ===========

In full-2, alone on the machine, rounds 0 to 4 took 88 minutes; in full-3,
beside two global-routing trials (``runs/grid-1.rst``), the step took 2 h 55.
Antenna repair and the timing ECO were skipped, since the route still had
markers:

::

    Antenna repair skipped: detailed routing left markers (20110 or more in its report); 796 nets violate the antenna rules

Fill, the final report, GDS and the views took about 12 minutes after routing.

Timing on the routed database
-----------------------------

::

    5_global_route slow setup WNS -0.101 ns TNS -0.36 ns, fast hold WNS 0.052 ns TNS 0.00 ns
    5_2_routed slow setup WNS -1.338 ns TNS -56.85 ns, fast hold WNS 0.031 ns TNS 0.00 ns

The worst path runs from ``u_input/read_pointer`` to ``u_detect/s1_rows[22]``.
Three of its stages carry long, detoured wires, and the launch clock arrives
0.7 ns after the capture clock:

::

    3.797    clock network delay (propagated)
    1.845    6.815 v u_input/place15319/X (sky130_fd_sc_hd__buf_12)
    1.334    9.195 ^ wire16750/X (sky130_fd_sc_hd__buf_16)
    1.737   11.351 v u_detect/_15836_/Y (sky130_fd_sc_hd__nand2_2)
   17.036   data arrival time
    3.100   clock network delay (propagated), capture
   -1.338   slack (VIOLATED)

Sign-off
--------

``signoff run signoff/diaspore_nlc.toml --record`` took about 20 minutes in
full-2 and 43 in full-3 (its drc alone 19), and ended SIGNOFF FAIL in both.
Full-3 gave every figure of full-2, with crossings passing once the unused
entry was gone (21 passed, 7 failed). The record is ``runs/signoff.csv``
(full-3). Passed: design, size, bench (16 of 16), structure, grid, macros,
equiv, placement, parasitics, corners, coverage, mutants, constrained, sdc,
exceptions, gatesim (24 of 24), power (127.2 mW), ir, rtl and goals. Not
applicable in a clone without the locked copy: lock, frozen, rebuilt, levels,
faults and record. Failed:

============ ================================================================
Check        Figure
============ ================================================================
crossings    the shift-mode entry for the reset bypass matched nothing, since
             the check searches func only; removed in 3896a36
antenna      796 nets over the ratio (``buffer_address[35]`` 688 against 400)
electrical   slow corner: 1,357 slew pins (worst 8.753 ns at
             ``u_tile_0/_13622_/A``), 22 capacitance pins (worst
             ``u_input/half_data[0][29]``, 565.9 fF against 341.5 fF);
             typical: 188 slew, 13 capacitance (SRAM ``dout0[12]``);
             fast: 66 slew, 1 capacitance
slack        setup in func at the slow corner -1.291 ns, 102 of 12,261
             endpoints, TNS -50.24 ns
clocks       clk slew 155.96 ps at the typical corner against 150 ps, 24 of
             5,968 pins (``u_output/write_count[8]``), func and shift
routing      3 of 20 items: met1 spacing 8,958, met2 spacing 2,159, met3
             spacing 361, met4 spacing 39, mcon cut spacing 84, cut shorts
             on via 6, via2 1, via3 2
lvs          8 of 10: 905 shorts, one of them VDD to VSS in tile 3, and 60
             faults at the SRAM edge near (972, 386) um
drc          3 of 16: ct.2 88, m1.1 75, m1.2 6,087, m1.7 304, m2.1 16,
             m2.2 1,670, m2.7 53, m3.2 237, m3.7 3, m4.2 7
============ ================================================================

Figures of the record: setup slack -1.2908 ns, wire length 3.605 m, cell area
0.571 mm2, die 3.7034 mm2, core 3.5566 mm2, 83,860 cells after synthesis.

Every failure follows from the unfinished route, apart from crossings. The
slew and capacitance misses sit on detoured or broken nets, the slack on
detoured wires, and the routing, drc and lvs items where the markers stand.

The project's own checks (full-2 and full-3)
--------------------------------------------

::

    scan shift    PASS  8 chains of the final netlist, 839 to 840 flops on clk, 90 on rclk (104 s)
    reset         PASS  111 of 111 checks
    utilization   PASS  45.21% at the start of placement
    insertion     FAIL  clk 4.141 ns at the slow corner, limit 3.5 ns (fast corner 1.495 ns)
    skew          FAIL  clk 0.999 ns at the slow corner, limit 0.7 ns (fast corner 0.305 ns)
    rclk                0.921 ns insertion, 0.026 ns skew
    trunk layers  FAIL  8 of 8 nets: 206.3 um below met3 away from pins, 36.1 um at pin access
                        (met3 5,160 um, met4 2,935.6 um)

With placement parasitics the tree had 3.176 ns of insertion and 0.529 ns of
skew (route-3). Why the routed tree is slower, and why the detailed router put
pieces of the trunk nets on met1 and met2 although their guides are on met3
and met4, was not yet traced.
