Runs
====

Every run of the full-size design that decided something is listed here, with
its record where it has one. Placement figures are estimates without a clock
tree or extracted parasitics, and SRAM timing rests on the typical-only view.
WNS and TNS are setup at ss_100C_1v60 with the 1.134 derate, hold is at
ff_n40C_1v95, both in ``func``.

=============== ========== ==================== ========= ========= ========= ========== ===== ==============================
Run             RTL        Stage reached        WNS (ns)  TNS (ns)  Hold (ns) Overflow   DRC   Area
=============== ========== ==================== ========= ========= ========= ========== ===== ==============================
synth-lanes     6fffa67    synthesis            n/a       n/a       n/a       n/a        n/a   0.48 mm2 cells at 8 lanes, 0.39 at 6
place-1         before     detailed placement   +0.141    0.00      +0.082    not routed n/a   starting utilization 46.0%
                6fffa67
place-2         before     detailed placement   not read  not read  not read  not routed n/a   failed first (DPL-0033)
                6fffa67
place-3         6fffa67    detailed placement   -0.129    -0.16     +0.068    not routed n/a   0.58 mm2 cells, 46.1% at start
place-4         9d1d375    detailed placement   -0.833    -1.08     +0.039    not routed n/a   early run fails on taps
place-5         97abb83    detailed placement   -0.313    -0.58     +0.036    not routed n/a   0.59 mm2 cells, 45.6% at start
place-6         this       detailed placement   +0.641    0.00      +0.030    not routed n/a   0.57 mm2 cells, 45.2% at start
                commit
=============== ========== ==================== ========= ========= ========= ========== ===== ==============================

Records: ``synth-lanes.rst``, ``place-1.rst``, ``place-3.rst``, ``place-5.rst``
(which also covers place-4) and ``place-6.rst``. The run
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
