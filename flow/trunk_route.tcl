# Trunk route before detailed routing
# The global-route step routes the trunk nets with every other net. During its
# congestion rounds the router moves these long ruled nets out of the channel to clear
# other nets' overflow: in full-38 the root net ran 540 um south to y = 14 um and back,
# the root and the 0_3 net left the channel with the met3 reserve and without it (trials
# res-0 and res-1), and a first route of the same tree kept the root net in the channel
# after 30 rounds and sent it to the die's north edge after 100 (trials rt-30 and
# rt-100). Each such detour adds its wire to every sink of the tree.
#
# Here, before the detailed router, the trunk nets alone are routed again on the same
# grid and layers (met3 and met4 for these clock nets), where no other net competes, and
# only their guides are replaced (flow/trunk_lib.tcl). The new guides must stay between
# the macro rows; a guide wholly outside the channel stops the flow. The global-route
# step reserved met3 for these routes from the same route on the tree's database
# (flow/trunk_plan.tcl); the met3 guides are compared with that plan and any difference
# is printed. This changes no cell. The global-route step's figures (setup at global
# routing) still describe the trunk as that step routed it.
source $::env(NLC_FLOW)/trunk_lib.tcl
nlc_trunk_route

# The router keeps its list of nets to route for the rest of the session, and later
# steps of this stage that call it (the antenna repair after detailed routing) would see
# the trunk nets only: full-41's repair crashed on its first diode (GRT's addDirtyNet on
# a net outside the list). Every other net is added to the list here, which makes it the
# whole design again and changes no guide.
set trunk_nets [nlc_trunk_route_nets]
set added 0
foreach net [[ord::get_db_block] getNets] {
  if { [lsearch -exact $trunk_nets $net] < 0 } {
    grt::add_net_to_route $net
    incr added
  }
}
puts "Trunk route: the router's net list holds the whole design again ($added nets added)"

set plan $::env(RESULTS_DIR)/trunk_plan.txt
if { [file exists $plan] } {
  set f [open $plan]
  set planned [lsort [split [string trim [read $f]] \n]]
  close $f
  set routed [lsort [nlc_trunk_met3_guides]]
  set missing 0
  foreach line $planned {
    if { [lsearch -exact -sorted $routed $line] < 0 } {
      incr missing
    }
  }
  set added 0
  foreach line $routed {
    if { [lsearch -exact -sorted $planned $line] < 0 } {
      incr added
    }
  }
  puts "Trunk route: met3 guides against the global-route step's plan: [llength $routed] routed,\
    [llength $planned] planned, $missing planned not routed, $added routed not planned"
} else {
  puts "Trunk route: no plan from the global-route step ($plan)"
}
