place-8: east-west demand across the channel, and units moved into the gaps
===========================================================================

Full-3 and full-4 left most of their router markers in the west half of the
channel. Full-3's markers, counted in 100 um columns from its router report
(which lists 20,110 of its 39,758), lie mostly between x = 600 and 1,700 um: over
tiles 0 and 1. The east half, over tiles 2 and 3, held about a sixth of them,
although the cells there stand at the same density (0.55 to 0.63 of the area
in every 300 um column of the channel, full-5's placement).

Demand across a cut
-------------------

Where the macros stand above and below, every net with pins on both sides of a
vertical cut must cross the channel's 252 um there, on met1 or met3.
``scripts/cut_demand.tcl`` counts those nets for cuts every 50 um, split into
nets whose cells all belong to one tile (tile) and all others (link). The count
is a lower bound of the tracks that a cut needs.

===================== =============== =============== ===============
Cut (um from die)     full-3          full-5          note
===================== =============== =============== ===============
810 (tile 0)          401 + 295       387 + 298       west half
1,460 (tile 1)        458 + 258       443 + 273
1,560 (tile 1)        529 + 249       528 + 261
2,410 (tile 2)        453 + 124       455 + 125       east half
2,810 (tile 3)        322 + 54        327 + 56
worst outside the     778             789
middle gap
cuts over 650         14              16
===================== =============== =============== ===============

(tile + link; cuts inside the middle gap, where the stubs add the core's full
height, are left out of the last two rows.)

The tiles' own nets are alike on both halves (400 to 530 at a tile's middle).
The difference is the links: 250 to 300 nets across tiles 0 and 1 against
fewer than 130 across tiles 2 and 3. At 1,460 um in full-5 they are, traced
back through the repair buffers to the net that drives them: the template write
bus (41), the CORDIC's coefficients (37), the detector's bins to and from the
input stage (32), the sequencer's buffer read data and control (42), the buffer
write data and addresses (39), the output stage (21), the reset (13), the step
index (11) and the input link (12). The input stage sits at x = 950 to 1,750
um, between the register file and detector in the west and the buffer macros,
and the sequencer beside it.

Full-3's routed layout (round 4, from its DEF) shows what that costs: distinct
met1 and met3 tracks used by wires across the cut, inside the channel:

========= ============ ============
Cut (um)  met1 tracks  met3 tracks
========= ============ ============
700       399          288
900       349          316
1,600     374          290
2,300     324          305
2,700     211          138
========= ============ ============

The channel has 370 met3 tracks and about 610 met1 tracks between the rails,
of which the cells' pins take a large share. At the west cuts met3 is 78 to
85% full and met1 carries 350 to 400 wires among the pins, where the markers
are; at 2,700 um the route has room.

Units moved into the gaps
-------------------------

The stubs of the middle gap held about 12,000 um2 of cells under their 15% cap
(full-5). The trials moved whole units there after global placement, from
full-5's netlist and floorplan (``flow/stub_units.tcl`` of 836ea33, since
removed). The global placer's own
regions could not do it: with a region for each stub it kept the regions'
overflow at 3.40 from the first iteration (it counted the stub's area as
-49% utilized) and stopped with GPL-0307.

============ ============================ ========= =========== ==========
Trial        moved                        placed    worst cut   cuts over
                                          WNS (ns)                650
============ ============================ ========= =========== ==========
full-5       none                         -0.144    789         16
p8a          north: input, sequencer;     +0.364    1,146       29
             south: final sum, output
p8b          north: input;                -0.838    1,082       29
             south: final sum, output
p8c          as p8a, and detector,        not       not         not
             CORDIC, register file into   reached   reached     reached
             the west band (66.3%)
p8d          south: final sum, output;    -4.262    2,442       26
             tile cells into their slots
============ ============================ ========= =========== ==========

