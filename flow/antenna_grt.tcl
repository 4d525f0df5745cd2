# Antenna repair at global routing
# After detailed routing, a repair's diodes and reroutes disturbed the whole channel:
# full-12's clean route took 25,212 markers in the first incremental round after 373
# diodes, and 31,084 were left after three rounds. Here the global router repairs first,
# with jumpers to a higher layer and diodes (on full-12's global route: 730 nets
# over the ratio, 5,987 diodes and about 350 jumpers in five rounds, 14 nets left, run
# ant-1), and the detailed router routes the diodes with everything else.
source $::env(NLC_FLOW)/antenna_lib.tcl

set violations [check_antennas]
puts "Antenna repair at global routing: $violations nets over the ratio before the repair"
nlc_repair_antennas -iterations $::env(NLC_ANTENNA_GRT_ITERATIONS) -allow_congestion
# The lanes' padding (flow/padding.tcl) served placement. The repair's own legalizer
# put a diode beside one padded lane cell, and the placement check then failed
# (DPL-0011 on u_tile_0/u_lane_1/_2185_, run full-15), so the lanes' padding is
# released for the check, as in the timing ECO; the tie cells keep theirs.
if { [info exists ::nlc_padded_cells] && [llength $::nlc_padded_cells] > 0 } {
  set_placement_padding -instances [get_cells $::nlc_padded_cells] -left 0 -right 0
}
check_placement -verbose
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Antenna repair at global routing: $violations nets over the ratio after the repair"
# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
# The repair's reroutes may leave guides in an SRAM's corner cells (one in full-15). They
# are reported, not stopped on: the detailed router marks any wire on the SRAM's
# obstructions as a short, and the antenna and ECO steps wait for a route without
# markers, so a route that goes on to sign-off has no wire there.
nlc_macro_guides $::env(REPORTS_DIR)/5_global_route_macro_guides_antenna.rpt 0
