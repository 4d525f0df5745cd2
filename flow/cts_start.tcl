# Before the clock tree
source $::env(NLC_FLOW)/padding.tcl

# The stock step legalizes right after the tree command, so the wrapper around it also
# builds the trunk first (the tree builder then grows only the leaf trees below the taps)
# and afterwards moves each cell over a macro, its halo or a gap to the channel edge.
# The tree builder puts delay buffers beside the SRAMs' clock pins, which lie in the
# fenced gaps, deeper than the detailed placer's search reaches.
if { [info commands nlc_stock_clock_tree_synthesis] == "" } {
  rename clock_tree_synthesis nlc_stock_clock_tree_synthesis
  proc clock_tree_synthesis { args } {
    uplevel #0 [list source $::env(NLC_FLOW)/clock_trunk_build.tcl]
    nlc_stock_clock_tree_synthesis {*}$args -clk_nets [join $::nlc_leaf_nets " "]
    source $::env(NLC_FLOW)/keepouts.tcl
  }
}
