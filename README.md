Diaspore-NLC
============

Diaspore-NLC is the range-profile nonlinearity compensator of a PMCW automotive
radar SoC. It takes 1,024-bin complex range profiles from the correlator, finds
the strongest reflectors of each profile, predicts the third-order ghosts that
two-bit sampling leaves of them, and subtracts those ghosts before the profile
goes to the Doppler processor. It is one flat block in sky130hd with eight
512x32 SRAMs, for 75 MHz at the slow corner with the Grade 1 aging derates.

![Routed layout](runs/layout_routed.png)

The picture is the final database of run `full-37` (drawn by `make
picture-routed`): buffer macros along the north edge, template macros along
the south edge, the logic in the channel, the gaps and the west band.

Status
------

The design is **not signed off**. The handed-off database is run `full-37`
(`runs/full-36.rst`): `make signoff` on a clean clone of 5d0373e with
`build/` empty, brought to 36d7fd3 before its global route, a run of the
present RTL from synthesis with the flow of 36d7fd3. Its sign-off read SIGNOFF FAIL: 26
checks pass (lock, routing, DRC, LVS, antennas, parasitics, power, IR, grid,
goals and the function checks among them), slack and electrical are open on
the items that `signoff/pending` names, and clocks failed, on the `clk` slew
at the typical corner, which no open item covered, and on the open item of
the port-register skew, under which nothing fails any more. The open items
now list the clock slew and no longer the port skew (clocks alone, run with
this commit's open items: OPEN, 14 of 16 items, the two clock-slew items
open).
Slack misses on setup by 0.088 ns at one of tile 1's partial-sum registers,
clocks on the `clk` slew at 22 register clock pins at the typical corner
(158.19 ps against 150 ps), and electrical on slew, capacitance and three
scan-out ports without a buffer; the port-register skew of `clk` now
passes. The scan-shift and four-state reset checks pass, and the clock
targets (insertion 3.665 ns, skew 0.718 ns), trunk layers and starting
utilization fail.

