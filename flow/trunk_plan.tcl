# Trunk plan for the global-route step's met3 reserve
#   NLC_DB=<4_cts.odb> NLC_TRUNK_SDC=<sdc> NLC_TRUNK_PLAN=<file> \
#   openroad -no_init -exit flow/trunk_plan.tcl
# Routes the trunk nets alone on the clock-tree database, as flow/trunk_route.tcl does
# before detailed routing, and writes their met3 guides (net xMin yMin xMax yMax, DBU),
# from which flow/route_start.tcl reserves met3 for them. It runs in a session of its
# own, since the router keeps the nets to route for the rest of its session.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(NLC_DB)
read_sdc $::env(NLC_TRUNK_SDC)
source $::env(NLC_FLOW)/trunk_lib.tcl
nlc_trunk_route
set f [open $::env(NLC_TRUNK_PLAN) w]
foreach line [nlc_trunk_met3_guides] {
  puts $f $line
}
close $f
