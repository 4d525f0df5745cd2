Diaspore-NLC
============

Diaspore-NLC is the range-profile nonlinearity compensator of a PMCW automotive
radar SoC. It takes 1,024-bin complex range profiles from the correlator, finds
the strongest reflectors of each profile, predicts the third-order ghosts that
two-bit sampling leaves of them, and subtracts those ghosts before the profile
goes to the Doppler processor. It is one flat block in sky130hd with eight
512x32 SRAMs, for 75 MHz at the slow corner with the Grade 1 aging derates.

![Routed layout](runs/layout_routed.png)

The picture is the final database of run `full-19` (drawn by `make
picture-routed`): buffer macros along the north edge, template macros along
the south edge, the logic in the channel, the gaps and the west band.

Status
------

The design is **not signed off**. The last complete sign-off run is
`full-30` (`runs/full-26.rst`): the present netlist (compressors in the
kit's full-adder cells, 54,112 cells after synthesis) on full-15's route,
which reached no router markers after round 21, through the timing ECO of
a4f45cf. It passes 25 checks, routing, DRC, LVS and parasitics among them,
and leaves slack (setup -0.222 ns) and electrical (1,529 slew pins at the
slow corner) open. Before it, `full-16` and `full-19` (`runs/full-15.rst`)
read that route without the ECO (setup -1.287 ns, 2 nets over the antenna
ratio in full-19), and `full-22` (`runs/full-20.rst`) through an earlier ECO
whose reroute left two trunk nets open (`full-25` opened four). Every miss is
listed in `signoff/pending`.

Why the trunk opened, and the fix (`runs/full-26.rst`): the detailed router
reads a stored wire at the layers' default widths, skipping its rule, so a
router started on the routed database reads the trunk (twice the minimum
width) as too narrow, marks spacing faults on it and routes pieces of it
again; and as it writes its result it destroys every stored wire that is not
of type FIXED. The timing ECO now holds the ten nets under a non-default
rule (`clk`, the seven trunk nets, `rclk` and its root net) as FIXED copies
of their wires, opcode for opcode, for its reroute and puts the routed wires
back unchanged afterwards, with a check that stops the ECO otherwise. A
router round on the held database reads no marker (probe drt-1; 43 with the
nets read as routed wires, eco-1). Holding them as special nets instead
(full-26) routed to no markers but stopped the router on DRT-0300 as it
wrote back.

Run `full-30` took full-19's route through this ECO (a4f45cf): 393 cells
up-sized, 37 pin swaps, a reroute to no markers after round 16, one antenna
round from 6 nets over the ratio to none, every held wire back as it was,
and setup at -0.292 ns (5 endpoints, the partial sums of tiles 1 and 0) by
the flow's own timing of the ECO's extracted parasitics, in which no net is
open. Its sign-off (`make signoff` in its source copy) reads setup -0.222 ns
(3 of 12,224 endpoints), hold +0.079 ns, and passes routing, DRC, LVS,
parasitics and 21 other checks: SIGNOFF FAIL with slack and electrical open
and antenna failed only on its open item, under which signoff found nothing;
that item is removed. The release run
(`make signoff` on a clean clone with `build/` empty, started at afc9eda and
brought forward to this commit as it ran; its ECO started on c744880's flow,
which has not changed since, and the changes before it touch only the ECO)
reproduced full-15's placement, clock tree and detailed route (the same
markers round by round, none after round 21) and full-30's ECO (the same
markers, setup -0.292 ns by its own timing, every held wire unchanged), and
its sign-off read SIGNOFF OPEN (not signed off): 26 checks pass, slack
(setup -0.222 ns) and electrical open, the same figures as full-30. Its own
checks and the `--release` run were still running at this commit, so release
1.0 is not declared yet (`runs/full-26.rst`).