In the north stub the input stage's links to the register file (142 nets, the
four channels' thresholds) and to the detector (152) crossed all of tiles 0
and 1: the links at 810 um rose from 298 to 473 and at 1,460 um from 273 to
578. The input stage belongs beside the register file and the detector, and
stays in the channel. In p8c the detailed placer crashed (signal 11 in its
padding check) with the west band as a region. In p8d every tile cell outside
its slot (its macro and half of each gap beside it) moved to the slot's nearer
end: 9,209 cells moved, tiles 2 and 3 were cut apart at their shared boundary
(1,760 tile nets across 2,610 um) and setup fell to -4.262 ns; tiles
interleave at their boundaries by design, since their partial sums chain
there.

One write bus
-------------

The two buffer write buses (one for each ping-pong half, 32 bits each) both
crossed the stretch between the input stage and the buffer macros east of it.
A cycle accepts at most one bin and only the macro whose write strobe is set
takes the data, so one bus serves all four macros (836ea33; bench 16 of 16,
mutants and coverage passed in ``signoff run --only
lock,design,bench,mutants,coverage``, four-state reset 111 of 111). From 836ea33
synthesis and floorplan ran once; the placement steps, the clock tree and
global routing ran for p8e at 6 threads and for full-6 at 8:

=============================== ============= ============= =============
Figure                          full-5        p8e           full-6
=============================== ============= ============= =============
moved after global placement    none          none          final sum and
                                                            output stage
                                                            to the south
                                                            stub
start of placement              45.97%        46.12%        46.12%
placed setup (ns)               -0.144        +0.254        -0.143
setup after the clock tree (ns) +0.092        +0.292        -0.218
worst cut outside the middle    789           753           754
gap
cuts over 650                   16            13            13
links at 1,460 um               273           251           250
first global route overflow     296           165           not reached
(met1/met2/met3/met4)           (102/109/61/  (20/102/33/   
                                24)           10)
setup at global routing (ns)    +0.048        +0.051        not reached
guide check                     36 guides,    19 guides,    not reached
                                16 nets       11 nets
=============================== ============= ============= =============

