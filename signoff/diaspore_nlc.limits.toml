# Diaspore-NLC limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 38000

[timing]
max_delay_ns = 13.333
max_slew_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["clk", "rclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[[goal]]
figure = "bench_latency_cycles"
max = 1400

[[goal]]
figure = "bench_profile_cycles"
max = 1024

# Outline at 46% starting utilization: core 3259.2 x 1086.4 um at 3:1, with the
# frozen design's core-to-die margins (place-6)
[[goal]]
figure = "die_area_um2"
max = 3688000
