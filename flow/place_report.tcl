# Placed timing
# Setup is judged at the slow corner and hold at the fast one, both in func mode with
# the derates that the SDC sets.
set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_wns [worst_slack -corner fast -min]
set hold_tns [total_negative_slack -corner fast -min]
set summary [format "placed slow setup WNS %.3f ns TNS %.2f ns, fast hold WNS %.3f ns TNS %.2f ns" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary

set path $::env(REPORTS_DIR)/3_placed_timing.rpt
set report [open $path w]
puts $report $summary
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $path
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $path
