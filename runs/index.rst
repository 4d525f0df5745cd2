Runs
====

Every run of the full-size design that decided something is listed here, with
its record where it has one. Placement figures are estimates without a clock
tree or extracted parasitics, and SRAM timing rests on the typical-only view.
WNS and TNS are setup at ss_100C_1v60 with the 1.134 derate, hold is at
ff_n40C_1v95, both in ``func``.

=============== ========== ==================== ========= ========= ========= ========== ===== ==============================
Run             Commit     Stage reached        WNS (ns)  TNS (ns)  Hold (ns) Overflow   DRC   Area
=============== ========== ==================== ========= ========= ========= ========== ===== ==============================
synth-lanes     6fffa67    synthesis            n/a       n/a       n/a       n/a        n/a   0.48 mm2 cells at 8 lanes, 0.39 at 6
place-1         before     detailed placement   +0.141    0.00      +0.082    not routed n/a   starting utilization 46.0%
                6fffa67
place-2         before     detailed placement   not read  not read  not read  not routed n/a   failed first (DPL-0033)
                6fffa67
place-3         6fffa67    detailed placement   -0.129    -0.16     +0.068    not routed n/a   0.58 mm2 cells, 46.1% at start
place-4         9d1d375    detailed placement   -0.833    -1.08     +0.039    not routed n/a   early run fails on taps
place-5         97abb83    detailed placement   -0.313    -0.58     +0.036    not routed n/a   0.59 mm2 cells, 45.6% at start
place-6         0ad755c    detailed placement   +0.641    0.00      +0.030    1,923 in a n/a   0.57 mm2 cells, 45.2% at start
                                                                              trial
place-7         70b5524    detailed placement   +0.730    0.00      +0.028    108 in a   n/a   stub density cap 30%
                                                                              trial
cts-1           ce97f5a    clock tree           +0.144    0.00      +0.051    n/a        n/a   insertion 3.262 ns, skew 0.617 ns
                                                                                               (estimates)
route-1         1686aa0    detailed routing,    -0.245    -1.04     +0.051    206        n/a   811 antenna violations on the
                           stopped in round 7                                                  global routes; about 14,000
                                                                                               router markers in round 7
route-2         ca578b2    detailed routing,    -0.283    -0.28     -0.022    167        n/a   18,167 router markers in round
                           stopped in round 9                                                  8; spread placement
route-3         a74b639    detailed routing     -0.101    -0.36     +0.052    392        n/a   padded lane cells, met2 reserve
                                                                                               0.3; 21,816 markers in round 8, running
full-1          154dece    detailed routing     not read  not read  not read  392        n/a   antenna repair on the dirty
                           rounds 0-1, antenna                                                 route raised the markers from
                           repair; stopped                                                     102,123 to 252,770
full-2          154dece    GDS, views, signoff  -1.338    -56.85    +0.031    392        fail  39,758 router markers after
                                                                                               round 4; SIGNOFF FAIL
full-3          3896a36    GDS, views, signoff  -1.338    -56.85    +0.031    392        fail  repeat of full-2, whose build
                                                                                               was lost with the machine
grid-1a         3896a36    global routing       -0.193    -0.47     +0.050    253        n/a   every second met4 stripe
                                                                                               removed on full-3's clock tree
grid-1b         3896a36    global routing       -1.126    -5.46     +0.052    451        n/a   grid at twice the pitch in the
                                                                                               flow, route-1's placement
grid-2          977b0e3    global routing       not read  not read  not read  38         n/a   channel without met4 stripes on
                                                                                               full-3's clock tree (379 with
                                                                                               the stock grid), drop 0.80%
full-4          18be0d5    detailed routing,    -1.224    -69.14    +0.050    268        n/a   outline at 45.97% start;
                           stopped in round 2                                                  103,042 and 89,070 markers in
                                                                                               rounds 0 and 1
full-5          acd5eaf    detailed routing,    +0.048    0.00      +0.051    296        n/a   skid-buffer entries off
                           running                                                             in_valid; timing at global
                                                                                               routing, first route's overflow
grid-3          acd5eaf    global routing       not read  not read  not read  193        n/a   gap stripes off the channel,
                                                                                               two feeds a tile: drop 1.83%,
                                                                                               not taken
lvs-1           3896a36    full-3's layout      n/a       n/a       n/a       n/a        fail  SRAM-edge faults and VDD-VSS
                           traced                                                              short are router wires, not
                                                                                               the grid
