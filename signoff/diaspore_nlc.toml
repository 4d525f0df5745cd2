include = "signoff/diaspore_nlc.limits.toml"
design = "design.json"
# 85,000 cells and eight SRAMs: each tool gets three times its stock time-out
patience = 3

# ORFS outputs, platform sky130hd, variant base
[files]
synth = "build/flow/results/sky130hd/diaspore_nlc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/diaspore_nlc/base/6_final.odb"
gds = "build/flow/results/sky130hd/diaspore_nlc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Resets
# In shift, test_mode bypasses both reset synchronizers and the tester holds the reset
# inputs. The crossings check searches only func (shift only shifts the scan chains),
# so an entry for shift matched nothing and failed as unused (run full-2); the bypass
# is covered by the scan-shift simulation, which holds both resets high.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "each reset input enters its own two-stage synchronizer (u_reset_clk, u_reset_rclk) and is asserted and released at clock edges"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs*request_level", "u_regs*ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-stage nlc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs*held_write", "u_regs*held_address", "u_regs*held_data"]
reason = "held by the rclk side from the request until the acknowledge, and copied in clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs*read_hold"]
reason = "loaded before the acknowledge level rises, and taken into reg_rdata only when the synchronized acknowledge arrives"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan registers and stitches the chains after placement, so the RTL has the ports with scan_out tied low"

# SRAM
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*"]
reason = "the SRAM's Liberty limits its address inputs to 0.04 ns, which no driver meets, and its tables stop there"

[[timing.macro_pin]]
name = ["*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "tied inputs that carry the same 0.04 ns limit, held to the SDC's as the address is"
