Diaspore-NLC
============

Diaspore-NLC is the range-profile nonlinearity compensator of a PMCW automotive
radar SoC. It takes 1,024-bin complex range profiles from the correlator, finds
the strongest reflectors of each profile, predicts the third-order ghosts that
two-bit sampling leaves of them, and subtracts those ghosts before the profile
goes to the Doppler processor. It is one flat block in sky130hd with eight
512x32 SRAMs, for 75 MHz at the slow corner with the Grade 1 aging derates.

![Routed layout](runs/layout_routed.png)

The picture is the final database of run `full-35` (drawn by `make
picture-routed`): buffer macros along the north edge, template macros along
the south edge, the logic in the channel, the gaps and the west band.

Status
------

The design is **not signed off**. The handed-off database is run `full-35`
(`runs/full-33.rst`): the detailed route of run `full-33` (`make signoff` on
a clean clone of 8cb4916 with `build/` empty, the first layout of the
present RTL, in which a TEMPLATE write that the register file has carried
out reaches the template macros through a `clk` reset) taken through the
timing ECO of 9b928c9, then to GDS and the views. Its sign-off reads SIGNOFF
OPEN: 26 checks pass (lock, routing, DRC, LVS, antennas, parasitics, power,
IR, grid, goals and the function checks among them), and slack, clocks and
electrical are open, each on the items that `signoff/pending` names. Slack
misses on setup (-0.237 ns at five of tile 1's partial-sum registers),
clocks on the port-register skew of `clk` at the slow corner (0.617 ns
against 0.5 ns), and electrical on slew, capacitance and three scan-out
ports without a buffer. The scan-shift and four-state reset checks pass,
and the clock targets, trunk layers and starting utilization fail.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack, clocks and electrical open on their listed items | full-35 |
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 | -0.237 ns in func after the timing ECO, 5 of 12,221 endpoints, tile 1's partial-sum registers (-2.224 ns on the route before it, -0.231 ns at global routing) | full-35 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.076 ns | full-35 |
| Detailed-route markers | none | none after round 16 of the route, after each antenna round and after the ECO's reroute (round 16) and its antenna round; signoff's routing check passes | full-33, full-35 |
| Antennas | none | none after two rounds (86 and 9 nets), and after the ECO's round (2 nets) | full-33, full-35 |
| DRC, LVS | clean | clean (the kit's deck; density not checked; the SRAMs as black boxes in both) | full-35 |
| Slew and capacitance | within limits | slow corner 817 slew and 22 capacitance pins over (worst 2.996 ns, 530.4 fF), typical 157 and 14, fast 42 and 8, the same in shift; scan_out[2], [3] and [7] have no port buffer | full-35 |
| Clock slew | 150 ps at the typical corner | 140.58 ps at most | full-35 |
| Port-register skew of `clk` | 0.5 ns | 0.617 ns at the slow corner (0.291 typical, 0.166 fast) | full-35 |
| Power | reported | 106.33 mW on the bench workload, 64.84 mW of it the SRAMs' estimate (signoff's power check) | full-35 |
| Static IR drop | 3% per rail | 0.87% VDD, 0.73% VSS (15.7 and 13.2 mV worst) | full-35 |
| Cells | about 38,000 planned, corrected to 54,000 | 52,950 after synthesis; 46,224 without buffers and ties, which signoff's size check bounds at 57,000 | full-33 |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | full-33 |
| Starting utilization | 46% | 36.08% (core 3252.66 x 1079.84 um): not met, the macro rows set the outline | full-33 |
| Die area | at most 3,688,000 um2 | 3,658,840 um2 (3272.90 x 1117.92 um), signoff's goals check passes | full-33 |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk` | 0.7 ns | 0.973 ns at the slow corner on the routed database (0.275 ns fast): not met, tap 2's group arrives late | full-35 |
| Insertion delay of `clk` | 3.5 ns | 3.787 ns at the slow corner (1.333 ns fast): not met, as the skew | full-35 |
| Trunk layers | met3/met4 under the trunk rule | 8 of 8 trunk nets have wire below met3: 173.6 um away from the pins and 29.9 um of pin access | full-35 |
| Global-route overflow | none before detailed routing | 50 in the first route (met2 34, met3 12, met4 4), no guide inside an SRAM | full-33 |
| Setup at global routing | slack at least 0 | -0.231 ns after the antenna repair, +0.050 ns before it | full-33 |
| Scan shift, every chain | passes | 8 of 8 chains of the final netlist (838 flops each on `clk`, 90 on `rclk`) | full-35 |
| Four-state reset, Icarus | no control output unknown | 111 of 111 checks | this commit's RTL |

Figures of `full-33` come from its `make signoff` on a clean clone of
8cb4916. Those of `full-35` come from the fill step of 9b928c9 on
full-33's detailed route, `make finish views` in a source copy, and the
sign-off of its database with the bench and open items of this commit
(`runs/signoff.csv`), with `make scan-shift` and `make clock-targets` on it.
The flow of 9b928c9 gives full-35's ECO on full-33's route. Since then the
tree step's balance is bounded by slew and adds delay stages, the first
global route runs 100 congestion rounds, met3 is held back along the trunk
and the guide check passes guides inside a macro's obstructions (bd99045 to
36d7fd3, `runs/full-36.rst`); a run of this flow from synthesis (full-37)
has not finished, so full-35 stays the handed-off database. Mutant and coverage
figures are signoff's on the bench and RTL of this commit. Every SRAM timing
figure rests on the typical-only SRAM view, so it is an estimate. Earlier
runs, on the RTL before 8cb4916, are in `runs/`; the last of them,
`full-30`, read SIGNOFF FAIL with slack and electrical open and antenna
failed only on its open item.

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
keeps its spacing from the held trunk (9b928c9, full-35). Open: setup, slew,
capacitance and the scan-out port buffers, the clock balance (skew,
insertion and port-register skew), the trunk layers, the 46% start, global
routing without overflow, and release 1.0. Known items:

