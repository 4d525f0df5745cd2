# Clock-tree targets, trunk layer report and starting utilization

set root [file normalize [file join [file dirname [info script]] ..]]
if { ![info exists ::env(NLC_ROOT)] } {
  set ::env(NLC_ROOT) $root
}
set root $::env(NLC_ROOT)

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    error "setting $name is missing"
  }
  return $default
}

# Report lines and verdicts
set lines {}
set failed {}
set unmeasured 0

proc line { { text "" } } {
  lappend ::lines $text
  puts $text
}

proc verdict { ok name text } {
  if { !$ok } {
    lappend ::failed $name
  }
  line [format "%-4s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $text]
}

proc unmeasured { name text } {
  set ::unmeasured 1
  verdict 0 $name $text
}

# Exit 0 on a pass, 3 when every figure was measured and a target is missed, 1 otherwise
proc finish { } {
  line
  if { [llength $::failed] == 0 } {
    line "Result: PASS"
  } else {
    line "Result: FAIL ([join [lsort -unique $::failed] {, }])"
  }
  if { [info exists ::report_path] } {
    set file [open $::report_path w]
    puts $file [join $::lines "\n"]
    close $file
  }
  if { [llength $::failed] == 0 } {
    exit 0
  }
  exit [expr { $::unmeasured ? 1 : 3 }]
}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Inputs
if { [catch {
  set report_path [setting NLC_REPORT]
  set database [setting NLC_DB]
  set sdc [setting NLC_SDC $root/flow/constraints/func.sdc]
  set macro_dir [setting NLC_MACRO_DIR $root/build/flow/macros]
  set library_dir [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/sky130hd]
  set target_utilization [setting NLC_UTILIZATION 46]
  set sram sky130_sram_2kbyte_1rw1r_32x512_8
  set liberty(slow) [list $library_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_dir/${sram}_slow.lib]
  set liberty(fast) [list $library_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_dir/${sram}_fast.lib]
  set spef(slow) [setting NLC_SPEF_SLOW none]
  set spef(fast) [setting NLC_SPEF_FAST none]
  if { ($spef(slow) == "none") != ($spef(fast) == "none") } {
    error "NLC_SPEF_SLOW and NLC_SPEF_FAST must be given together"
  }
} message] } {
  line "Could not start: $message"
  lappend failed inputs
  set unmeasured 1
  finish
}

line "Diaspore-NLC clock-tree targets"
line "Database     $database"
if { [catch {
  foreach path [concat $database $liberty(slow) $liberty(fast) $sdc $root/build/constraints/kit.tcl] {
    if { ![file readable $path] } {
      error "cannot read $path"
    }
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach path $liberty($corner) {
      read_liberty -corner $corner $path
    }
  }
  source $root/build/constraints/kit.tcl
  source $root/flow/strip.tcl

  # Parasitics
  if { $spef(slow) == "none" } {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement)"
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef($corner)
    }
    set parasitics "SPEF, slow $spef(slow), fast $spef(fast)"
  }
} message] } {
  line "Could not read the inputs: $message"
  lappend failed inputs
  set unmeasured 1
  finish
}
line "Liberty      slow: [join $liberty(slow) {, }]"
line "             fast: [join $liberty(fast) {, }]"
line "Constraints  $sdc, mode func, clock tree built, derates of the corner's role"
line "Parasitics   $parasitics"

# Liberty class of each master, cached
proc master_class { master } {
  set name [$master getName]
  if { [info exists ::master_classes($name)] } {
    return $::master_classes($name)
  }
  if { [$master getType] == "BLOCK" } {
    set class macro
  } else {
    set cell [sta::find_liberty_cell $name]
    if { $cell == "NULL" || $cell == "" } {
      error "no Liberty cell for master $name"
    }
    if { [get_property $cell is_buffer] } {
      set class buffer
    } elseif { [get_property $cell is_inverter] } {
      set class inverter
    } else {
      set class other
    }
  }
  set ::master_classes($name) $class
  return $class
}

proc iterm_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    error "timing graph has no pin $name"
  }
  return $pin
}

