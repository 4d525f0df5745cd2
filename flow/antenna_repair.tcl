# Antenna repair after detailed routing
# Each round puts diodes on the nets that check_antennas reports, and routes again only
# the nets that lost their wires (the router's incremental rounds, NLC_DRT_REPAIR_END_ITER).
proc nlc_repair_route { drc_report } {
  set_thread_count $::env(NLC_ROUTE_THREADS)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(NLC_DRT_REPAIR_END_ITER) -verbose 1
}

set round 0
while { $round < $::env(NLC_ANTENNA_ROUNDS) } {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets violate"
  if { $violations == 0 } {
    break
  }
  repair_antennas
  nlc_repair_route $::env(REPORTS_DIR)/5_2_antenna_drc_$round.rpt
  incr round
}
