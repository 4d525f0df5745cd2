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

Since then the channel between the macro rows has lost its own met4 stripes
(`runs/grid-2.rst`), the skid buffer and BUSY keep the late link inputs off
wide enables, each SRAM's unused port-1 clock is held low, one buffer write
bus serves all four buffer macros, and coefficients and template writes share
one bus. None of that made the channel routable at a 46% start: full-8's
first global route ended with 28 overflow, but its detailed route still left
83,353 markers after round 1, 58,504 of them met1 shorts, and more met1
reserve in global routing overflowed the channel by thousands of tiles
(`runs/full-9.rst`).

The cause was the tiles' carry-save stages: the flow's delay-oriented mapping
had turned each of their full adders into about ten small gates, 40,000 of
the 84,416 cells. The compressor change builds them from the kit's full- and
half-adder cells (`rtl/nlc_csa.sv`): 54,112 cells. With the plan's west band
and gaps the macro rows now set the outline, and the start falls to 36.21%,
which misses the 46% target (narrowing the band and the middle gap to reach
46% did not route, run `fa-1`). Run `full-10`, at a placement target density
of 0.42, ended the first global route with 42 overflow (met1 none; 36 of the
last 37 congested tiles vertical at the template macros' pin edge), no guide
inside an SRAM, and setup -0.980 ns at global routing on the input stage's
threshold registers, which 044ffbd loads from the bin count alone. Its detailed
route, run for information, fell from 49,997 markers in round 0 to 9,235 in
round 3 and 124 in round 10 (full-8: 95,966 and 83,353 in rounds 0 and 1).
Run `full-11` (5eb1ab8, in the main build) met setup after the clock tree
(+0.062 ns), but its first global route ended with 112 overflow and two
guides in the corners of two SRAMs at the middle gap's mouth, so `make
signoff` stopped at the guide check (`runs/full-9.rst`). Its overflow lay on
met2 at the template macros' pin edge, and with met2's global-route reserve
at 0.2 instead of 0.3 (fb800f7) the same placement routes globally with
26 overflow and no guide inside an SRAM, missing setup by 0.212 ns at one
partial-sum register of tile 1 (run `full-12`). Its detailed route ended
with no markers after round 19 (6,759 s at 14 threads), the first clean
route of the block since the records began. Antenna repair then took the
nets over the ratio from 678 to 20 but left 31,084 router markers, the timing
ECO took setup from -0.333 to +0.040 ns, and the fill step stopped on the
placement check, so no GDS or sign-off run of it exists.
The routed sign-off figures below are still `full-3`'s.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical fail | full-3 |
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 | -1.291 ns in func, 102 of 12,261 endpoints (signoff); -0.101 ns at global routing | full-3 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.057 ns (signoff) | full-3 |
| Detailed-route markers | none | none after round 19 (51,462 after round 0); full-10 likewise after round 13 (full-3: 39,758 after round 4, the flow's bound then) | full-12 |
| Antennas | none | 796 nets over the ratio; repair waits for a clean route | full-3 |
| DRC, LVS | clean | 3 of 16 and 8 of 10 items pass, where the markers stand | full-3 |
| Slew and capacitance | within limits | 1,357 slew and 22 capacitance pins over at the slow corner | full-3 |
| Clock slew | 150 ps at the typical corner | 155.96 ps on 24 of 5,968 pins | full-3 |
| Power | reported | 127.2 mW on the bench workload | full-3 |
| Static IR drop | 3% per rail | 0.48% (8.66 mV) at the typical corner | full-3 |
| Cells | about 38,000 planned, corrected to 54,000 | 54,112 after synthesis (84,416 in full-8 before the compressor change) | full-10 |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | full-3 |
| Starting utilization | 46% | 36.21% (core 3252.66 x 1079.84 um): not met, the macro rows set the outline (46.17% in full-8 before the compressor change) | full-10 |
| Die area | at most 3,688,000 um2 | 3,658,776 um2 (3272.90 x 1117.92 um) | full-10 |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants, bench of this commit |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk` | 0.7 ns | 0.999 ns on the routed database (0.529 ns with placement parasitics) | full-2 |
| Insertion delay of `clk` | 3.5 ns | 4.141 ns on the routed database (3.176 ns with placement parasitics) | full-2 |
| Trunk layers | met3/met4 under the trunk rule | 8 of 8 trunk nets have 206.3 um of wire below met3 away from pins | full-2 |
| Global-route overflow | none before detailed routing | 26 in the first route, no guide inside an SRAM (42 in full-10, 112 in full-11 with met2's reserve at 0.3, 28 in full-8 at 46%) | full-12 |
| Setup at global routing | slack at least 0 | -0.212 ns at one endpoint (tile 1's partial sum), hold +0.053 ns (full-10: -0.980 ns on the threshold registers, fixed in 044ffbd) | full-12 |
| Scan shift, every chain | passes | 8 of 8 chains of the final netlist (839 to 840 flops on `clk`, 90 on `rclk`) | full-2 |
| Four-state reset, Icarus | no control output unknown | 111 of 111 checks | full-2 |

Figures of `full-2` come from the flow of 154dece, those of `full-3` and
`grid-1` from 3896a36, which has the same flow, those of `full-4` from
18be0d5, those of `full-8` from 2e5ffd6, those of `full-10` from the RTL of
the compressor change with the flow of 93013aa (the threshold registers still
loaded on the accept condition), those of `full-11` from 5eb1ab8, and those
of `full-12` from fb800f7 (its stages up to the clock tree are full-11's).
This commit's RTL is 5eb1ab8's; the flow has since changed in the antenna
repair and the timing ECO after full-12 (8adc8ab), which no run has taken
yet. Mutant and coverage figures are from `signoff run --only
coverage,mutants` on the bench and RTL of this commit. Every SRAM timing figure
rests on the typical-only SRAM view, so it is an estimate. Runs and their
records are in `runs/`.

Closed: the trial netlist (specification, model, full RTL, testbench,
constraints, qualification script, flow through placement, CI), the five
cases of the second plan review (`doc/design_review.rst`, S1 to S5), the
first full pass (scan, clock tree, routing, GDS, views, the complete sign-off
run, the own checks, `make signoff` from a clean checkout), the die within
its goal, the bench's random runs that could hang, hand-off views whose Liberty arcs carry the derates, and a
global-route check that stops the flow on guides inside an SRAM. Open:
the 46% start, global routing without overflow, detailed routing to no markers, and with it
antenna repair, the timing ECO on the routed database, DRC, LVS and the
clock targets, and release 1.0. Known items:

- Detailed routing now converges: full-10 and full-12 reached no markers
  after rounds 13 and 19 (95 and 113 minutes). Until the compressor change
  the channel's east-west wires had used 95 to 101% of their tracks
  (`runs/route-2.rst`), and most markers stood on met1 among the cells' pins
  (full-4, full-8).
- Global routing ends with 26 overflow in full-12's first route (met2 22,
  met1 4), in vertical tiles along the template macros' pin edge. At a
  46% start no run has routed: the grid, the outline, units moved into the
  stubs, two shared buses and more met1 reserve were tried (runs grid-1 to
  full-8, layers-1), and with the full-adder cells at 46% the narrower band
  and gap congested the gaps' mouths (fa-1). The start therefore stands at
  36.21%, set by the macro rows, and stays open.
- Antenna repair and the timing ECO run only on a route without markers,
  because one antenna round on the unfinished route raised the markers from
  102,123 to 252,770 (`runs/full-1.rst`). On full-12's clean route the first
  round took the nets over the ratio from 678 to 84, but the diodes' moves
  left 10,309 router markers after the flow's three incremental rounds, so
  the repair needs the router to run to the end after it, or diodes placed
  before detailed routing (`runs/full-9.rst`).
- The timing ECO (flow/eco.tcl, before the filler cells) sizes cells and swaps
  pins; it does not buffer. On full-12's route (after antenna repair) it took
  setup from -0.333 to +0.040 ns and put in one hold buffer, and the placement
  check after it then failed on padding (fixed for the lanes in 8adc8ab; the
  tie cells beside antenna diodes wait for the next run).
- The routed clock tree misses both clock targets and the trunk rule,
  against estimates that met them after the tree was built. Only the SRAMs'
  port-1 clock pins were taken off the tree; the causes were not traced.
- The static drop of the present grid has been solved only in trials: 1.52%
  on p8e's placement with OpenROAD's default activity (`runs/place-8.rst`;
  0.80% on full-3's database in grid-2); signoff's ir and grid checks have
  not yet run on it.
- `make ci` took 1,000 s (16.7 minutes) on a clean clone of 67a25a9 with an
  empty `HOME`, alone on the machine, within the aim of 20 minutes; the flow
  step 920 s of it (1,212 s for a29e9b3 beside a detailed route;
  `runs/full-9.rst`).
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
