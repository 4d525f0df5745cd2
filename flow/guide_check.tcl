# Global-route guides inside the SRAMs
# The SRAM obstructs met1 to met4 over nearly all of its area, so its global-route tiles
# have no capacity there. A route that ends with overflow may still leave guides across
# a macro, and the detailed router then draws wires through the SRAM's own metal (run
# lvs-1: 60 faults at the edge of a template macro and chains of shorts from VDD to
# VSS). Any guide that lies wholly inside a macro, on a layer that the macro obstructs,
# stops the flow here, before detailed routing, when the check is run with stop = 1 (the
# first global route). After the antenna repair's reroutes the guides are only reported
# (flow/antenna_grt.tcl): full-15's repair left one guide in a macro's corner cell.
proc nlc_macro_guides { report_path { stop 1 } } {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if { $layer != "NULL" && [lsearch -exact $layers [$layer getName]] < 0 } {
        lappend layers [$layer getName]
      }
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
  }
  if { $macros == {} } {
    error "guide check: the block has no macro"
  }
  set units [$block getDbUnitsPerMicron]
  set guides 0
  set faults {}
  set nets {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr guides
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      foreach macro $macros {
        lassign $macro name x0 y0 x1 y1 layers
        if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1
             && [lsearch -exact $layers $layer] >= 0 } {
          lappend faults [format "%s %s %s (%.2f %.2f) - (%.2f %.2f)" [$net getName] $layer $name \
            [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] \
            [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units }]]
          if { [lsearch -exact $nets [$net getName]] < 0 } {
            lappend nets [$net getName]
          }
          break
        }
      }
    }
  }
  if { $guides == 0 } {
    error "guide check: the block has no global-route guides"
  }
  set summary [format "Guide check: %d guides read, %d inside a macro on an obstructed layer, %d nets" \
    $guides [llength $faults] [llength $nets]]
  set stream [open $report_path w]
  puts $stream $summary
  foreach fault $faults {
    puts $stream $fault
  }
  close $stream
  puts $summary
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  if { [llength $faults] > 0 && $stop } {
    error "guide check: [llength $faults] global-route guides lie inside macros ($report_path)"
  }
}
