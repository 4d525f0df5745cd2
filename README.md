Diaspore-NLC
============

Diaspore-NLC is the range-profile nonlinearity compensator of a PMCW automotive
radar SoC. It takes 1,024-bin complex range profiles from the correlator, finds
the strongest reflectors of each profile, predicts the third-order ghosts that
two-bit sampling leaves of them, and subtracts those ghosts before the profile
goes to the Doppler processor. It is one flat block in sky130hd with eight
512x32 SRAMs, for 75 MHz at the slow corner with the Grade 1 aging derates.

![Routed layout](runs/layout_routed.png)

The picture is the final database of run `full-3` (drawn by `make
picture-routed`): buffer macros along the north edge, template macros along
the south edge, the logic in the channel, the gaps and the west band.

Status
------

The design is **not signed off**. The last complete pass is `full-3`
(`runs/full-2.rst`): `make signoff` from a clean checkout to GDS, the views,
the whole `signoff run` and the project's own checks, with SIGNOFF FAIL on
seven checks that all follow from a detailed route bounded to rounds 0 to 4
(39,758 router markers). Every miss is listed in `signoff/pending`.

Since then the channel between the macro rows has lost its own met4 stripes,
whose via stacks cut its met3 tracks (`runs/grid-2.rst`), the outline starts
at 46% in a smaller die, the skid buffer and BUSY keep the late link inputs off
wide enables, each SRAM's unused port-1 clock is held low, and one buffer
write bus serves all four buffer macros. Run `full-4` took the grid and
outline through two rounds of detailed routing (`runs/full-4.rst`): overflow
fell from 392 to 268 and the router's markers by 12 to 13%, while met1, where
the cells' pins are, still holds about 77,000 of them. Run `place-8`
(`runs/place-8.rst`) counted the nets across vertical cuts of the channel: over
tiles 0 and 1 they reach 700 to 790 against about 450 to 640 over tiles 2 and
3, because 250 to 300 links between the west units, the buffer macros and the
tiles cross there, and that is where the overflow and the markers stand. Its
run `p8e` (the RTL of 836ea33 with the flow of this commit) ended the first global route with
165 overflow (296 in full-5) and met setup at global routing (+0.051 ns, hold
+0.052 ns), and then the new guide check stopped the flow: 19 guides of 11
nets lie inside two SRAMs, the cause of full-3's SRAM-edge faults
(`runs/lvs-1.rst`). Moving whole units into the middle gap's stubs made it
worse and is not used. Run `full-7` put coefficients and template writes on
one registered bus: east-west overflow fell by half (181 overflow in all) and
setup rose to +0.664 ns after the clock tree, but the bus registers made the
die 3,692,147 um2, over the goal. This commit has the bus without those
registers (2e5ffd6), whose die is back at 3,684,396 um2 (run `full-8`,
synthesis and floorplan; CI placed it at 46.17% with -0.022 ns). Until
global routing leaves no guide inside an SRAM, `make signoff` stops at the
global-route step.
The routed sign-off figures below are still `full-3`'s.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical fail | full-3 |
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 | -1.291 ns in func, 102 of 12,261 endpoints (signoff); -0.101 ns at global routing | full-3 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.057 ns (signoff) | full-3 |
| Detailed-route markers | none | 39,758 after round 4, the flow's bound then (full-3); 89,070 after round 1 against full-3's 102,123 (full-4) | full-3, full-4 |
| Antennas | none | 796 nets over the ratio; repair waits for a clean route | full-3 |
| DRC, LVS | clean | 3 of 16 and 8 of 10 items pass, where the markers stand | full-3 |
| Slew and capacitance | within limits | 1,357 slew and 22 capacitance pins over at the slow corner | full-3 |
| Clock slew | 150 ps at the typical corner | 155.96 ps on 24 of 5,968 pins | full-3 |
| Power | reported | 127.2 mW on the bench workload | full-3 |
| Static IR drop | 3% per rail | 0.48% (8.66 mV) at the typical corner | full-3 |
| Cells | about 38,000 planned, corrected to 84,000 | 84,416 after synthesis (84,297 in p8e, 83,860 in full-3) | full-8 |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | full-3 |
| Starting utilization | 46% | 46.17% (core 3259.56 x 1085.28 um) | CI of 78b71da |
| Die area | at most 3,688,000 um2 | 3,684,396 um2 (3279.80 x 1123.36 um) | full-8 (floorplan), p8e |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants, bench of this commit |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk` | 0.7 ns | 0.999 ns on the routed database (0.529 ns with placement parasitics) | full-2 |
| Insertion delay of `clk` | 3.5 ns | 4.141 ns on the routed database (3.176 ns with placement parasitics) | full-2 |
| Trunk layers | met3/met4 under the trunk rule | 8 of 8 trunk nets have 206.3 um of wire below met3 away from pins | full-2 |
| Global-route overflow | none before detailed routing | 165 in the first route (296 in full-5, 392 in full-3); the guide check then stops the flow on 19 guides inside two SRAMs | p8e |
| Setup at global routing | slack at least 0 | +0.051 ns, hold +0.052 ns (full-4: -1.224 ns from `in_valid` into the skid buffer's entries, fixed in acd5eaf) | p8e |
| Scan shift, every chain | passes | 8 of 8 chains of the final netlist (839 to 840 flops on `clk`, 90 on `rclk`) | full-2 |
| Four-state reset, Icarus | no control output unknown | 111 of 111 checks | full-2 |

Figures of `full-2` come from the flow of 154dece, those of `full-3` and
`grid-1` from 3896a36, which has the same flow, those of `full-5` from
acd5eaf, those of `full-4` from 18be0d5, those of `p8e` from 836ea33 with
the south stub left empty, which is the flow of 41c73a4 and later, and those of
`full-7` from 69bfc3b. This commit's RTL (2e5ffd6) has been through the
function checks, synthesis and floorplan only. Mutant and coverage figures are from `signoff run --only
coverage,mutants` on the bench of 747a166. Every SRAM timing figure
rests on the typical-only SRAM view, so it is an estimate. Runs and their
records are in `runs/`.

Closed: the trial netlist (specification, model, full RTL, testbench,
constraints, qualification script, flow through placement, CI), the five
cases of the second plan review (`doc/design_review.rst`, S1 to S5), the
first full pass (scan, clock tree, routing, GDS, views, the complete sign-off
run, the own checks, `make signoff` from a clean checkout), the outline at
46% starting utilization within the die goal, the bench's random runs that
could hang, hand-off views whose Liberty arcs carry the derates, and a
global-route check that stops the flow on guides inside an SRAM. Open:
global routing without overflow, detailed routing to no markers, and with it
antenna repair, the timing ECO on the routed database, DRC, LVS and the
clock targets, and release 1.0. Known items:

- Detailed routing converges slowly. The channel's east-west wires have only
  met1 and met3 and used 95 to 101% of their tracks (`runs/route-2.rst`).
  Taking the channel's own met4 stripes away freed met3 (grid-2, full-4), and
  most markers now stand on met1 among the cells' pins. The flow no longer
  bounds the router's rounds (`NLC_DRT_END_ITER`), and routing to the end does
  not yet fit in a session.
- Global routing ends with 165 overflow in p8e's first route, in two columns
  across the channel (the west macro gap and the east end of tile 1), and the
  guide check (`flow/guide_check.tcl`) stops the flow on the guides that the
  route leaves inside two SRAMs. Over tiles 0 and 1 the nets across a cut of
  the channel reach 700 to 790, 250 to 300 of them links between the west
  units, the buffer macros and the tiles (`runs/place-8.rst`,
  `runs/congestion_p8e.png`). The grid, the outline, units moved into the
  stubs and one buffer write bus have been tried; fewer links need an RTL or
  floorplan change to the plan.
- Antenna repair and the timing ECO run only on a route without markers,
  because one antenna round on the unfinished route raised the markers from
  102,123 to 252,770 (`runs/full-1.rst`).
- The timing ECO (flow/eco.tcl, before the filler cells) has run only on the
  flow's small example, where it sized cells and swapped pins to GDS. It does
  not buffer, and its hold repair has not been exercised.
- The routed clock tree misses both clock targets and the trunk rule,
  against estimates that met them after the tree was built. Only the SRAMs'
  port-1 clock pins were taken off the tree; the causes were not traced.
- The static drop of the present grid has been solved only in trials: 1.52%
  on p8e's placement with OpenROAD's default activity (`runs/place-8.rst`;
  0.80% on full-3's database in grid-2); signoff's ir and grid checks have
  not yet run on it.
- `make ci` took 1,367 s on a clean clone of 78b71da with an empty `HOME`
  (1,727 s for 0de7560 beside other layout runs), against the aim of 20
  minutes. Global placement alone takes 17 to 19 minutes of it
  (`runs/ci-1.rst`).
- The requirements estimate about 38,000 cells and the locked limits plan
  76,000; the specification corrects the planned size to 84,000
  (`runs/synth-lanes.rst`).
- The CORDIC has no guard bits, so coefficients carry up to about 14 LSB of
  error against floating point; the model and the RTL agree bit for bit.
- OpenROAD's timing model leaves the SDC's derates out, so the view writer
  times every arc again with them (run `views-1`, doc/integration.rst). The
  clock-to-output arcs give the latest arrival only.
- Two control mutants survive (signoff numbers 92 and 100: `start` inverted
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
