# Diaspore-NLC functional mode

set clk_period 13.333
set rclk_period 40.0
set crossing_bound 13.333

# Kit limits and the port-budget helper
set kit_file build/constraints/kit.tcl
if {[info exists ::env(NLC_ROOT)]} {
    set kit_file $::env(NLC_ROOT)/build/constraints/kit.tcl
}
source $kit_file
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_transition -clock_path $nlc_max_transition(clock) [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {[info exists ::SIGNOFF_MODE]} {
    # Sign-off holds scan and the reset bypass off in this mode. The flow leaves both inputs free
    # instead, so that its hold repair also covers the shift paths.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and transitions
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {clk rclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition $nlc_max_transition(data) [current_design]

# Derates
# Sign-off times one corner a session and takes that corner's derates. The flow loads its corners
# together, so it takes the widest late and early derate of them all.
set role flow
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
}
foreach side {late early} {
    set_timing_derate -$side -cell_delay -data $nlc_derate($role,data_cell,$side)
    set_timing_derate -$side -cell_delay -clock $nlc_derate($role,clock_cell,$side)
    set_timing_derate -$side -net_delay $nlc_derate($role,net,$side)
    set_timing_derate -$side -cell_delay $nlc_derate($role,sram,$side) [get_lib_cells */$nlc_sram(cell)]
}

# Correlator link
set clk_reference [at_mean_arrival clk]
set correlator_inputs [get_ports {in_valid in_data* in_last in_chan*}]
set_input_delay {*}$clk_reference -max 6.0 $correlator_inputs
set_input_delay {*}$clk_reference -min 0.0 $correlator_inputs
set_output_delay {*}$clk_reference -max 6.0 [get_ports in_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports in_ready]

# Doppler link
set doppler_outputs [get_ports {out_valid out_data* out_first out_last out_chan*}]
set_input_delay {*}$clk_reference -max 5.3 [get_ports out_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports out_ready]
set_output_delay {*}$clk_reference -max 5.3 $doppler_outputs
set_output_delay {*}$clk_reference -min 0.0 $doppler_outputs

# Register port
set rclk_reference [at_mean_arrival rclk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$rclk_reference -max 22.0 $register_inputs
set_input_delay {*}$rclk_reference -min 0.0 $register_inputs
set_output_delay {*}$rclk_reference -max 22.0 $register_outputs
set_output_delay {*}$rclk_reference -min 0.0 $register_outputs

# Scan chains 0 to 6 on clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_outputs

# Scan chain 7 on rclk
set_input_delay {*}$rclk_reference -max [expr {0.5 * $rclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$rclk_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$rclk_reference -max [expr {0.5 * $rclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$rclk_reference -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and rrst_n are asynchronous and enter only their reset synchronizers and the test-mode
# bypass. They are bounded to one clk period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# Crossings between clk and rclk
# The clocks are asynchronous. Every path between them enters a synchronizer or is held data that a
# synchronized level qualifies, so it is bounded to one clk period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