proc pin_clocks { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Clock sinks
# The tree is walked from the clock port through buffers and inverters. Every other
# cell input it reaches is a sink, and a cell whose output still carries the clock
# (a clock gate) is walked on as well. Each entry is {iterm kind inverted}.
proc clock_sinks { block clock } {
  set port [$block findBTerm $clock]
  if { $port == "NULL" } {
    error "no port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  set seen {}
  set sinks {}
  set ::walked_nets($clock) {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    set only_buffers 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set class [master_class [$inst getMaster]]
      if { $class == "buffer" || $class == "inverter" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] [expr { $inverted ^ ($class == "inverter") }]]
          }
        }
        continue
      }
      set only_buffers 0
      if { $class == "macro" } {
        lappend sinks [list $iterm macro $inverted]
        continue
      }
      set kind other
      if { [get_property [iterm_pin $iterm] is_register_clock] } {
        set kind register
      }
      # An antenna diode that the router's repair put on a clock net has no output and
      # no timing check: it loads the net but is no sink (full-16 had six, and the
      # earliest of them set the skew).
      set outputs 0
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          incr outputs
        }
      }
      if { $kind == "other" && $outputs == 0 } {
        set kind diode
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL"
             && $clock in [pin_clocks [iterm_pin $output]] } {
          set kind gate
          lappend queue [list [$output getNet] $inverted]
        }
      }
      lappend sinks [list $iterm $kind $inverted]
    }
    lappend ::walked_nets($clock) [list $net $only_buffers]
  }
  return $sinks
}

