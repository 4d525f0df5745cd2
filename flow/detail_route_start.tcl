# Before detailed routing
# The global router drops the trunk rule from a congested trunk net (GRT-0273). The
# trunk nets take it again here, and the detailed router draws them under it.
source $::env(NLC_FLOW)/clock_trunk.tcl

# The router's result depends on its thread count, so the count is pinned.
set_thread_count $::env(NLC_ROUTE_THREADS)