ci-1            bb97cce    CI                   n/a       n/a       n/a       n/a        n/a   make ci 2,567 s before and
                                                                                               1,618 s after, same database
views-1         82c6f7b    views of full-3      n/a       n/a       n/a       n/a        n/a   Liberty arcs with the derates,
                                                                                               within 15 ps of the block's
                                                                                               timing (0.89 ns before)
place-8         acd5eaf    detailed placement   +0.364    0.00      +0.052    not routed n/a   units into the stubs (p8a-p8d):
                (trials)                                                                       worst cut 789 to 1,082-2,442
                                                                                               nets, not taken
p8e             836ea33    global routing,      +0.051    0.00      +0.052    165        n/a   one buffer write bus; stopped
                           stopped by the guide                                                by 19 guides inside two SRAMs
                           check
full-6          836ea33    global routing,      -0.218    -0.59     +0.051    not        n/a   final sum and output in the
                           stopped                                            reached          south stub: about 4,000
                                                                                               congested tiles at its mouth
full-7          69bfc3b    global routing,      -0.024    -0.02     +0.051    181        n/a   one registered bus for
                (branch)   stopped by the guide                                                coefficients and template
                           check                                                               writes; die 3,692,147 um2
full-8          2e5ffd6    detailed routing,    -0.093    -0.09     +0.055    28         n/a   multiplexed bus: 529,533 um2,
                           stopped in round 2                                                  die 3,684,396 um2; 95,966 and
                                                                                               83,353 markers in rounds 0, 1
layers-1        2e5ffd6    global routing,      not read  not read  not read  4,829 to   n/a   met1 reserve 0.45 to 0.6 on
                (trials)   stopped                                            20,000           full-8's clock tree
                                                                              tiles
fa-1            compressor global routing,      -0.039    -0.11     +0.051    3,496      n/a   full-adder cells at 46%: band
                change,    stopped                                            tiles            140 um, middle gap 120 um
                first                                                         (round 10)
full-9          compressor global routing,      -0.362    -10.69    +0.050    312        n/a   54,112 cells, start 36.21%,
                change     stopped by the guide                                                density 0.50; 22 guides in
                           check                                                               SRAMs
full-10         compressor detailed routing     -0.980    -24.32    +0.050    42         n/a   density 0.42, die 3,658,776
                change     rounds 0-2, for                                                     um2; 49,997, 34,345, 30,852
                           information                                                         markers
full-11         5eb1ab8    global routing,      -0.517    -1.21     +0.051    112        n/a   2 guides in the corners of B1
                           stopped by the guide                                                and T2; tile 1's partial sum
                           check                                                               late
full-12         fb800f7    detailed routing     -0.212    -0.21     +0.053    26         0     full-11's clock tree, met2
                           (no markers after                                                   reserve 0.2; antenna repair
                           round 19), antenna                                                  678 to 20 nets but 31,084
                           repair, timing ECO;                                                 markers; ECO -0.333 to +0.040
                           stopped at the fill                                                 ns, placement check failed
                           step
full-13         41ac306    global routing,      +0.041    0.00      +0.051    111        n/a   partial-sum registers beside
                (branch)   stopped by the guide                                                their stage; 5 guides in the
                           check                                                               middle gap's SRAM corners
full-14         41ac306,   global routing,      +0.012    0.00      +0.051    200 tiles  n/a   stubs at 40%: final sum still
                stubs 40%  stopped                                            (round 20)       over T2
ant-1           fb800f7    global routing,      not read  not read  not read  26         n/a   repair at global routing with
                           antenna repair                                                      margin 30%: 730 nets to 14,
                           trial                                                               5,987 diodes, 353 jumpers
full-15         16f0efa    detailed routing     -0.212    -0.21     +0.053    26         0     repair at global routing: 740
                           (no markers after                                                   nets to 3; 119 after detailed
                           round 21), antenna                                                  routing, 21 and 4 after two
                           repair rounds                                                       repairs with full reroutes
full-16         16f0efa    GDS, views, signoff  -1.906    -21.64    +0.079    26         pass  full-15's clean route without
                           (ECO left out)                                                      the ECO, whose reroute left
                                                                                               clk open; SIGNOFF FAIL
full-17         16f0efa    timing ECO with      -1.978    -25.47    +0.054    26         0     59 buffers, 512 resized; the
                + ECO      buffering, stopped                                                  same open clk net after the
                buffering  at extraction                                                       reroute
full-18         16f0efa +  global routing,      not read  not read  not read  73         n/a   all 448 partial-sum registers
                register   stopped by the guide                                                onto their drivers; 8 guides
                move       check                                                               in SRAMs at the buffer row
