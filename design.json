{
  "top": "diaspore_nlc",
  "files": [
    "rtl/nlc_sync.sv",
    "rtl/nlc_reset_sync.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_csa.sv",
    "rtl/nlc_sram.sv",
    "rtl/nlc_regs.sv",
    "rtl/nlc_input.sv",
    "rtl/nlc_detect.sv",
    "rtl/nlc_cordic.sv",
    "rtl/nlc_lane.sv",
    "rtl/nlc_tile.sv",
    "rtl/nlc_sum.sv",
    "rtl/nlc_seq.sv",
    "rtl/nlc_output.sv",
    "rtl/diaspore_nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "rclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "diaspore_nlc_tb",
    "files": ["tests/cases/nlc_cases_pkg.sv", "tb/diaspore_nlc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lanes", "+test=arith", "+test=framing", "+test=stall",
                 "+test=registers", "+test=reset_clk", "+test=reset_reg,reset_cross,reset_template",
                 "+test=reset_min", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=78"]
  },
  "spec": "doc/spec.rst",
  "model": "model/nlc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
