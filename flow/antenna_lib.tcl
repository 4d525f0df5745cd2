# Antenna repair with the held clock nets released
# The clock trunk and gate-tap nets are held against resizing and repeaters
# (flow/clock_trunk_build.tcl), and repair_antennas stops on a held net (ODB-0373,
# runs full-10 and ant-1). They are released for each repair and held again after it.
# Each repair fixes to a margin over the ratio (NLC_ANTENNA_RATIO_MARGIN percent), since
# the detailed route of a net is longer than its global route.
proc nlc_repair_antennas { args } {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isDoNotTouch] } {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  set failed [catch { repair_antennas -ratio_margin $::env(NLC_ANTENNA_RATIO_MARGIN) {*}$args } message]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Antenna repair: [llength $held] held nets released for the repair and held again"
  if { $failed } {
    error $message
  }
}