# Latest arrival of the clock's rising source edge at a pin, in ns, on one corner
proc clock_arrival { pin clock corner inverted } {
  set transition [expr { $inverted ? "fall" : "rise" }]
  set edge_time [[sta::find_clock $clock] time rise]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while { [$paths has_next] } {
    set path [$paths next]
    lassign [split [$path tag] " "] index scene arrival_kind path_clock clock_edge clock_kind
    if { $scene != $corner || $path_clock != $clock || $clock_edge != "^" || $clock_kind != "(clock" } {
      continue
    }
    set time [expr { ([$path arrival] - $edge_time) * 1e9 }]
    if { $latest == "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc sink_name { iterm } {
  return [get_full_name [iterm_pin $iterm]]
}

# Insertion delay and skew
line
line "Insertion delay and skew"
line "Each figure is the latest arrival of the rising clock edge at a sink's clock pin,"
line "counted from the clock port with propagated clocks and the late derates of the"
line [format "corner's role (slow: clock cells %.3f, nets %.2f, fast: clock cells %.3f, nets %.2f)." \
  $nlc_derate(slow,clock_cell,late) $nlc_derate(slow,net,late) $nlc_derate(fast,clock_cell,late) $nlc_derate(fast,net,late)]
line "Insertion delay is the largest of these arrivals and skew the largest less the"
line "smallest, over register and SRAM clock pins, both judged at the slow corner."
if { [catch {
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    set ::SIGNOFF_ROLE $corner
    read_sdc $sdc
    worst_slack -max
    if { $corner == "slow" } {
      foreach clock {clk rclk} {
        set sinks($clock) [clock_sinks $block $clock]
        set counts [dict create register 0 gate 0 macro 0 other 0 diode 0]
        foreach sink $sinks($clock) {
          dict incr counts [lindex $sink 1]
        }
        line [format "%-4s sinks: %d registers, %d clock gates, %d SRAM clock pins, %d other;\
          %d antenna diodes on the tree, not counted" $clock [dict get $counts register] \
          [dict get $counts gate] [dict get $counts macro] [dict get $counts other] [dict get $counts diode]]
        if { [llength $sinks($clock)] == 0 } {
          error "$clock reaches no sink"
        }
      }
    }
    foreach clock {clk rclk} {
      set latest ""
      set earliest ""
      set gates ""
      foreach sink $sinks($clock) {
        lassign $sink iterm kind inverted
        set time [clock_arrival [iterm_pin $iterm] $clock $corner $inverted]
        if { $time == "" } {
          error "no $clock arrival at [sink_name $iterm] on the $corner corner"
        }
        # A clock gate is a node inside the tree, so its own clock pin counts for
        # neither figure; the registers behind it do.
        if { $kind == "diode" } {
          continue
        }
        if { $kind == "gate" } {
          if { $gates == "" || $time < [lindex $gates 0] } {
            set gates [list $time [sink_name $iterm]]
          }
          continue
        }
        if { $latest == "" || $time > [lindex $latest 0] } {
          set latest [list $time [sink_name $iterm]]
        }
        if { $earliest == "" || $time < [lindex $earliest 0] } {
          set earliest [list $time [sink_name $iterm]]
        }
      }
      if { $gates != "" } {
        line [format "%-4s %-4s clock gates from %6.3f ns (%s), not counted" $clock $corner {*}$gates]
      }
      set insertion($clock,$corner) [lindex $latest 0]
      set skew($clock,$corner) [expr { [lindex $latest 0] - [lindex $earliest 0] }]
      line [format "%-4s %-4s insertion %6.3f ns at %s" $clock $corner {*}$latest]
      line [format "%-4s %-4s earliest  %6.3f ns at %s" $clock $corner {*}$earliest]
      line [format "%-4s %-4s skew      %6.3f ns" $clock $corner $skew($clock,$corner)]
    }
    set check [expr { $corner == "slow" ? "-setup" : "-hold" }]
    sta::redirect_string_begin
    set failure [catch { report_clock_skew $check -corner $corner -digits 3 } message]
    set skew_report($corner) [sta::redirect_string_end]
    if { $failure } {
      error $message
    }
  }
} message] } {
  unmeasured insertion_delay "could not be measured: $message"
  unmeasured clock_skew "could not be measured: $message"
} else {
  verdict [expr { $insertion(clk,slow) <= 3.5 }] insertion_delay \
    [format "clk %.3f ns at the slow corner, limit 3.5 ns (fast corner %.3f ns)" \
      $insertion(clk,slow) $insertion(clk,fast)]
  verdict [expr { $skew(clk,slow) <= 0.7 }] clock_skew \
    [format "clk %.3f ns at the slow corner, limit 0.7 ns (fast corner %.3f ns)" \
      $skew(clk,slow) $skew(clk,fast)]
  line [format "Information: rclk insertion %.3f ns and skew %.3f ns at the slow corner" \
    $insertion(rclk,slow) $skew(rclk,slow)]
  line
  line "OpenROAD report_clock_skew for comparison. It takes the worst pair of launch"
  line "and capture pins that share a timing check, with the uncertainty added and the"
  line "common path (CRPR) removed, setup at the slow corner and hold at the fast one."
  foreach corner {slow fast} {
    line "$corner corner:"
    foreach text [split [string trimright $skew_report($corner)] "\n"] {
      line "  $text"
    }
  }
}

# Trunk nets
# The trunk is the clk port's net and the nets driven by the trunk inverters (clk_trunk_*),
# which run from the pin to the taps.
proc is_trunk { net } {
  if { [$net getSigType] != "CLOCK" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == "clk" } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "clk_trunk_*" [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [sink_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return "port [$bterm getName]"
    }
  }
  return "none"
}

# Boxes of a net's pins, grown by the pin-access distance
proc pin_boxes { net reach } {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  return $boxes
}

proc inside_any { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box left bottom right top
    if { min($x0, $x1) >= $left && max($x0, $x1) <= $right
         && min($y0, $y1) >= $bottom && max($y0, $y1) <= $top } {
      return 1
    }
  }
  return 0
}

# Length of a horizontal or vertical segment that lies inside a box
proc clipped_length { box x0 y0 x1 y1 } {
  lassign $box left bottom right top
  if { $y0 == $y1 } {
    if { $y0 < $bottom || $y0 > $top } {
      return 0
    }
    return [expr { max(0, min(max($x0, $x1), $right) - max(min($x0, $x1), $left)) }]
  }
  if { $x0 < $left || $x0 > $right } {
    return 0
  }
  return [expr { max(0, min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom)) }]
}