p8e ran 836ea33's flow with the south stub left empty, which is the flow of
the commit that records this run. Its first global route ended with 165 overflow,
the lowest so far, met1 from 102 to 20. The overflowed tiles stand in two
columns across the channel: x = 925 to 1,000 um (the west macro gap, whose
met4 stripes' via stacks close the met3 tracks at every rail) and x = 1,550 to
1,650 um (the east end of tile 1, where the cut demand peaks at about 750).
After repair the guide check stopped the step: 19 guides of 11 nets lie inside
``u_tile_1``'s and ``u_buffer_1``'s macros at those two columns, the same
mechanism that gave full-3 its SRAM-edge faults (run ``lvs-1``). No database of
the step was written.

In full-6 the final sum and the output stage took 48% of the south stub. Its
global route went past three rounds of 30 congestion iterations with 4,130 to
4,546 congested tiles, nearly all in the stub and at its mouth (x = 1,600 to
1,950 um, y = 250 to 450 um), against 125 to 306 in p8e, and was stopped. The
south stub is not used.

Congestion map and the grid on p8e
----------------------------------

``scripts/grid_trial.tcl`` (4 threads, OpenROAD's default switching activity,
typical corner) routed p8e's clock-tree database once with its grid kept and
once with the macro gaps' stripes taken off the channel and two feed pairs in
each tile (``NLC_GRID_TILE_FEEDS = 2``, as in run grid-3):

=============================== ================= =================
Figure                          grid kept         two feeds a tile
=============================== ================= =================
overflow, one plain route       169               137
met1, met2, met3, met4          31, 102, 24, 12   10, 90, 28, 9
static drop, VDD and VSS        27.4 and 27.3 mV  36.1 and 37.0 mV
                                (1.52%)           (2.06%)
=============================== ================= =================

The map of the kept grid (``runs/congestion_p8e.png``) shows the channel
saturated from the west band to the middle gap and lighter over tiles 2 and 3,
as the cut counts predict. Taking the stripes off the channel removes 32
overflowed edges for 0.5 points of drop, so the demand, not the grid, holds the
overflow. The drop of the kept grid, 1.52% on this placement, is the first
measurement of the present grid on the present outline; the 0.80% of run
grid-2 came from full-3's database.

What the demand leaves
----------------------

Over tiles 0 and 1 the cut needs 700 to 750 nets, of which 250 to 300 are
links. Each of the remaining links is a broadcast or a bus between the west
units and the tiles or buffer macros: the template write bus and the CORDIC's
coefficients alone are 78 nets across every cut from the west band to tile 3,
and the buffer read data of B2 and B3 run to the sequencer over tile 1. Fewer
link nets need an RTL change (for example one bus for template writes and
coefficients, which both come from the west band and reach every tile) or a
floorplan that puts the west units nearer the middle; both change the plan and
are not made here.

full-7: one bus for coefficients and template writes
----------------------------------------------------

Branch ``west-bus-trial`` (69bfc3b) puts coefficients and template writes on
one registered bus from the west band to the tiles: 43 wires where the two
buses had 78. A template write that meets a coefficient goes one cycle later.
Signoff's mutant 10 (the held write lost) survived the bench at first; a
scenario in the ``registers`` run that writes templates while the CORDIC
delivers the coefficients of back-to-back disabled profiles now catches it
(a6b4fcf: bench 16 of 16, mutants 30 of 30, control 17 of 20). The control
survivors are 92 and 100, as before, and 105, the bus valid's reset value
stuck at 1, whose one extra delivery after reset writes lane 0's coefficient
with its reset value. Run full-7 took 69bfc3b through global routing at 8
threads:

=============================== ============= =============
Figure                          p8e           full-7
=============================== ============= =============
cells after synthesis           84,297        84,678
start of placement              528,972 um2   531,500 um2
core (um)                       3259.56 x     3266.46 x
                                1085.28       1085.28
die                             3,684,396 um2 3,692,147 um2
placed setup (ns)               +0.254        +0.983
setup after the clock tree (ns) +0.292        +0.664
first route overflow            165           181
met1, met2, met3, met4          20, 102,      5, 100,
                                33, 10        22, 54
first route demand              519,999       500,667
congested tiles after repair    314           249
(horizontal, vertical)          (156, 158)    (94, 155)
setup at global routing (ns)    +0.051        -0.024
guide check                     19 guides,    21 guides,
                                11 nets       5 nets
=============================== ============= =============

East-west overflow fell by half and the route's demand by 3.7%, while met4
overflow rose (the clock taps and the template macro's west pins near the
west band, where the guides inside ``u_tile_0``'s macro now stand, at x = 220
to 255 um, y = 283 to 352 um). The bus registers raised the cell area at the
start of placement, so the outline script took the next core width and the
die misses the goal of 3,688,000 um2 by 4,147 um2.

2e5ffd6 therefore drives the shared bus from the CORDIC's and the register
file's own registers through a multiplexer, and registers only the held
template write. It keeps the 43 wires, adds no latency and drops the 41 bus
registers. Bench 16 of 16 with the new scenario, mutants 30 of 30 and 18 of 20
(92 and 100 survive, as before; mutant 10 is caught by the ``registers``
run), coverage 100% of lines and branches. Run full-8 took it through
synthesis and floorplan only: 529,533 um2 of cells after scan replacement, the
core of 3,259.56 by 1,085.28 um (expected start 46.2%) and the die of
3,684,396 um2, within its goal. This version is merged. The clean-clone CI
of 78b71da (the same code, 1,367 s, 7 passed) placed it: start 46.17%, placed
setup -0.022 ns (hold +0.036 ns), worst cut outside the middle gap 752 nets,
16 cuts over 650. Its clock tree and global routing have not been run, so the
routing figures of the shared bus are full-7's, with the registers.
