# Antenna repair after detailed routing
# The diodes of the global router's repair (flow/antenna_grt.tcl) are routed with the
# rest; the nets that the detailed route still leaves over the ratio get diodes here,
# and each round routes to a route without markers (NLC_DRT_REPAIR_END_ITER): with two
# rounds each, full-12's repair of 373 diodes left 20,680 markers after its first round.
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

source $::env(NLC_FLOW)/antenna_lib.tcl

# The diodes are legalized with the placement padding of the tie cells and the lanes
# (flow/padding.tcl): placed without it, they abutted five tie cells, and the timing
# ECO's placement check then failed (DPL-0033, run full-12). Not yet run in the flow.
source $::env(NLC_FLOW)/padding.tcl

set markers [nlc_route_markers]
if { $markers > 0 } {
  puts "Antenna repair skipped: detailed routing left markers ($markers or more in its report);\
    [check_antennas] nets violate the antenna rules"
} else {
  # The rounds' reroutes hold the nets under a non-default rule as fixed wires, as the
  # timing ECO's does (flow/hold_lib.tcl). Unheld, they rewrote those nets' wires, and in
  # full-41 the clk pin's net lost its met3 segment from the pin and was left open. A
  # held net that gains a pin (a diode) in a round stops the stage, since its routed
  # wire goes back as it was when held.
  source $::env(NLC_FLOW)/hold_lib.tcl
  set block [ord::get_db_block]
  set held [nlc_hold_ruled_nets $block {}]
  set pins [dict create]
  foreach entry $held {
    set name [lindex $entry 0]
    dict set pins $name [llength [[$block findNet $name] getITerms]]
  }
  puts "Antenna rounds: [llength $held] nets under a non-default rule held as fixed wires"
  set round 0
  while { $round < $::env(NLC_ANTENNA_ROUNDS) } {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets violate"
    if { $violations == 0 } {
      break
    }
    nlc_repair_antennas
    dict for {name count} $pins {
      if { [llength [[$block findNet $name] getITerms]] != $count } {
        error "antenna round $round: the held net $name gained a pin"
      }
    }
    nlc_repair_route $::env(REPORTS_DIR)/5_2_antenna_drc_$round.rpt
    incr round
  }
  nlc_release_ruled_nets $block $held
}