# Wire of one net. Returns a dict of lengths in dbu: each layer's total, "access"
# and "stray" for wire below met3 near and away from the net's pins, "above" for wire
# above met4, "gap" for met4 inside the macro gaps, "pin_gap" for met3 and met4
# inside the pin gaps and "ruled" for met3 and met4 drawn under the trunk rule. It
# also counts the shapes above met4 ("high") and the vias and patches below met3
# away from the pins ("stray_shapes").
proc wire_layers { net reach gaps pin_gaps } {
  set lengths [dict create access 0 stray 0 above 0 gap 0 pin_gap 0 ruled 0 high 0 stray_shapes 0]
  set boxes [pin_boxes $net $reach]
  set decoder $::wire_decoder
  $decoder begin [$net getWire]
  set layer NULL
  set point {}
  set rule NULL
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
         || $opcode == $odb::dbWireDecoder_VWIRE } {
      set layer [$decoder getLayer]
      set point {}
      set rule NULL
    } elseif { $opcode == $odb::dbWireDecoder_JUNCTION } {
      set layer [$decoder getLayer]
      set point [[$net getWire] getCoord [$decoder getJunctionValue]]
      set rule NULL
    } elseif { $opcode == $odb::dbWireDecoder_RULE } {
      set rule [[$decoder getRule] getNonDefaultRule]
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set next [lrange [$decoder getPoint] 0 1]
      if { $point != {} } {
        lassign $point x0 y0
        lassign $next x1 y1
        set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
        set name [$layer getName]
        dict incr lengths $name $length
        set level [$layer getRoutingLevel]
        if { $level > $::top_level } {
          dict incr lengths high
          dict incr lengths above $length
        } elseif { $level < $::bottom_level } {
          dict incr lengths [expr { [inside_any $boxes $x0 $y0 $x1 $y1] ? "access" : "stray" }] $length
        }
        if { $name == "met4" } {
          foreach box $gaps {
            dict incr lengths gap [clipped_length $box $x0 $y0 $x1 $y1]
          }
        }
        if { ($name == "met3" || $name == "met4") && $rule != "NULL" && [$rule getName] == "nlc_trunk" } {
          dict incr lengths ruled $length
        }
        if { $name == "met3" || $name == "met4" } {
          foreach box $pin_gaps {
            dict incr lengths pin_gap [clipped_length $box $x0 $y0 $x1 $y1]
          }
        }
      }
      set point $next
    } elseif { $opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA } {
      if { $opcode == $odb::dbWireDecoder_VIA } {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      if { $point == {} } {
        error "[plain_name $net] has a via that starts a path"
      }
      set top [[$via getTopLayer] getRoutingLevel]
      if { $top > $::top_level } {
        dict incr lengths high
      } elseif { $top <= $::bottom_level && ![inside_any $boxes {*}$point {*}$point] } {
        dict incr lengths stray_shapes
      }
      set layer [$decoder getLayer]
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      if { $point == {} } {
        error "[plain_name $net] has a patch that starts a path"
      }
      set level [$layer getRoutingLevel]
      if { $level > $::top_level } {
        dict incr lengths high
      } elseif { $level < $::bottom_level && ![inside_any $boxes {*}$point {*}$point] } {
        dict incr lengths stray_shapes
      }
    }
  }
  return $lengths
}

proc microns { value } {
  return [format "%.1f" [um $value]]
}

