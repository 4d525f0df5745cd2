# After detailed placement
source $::env(NLC_FLOW)/stub_open.tcl
source $::env(NLC_FLOW)/place_report.tcl
