# Markers that the main detailed-routing run left, read from its report
# (REPORTS_DIR/5_route_drc.rpt, which the router writes at its end). The report keeps at
# most 10,000 markers of a kind, so the count is a lower bound; zero means a clean route.
proc nlc_route_markers {} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if { ![file exists $report] } {
    error "the detailed router's report $report is missing"
  }
  set count 0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $stream
  return $count
}