The timing miss has one cause: the partial-sum registers of the outer tiles
sit with the final sum over T2 instead of beside their tile's last adder
stage, so a 500 um or longer wire loaded with antenna diodes ends six levels
of full adders. After the ECO, tile 1's last-level buffer (a buf_6) drives
0.48 pF, and the wire after it takes 1.04 ns and leaves a slew of 2.0 ns at
the register (1.18 ns of setup time): the wire's own delay, which a larger
driver does not shorten. Moving the registers onto their drivers (full-13,
full-18) or buffering with margins from global routing on (full-21,
full-23: setup +0.008 ns at global routing) each left a global-route guide
in an SRAM corner at the middle gap's mouth, where the guide check stopped
the flow. In the ECO, useful skew within the tree's latest clock cannot
reach tile 1's registers (trial skew-1), and repeaters halfway along the
nets that miss slew or capacitance on the extracted parasitics took the
estimate from -1.354 to -0.447 ns and from 1,607 to 145 slew pins on
full-19's route before sizing (trial rep-1); its first full run (full-29)
was stopped in its reroute, whose first round read 31,914 markers, for
time, and repeaters on only the slowest wire of each failing path (full-32,
15 repeaters) were stopped in their reroute's round 18. Both stay options,
off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL. full-30 (a4f45cf's timing ECO on full-19's route): 25 checks pass, routing, DRC, LVS and parasitics among them, with every trunk net whole; slack and electrical open; antenna failed only because its open item found nothing under it, and that item is gone. full-19 (no ECO): 20 pass, slack, electrical and antenna open | full-30, full-19 |
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 | -0.222 ns in func after the timing ECO, 3 of 12,224 endpoints, tile 1's partial-sum registers (signoff; full-22: -0.505 ns); -1.287 ns without it (full-19), -0.212 ns at global routing | full-30 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.079 ns after the timing ECO, as without it (signoff) | full-30, full-19 |
| Detailed-route markers | none | none after round 21 (53,084 after round 0), signoff's routing check passes; full-12 likewise after round 19 | full-15, full-16 |
| Antennas | none | none after the ECO's one antenna round (6 nets to none), signoff's antenna check finds no net over the ratio; full-19 without the ECO: 2 nets after three repairs after detailed routing (740 to 3 by the repair at global routing, 119 after detailed routing, then 21, 4 and 2) | full-30, full-19 |
| DRC, LVS | clean | clean (the kit's deck; density not checked; the SRAMs as black boxes in both), after the ECO too | full-30, full-16, full-19 |
| Slew and capacitance | within limits | 1,529 slew and 43 capacitance pins over at the slow corner after the ECO (worst 4.698 ns, 538.4 fF; full-19: 1,607 and 48) | full-30 |
| Clock slew | 150 ps at the typical corner | 134.52 ps at most (signoff's clocks check) | full-19 |
| Power | reported | 106.8 mW on the bench workload (full-30: 106.83 mW), 64.8 mW of it the SRAMs' estimate (signoff's power check) | full-19, full-30 |
| Static IR drop | 3% per rail | 0.76% VDD, 0.68% VSS (13.7 and 12.3 mV worst) | full-16 |
| Cells | about 38,000 planned, corrected to 54,000 | 54,112 after synthesis (84,416 in full-8 before the compressor change) | full-10 |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | full-3 |
| Starting utilization | 46% | 36.21% (core 3252.66 x 1079.84 um): not met, the macro rows set the outline (46.17% in full-8 before the compressor change) | full-10 |
| Die area | at most 3,688,000 um2 | 3,658,776 um2 (3272.90 x 1117.92 um), signoff's goals check passes | full-16 |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants, bench of this commit |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk` | 0.7 ns | 0.405 ns at the slow corner on the routed database after the ECO, registers and SRAM clock pins (11 antenna diodes on the tree not counted; full-19: 0.423 ns) | full-30 |
| Insertion delay of `clk` | 3.5 ns | 3.094 ns at the slow corner on the routed database after the ECO (full-19: 3.092 ns) | full-30 |
| Trunk layers | met3/met4 under the trunk rule | 8 of 8 trunk nets have wire below met3: 69.5 um in all away from the pins and 33.9 um of pin access after the ECO, which leaves the trunk as routed (full-16: 46.8 um away from the pins; met2 drops to the inverters' pins, met1 links between abutting tap cells) | full-30, full-16 |
| Global-route overflow | none before detailed routing | 26 in the first route, no guide inside an SRAM (42 in full-10, 112 in full-11 with met2's reserve at 0.3, 28 in full-8 at 46%) | full-12 |
| Setup at global routing | slack at least 0 | -0.212 ns at one endpoint (tile 1's partial sum), hold +0.053 ns (full-10: -0.980 ns on the threshold registers, fixed in 044ffbd) | full-12 |
| Scan shift, every chain | passes | 8 of 8 chains of the final netlist after the ECO (838 flops each on `clk`, 90 on `rclk`) | full-30 |
| Four-state reset, Icarus | no control output unknown | 111 of 111 checks | full-30 |

Figures of `full-2` come from the flow of 154dece, those of `full-3` and
`grid-1` from 3896a36, which has the same flow, those of `full-4` from
18be0d5, those of `full-8` from 2e5ffd6, those of `full-10` from the RTL of
the compressor change with the flow of 93013aa (the threshold registers still
loaded on the accept condition), those of `full-11` from 5eb1ab8, those
of `full-12` from fb800f7 (its stages up to the clock tree are full-11's),
and those of `full-15`, `full-16` and `full-19` from 16f0efa (the stages up
to the clock tree are full-11's, whose flow they share; full-16 and full-19
without the timing ECO). Those of `full-22` are full-19's route through the
timing ECO of 0f8bea2 (its fill database completed outside the step), whose
reroute had the ruled nets' rules off; those of `full-30` are full-19's
route through the timing ECO of a4f45cf, which holds the ruled nets.
Those of full-30 are its sign-off run's and `scripts/clock_targets.tcl` of a4f45cf
on its views. The earlier skew and insertion figures are `scripts/clock_targets.tcl` of 0756784
on full-16's and full-19's final databases and views, which leaves out the
antenna diodes on the clock tree. This commit's RTL is 5eb1ab8's. Mutant and
coverage figures are from `signoff run --only coverage,mutants` on the bench
and RTL of this commit. Every SRAM timing figure rests on the typical-only
SRAM view, so it is an estimate. Runs and their records are in `runs/`.

Closed: the trial netlist (specification, model, full RTL, testbench,
constraints, qualification script, flow through placement, CI), the five
cases of the second plan review (`doc/design_review.rst`, S1 to S5), the
first full pass (scan, clock tree, routing, GDS, views, the complete sign-off
run, the own checks, `make signoff` from a clean checkout), the die within
its goal, the bench's random runs that could hang, hand-off views whose
Liberty arcs carry the derates, a global-route check that stops the flow on
guides inside an SRAM, detailed routing to no markers with signoff's routing
check passing, DRC and LVS, the clock-tree insertion and skew targets and the clock
slew on the routed database, and the grid and IR checks on the present grid
(full-16), a timing ECO whose reroute keeps every clock net whole, and
antennas on the routed database (full-30). Open:
setup, slew and capacitance (the partial-sum registers' placement), the
trunk layers, the 46% start, global routing without overflow, and release
1.0. Known
items:

- Detailed routing converges: full-10, full-12 and full-15 reached no
  markers after rounds 13, 19 and 21 (95, 113 and 110 minutes). Until the
  compressor change the channel's east-west wires had used 95 to 101% of
  their tracks (`runs/route-2.rst`).
- Global routing ends with 26 overflow in full-12's and full-15's first
  route (met2 22, met1 4), in vertical tiles along the template macros' pin
  edge. At a 46% start no run has routed: the grid, the outline, units moved
  into the stubs, two shared buses and more met1 reserve were tried (runs
  grid-1 to full-8, layers-1), and with the full-adder cells at 46% the
  narrower band and gap congested the gaps' mouths (fa-1). The start
  therefore stands at 36.21%, set by the macro rows, and stays open.
- Antennas: the flow repairs at global routing with jumpers and diodes to a
  30% margin (740 nets over the ratio to 3 in full-15, 6,049 diodes), but
  the detailed routes of 119 nets exceed the ratio again. Any repair or ECO
  after detailed routing costs a reroute of about an hour, since the
  router's first rounds rip up every net in their regions (full-15's repair:
  119 to 21 to 4 nets in two rounds; `runs/full-15.rst`).
- The timing ECO (flow/eco.tcl, before the filler cells) sizes cells and
  swaps pins, holds the ruled nets as FIXED copies of their wires for its
  reroute, and repairs antennas with a reroute after each round. On
  full-19's route it took setup from -1.354 to -0.292 ns by its own timing
  (full-30). Its buffering with `repair_design` on extracted parasitics
  failed (-7.737 ns), and any ECO reroute costs 40 to 80 minutes here,
  since the router's first rounds rip up every net in their regions.
  Repeaters on the nets that miss slew or capacitance and useful skew are
  options, off (`runs/full-26.rst`).
- Setup, slew and capacitance miss on the channel-long nets from the outer
  tiles' last adder stages to their partial-sum registers, which the placer
  puts with the final sum over T2. Moving the registers onto their drivers
  (full-13, full-18) and repair margins for slew (full-21, full-23) both met
  setup at global routing but left a guide in an SRAM corner at the middle
  gap's mouth.
- The trunk nets keep 46.8 um of met1 and met2 away from pins in all: met2
  drops from the trunk's met3 track to the trunk inverters' pins and met1
  links between abutting tap cells, beyond the 2 um that the report takes
  as pin access.
- `make ci` took 1,000 s (16.7 minutes) on a clean clone of 67a25a9 with an
  empty `HOME`, alone on the machine, within the aim of 20 minutes; the flow
  step 920 s of it (1,212 s for a29e9b3 beside a detailed route;
  `runs/full-9.rst`). A clean clone of 16f0efa passed 7 of 7 in 1,318 s at
  low priority beside full-15's detailed route, and one of 0756784 in
  1,257 s (flow step 1,117 s) with a 2-minute clock-target run beside it at
  its start, over the aim by 57 s (`runs/full-15.rst`). The tap step's tie
  search then took 120 of its 129 s; it now skips steps that cannot give a
  slot, with the same placement, in 6 to 8 s. Clean clones of 0f8bea2 and
  828789d passed 7 of 7 in 1,329 s and 1,203 s beside two ECO routes
  (`runs/full-20.rst`).
- The requirements estimate about 38,000 cells and the locked limits plan
  76,000; the specification corrects the planned size to 84,000
  (`runs/synth-lanes.rst`).
- The CORDIC has no guard bits, so coefficients carry up to about 14 LSB of
  error against floating point; the model and the RTL agree bit for bit.
- OpenROAD's timing model leaves the SDC's derates out, so the view writer
  times every arc again with them (run `views-1`, doc/integration.rst). The
  clock-to-output arcs give the latest arrival only.
- Two control mutants survive (signoff numbers 94 and 102 on this RTL, 92 and 100 before the compressor change: `start` inverted
  where `u_seq` takes `profile_chan` and `profile_enabled`). The output stage
  reads both only when a profile's first result arrives, nine cycles after its
  start, and no snapshot can reload the shadow set sooner, so the mutants give
  the same outputs in every run of the bench. A probe build showed the values
  differ only between those reads; signoff's own proof of them gave up.
- The four-state reset bench runs in Icarus, which takes an unknown `if`
  condition as false, so a pass is necessary but not sufficient; a `rst_n`
  one cycle short of its minimum also passes there.

Building and testing
--------------------

The test command is

    make ci

It runs the flow through detailed placement (without the stock timing
reports of each stage) and, beside it, the reference model's self-check,
`signoff run` with `--only lock,design,bench,mutants,coverage` and the
four-state reset simulation. When placement ends, `signoff run --early` on the
placed database and the floorplan and scan check run side by side. The
scan-shift simulation starts on the resizer's netlist while detailed placement
runs. It counts for the placed netlist only if the two netlists are the same
file, and otherwise the placed netlist is simulated. Each step's log is
kept in `build/ci`, and the summary gives every step's time. `.ci/run`
installs what it needs and calls it.

    make signoff

rebuilds every stage from the checkout to GDS (synthesis, floorplan,
placement, clock tree, global and detailed routing, fill and GDS), writes the
hand-off views, runs the whole `signoff run signoff/diaspore_nlc.toml` and then
the project's own checks (`scripts/signoff.sh`). It exits 0 only on SIGNOFF
PASS with every own check passing.

Stages can be run one by one: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish`, `make views`. Each saves
its database under `build/flow` and starts from the stage before it. The own
checks run alone as `make scan-shift`, `make reset-x` and `make
clock-targets`. `build/` should be a link to a folder outside the checkout (for
example under `/var/cache`).

Hand-off
--------

`make views` writes the hand-off views of the final database into
`build/views/`, and doc/integration.rst lists them. The qualification
script's output for the installed kit is `build/views/qualification.txt`,
with the derate file it wrote in `build/views/constraints/kit.tcl`, and the
trunk layer report is `build/views/clock_targets.rpt`.

Tools
-----

The project needs these installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus
Verilog, KLayout, Python 3, and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` in `$PDK_ROOT`.

Repository
----------

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file, top `diaspore_nlc` |
| `model/` | bit-exact reference model and its self-check |
| `tb/` | self-checking top-level testbench, the four-state reset bench, the scan-shift bench |
| `tests/cases/` | generated test inputs and expectations, with their generator |
| `flow/` | ORFS settings, the project's Tcl hooks and the SDC by mode |
| `scripts/` | qualification script, floorplan check, scan-shift and four-state reset simulations, clock targets and trunk layer report, view writers and the comparison of the Liberty views with the block's timing, sign-off driver, pin table of the integration notes, the power-grid trials of runs grid-1 to grid-3 |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
