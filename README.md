Diaspore-NLC
============

Diaspore-NLC is the range-profile nonlinearity compensator of a PMCW automotive
radar SoC. It takes 1,024-bin complex range profiles from the correlator, finds
the strongest reflectors of each profile, predicts the third-order ghosts that
two-bit sampling leaves of them, and subtracts those ghosts before the profile
goes to the Doppler processor. It is one flat block in sky130hd with eight
512x32 SRAMs, for 75 MHz at the slow corner with the Grade 1 aging derates.

![Placed layout](runs/layout_placed.png)

The picture is the placed database of run `place-6` (drawn by `make picture`):
buffer macros along the north edge, template macros along the south edge, the
logic in the channel, the gaps and the west band.

Status
------

The design is **not signed off**. RTL, testbench, constraints and the flow
through clock tree and global routing exist at full size, with the project's
own checks. The RTL is frozen (doc/spec.rst, first section). Detailed routing
has not yet reached its end within a session, so there is no routed database,
GDS, routed view or complete `signoff` run yet. Run `route-2` spread the
placement and converged more slowly than `route-1`; an analysis of its global
routes placed the markers on the lanes' partial-product logic, and run
`route-3` pads those cells and moves north-south wire to met4
(`runs/route-2.rst`, `runs/route-3.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 at sign-off | -0.101 ns (TNS -0.36 ns) at the end of global routing, global-route parasitics; +0.057 ns after the clock tree | route-3 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.052 ns at the end of global routing | route-3 |
| Cells | about 38,000 planned, corrected to 84,000 | 83,868 after synthesis | synth-lanes |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | place-7 |
| Starting utilization | 46% | 45.2% (core 3252.66 x 1093.44 um) | place-7 |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants, bench of this commit |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk` | 0.7 ns | 0.529 ns (placement parasitics) | route-3 |
| Insertion delay of `clk` | 3.5 ns | 3.176 ns (placement parasitics) | route-3 |
| Trunk layers | met3/met4 under the trunk rule | not routed yet; the global router dropped the rule from 1 of 8 trunk nets (4 of 8 in route-1 and route-2) | route-3 |
| Global-route overflow | none before detailed routing | 392 (met1 to met4) | route-3 |
| Detailed-route markers | none | 21,816 after round 8, running (route-2: 37,086 in round 4 and 18,167 in round 8; route-1: 30,825 in round 4) | route-3 |
| Antennas | none | not checked on routed wires yet (repair runs after detailed routing) | |
| Static IR drop | 3% per rail | not measured | |
| Scan shift, every chain | passes | 8 of 8 chains on the placed netlist (839 to 840 flops on `clk`, 90 on `rclk`) | place-7 |
| Four-state reset, Icarus | no control output unknown | 111 of 111 checks | RTL 6fffa67 |

Figures of `route-3` come from the flow of a74b639 (`route-2` from ca578b2).
Later commits change only documents and run records. Mutant figures are from
the bench of 7f1bd90, unchanged since. Clock figures
are from `scripts/clock_targets.tcl` on the clock-tree database with placement
parasitics, so they are estimates until the routed database is extracted. Every
SRAM timing figure rests on the typical-only SRAM view, so it is an estimate.
Runs and their records are in `runs/`.

Closed: the trial netlist (specification, model, full RTL, testbench,
constraints, qualification script, flow through placement, CI) and the five
cases of the second plan review (`doc/design_review.rst`, S1 to S5). Open: the
first full pass. Done in it so far: the clock tree (own trunk and leaf stages,
balanced), global routing, the scan-shift and four-state reset simulations,
the clock target and trunk layer report, the view writer, the timing ECO
stage, `make signoff`, and RTL freeze. A run of `make signoff` from a clean
checkout of e408590 repeated synthesis, placement and the clock tree byte for
byte and global routing with the same figures, and was stopped at detailed
routing. Not done: detailed routing to the end, GDS, the views of the routed
design and the complete `signoff` run. Known items:

- Detailed routing converges slowly. Its markers lie on the lanes'
  partial-product logic and tile 1's compressor, where met2 is nearly full
  (`runs/route-2.rst`). Route-3 pads those cells and moves north-south wire
  to met4, but through round 8 it follows route-2 and stays behind route-1,
  whose placement was denser (`runs/route-3.rst`). The guides of route-2
  cross the marker spots with 95 to 101% of the channel's usable east-west
  tracks, so the next step must lower that demand or give the router more
  time than one session.
- The timing ECO (flow/eco.tcl, before the filler cells) has run only on the
  flow's small example, where it sized cells and swapped pins to GDS. It does
  not buffer (a routed database gives the resizer no global routes to build
  buffer trees from), and its hold repair has not been exercised.
- Global routing of route-3 ends with 392 overflow, more than route-2's 167,
  since the padding takes area in the lanes. Detailed routing is started
  with it.
- The global router dropped the trunk rule from one of the eight trunk nets
  (four in route-1 and route-2); a hook gives it back before detailed
  routing, which is not yet proven by a routed database.
- Antenna repair runs after detailed routing only: at global routing its first
  round put in 1,474 diodes for 811 violations, and the reroute after it did
  not end (`runs/route-1.rst`).
- The starting utilization is 45.2% against 46%, since the core height is
  taken in whole rows that put the macro rows on their pins' track pattern.
- The locked limits plan 76,000 cells, the requirements about 38,000; the
  specification's corrected size is 84,000 (`runs/synth-lanes.rst`).
- The CORDIC has no guard bits, so coefficients carry up to about 14 LSB of
  error against floating point; the model and the RTL agree bit for bit.
- The Liberty views carry no derates (OpenROAD's timing model leaves them
  out), so the chip applies them to the block's arcs (doc/integration.rst).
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

It runs the reference model's self-check, `signoff run` with
`--only lock,design,bench,mutants,coverage`, the flow through detailed
placement, `signoff run --early` on the placed database, the floorplan and
scan check, the four-state reset simulation and the scan-shift simulation of
the placed netlist. `.ci/run` installs what it needs and calls it.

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
| `flow/` | ORFS settings, the team's Tcl hooks and the SDC by mode |
| `scripts/` | qualification script, floorplan check, scan-shift and four-state reset simulations, clock targets and trunk layer report, view writer, sign-off driver |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
