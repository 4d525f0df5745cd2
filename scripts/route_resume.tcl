# Rest of the detailed-route stage from its routed database
#   make orfs-run RUN_SCRIPT=$PWD/scripts/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
# The stage keeps its route before the antenna repair (5_2_route_drt.odb, written by
# flow/antenna_repair.tcl). Where a later step of the stage failed, this runs, in a
# session of its own, what the stock detail_route.tcl runs after detailed_route: the
# POST_DETAIL_ROUTE hook (the antenna rounds), the antenna check, the check that every
# net is routed and the stage's database, 5_2_route.odb, from which the flow goes on.
# Used once, for full-41 at ae2a11a: its antenna repair crashed in the stage's own
# session after a route without markers (the router's net list, flow/trunk_route.tcl).
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]
source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