full-19         16f0efa    GDS, views, signoff  -1.287    -18.36    +0.079    26         pass  full-15's route after three
                           (ECO left out)                                                      antenna rounds: 2 nets over
                                                                                               the ratio
eco-1           16f0efa    detailed routing in  not read  not read  not read  26         n/a   full-15's final route with
                           a fresh session,                                                    every rule off: 3 markers (43
                           rounds 0 and 1                                                      with the rules), clk rewritten
                           (trial)                                                             open
eco-2           16f0efa    detailed routing in  not read  not read  not read  26         n/a   only clk's wire changes, with
                           a fresh session, no                                                 no round
                           round (trial)
full-20         3e52021 +  placement (trial),   +0.271    0.00      +0.026    not run    n/a   net weight 5: the same global
                margins,   stopped                                                             placement as full-21 and CI
                net weight
full-22         0f8bea2    timing ECO (fill     -0.505    -2.19     +0.012    26         fail  full-19's route with 393 cells
                           completed outside                                                   up-sized: no antenna net, but
                           the step), GDS,                                                     two trunk nets open, rules off
                           views, signoff                                                      for the reroute
full-21         3e52021 +  global routing,      +0.050    0.00      +0.051    28         n/a   slew margin 50, cap margin 20
                margins    stopped by the guide                                                from placement: 766 buffers at
                           check                                                               placement, 1 guide in
                                                                                               u_buffer_2's corner
full-23         f4f1870 +  global routing,      +0.008    0.00      +0.040    26         n/a   margins from global routing:
                margins at stopped by the guide                                                888 buffers, the same corner
                global     check                                                               guide
                routing
full-24         0f8bea2 +  timing ECO trial     -0.887    -5.80     -0.010    26         n/a   115 buffers on estimated
                buffering  (rules off)                                                         parasitics after the sizing,
                                                                                               delay cells among them;
                                                                                               antennas to none
full-25         e1c7f33    timing ECO, stopped  not read  not read  not read  26         n/a   every rule kept: four trunk
                           by the session's end                                                nets open after the reroute
                           in its first antenna
                           round
full-26         afc9eda    timing ECO, stopped  not read  not read  not read  26         n/a   ruled nets held as special
                           by DRT-0300 after                                                   nets: no markers after round
                           its reroute                                                         20, then the router lost their
                                                                                               pins' access points
drt-0           afc9eda +  one router round on  not read  not read  not read  26         n/a   held copy built from the wire-
                           the held route                                                      path iterator's shapes: 80
                           (probe)                                                             markers (35 shorts)
drt-1           a4f45cf    one router round on  not read  not read  not read  26         n/a   FIXED copies, opcode for
                           the held route                                                      opcode: no marker, held wires
                           (probe)                                                             still FIXED after the write
skew-1          a4f45cf    useful skew on       -1.368    not read  +0.054    26         n/a   bounded by the latest clock:
                           full-19's route, no                                                 11 registers of tile 0; none
                           reroute                                                             of tile 1 (-0.653 ns
                                                                                               unbounded, 63 cells)
rep-1           afc430c    repeaters on         -0.447    not read  +0.056    26         n/a   216 buf_8 on the nets of 1,628
                           full-19's route, no                                                 pins over their limits, 1,293
                           reroute                                                             diodes removed: 145 slew pins
                                                                                               left (estimate)
full-27         afc9eda +  timing ECO trial,    not read  not read  not read  26         n/a   buffering on estimated
                buffering  stopped in its                                                      parasitics without delay
                           reroute                                                             cells: 54 buffers in 11 nets,
                                                                                               no slew miss seen
full-28         afc9eda +  timing ECO trial,    not read  not read  not read  26         n/a   skew after sizing: 3 registers
                skew       stopped                                                             on a timing that read -0.078
                                                                                               ns
full-29         afc430c +  timing ECO trial,    not read  not read  not read  26         n/a   211 repeaters, 1,288 diodes
                repeaters  stopped in its                                                      removed: 31,914 and 20,656
                           reroute                                                             markers in rounds 0 and 1
full-31         afc430c +  timing ECO trial,    not read  not read  not read  26         n/a   full-29 again at low priority:
                repeaters  stopped in its                                                      the same 31,914 and 20,656
                           reroute                                                             markers in rounds 0 and 1
