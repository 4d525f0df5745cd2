# Scan flops, then the outline for the netlist that placement starts from
source $::env(NLC_FLOW)/scan_replace.tcl
source $::env(NLC_FLOW)/outline.tcl
