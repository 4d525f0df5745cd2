# Before detailed routing
# The global router drops the trunk rule from a congested trunk net (GRT-0273). The
# trunk nets take it again here, and the detailed router draws them under it.
source $::env(NLC_FLOW)/clock_trunk.tcl
# The trunk nets alone are routed again, so that their guides run along the channel
# (flow/trunk_route.tcl); NLC_TRUNK_ROUTE 0 keeps the global-route step's guides.
if { $::env(NLC_TRUNK_ROUTE) } {
  source $::env(NLC_FLOW)/trunk_route.tcl
}

# The router's result depends on its thread count, so the count is pinned.
set_thread_count $::env(NLC_ROUTE_THREADS)