- Detailed routing converges: full-33 reached no markers after round 16
  (67 minutes at 14 threads), and each antenna round and the ECO's reroute
  (full-35) again reached none.
- The timing ECO (flow/eco.tcl, before the filler cells) sizes cells and
  swaps pins and holds the ten ruled nets as FIXED copies of their wires for
  its reroute. The detailed router reads such a wire at the layers' default
  widths, so each held segment is covered by an obstruction of the rule's
  width during the reroute; without them a rerouted net kept only the
  default spacing from the 0.6 um trunk (full-33's four met3 faults).
  Repeaters on the nets that miss slew or capacitance (full-34: 20,251 to
  3,762 markers in rounds 0 to 8, stopped) and useful skew are options,
  off.
- The clock balance at the tree step weakens early taps down to a clkinv_2.
  After routing, tap 2's clkinv_2 drives its mid buffers through a 0.98 ns
  slew, and its group arrives about 0.5 ns later than the tree's estimate.
  Without clkinv_2 in the balance list (trial cts-2) the first global route
  left a guide in `u_buffer_2`'s lower-left corner tile, where full-21 and
  full-23 had left theirs, and the guide check stopped the step.
- Setup, slew and capacitance miss on the channel-long nets from the outer
  tiles' last adder stages to their partial-sum registers, which the placer
  puts with the final sum over T2. Repair margins at global routing (trial
  grt-m1) met setup before the antenna repair and left it worse after it.
- Global routing ends with 50 overflow in full-33's first route, along the
  template macros' pin edge and at the middle gap's mouth. At a 46% start no
  run has routed (runs grid-1 to full-8, layers-1, fa-1), so the start
  stands at 36.08%, set by the macro rows.
- The trunk nets keep wire below met3 away from their pins, half of it on
  the root net (`signoff/pending`); where the router put it has not been
  traced.
- `make ci` passed 7 of 7 in 690 s on a clean clone of 970540c with an empty
  `HOME`, alone on the machine (flow 577 s, scan shift ending at 690 s), and
  in 913 s on one of 2640f19 at the lowest priority beside a detailed route.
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