# Trunk layer report
line
line "Trunk layer report"
line "The trunk is the clk pin's net and the nets of the trunk inverters (clk_trunk_*), from"
line "the pin to the taps. Its wire must lie on met3 and met4 under the nlc_trunk rule. Wire, vias"
line "and patches below met3 count as pin access within 2 um of one of the net's own"
line "pins and as off-layer wire anywhere else. A via stack from a buffer's li1 pin up"
line "to met3 needs at most a track or two of met1 or met2 (0.34 and 0.46 um pitch)"
line "beside the pin, and 2 um stays under the 2.72 um row height, so wire that runs"
line "along a row below met3 is caught. Patches are counted, not measured."
set reach_um 2.0
if { [catch {
  set tech [ord::get_db_tech]
  set ::bottom_level [[$tech findLayer met3] getRoutingLevel]
  set ::top_level [[$tech findLayer met4] getRoutingLevel]
  set ::wire_decoder [odb::dbWireDecoder]
  set trunk_ok 1

  # Trunk rule against the kit
  set rule [$block findNonDefaultRule nlc_trunk]
  if { $rule == "NULL" } {
    set trunk_ok 0
    line "The database has no nlc_trunk rule."
  } else {
    set text {}
    foreach name {met3 met4} {
      set layer_rule [$rule getLayerRule [$tech findLayer $name]]
      if { $layer_rule == "NULL" } {
        set trunk_ok 0
        lappend text "$name missing"
        continue
      }
      set width [um [$layer_rule getWidth]]
      set spacing [um [$layer_rule getSpacing]]
      if { abs($width - $nlc_trunk($name,width)) > 0.001 || abs($spacing - $nlc_trunk($name,spacing)) > 0.001 } {
        set trunk_ok 0
      }
      lappend text [format "%s width %.2f um spacing %.2f um (kit %.2f, %.2f)" $name $width $spacing \
        $nlc_trunk($name,width) $nlc_trunk($name,spacing)]
    }
    line "Rule nlc_trunk: [join $text {, }]"
  }

  # Macro gaps and pin gaps
  set gaps {}
  foreach region [$block getRegions] {
    if { [string match macro_gap_* [$region getName]] } {
      foreach box [$region getBoundaries] {
        lappend gaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_gaps {}
  if { [catch {
    set core [$block getCoreArea]
    lassign [strip_macros $block] north south
    lassign [strip_middle_gap $north] left right
    set bottom [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
    lappend pin_gaps [list $left $bottom $right [$core yMax]]
    lassign [strip_middle_gap $south] left right
    set top [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
    lappend pin_gaps [list $left [$core yMin] $right $top]
  } message] } {
    set pin_gaps {}
    line "Information: the pin gaps were not found ($message)"
  }

  # Which clock each walked net belongs to
  set clock_of [dict create]
  foreach clock {clk rclk} {
    if { [info exists ::walked_nets($clock)] } {
      foreach entry $::walked_nets($clock) {
        dict set clock_of [[lindex $entry 0] getId] $clock
      }
    }
  }

  set routed_nets 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr routed_nets
    }
  }
  if { $routed_nets == 0 } {
    line "The database is not routed: no signal net has wire."
  }

  set trunks [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
    [lmap net [$block getNets] { expr { [is_trunk $net] ? $net : [continue] } }]]
  if { [llength $trunks] == 0 } {
    set trunk_ok 0
    line "No trunk net found."
  }
  line
  line [format "%-48s %-5s %5s %-9s %9s %9s %9s %9s %9s  %-10s %s" Net Clock Loads Rule \
    "access um" "met3 um" "met4 um" "below um" "above um" Status Driver]
  set totals [dict create access 0 met3 0 met4 0 stray 0 above 0 gap 0 pin_gap 0 ruled 0]
  set problems [dict create]
  set in_gaps {}
  set failing 0
  foreach net $trunks {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set clock [expr { [dict exists $clock_of [$net getId]] ? [dict get $clock_of [$net getId]] : "-" }]
    set net_rule [$net getNonDefaultRule]
    set rule_name [expr { $net_rule == "NULL" ? "none" : [$net_rule getName] }]
    set status {}
    if { $rule_name != "nlc_trunk" } {
      lappend status "no trunk rule"
    }
    if { [$net getWire] == "NULL" } {
      lappend status "not routed"
      set columns [list - - - - -]
    } else {
      set lengths [wire_layers $net [expr { round($reach_um * $dbu) }] $gaps $pin_gaps]
      foreach key {access stray above gap pin_gap ruled met3 met4} {
        if { [dict exists $lengths $key] } {
          dict incr totals $key [dict get $lengths $key]
        }
      }
      set met3 [expr { [dict exists $lengths met3] ? [dict get $lengths met3] : 0 }]
      set met4 [expr { [dict exists $lengths met4] ? [dict get $lengths met4] : 0 }]
      if { [dict get $lengths stray] > 0 || [dict get $lengths stray_shapes] > 0 } {
        lappend status "off met3/met4"
      }
      if { [dict get $lengths high] > 0 } {
        lappend status "above met4"
      }
      if { [dict get $lengths gap] > 0 } {
        lappend in_gaps "[plain_name $net] [microns [dict get $lengths gap]] um"
      }
      set columns [list [microns [dict get $lengths access]] [microns $met3] [microns $met4] \
        [microns [dict get $lengths stray]] [microns [dict get $lengths above]]]
    }
    foreach problem $status {
      dict lappend problems $problem [plain_name $net]
    }
    if { [llength $status] > 0 } {
      set trunk_ok 0
      incr failing
    }
    line [format "%-48s %-5s %5d %-9s %9s %9s %9s %9s %9s  %-10s %s" [plain_name $net] $clock $loads $rule_name \
      {*}$columns [expr { [llength $status] ? [join $status {, }] : "ok" }] [net_driver $net]]
  }
  line
  line [format "Totals: %d trunk nets, met3 %s um and met4 %s um (%s um of it drawn under nlc_trunk)," \
    [llength $trunks] [microns [dict get $totals met3]] [microns [dict get $totals met4]] [microns [dict get $totals ruled]]]
  line [format "below met3 %s um of pin access and %s um away from the pins, above met4 %s um" \
    [microns [dict get $totals access]] [microns [dict get $totals stray]] [microns [dict get $totals above]]]
  dict for { problem names } $problems {
    set shown [join [lrange $names 0 4] {, }]
    if { [llength $names] > 5 } {
      append shown ", ..."
    }
    line "[string totitle $problem]: [llength $names] of [llength $trunks] nets ($shown)"
  }
  line [format "Information: trunk met4 inside the macro gaps %s um, trunk met3 and met4 inside the pin gaps %s um" \
    [microns [dict get $totals gap]] [microns [dict get $totals pin_gap]]]
  if { [llength $in_gaps] > 0 } {
    line "Information: met4 in the macro gaps on [join $in_gaps {, }]"
  }

  # Clock nets outside the trunk definition
  set untyped {}
  foreach clock {clk rclk} {
    if { [info exists ::walked_nets($clock)] } {
      foreach entry $::walked_nets($clock) {
        lassign $entry net only_buffers
        if { $only_buffers && [$net getSigType] != "CLOCK" } {
          lappend untyped [plain_name $net]
        }
      }
    }
  }
  line "Information: [llength $untyped] tree nets feed only buffers but are not clock nets[expr { [llength $untyped] ? " ([join [lrange $untyped 0 4] {, }])" : "" }]"

  if { $routed_nets == 0 } {
    set text "the database is not routed"
  } elseif { $trunk_ok } {
    set text "[llength $trunks] trunk nets on met3 and met4 under nlc_trunk"
  } else {
    set text "$failing of [llength $trunks] trunk nets fail"
  }
  verdict [expr { $trunk_ok && $routed_nets > 0 }] trunk_layers $text
} message] } {
  unmeasured trunk_layers "could not be checked: $message"
}

# Starting utilization
line
line "Starting utilization"
if { [catch {
  set property [odb::dbDoubleProperty_find $block nlc_start_cell_area]
  if { $property == "NULL" } {
    error "the database has no nlc_start_cell_area property"
  }
  set cell_area [$property getValue]
  set placeable [strip_placeable_area $block]
  set start [expr { 100 * $cell_area / $placeable }]
  line [format "Cells at the start of placement %.0f um2 over the placeable area %.0f um2" $cell_area $placeable]
  verdict [expr { abs($start - $target_utilization) <= 1.0 }] utilization \
    [format "%.2f%%, target %s%% within 1 point" $start $target_utilization]
} message] } {
  unmeasured utilization "could not be measured: $message"
}

finish
