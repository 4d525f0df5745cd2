# Antenna repair after detailed routing
# Each round puts diodes on the nets that check_antennas reports, and routes again only
# the nets that lost their wires (the router's incremental rounds, NLC_DRT_REPAIR_END_ITER).
# On a route that still has markers the repair is not run: there the router's first
# incremental round took the markers from 102,123 to 252,770 (run full-1), so the
# antenna violations stand as they are and check_antennas reports them.
source $::env(NLC_FLOW)/route_markers.tcl

proc nlc_repair_route { drc_report } {
  set_thread_count $::env(NLC_ROUTE_THREADS)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(NLC_DRT_REPAIR_END_ITER) -verbose 1
}

# The routed database is kept before any repair, so that a failed round costs no route.
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# The clock trunk and gate-tap nets are held against resizing and repeaters
# (flow/clock_trunk_build.tcl), and repair_antennas stops on a held net (ODB-0373,
# run full-10). They are released for each repair and held again after it.
proc nlc_repair_antennas { } {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isDoNotTouch] } {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Antenna repair: [llength $held] held nets released for the repair and held again"
}

# The diodes are legalized with the placement padding of the tie cells and the lanes
# (flow/padding.tcl): placed without it, they abutted five tie cells, and the timing
# ECO's placement check then failed (DPL-0033, run full-12). Not yet run in the flow.
source $::env(NLC_FLOW)/padding.tcl

set markers [nlc_route_markers]
if { $markers > 0 } {
  puts "Antenna repair skipped: detailed routing left markers ($markers or more in its report);\
    [check_antennas] nets violate the antenna rules"
} else {
  set round 0
  while { $round < $::env(NLC_ANTENNA_ROUNDS) } {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets violate"
    if { $violations == 0 } {
      break
    }
    nlc_repair_antennas
    nlc_repair_route $::env(REPORTS_DIR)/5_2_antenna_drc_$round.rpt
    incr round
  }
}