rep-2           c744880    repeaters on failing -0.554    not read  +0.056    26         n/a   16 wires of 0.2 ns or more
                           paths' slowest                                                      among 237 endpoints under 0.3
                           wires, no reroute                                                   ns; diodes kept with their
                                                                                               half
full-30         a4f45cf    timing ECO, fill,    -0.222    -0.45     +0.079    26         pass  ruled nets held as FIXED
                           GDS, views, signoff                                                 copies: trunk whole, routing,
                                                                                               DRC, LVS and parasitics pass,
                                                                                               no net over the antenna ratio
full-32         c744880 +  timing ECO trial,    not read  not read  not read  26         n/a   15 repeaters on the slowest
                setup      stopped in its                                                      wires of 119 paths under 0.3
                repeaters  reroute                                                             ns: 102 to 141 markers in
                                                                                               rounds 15 to 17
full-33         8cb4916    GDS, views, signoff  -0.292    -0.57     +0.078    50         fail  new RTL (template writes
                           (clean clone, make                                                  through a reset): routing and
                           signoff)                                                            DRC fail on 2 met3 spacing
                                                                                               faults of the ECO, clocks on
                                                                                               port skew (tap 2 a clkinv_2)
grt-m1          2640f19 +  global routing       -0.389    -2.14     +0.050    50         n/a   slew margin 50, cap margin 20
                margins    (trial)                                                             at global routing: +0.015 ns
                                                                                               before the antenna repair, 3
                                                                                               guides in SRAM corners after
cts-2           2640f19 +  global routing,      +0.079    0.00      +0.051    not read   n/a   no clkinv_2 in the clock
                balance    stopped by the guide                                                balance: 1 guide in
                cells      check (trial)                                                       u_buffer_2's corner tile
full-35         9b928c9    timing ECO, fill,    -0.237    -0.41     +0.076    50         pass  full-33's route, ECO reroute
                           GDS, views, signoff                                                 with keep-outs over the held
                                                                                               wires: routing and DRC pass;
                                                                                               slack, clocks, electrical open
full-34         2640f19 +  timing ECO trial,    not read  not read  not read  50         n/a   157 repeaters on 158 nets:
                repeaters  stopped in its                                                      20,251 to 3,762 markers in
                           reroute                                                             rounds 0 to 8
cts-3           bd99045    global routing,      +0.051    0.00      +0.052    42         n/a   balance bounded by slew, delay
                           stopped by the guide                                                stages: group means 2.805 to
                           check (trial)                                                       3.038 ns; 2 guides in corner
                                                                                               tiles inside obstructions
grt-i60         c6c3668    first global route   n/a       n/a       n/a       22         n/a   60 rounds on full-33's tree
                           (trial)                                                             database (93 after 30)
grt-i100        c6c3668    first global route   n/a       n/a       n/a       10         n/a   100 rounds on full-33's tree
                           (trial)                                                             database, 10 minutes
grt-edge        c6c3668    first global route   n/a       n/a       n/a       0          n/a   macro rows moved 0.30 or 0.34
                           (trial)                                                             um: the template pin edge 0.58
                                                                                               or 0.54 um inside its tile
full-36         b8a178f    global routing,      not read  not read  not read  7,391      n/a   core margin in met1 pitches: the
                           stopped in its first                               (round 20)       floorplan kept the row grid,
                           route                                                               north row down a row
lift-1          36d7fd3 +  global routing       -0.426    -3.88     +0.051    0          n/a   south row lifted 6.6 um: first
                lift       (trial)                                                             route without overflow;
                                                                                               -0.052 ns before the antenna
                                                                                               repair
full-37         5d0373e,   GDS, views, signoff  -0.088    -0.09     +0.059    28         pass  clean clone, make signoff:
                36d7fd3    (clean clone, make                                                  port skew passes; insertion
                from its   signoff)                                                            3.665 ns, skew 0.718 ns; clock
                global                                                                         slew 158 ps at typical fails
                route
full-38         ec2a889,   detailed routing     -3.490    -78.01    +0.015    0          n/a   template row lifted, one-size
                d7c9fdd    (clean clone, make                                                  balance: 8 shorts into a
                from its   signoff), no ECO                                                    template macro left; insertion
                global                                                                         3.623 ns, skew 0.685 ns
                route
grt-strip       0f886bc    global routing       -3.339    -102.58   -0.165    0          n/a   met3 obstructed outside the
                           (trial)                                                             channel: root net on met1/met2
res-0           ec2a889    global routing       -1.787    -59.01    +0.050    0          n/a   no trunk reserve: root net
                           (trial)                                                             still 540 um south and back