The flow has changed since full-37 (`runs/full-40.rst`). Before detailed
routing the trunk nets are routed again on their own, on met3 and met4, and
only their guides are replaced (`flow/trunk_route.tcl`), since the global
router's congestion rounds had taken the trunk's long nets out of the
channel. A leaf group is split while its registers span more than 150 um.
The met3 reserve along the trunk is off. The antenna rounds after detailed
routing hold the nets under a non-default rule as fixed wires, as the timing
ECO does. Run `full-41`, `make signoff` on a clean clone of 658214f, gives
the present flow's figures up to detailed routing: 7 overflow in the first
global route, a route without markers after round 16, and on that route
(before its antenna rounds) a `clk` insertion delay of 3.261 ns, which
meets its target, a skew of 0.707 ns, 7 ps over its limit, and 61.6 um of
trunk wire below met3 away from the pins. Its antenna repair crashed in the
stage's session (fixed by ae2a11a); resumed from its saved route
(`scripts/route_resume.tcl`, 84e61e2), the antenna rounds' reroutes left
the `clk` pin's net open, and the timing ECO stopped on the parasitics of
that net. With the ruled nets held over the rounds (31def56) the same route
came through them with those nets' wires unchanged (trial ant-2). So full-41 has no
final database and no sign-off, and full-37 stays the handed-off database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; clocks failed on the clock slew at the typical corner and on an open item with nothing under it, slack and electrical open on their listed items | full-37 |
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 | -0.088 ns in func after the timing ECO, 1 of 12,221 endpoints, tile 1's partial-sum register chain_out[0][35] (-2.921 ns on the route before it, -0.077 ns at global routing) | full-37 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.059 ns | full-37 |
| Detailed-route markers | none | none after round 16 of the route, after each antenna round and after the ECO's reroute and its antenna round; signoff's routing check passes | full-37 |
| Antennas | none | none after two rounds (112 and 11 nets), and after the ECO's round (17 violations); signoff's antenna check passes | full-37 |
| DRC, LVS | clean | clean (the kit's deck; density not checked; the SRAMs as black boxes in both) | full-37 |
| Slew and capacitance | within limits | slow corner 1,053 slew and 34 capacitance pins over (worst 4.327 ns on place11142/A, 535.8 fF), typical 183 and 19, fast 44 and 9, the same in shift (full-35: 817 and 22 at the slow corner); scan_out[2], [3] and [7] have no port buffer | full-37 |
| Clock slew | 150 ps at the typical corner | 158.19 ps at u_tile_0/u_lane_0/shadow_im[4], 22 of 5,956 register clock pins over (full-35: 140.58 ps at most) | full-37 |
| Port-register skew of `clk` | 0.5 ns | passes (signoff's clocks check; full-35: 0.617 ns at the slow corner) | full-37 |
| Power | reported | 106.56 mW on the bench workload (signoff's power check) | full-37 |
| Static IR drop | 3% per rail | 0.88% VDD, 0.74% VSS (15.8 and 13.3 mV worst) | full-37 |
| Cells | about 38,000 planned, corrected to 54,000 | 52,958 after synthesis (synth_stat); 46,224 without buffers and ties, which signoff's size check bounds at 57,000 | full-37 |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | full-37 |
| Starting utilization | 46% | 36.08% (core 3252.66 x 1079.84 um): not met, the macro rows set the outline | full-37 |
| Die area | at most 3,688,000 um2 | 3,658,840 um2 (3272.90 x 1117.92 um), signoff's goals check passes | full-37 |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk` | 0.7 ns | 0.718 ns at the slow corner on the routed database (0.224 ns fast): not met; full-35 0.973 ns, full-30 0.405 ns; 0.707 ns on full-41's route before its antenna rounds, the earliest sink a buffer macro's clock pin | full-37, full-41 |
| Insertion delay of `clk` | 3.5 ns | 3.665 ns at the slow corner (1.334 ns fast): not met, tap 2's routed net and a longer trunk root; full-35 3.787 ns, full-30 3.094 ns; 3.261 ns (1.174 ns fast) on full-41's route before its antenna rounds, met | full-37, full-41 |
| Trunk layers | met3/met4 under the trunk rule | 8 of 8 trunk nets have wire below met3: 58.6 um away from the pins (root net 8.0 um) and 33.8 um of pin access (full-35: 173.6 um, full-30: 69.5 um); full-41's route 61.6 um and 24.5 um | full-37, full-41 |
| Global-route overflow | none before detailed routing | 28 in the first route after 100 rounds (met1 1, met2 12, met3 11, met4 4; full-33: 50, full-30: 26), most in the tile row along the template macros' pin edge; no guide inside an SRAM; 7 in full-41's (met2 1, met3 5, met4 1) | full-37, full-41 |
| Setup at global routing | slack at least 0 | -0.077 ns after the antenna repair, +0.007 ns before it; full-41 -2.180 ns after, -0.002 ns before (tile 1's partial-sum register behind 23 loads with the diodes) | full-37, full-41 |
| Scan shift, every chain | passes | 8 of 8 chains of the final netlist (838 flops each on `clk`, 90 on `rclk`) | full-37 |
| Four-state reset, Icarus | no control output unknown | 111 of 111 checks | this commit's RTL |

Figures of `full-37` come from its `make signoff` on a clean clone of
5d0373e brought to 36d7fd3 before its global route, and from
the sign-off of its database with the bench and open items of this commit
(`runs/signoff.csv`), with `make scan-shift` and `make clock-targets` on it.
The clone's own `make signoff` read the same (25 passed there, since the lock
check does not apply outside this checkout), with scan shift and the
four-state reset passing and the clock-target check failing. Mutant and coverage figures are signoff's on the bench and RTL of this
commit. Every SRAM timing figure rests on the typical-only SRAM view, so it
is an estimate. Earlier runs are in `runs/`: full-35 (`runs/full-33.rst`),
the layout before this one, read SIGNOFF OPEN with setup at -0.237 ns, the
port-register skew at 0.617 ns, insertion 3.787 ns and skew 0.973 ns, and
full-30, the last layout of the RTL before 8cb4916, SIGNOFF FAIL with
setup at -0.222 ns and the clock targets met.

Figures of `full-41` come from its `make signoff` on a clean clone of
658214f up to its detailed route, from the rest of that stage run from the
saved route in the clone brought to 84e61e2, and from `scripts/clock_targets.tcl`
on its route before the antenna rounds (`5_2_route_drt.odb`) with parasitics
extracted by `flow/eco_extract.tcl`. Runs full-38 and full-39
(`runs/full-38.rst`) tried the lifted template row and the one-size balance;
neither became a layout.

Closed: the trial netlist (specification, model, full RTL, testbench,
constraints, qualification script, flow through placement, CI), the five
cases of the second plan review (`doc/design_review.rst`, S1 to S5), the
first full pass (scan, clock tree, routing, GDS, views, the complete sign-off
run, the own checks, `make signoff` from a clean checkout), the die within
its goal, the bench's random runs that could hang, hand-off views whose
Liberty arcs carry the derates, a global-route check that stops the flow on
guides inside an SRAM, a timing ECO whose reroute keeps every ruled clock
net whole, antennas on the routed database, TEMPLATE writes that a `clk`
reset no longer drops (8cb4916, bench run `reset_template`), and the
interface and specification figures for BUSY, the framing bits, the register
port's waits, stopped clocks and the output start, and an ECO reroute that
keeps its spacing from the held trunk (9b928c9, full-35), the locked limits'
planned size (2ec603f), and a clock balance whose port-register skew passes
(full-37). Open: setup, slew, capacitance, the clock slew at the typical
corner and the scan-out port buffers, the clock targets (skew and
insertion), the trunk layers, the 46% start, global routing without
overflow, and release 1.0. Known items:

- Detailed routing converges: full-37 and full-41 reached no markers after
  round 16 (56 and 60 minutes at 14 threads), and each antenna round and,
  in full-37, the ECO's reroute again reached none.
- The timing ECO (flow/eco.tcl, before the filler cells) sizes cells and
  swaps pins and holds the ten ruled nets as FIXED copies of their wires for
  its reroute, each held segment covered by an obstruction of the rule's
  width. Repeaters on the nets that miss slew or capacitance (full-34:
  20,251 to 3,762 markers in rounds 0 to 8, stopped) and useful skew are
  options, off.
- The tree step's balance weakens a tap or mid buffer by one size at most,
  within a 0.44 ns output slew on the placement estimate, and puts clock
  buffers ahead of the taps that are still early; it matches the taps' mean
  register arrivals and leaves the macros' own leaves as they are. On
  full-41's route the earliest `clk` sink is a buffer macro's clock pin
  (2.554 ns against the latest register's 3.261 ns), which puts the skew
  7 ps over its limit.
- The global router's congestion rounds take the trunk's long nets out of
  the channel (full-38's root net ran 540 um south and back; trials rt-30
  and rt-100). The trunk route before detailed routing puts them back: on
  full-41's route the insertion delay is 0.404 ns below full-37's. Clock
  nets on met5 (`NLC_CLOCK_ROUTING_LAYERS` met3-met5, trials clk-m5 and
  grt-m5) would also have kept the root net in the channel, but the
  requirements give met5 to the power grid, so the option stays at
  met3-met4.
- The detailed router reads a stored wire at the default widths, and when it
  routes a routed database again (antenna rounds, the timing ECO) it
  rewrites the ruled nets: full-41's antenna rounds left the `clk` pin's net
  without its met3 segment from the pin. Both now hold those nets as fixed
  copies of their wires (`flow/hold_lib.tcl`); a held net that gains a pin in
  an antenna round stops the stage.
- Setup, slew and capacitance miss on the channel-long nets from the outer
  tiles' last adder stages to their partial-sum registers, which the placer
  puts with the final sum over T2.
- Most of the first global route's overflow lies in the tile row along the
  template macros' pin edge: the router closes every tile that the SRAM's
  obstructions reach into, and the south row's edge sits 0.88 um inside its
  tile where they lie 0.62 um in. With the row lifted 6.6 um off the core's
  edge (`NLC_SOUTH_ROW_LIFT` empty) the first route of full-38 ended without
  overflow, but the repair's incremental routes then ran a net about 60 um
  into a template macro and the detailed route kept 8 shorts there, so the
  row stays flush (`NLC_SOUTH_ROW_LIFT` 0). At a 46% start no run has routed
  (runs grid-1 to full-8, layers-1, fa-1), so the start stands at 36.08%,
  set by the macro rows.
- The guide check stops the flow on a global-route guide that lies wholly
  inside an SRAM deeper than 7.7 um from its edges, and reports those in the
  edge band (corner and pin tiles).
- `make ci` passed 7 of 7 in 579 s on a clean clone of fd96e7b with an
  empty `HOME` beside trial ant-2's timing ECO (644 s on 84e61e2); later
  commits change the README only.
- The locked limits plan 38,000 cells, as the requirements do; the
  specification corrects the planned size to 54,000 (`runs/synth-lanes.rst`,
  `runs/full-9.rst`).
- The CORDIC has no guard bits, so coefficients carry up to about 14 LSB of
  error against floating point; the model and the RTL agree bit for bit.
- OpenROAD's timing model leaves the SDC's derates out, so the view writer
  times every arc again with them (run `views-1`, doc/integration.rst). The
  clock-to-output arcs give the latest arrival only.
- Two control mutants survive (signoff numbers 94 and 102: `start` inverted
  where `u_seq` takes `profile_chan` and `profile_enabled`). The output stage
  reads both only when a profile's first result arrives, nine cycles after its
  start, and no snapshot can reload the shadow set sooner, so the mutants give
  the same outputs in every run of the bench. A probe build showed the values
  differ only between those reads; signoff's own proof of them gave up.
- The four-state reset bench runs in Icarus, which takes an unknown `if`
  condition as false, so a pass is necessary but not sufficient; a `rst_n`
  one cycle short of its minimum also passes there.
- A `clk` that stops between E3 and E4 of an `rst_n` release during a
  register access can make the port acknowledge the next access without
  carrying it out (a probe of the RTL: 14 of 80 timings), since
  `access_served` keeps no reset. The interface requires both clocks to run
  until E4.

Options and trial scripts that the layouts do not use
-----------------------------------------------------

These stay in the tree for trials; the options are off in the flow and the
scripts are outside the build and CI. The last column names the run that
last used each and the commit it ran at; none has been run again at this
commit.

| Item | What it does | Last run, at |
|---|---|---|
| `NLC_SOUTH_ROW_LIFT` (empty lifts) | template row lifted until its pin edge clears the SRAM obstruction's tile | full-38, ec2a889 |
| `NLC_TRUNK_MET3_RESERVE` above 0 | met3 kept free per trunk net along the trunk's own route, trunk nets without their rule in the global-route step | res-7 and full-40, 0997356 |
| `NLC_CLOCK_ROUTING_LAYERS` met3-met5 | clock nets that drive buffers also on met5 in global routing | grt-m5, addc6c5 |
| `NLC_TRUNK_ROUTE` 0 | keeps the global-route step's trunk guides, as the flow did before 3438036 | full-37, 36d7fd3 (before the option) |
| `NLC_ECO_REPEATERS`, `NLC_ECO_SETUP_REPEATERS`, `NLC_ECO_USEFUL_SKEW` | repeaters and useful skew in the timing ECO | rep-2, c744880 |
| `NLC_GRID_TILE_FEEDS` | met4 stripes along each tile | grid-3, acd5eaf |
| `NLC_GRT_SLEW_MARGIN`, `NLC_GRT_CAP_MARGIN` | repair margins at global routing | grt-m1, 2640f19 |
| `scripts/route_trial.tcl`, `scripts/clock_layer_trial.tcl` | one global route of a tree database; clock arrivals on a trial route | rt-100 and clk-m5, 6417805 |
| `scripts/grid_trial.tcl` | global route with a changed power grid | grid-3, acd5eaf |
| `scripts/thin_straps.tcl` | every second met4 stripe removed | grid-1, 3896a36 |
| `scripts/cut_demand.tcl` | nets across cuts of a placement | p8e, 836ea33 |
| `scripts/route_resume.tcl` | the rest of the detailed-route stage from its saved route | full-41, 84e61e2 |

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
| `scripts/` | qualification script, floorplan check, scan-shift and four-state reset simulations, clock targets and trunk layer report, view writers and the comparison of the Liberty views with the block's timing, sign-off driver, pin table of the integration notes, the power-grid trials of runs grid-1 to grid-3, the global-route and clock-layer trials |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
