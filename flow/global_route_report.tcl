# After global routing
# No guide of the first route may cross an SRAM (flow/guide_check.tcl)
source $::env(NLC_FLOW)/guide_check.tcl
nlc_macro_guides $::env(REPORTS_DIR)/5_global_route_macro_guides.rpt
source $::env(NLC_FLOW)/antenna_grt.tcl
set ::env(NLC_STAGE) 5_global_route
source $::env(NLC_FLOW)/route_report.tcl