full-39         c6d3b54    global routing,      -1.424    -2.06     +0.052    49         n/a   one-size balance on full-37's
                           stopped                                                             placement; root net down to
                                                                                               y = 7 um
res-1           c6d3b54    global routing       -1.204    -52.53    +0.051    10         n/a   full-39 without the trunk
                           (trial)                                                             reserve
rt-30, rt-100   6417805    first global route   n/a       n/a       n/a       91, 11     n/a   root net in the channel after
                           (trial)                                                             30 rounds, at the north edge
                                                                                               after 100
clk-m5          6417805    first global route   -0.66     n/a       n/a       0          n/a   clock nets on met3 to met5:
                           (trial)                                                             latest clock arrival 3.228 ns
                                                                                               against 3.613 ns on met3-met4
grt-m5          addc6c5    global routing       +0.043    0.00      +0.055    0          n/a   the flow's step with clocks on
                           (trial)                                                             met3 to met5 and no reserve;
                                                                                               trunk in the channel
tr-1            3438036    trunk route on       n/a       n/a       n/a       n/a        n/a   trunk nets routed alone on
                           full-39's global                                                    full-39's global route: every
                           route (trial)                                                       tap group 0.37 ns earlier
cts-4           3438036    clock tree (trial)   n/a       n/a       n/a       n/a        n/a   leaves split above a 150 um
                                                                                               span: 406 leaves against 360
res-2, res-3    fe8f8b2 +  first global route   n/a       n/a       n/a       23, 25     n/a   full-39's tree, wide reserve
                reserve    (trial)                                                             0.2 and 0.3
res-5, res-6    3438036 +  first global route   n/a       n/a       n/a       42, 32     n/a   cts-4's tree, wide reserve 0.3
                reserve    (trial)                                                             and 0.2
res-7           0997356    global routing       -2.773    not read  not read  31         n/a   reserve 0.25 per trunk net
                           (trial)                                                             along the trunk's own route
res-8           0997356 +  first global route   n/a       n/a       n/a       30         n/a   reserve 0.2 per trunk net
                reserve    (trial)
res-9           0997356 +  global routing       -2.180    -71.22    +0.053    7          n/a   no reserve; -0.002 ns before
                no reserve (trial)                                                             the antenna repair
tr-2            658214f    detailed-route       n/a       n/a       n/a       n/a        n/a   start hook on res-9: latest
                           stage's start                                                       arrival 3.673 to 3.285 ns on
                           (trial)                                                             the global routes
full-40         0997356    first global route   n/a       n/a       n/a       31         n/a   clean clone, make signoff;
                           (clean clone),                                                      stopped for 658214f
                           stopped
full-41         658214f,   detailed routing,    -2.180    -71.22    +0.053    7          n/a   route without markers after
                84e61e2    antenna rounds;                                                     round 16; insertion 3.261 ns,
                from its   ECO stopped                                                         skew 0.707 ns before the
                routed                                                                         antenna rounds, whose reroutes
                database                                                                       cut the clk pin's net
ant-2           31def56    antenna rounds on    n/a       n/a       n/a       n/a        n/a   ruled nets held as fixed wires:
                           full-41's route                                                     80, 8, 1, 0 nets; their wires
                           (trial)                                                             unchanged, clk whole
=============== ========== ==================== ========= ========= ========= ========== ===== ==============================

Records: ``synth-lanes.rst``, ``place-1.rst``, ``place-3.rst``, ``place-5.rst``
(which also covers place-4), ``place-6.rst``, ``place-7.rst``, ``cts-1.rst``,
``route-1.rst``, ``route-2.rst``, ``route-3.rst``, ``full-1.rst``,
``full-2.rst`` (full-2 and full-3), ``grid-1.rst``, ``grid-2.rst``, ``full-4.rst`` (full-4 and full-5), ``grid-3.rst``, ``lvs-1.rst``, ``ci-1.rst``,
``views-1.rst``, ``place-8.rst`` (place-8, p8e, full-6, full-7 and
full-8's placement), ``full-9.rst`` (full-8's routing, layers-1, fa-1,
full-9 and full-10), ``full-15.rst`` (ant-1, full-15 to full-19) and
``full-20.rst`` (eco-1, eco-2, full-20 to full-25) and ``full-26.rst``
(full-26 to full-32, drt-0, drt-1, skew-1, rep-1, rep-2) and ``full-33.rst``
(full-33 to full-35, grt-m1, cts-2) and ``full-36.rst`` (cts-3, grt-i60,
grt-i100, grt-edge, full-36, lift-1, full-37) and ``full-38.rst`` (full-38,
grt-strip, res-0, full-39, res-1, rt-30, rt-100, clk-m5, grt-m5) and
``full-40.rst`` (tr-1, cts-4, res-2 to res-9, tr-2, full-40, full-41, ant-2). The run
place-2 differed from place-1 in the gap fences and keep-outs, and its first
detailed placement stopped on one padding violation (DPL-0033) beside a
conb_1 tie cell, which the detailed-placement hook then cleared. Its figures
were not kept, because the RTL changed before it was read.

