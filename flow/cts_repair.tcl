# After the clock tree
# The port budgets count from the clock's mean arrival at the registers, so the SDC is
# read again once the tree is built, and setup and hold are then repaired at both
# corners with propagated clocks.
source $::env(NLC_FLOW)/clock_trunk.tcl

set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
estimate_parasitics -placement
repair_timing_helper

# Repair buffers may land over a macro's halo or in a gap between macros.
source $::env(NLC_FLOW)/keepouts.tcl
source $::env(NLC_FLOW)/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::env(NLC_STAGE) 4_cts
source $::env(NLC_FLOW)/route_report.tcl
set path $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_skew -setup >> $path
report_clock_skew -hold >> $path
report_clock_latency >> $path
