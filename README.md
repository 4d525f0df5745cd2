Diaspore-NLC
============

Diaspore-NLC is the range-profile nonlinearity compensator of a PMCW automotive
radar SoC. It takes 1,024-bin complex range profiles from the correlator, finds
the strongest reflectors of each profile, predicts the third-order ghosts that
two-bit sampling leaves of them, and subtracts those ghosts before the profile
goes to the Doppler processor. It is one flat block in sky130hd with eight
512x32 SRAMs, for 75 MHz at the slow corner with the Grade 1 aging derates.

![Placed layout](runs/layout_placed.png)

The picture is the placed database of run `place-6` (the commit that adds
`runs/place-6.rst`, drawn by `make picture`): buffer macros along the north edge, template macros along the south
edge, the logic in the channel, the gaps and the west band.

Status
------

The design is **not signed off**. RTL, testbench, constraints and the flow up
to detailed placement exist at full size. Clock tree, routing, GDS and the
complete `signoff` run are open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 75 MHz (13.333 ns), ss_100C_1v60, derate 1.134 | slack at least 0 at sign-off; at least -0.67 ns placed | +0.641 ns placed | place-6 |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.030 ns placed | place-6 |
| Cells | about 38,000 planned, corrected to 84,000 | 83,868 after synthesis | synth-lanes |
| SRAMs | eight 512x32 | 8 (`LANES` = 8) | place-6 |
| Starting utilization | 46% | 45.2% (core 3252.7 x 1093.4 um) | place-6 |
| Latency, first bin in to first bin out | at most 1,400 cycles | 1,331 | bench workload |
| Profile spacing, back to back | at most 1,024 cycles | 1,024 | bench workload |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100%, 100% | signoff coverage |
| Skew within `clk`, insertion delay | 0.7 ns, 3.5 ns | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured | |
| Trunk layers | met3/met4 under the trunk rule | not measured | |

All figures are from the commit that adds `runs/place-6.rst` (RTL of 6fffa67). Figures of the `place-*` runs are placement estimates (no clock tree, no
extracted parasitics), and every SRAM timing figure rests on the typical-only
SRAM view, so it is an estimate. Runs and their records are in `runs/`.

Closed: the trial netlist (specification, model, full RTL, testbench,
constraints, qualification script, flow through placement, CI) and the five
cases of the second plan review (`doc/design_review.rst`, S1 to S5). Open: the
first full pass (clock tree, routing, GDS, a complete `signoff` run, the scan
shift and four-state reset simulations, RTL freeze), and these known items:

- The path from `in_valid` through the input stage into the sequencer's
  BUSY counter is the worst of `clk` (+0.641 ns placed, -0.313 ns in
  place-5); BUSY should count from the registered handshake.
- The starting utilization is 45.2% against 46%, since the core height is
  taken in whole rows that put the macro rows on their pins' track pattern.
- A global-route trial left an overflow of 1,923 at the north gap's bus
  (`runs/place-6.rst`).
- Global placement stopped its routability mode short of its target
  (GPL-0089), so congestion is unknown until global routing.
- The locked limits plan 76,000 cells, the requirements about 38,000; the
  specification's corrected size is 84,000 (`runs/synth-lanes.rst`).
- The CORDIC has no guard bits, so coefficients carry up to about 14 LSB of
  error against floating point; the model and the RTL agree bit for bit.

Building and testing
--------------------

The test command is

    make ci

It runs the reference model's self-check, `signoff run` with
`--only lock,design,bench,mutants,coverage`, the flow through detailed
placement, `signoff run --early` on the placed database, and the floorplan
and scan check. `.ci/run` installs what it needs and calls it.

Stages can be run one by one: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`. Each saves its database under `build/flow` and starts
from the stage before it. `build/` should be a link to a folder outside the
checkout (for example under `/var/cache`).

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
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated test inputs and expectations, with their generator |
| `flow/` | ORFS settings, the team's Tcl hooks and the SDC by mode |
| `scripts/` | qualification script and floorplan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and the records of runs that decided something |