Checks seen to fail
-------------------

Each of the project's own checks was run once on a bad input:

* ``scripts/check_floorplan.tcl`` on a copy of the place-3 database with
  ``u_buffer_1/u_macro`` turned to MX: four checks fail (macro orientation,
  halo, ``check_placement``, macro overlap) and it exits 1.
* ``scripts/qualify.py --tech-lef`` on a technology LEF without met3: it stops
  with "no layer met3" and writes no derate file.
* ``model/check_model.py --fault rounding`` and ``--fault angles``: the
  single-target output and the angle table fail, exit 1.
* ``scripts/scan_shift.py --break-chain 7`` on the placed netlist: the copy
  bypasses one flop of chain 7, the trace finds the branch and 46 flops on no
  chain, the simulation gives 799 wrong bits on chain 7, and it exits 1
  (``--break-chain 3`` likewise, 429 wrong bits).
* ``scripts/reset_x.sh +no_reset``: 94 of 111 checks fail (``in_ready``,
  ``out_valid``, ``out_first`` and ``out_last`` unknown), exit 1. A reset
  pulse that falls between clock edges (``+clk_reset_cycles=0.3``) fails 85.
* ``scripts/clock_targets.tcl`` on copies of a database whose trunk nets alone
  were routed: with the trunk rule taken from one net, a 20 um met3 path moved
  to met2, or a path moved to met5, the trunk check fails on that net and the
  script exits 1. On an unrouted database the trunk check fails as not routed.
* ``scripts/write_views.tcl`` with a missing database, a missing SRAM Liberty
  file, an unrouted database (no wires to extract) or a renamed pin: exit 1,
  and no Liberty file is left behind.
  After the views were split over several sessions (82c6f7b), on a copy of
  full-3's database with ``in_valid`` moved 5 um off the north edge, it stops
  with "pin in_valid has a shape on no edge" and exit 1, and leaves no SDC
  file, which is make's target.
* ``scripts/write_mode_sdc.tcl`` without the SPEF view: "missing input", exit 1.
* ``scripts/write_liberty.tcl`` with an SDC view whose derates are all 1.0: the
  arcs agree with the model and it stops with "the derates change no arc",
  exit 1, and writes no Liberty file.
* ``scripts/clock_targets.tcl`` with a missing database: "Result: FAIL
  (inputs)" and exit 1, on which the views' rule fails too. A missed target
  alone exits 3, which the views' rule accepts and ``make clock-targets``
  does not (full-3's database: exit 2 from make).
* ``scripts/block_arcs.tcl`` with an SDC view that has no port delays: "no pin
  time in the report of setup from in_valid", exit 1. ``scripts/view_arcs.tcl``
  with a line of four fields: "unreadable line", exit 1, no table.
* ``flow/guide_check.tcl`` (after global routing) on full-3's and full-5's
  global-route databases: 50 guides of 24 nets and 36 guides of 16 nets inside
  SRAMs on an obstructed layer, "guide check: ... lie inside macros", exit 1;
  in the flow it stopped p8e's global-route step (19 guides, 11 nets).
* ``scripts/check_floorplan.tcl`` after the rule for an outline that the
  macro rows set: on full-10's placed database with a copy of the settings
  whose west band is 150 um, the rows need 3,200 um and the core is 3,252.66
  um wide at a 36.21% start, and the utilization check fails ("the core is
  wider than the macro rows need").
* ``scripts/cut_demand.tcl`` without ``NLC_DB``: "cut_demand: NLC_DB is not
  set", exit 2.
* ``flow/trunk_lib.tcl``'s channel check (before detailed routing) on
  full-39's global-route database after the trunk route, with a met3 guide of
  ``clk_trunk_root_net`` added at y = 100 to 106.9 um: "trunk route: 1 guides
  outside the channel (435.58 to 682.34 um)", an error that stops the stage
  (trial tr-1).
