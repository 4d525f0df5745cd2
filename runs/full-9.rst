Runs full-8 (routing), layers-1, fa-1, full-9 and full-10: the compressors in full-adder cells
=================================================================================================

What full-8 left
----------------

Run full-8 (2e5ffd6, the multiplexed west bus) went on from its floorplan in
the main build folder at 8 threads, after the record of ``place-8.rst`` was
written:

::

    3_placed slow setup WNS -0.022 ns TNS -0.02 ns, fast hold WNS 0.036 ns TNS 0.00 ns
    4_cts slow setup WNS 0.139 ns TNS 0.00 ns, fast hold WNS 0.053 ns TNS 0.00 ns
    met1 319099 178231 55.85% 1 | met2 261191 149471 57.23% 14
    met3 253671 132830 52.36% 11 | met4 168172  43681 25.97%  2
    Total 1002133 504213 50.31% 28, wirelength 4823382 um
    Guide check: 657255 guides read, 0 inside a macro on an obstructed layer, 0 nets
    5_global_route slow setup WNS -0.093 ns TNS -0.09 ns, fast hold WNS 0.055 ns TNS 0.00 ns

The first route ended with 28 overflow, 40 of its 47 congested tiles vertical
along the template macros' pin edge (y near 400 um, x 950 to 1,550 um), and
the guide check passed. Detailed routing then ran at 14 threads for
information, since the overflow was not zero:

::

    [INFO DRT-0199]   Number of violations = 95966.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0      0  13057      0   2110      0    545     27
    Short                0     14  60534     25   7567      1   3059    275
    Total wire length on LAYER met1 = 1301068 um.
    Total wire length on LAYER met2 = 1062606 um.
    Total wire length on LAYER met3 = 941356 um.
    Total wire length on LAYER met4 = 296697 um.

Round 1 left 83,353 markers (58,504 met1 shorts), against full-4's 103,042
and 89,070; the run was stopped in round 2. Global routing's overflow had
fallen from 268 (full-4) to 28 while the router's met1 markers barely moved:
the router puts 1.30 of its 3.60 million um of wire on met1, where the cells'
pins and rails are, and the global router's met1 capacity at a reserve of 0.25
overstates what the detailed router finds there.

layers-1: more met1 reserve on full-8
-------------------------------------

Three copies of full-8's clock-tree database were routed globally side by
side with more reserve on met1 (4 threads each):

=========================== ====================== ================================
met1 / met2 / met3 / met4   Congested tiles,       Outcome
                            after 10 and 20 rounds
=========================== ====================== ================================
0.25 / 0.3 / 0.1 / 0.1      136, 51                full-8: 28 overflow after 30
0.45 / 0.35 / 0.1 / 0.1     4,829, 4,890           stopped; the router dropped the
                                                   trunk rule of clk_trunk_0_1_net
                                                   (GRT-0273) to make room
0.5 / 0.3 / 0.1 / 0.1       6,268, 6,456           stopped, likewise
0.6 / 0.45 / 0.2 / 0.15     16,097, 20,000         stopped
=========================== ====================== ================================

Five in six of the congested tiles were horizontal. As in route-2, the
channel's east-west demand needs the global router's met1 at 0.25, so the
reserve cannot move wire off met1 while the demand stands.

Where full-8's cells and wires are
----------------------------------

Counted by unit in full-8's placed database (``u_tile_N`` without its lanes is
the tile's carry-save stage):

======================== ======= ========== =========================
Unit                     Cells   Area (um2) Wire, half-perimeter (um)
======================== ======= ========== =========================
Four tile stages         39,896  199,144    841,743
Eight lanes              20,273  141,614    485,263
Detector                 11,140  81,467     273,588
Register file and port   5,906   45,705     173,178
======================== ======= ========== =========================

A tile's stage is six levels of carry-save adders over 28-bit rows, about 900
full adders, and the flow's delay-oriented mapping (``ABC_AREA``, no adder
map, ``-noabc``) had turned each into about ten two- and three-input gates:
30,051 of the 84,416 cells after synthesis were nand2_1 and 8,781 nand3_1, and
only 1,388 xor2. Across the worst cut of the channel (x = 1,560 um, 755 nets),
294 nets belonged to ``u_tile_1``'s stage alone, 160 of them repair buffers'
nets with a median span of 307 um.

The compressor change
---------------------

