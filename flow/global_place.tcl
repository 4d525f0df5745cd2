# After global placement
source $::env(NLC_FLOW)/stub_release.tcl
source $::env(NLC_FLOW)/scan_stitch.tcl
source $::env(NLC_FLOW)/gap_fences.tcl
source $::env(NLC_FLOW)/keepouts.tcl