The tiles' stages are now built from the kit's full- and half-adder cells
(``rtl/nlc_csa.sv``, one cell per bit, chosen by masks of the bits that can be
non-zero, so that no cell has a constant input), which is the form the
requirements name for the product-sum. The bench passed 16 of 16 and the
mutants 30 of 30 and 18 of 20 (survivors renumbered 95 and 103, and 94 and
102 with the threshold change below, the same ``start`` condition in
``u_seq`` as 92 and 100 before), coverage 100% of lines
and branches (30 points in the masks' constant function not counted), the
four-state reset 111 of 111. Synthesis gave 55,086 cells in the first version
(fa-1) and 54,112 in the final one (full-9), 2,100 of them fa_1 and 520 ha_1.

fa-1: the first version at 46%
------------------------------

To keep the 46% start with 433,048 um2 of cells (scan flops counted), the
west band and the middle gap were narrowed to 140 and 120 um: core 3,149.16 x
1,044.48 um, die 3,169.40 x 1,082.56 um (3,431,065 um2), channel 211.4 um
high, expected start 45.9%. Half-perimeter wire fell from 2.73 to 2.22
million um.

::

    3_placed slow setup WNS -0.652 ns TNS -2.62 ns, fast hold WNS 0.047 ns TNS 0.00 ns
    4_cts slow setup WNS -0.039 ns TNS -0.11 ns, fast hold WNS 0.051 ns TNS 0.00 ns

The worst placed path ran from a lane's ``product_flag`` through its fanout to
every Booth row (2.8 ns with buffers), six full adders (7.9 ns, 1.1 to 1.5 ns
each) and the partial-sum register's reset gate (1.1 ns). Global routing had
3,496 congested tiles after ten rounds (2,179 horizontal, 1,317 vertical), at
the mouths of the west macro gap and of the middle gap and in the west band,
against full-8's 136, and was stopped. With the same wire in less placeable
area, the narrower gaps and band are not routable.

Two changes followed: a lane loads its coefficient registers with zero when
it is not active, which takes the active flag off the rows, and the partial
sums take no reset (both in the compressor change, specification "Lanes and
template reads" and "Product-sum"; bench 16 of 16, mutants as above, reset
111 of 111). The west band and the middle gap went back to the plan's 200 and
170 um, so that the macro rows set the outline, and the outline script now
ignores the utilization target where they do (it had taken a die whose
template edge lay 6.52 um inside its global-route tile instead of 0.88).

full-9 and full-10: the plan's widths
-------------------------------------

Both ran the final version of the compressor change at 8 threads from the same
synthesis and floorplan: 54,112 cells, 426,473 um2 at the start (scan flops
counted), core 3,252.66 x 1,079.84 um (399 rows, aspect 3.012), die 3,272.90 x
1,117.92 um = 3,658,776 um2 (within the goal of 3,688,000), the template
row's edge 0.88 um inside its tile, channel 246.8 um high. The macro rows set
the outline and the start is 36.21% (38.47% once placed), which misses the 46%
target. full-9 placed at the target density of 0.50, full-10 at 0.42.

::

    full-9
    3_placed slow setup WNS -0.389 ns TNS -0.76 ns, fast hold WNS 0.029 ns TNS 0.00 ns
    4_cts slow setup WNS 0.053 ns TNS 0.00 ns, fast hold WNS 0.052 ns TNS 0.00 ns
    met1 302496 171267 56.62% 76 | met2 255854 156596 61.21% 134
    met3 249732 123463 49.44% 83 | met4 165483  44013 26.60%  19
    Total 973565 495339 50.88% 312, wirelength 4674798 um
    Guide check: 558974 guides read, 22 inside a macro on an obstructed layer, 18 nets
    5_global_route slow setup WNS -0.362 ns TNS -10.69 ns, fast hold WNS 0.050 ns TNS 0.00 ns

    full-10
    3_placed slow setup WNS 0.577 ns TNS 0.00 ns, fast hold WNS 0.025 ns TNS 0.00 ns
    4_cts slow setup WNS 0.056 ns TNS 0.00 ns, fast hold WNS 0.052 ns TNS 0.00 ns
    met1 302458 159611 52.77%  0 | met2 255854 134250 52.47%  33
    met3 249732 119457 47.83%  7 | met4 165483  34012 20.55%   2
    Total 973527 447330 45.95% 42, wirelength 4155621 um
    Guide check: 493984 guides read, 0 inside a macro on an obstructed layer, 0 nets
    5_global_route slow setup WNS -0.980 ns TNS -24.32 ns, fast hold WNS 0.050 ns TNS 0.00 ns

At 0.50 the placer packed clusters to the target and left the rest of the
channel empty: full-9's first route had more overflow than full-8's (312
against 28), at the mouths of the west macro gap (x = 850 to 1,000 um) and of
the middle gap's east side (x = 1,800 um), where the cuts carry 720 and 768
nets (545 and 712 in full-8). At 0.42 the cells spread over the channel again:
half-perimeter wire 2.31 million um (2.48 in full-9, 2.73 in full-8), the
global route's demand 447,330 against 504,213 in full-8, met1 at 52.8% with
no overflow, 42 overflow in all (met2 33, 36 of the 37 tiles left after 30
rounds vertical, along the template macros' pin edge), and no guide inside an
SRAM.

============================== ============ ============ ============
Figure                         full-8       full-9       full-10
============================== ============ ============ ============
cells after synthesis          84,416       54,112       54,112
start of placement             46.17%       36.21%       36.21%
die (um2)                      3,684,396    3,658,776    3,658,776
placement target density       0.50         0.50         0.42
half-perimeter wire (um)       2,730,371    2,475,010    2,312,241
placed setup (ns)              -0.022       -0.389       +0.577
setup after the clock tree     +0.139       +0.053       +0.056
first route overflow           28           312          42
first route demand             504,213      495,339      447,330
guides inside an SRAM          0            22           0
setup at global routing (ns)   -0.093       -0.362       -0.980
============================== ============ ============ ============

Setup at full-10's global route misses on 34 endpoints (a timing run of its
database: 31 of them ``u_input/profile_threshold``, the 32 registers that
take the threshold at a profile's first bin; two of ``u_tile_1/chain_out``,
-0.29 and -0.06 ns; ``u_input``'s profile enable, -0.06 ns). The threshold
registers sit beside the register file in the west band, with the sample
they copy, while the accept condition that loaded them comes from the input
stage at the north gap, 1.3 mm east, through about 6 ns of buffers. The
threshold is read only after the first bin, so it now follows the sample
while the bin count stands at zero, and the count alone is early. Tile 1's
stage reaches its partial-sum register late because its lane 0 lies east of
the middle gap (median x = 1,825 um, the gap ending at 1,834 um), drawn
toward the final sum, which the placer put over T2 (median x = 2,297 um).

Detailed routing of full-10 (for information)
---------------------------------------------

full-10's global route (42 overflow, setup -0.980 ns) went on to detailed
routing at 10 threads in its own build folder, for information only, beside
the CI run below and the start of full-11:

======= ============== ================= ========== ======================
Round   full-10        met1 shorts       Minutes    full-8 (14 threads)
======= ============== ================= ========== ======================
0       49,997         29,356            13.0       95,966 (60,534)
1       34,345         25,020            12.8       83,353 (58,504)
2       30,852         22,699            13.3       stopped
3       9,235
4       3,131
5       1,354
6       796
7       491
8       391
9       254
10      124
======= ============== ================= ========== ======================

The router's markers halved against full-8 in round 0 and fell to 41% of
full-8's in round 1, with 3.15 million um of wire (3.60 in full-8), and then
converged: route-2 had 54,263 after round 3 and 18,167 after round 8.

CI and full-11
--------------

CI of 5eb1ab8 (this change, with the threshold registers loaded from the
bin count) on a clean clone with an empty ``HOME``, beside full-10's detailed
route at 10 threads: 7 passed in 1,439 s, the flow step 1,312 s of it
(global placement 867 s). Its placement: start 36.23% (38.27% once placed),
setup +0.497 ns, hold +0.026 ns; floorplan check 42 of 42, utilization
"the macro rows set the outline, and the target is not met".

CI of 67a25a9 on a clean clone with an empty ``HOME``, alone on the machine:
7 passed in 1,000 s, the flow step 920 s.

CI of a29e9b3 (the flow of full-12 and full-13's records) on a clean clone,
at low priority beside full-12's detailed route at 14 threads: 7 passed in
1,212 s, the flow step 1,092 s (global placement 720 s); the same placement
as 5eb1ab8's (36.23%, +0.497 ns).

Run full-11 is 5eb1ab8 through ``make grt`` and on in the main build folder at
8 threads.

::

    full-11 (5eb1ab8, main build, 8 threads; 53,941 cells after synthesis)
    3_placed slow setup WNS 0.497 ns TNS 0.00 ns, fast hold WNS 0.026 ns TNS 0.00 ns
    4_cts slow setup WNS 0.062 ns TNS 0.00 ns, fast hold WNS 0.051 ns TNS 0.00 ns
    met1 302474 158299 52.33%  3 | met2 255854 132553 51.81%  94
    met3 249732 112690 45.12%  6 | met4 165483  32309 19.52%   9
    Total 973543 435851 44.77% 112, wirelength 4067681 um
    5_global_route slow setup WNS -0.517 ns TNS -1.21 ns, fast hold WNS 0.051 ns TNS 0.00 ns
    Guide check: 487752 guides read, 2 inside a macro on an obstructed layer, 2 nets
    u_seq/net12745 met1 u_buffer_1/u_macro (1628.40 683.10) - (1635.30 690.00)
    g_tile_3.u_tile_3/u_lane_0/net8897 met2 u_tile_2/u_template/u_macro (1835.40 427.80) - (1842.30 434.70)

The threshold registers no longer miss. The first route's demand fell again
(435,851), but its overflow rose to 112, 94 of it on met2 in vertical tiles
along the template macros' pin edge, and two guides lie in the corners of B1
and T2 at the middle gap's mouth, so the guide check stopped the step and no
global-route database was written. The worst path now ends at tile 1's
partial-sum register: six full adders from lane 0 (7.98 ns) and then a long
wire to the register, which the placer put beside the final sum over T2
(clock tap 5, east of the gap), with 0.77 ns of setup time at its slow input
slope.

full-12: met2 reserve 0.2
-------------------------

full-11's overflow lay on met2 (94 of 112), in vertical tiles along the
template macros' pin edge, while met2 as a whole was at 52% and met4 at 20%.
The met2 reserve of 0.3 dates from route-3, when the lanes' small gates filled
met2 to 94% in the marker spots; the compressor change took those gates away.
full-11's clock-tree database was routed globally again with met2 at 0.2
(3 threads), and the flow takes that setting from fb800f7:

::

    met1 302474 156708 51.81%  4 | met2 304171 138091 45.40%  22
    met3 249732 116225 46.54%  0 | met4 165483  28465 17.20%   0
    Total 1021860 439489 43.01% 26, wirelength 4078224 um
    Guide check: 481734 guides read, 0 inside a macro on an obstructed layer, 0 nets
    5_global_route slow setup WNS -0.212 ns TNS -0.21 ns, fast hold WNS 0.053 ns TNS 0.00 ns

Congested tiles after 10, 20 and 30 rounds: 142, 49 and 26, against 183, 114
and 111 at 0.3. The one endpoint that misses is tile 1's partial-sum register
again (``u_tile_1/chain_out[0][46]``, -0.21 ns). Run full-12 is this global
route, taken on through detailed routing at 14 threads and ``make signoff``
(fb800f7; the stages up to the clock tree are full-11's, whose flow they
share).

Its detailed route reached no markers after round 19, in 6,759 s at 14
threads (beside full-13's and full-14's placements at low priority):

=========== =========================================================
Rounds      Markers at the end of each round
=========== =========================================================
0 to 4      51,462, 36,325, 33,212, 10,711, 4,141
5 to 9      2,181, 1,426, 1,069, 732, 609
10 to 14    282, 144, 47, 45, 45
15 to 19    45, 1, 1, 1, 0
=========== =========================================================

The last 45 stood in round 15 at two spots: met1 shorts and spacing among the
CORDIC's cells at x = 197 um, y = 458 um (the west band's edge by T0's
halo), and in tile 1's lane 1 at x = 1,540 to 1,606 um. Antenna repair then
found 678 nets over the ratio (801 pins) and put in its diodes, releasing the
12 held clock nets for it. Legalizing the diodes moved cells under routed
wires, and the router's incremental rounds 0 to 2 after it
(``NLC_DRT_REPAIR_END_ITER``) left 32,001, 12,551 and 10,309 markers; the next
antenna check found 84 nets over the ratio. The flow's repair after detailed
routing therefore trades antenna violations for router markers on a route of
this size. Either the router must run to the end after each repair round, or
the diodes go in before detailed routing, as a global-route repair with
margin (``repair_antennas`` after global routing, which took 52 minutes
without an end on route-1's congested database and has not been tried since).

full-13: partial-sum registers beside their stage (branch, not taken)
---------------------------------------------------------------------

Branch ``partial-sum-registers`` (41ac306, on fb800f7) moves each partial-sum
register whose output reaches the final sum onto the cell that drives its D
pin after global placement (224 of 448 registers: tiles 1 and 2), so that the
long wire to the final sum falls in the final sum's three levels instead of
after the stage's six. Run full-13 took it from full-11's floorplan through
global routing (8 threads, global routing at 2):

::

    3_placed slow setup WNS 0.526 ns TNS 0.00 ns, fast hold WNS 0.026 ns TNS 0.00 ns
    4_cts slow setup WNS 0.065 ns TNS 0.00 ns, fast hold WNS 0.051 ns TNS 0.00 ns
    met1 302561 160791 53.14%  8 | met2 304171 144585 47.53%  67
    met3 249732 116255 46.55% 28 | met4 165483  28208 17.05%   8
    Total 1021947 449839 44.02% 111
    5_global_route slow setup WNS 0.041 ns TNS 0.00 ns, fast hold WNS 0.051 ns TNS 0.00 ns
    Guide check: 490812 guides read, 5 inside a macro on an obstructed layer, 5 nets

Setup is met at global routing, but the first route's overflow rose to 111
and all five guides lie in the four SRAM corners at the middle gap's mouth
(B1 and T1 at x = 1,628 to 1,635 um, T2 and B2 at x = 1,835 to 1,856 um), so
the guide check stopped the step. The same corners held full-11's two guides:
the mouth of the middle gap, where the stubs' nets turn into the channel, is
where the placement's run-to-run spread decides between a clean global route
and guides inside an SRAM. The branch is kept for the next run together with
relief at those corners; it is not merged.

What lies at the mouth: of full-13's 48 congested tiles between x = 1,550 and
1,950 um, the nets are mostly tile 1's (102 mentions), repair buffers' (45),
the output stage's (35), the sequencer's (27), the input stage's (23), the
final sum's (17) and the partial sum from tile 1 (``chain_i``, 15). In
full-11's placement every net of the final sum with fewer than 20 pins meets
cells near x = 2,150 to 2,400 um: tile 2 (235 pins, median x = 2,389 um),
tile 1 (196, 2,144, its partial-sum registers), the output stage (143, 2,189)
and the sequencer (74, 2,213). The final sum, the output stage and the
registers that feed them form one cluster over T2 instead of at the middle
gap, where the plan puts them and where the output pins are, and tile 1's
logic follows them across the gap's mouth. Anchoring that cluster at the gap
is the next step; moving tile 1's registers after global placement (full-13)
leaves the cluster where it is.

full-14: the stubs at 40% (branch, stopped)
-------------------------------------------

On the branch of full-13, with the middle-gap stubs capped at 40% instead of
15% during global placement (``NLC_STUB_DENSITY=40``), so that the output
stage and the final sum could sit in the south gap as the plan places them:
the output stage moved into the south stub (median x = 1,748 um, y = 404 um)
and the input stage deeper into the north stub, but the final sum stayed over
T2 (median x = 2,250 um) and tile 1's lane 0 east of the gap (1,877 um).
Placed setup +0.107 ns, after the clock tree +0.012 ns; global routing had
312 and 200 congested tiles after 10 and 20 rounds (full-12: 142 and 49) and
was stopped. Not taken.

The antenna loop ended after its third round with 20 nets over the ratio and
31,084 router markers (8,656 s for the whole step). ``make signoff`` then
went on from that route. The timing ECO ran on the block for the first time:

::

    5_2_routed slow setup WNS -0.333 ns TNS -1.73 ns, fast hold WNS 0.050 ns TNS 0.00 ns
    [INFO RSZ-0051] Resized 30 instances: 30 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 6 instances.
    final | 0 | 30 | 0 | 0 | 6 | +0.0% | 0.040 | 0.0 | 0.0 | 1 | u_detect/s1_rows\[51\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [WARNING DPL-0011] Padding check failed (123).
    [ERROR DPL-0033] detailed placement checks failed.

Setup went from -0.333 ns (27 endpoints, extracted from the routed wires) to
+0.040 ns by sizing and pin swaps, and the hold repair put in its first
buffer. The placement check then failed on the lanes' padding, which the
antenna diodes had not kept. With the padding released in the ECO (8adc8ab)
a second try of the step failed on 6 cells: tie cells (conb_1) with antenna
diodes abutting them, since the diodes were legalized without the tie cells'
padding; the antenna step now sources the padding first, which has not yet
run. The run ended there: no fill, GDS, views or signoff run.
