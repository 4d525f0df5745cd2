# Timing ECO on the routed database
# Setup and hold are read with parasitics extracted from the routed wires at both
# corners. Where either misses, the resizer sizes cells and swaps pins (with useful
# skew before it and repeaters after it as options), only new, resized and displaced
# cells are legalized, the nets whose pins changed lose their wires and are routed
# again while the nets under a non-default rule are held as FIXED wires, and antennas
# are repaired as after detailed routing. The router works from the nets without wires
# to a route without markers (NLC_DRT_REPAIR_END_ITER rounds at most).
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# Parasitics
# Each corner is extracted in a session of its own, both at once.
proc eco_parasitics { database eco_dir } {
  set threads [expr { max(1, $::env(NUM_CORES) / 2) }]
  set extract {}
  foreach corner {slow fast} {
    file delete $eco_dir/$corner.spef
    append extract "NLC_DB=$database NLC_CORNER=$corner NLC_SPEF=$eco_dir/$corner.spef\
      openroad -no_init -exit -threads $threads $::env(NLC_FLOW)/eco_extract.tcl > $eco_dir/extract_$corner.log 2>&1 &\
      pid_$corner=\$!; "
  }
  append extract {wait $pid_slow && wait $pid_fast}
  exec sh -c $extract
  foreach corner {slow fast} {
    if { ![file exists $eco_dir/$corner.spef] || [file size $eco_dir/$corner.spef] == 0 } {
      error "extraction at the $corner corner wrote no parasitics ($eco_dir/extract_$corner.log)"
    }
    read_spef -corner $corner $eco_dir/$corner.spef
  }
}

# The net of each pin of a cell, in pin order ("" for none and for the supply nets)
proc nlc_iterm_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      lappend nets ""
    } else {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Cells closer to a tie cell than its padding of one site, each with a step of one site
# onto the tie cell
proc nlc_tie_padding_breaks { block } {
  set pad [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if { ![string match "CORE*" [[$inst getMaster] getType]] } {
      continue
    }
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach y [array names rows] {
    set cells [lsort -integer -index 0 $rows($y)]
    set last [expr { [llength $cells] - 1 }]
    for { set i 0 } { $i <= $last } { incr i } {
      lassign [lindex $cells $i] x0 x1 inst
      if { [[$inst getMaster] getName] != "sky130_fd_sc_hd__conb_1" } {
        continue
      }
      if { $i > 0 && [lindex $cells [expr { $i - 1 }] 1] > $x0 - $pad } {
        lappend found [list [[lindex $cells [expr { $i - 1 }] 2] getName] $pad]
      }
      if { $i < $last && [lindex $cells [expr { $i + 1 }] 0] < $x1 + $pad } {
        lappend found [list [[lindex $cells [expr { $i + 1 }] 2] getName] [expr { -$pad }]]
      }
    }
  }
  return $found
}

# Nets under a non-default rule are held out of the reroute (flow/hold_lib.tcl).
source $::env(NLC_FLOW)/hold_lib.tcl

# Repeaters on the nets that miss slew or capacitance on the extracted parasitics
# The resizer's buffering serves the routed database poorly: on the extracted
# parasitics its new nets have no wire, and it put buf_1 repeaters on 0.26 and 0.33 pF
# nets (full-22, try 3); on the estimated ones it sees nearly none of the misses, whose
# wires the router made longer than the estimate (full-27: 11 nets repaired, for fanout,
# against 1,655 pins over their limits on the extracted parasitics). So each such net
# gets one repeater of the given cell, halfway between its driver and the centre of
# its loads, which drives all the loads; each antenna diode of the net stays with the
# half of the old wire that it sits on, and the ECO's antenna rounds judge both nets.
# Nets of the clock, of the held rule and those driven by a port are left alone.
# The nets of the pins that a violators report lists
proc nlc_violator_nets { report } {
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $stream
  set nets {}
  foreach pin_name [lsort -unique $pins] {
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      dict set nets [get_full_name $net] $net
    }
  }
  puts "Repeaters: [dict size $nets] nets carry the [llength [lsort -unique $pins]] pins over their limits"
  return $nets
}

# On the worst path to each endpoint whose setup slack at the slow corner is below the
# limit, the net whose wire takes the longest, where that wire takes at least
# min_wire ns (from its driver's output to the path's next pin)
proc nlc_setup_nets { limit min_wire } {
  set nets {}
  set paths 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $limit] {
    incr paths
    set worst 0
    set worst_net ""
    set last_output ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [get_property $pin direction] == "output" } {
        set last_output [list $pin $arrival]
      } elseif { $last_output != "" } {
        set wire [expr { $arrival - [lindex $last_output 1] }]
        if { $wire > $worst } {
          set worst $wire
          set worst_net [get_nets -quiet -of_objects $pin]
        }
        set last_output ""
      }
    }
    if { $worst >= $min_wire && $worst_net != "" } {
      dict set nets [get_full_name $worst_net] $worst_net
    }
  }
  puts "Repeaters: $paths endpoints under $limit ns of setup slack, [dict size $nets] of whose\
    worst wires take $min_wire ns or more"
  return $nets
}

# nets: a dict of net name to net; a net whose driver lies closer than min_distance (um)
# to the centre of its loads is left alone.
proc nlc_repeaters { block nets cell min_distance } {
  set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set master [[ord::get_db] findMaster $cell]
  set added {}
  set removed 0
  foreach net_name [dict keys $nets] {
    set net [dict get $nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] == "CLOCK" || [$db_net isSpecial] || [$db_net getNonDefaultRule] != "NULL" \
      || [llength [$db_net getBTerms]] > 0 || [$db_net isDoNotTouch] } {
      continue
    }
    set driver {}
    set loads {}
    set diodes {}
    set x 0
    set y 0
    foreach pin [get_pins -of_objects $net] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set box [$inst getBBox]
      set pin_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      if { [$inst getMaster] == $diode } {
        lappend diodes $inst
      } elseif { [get_property $pin direction] == "output" } {
        set driver [list $pin_x $pin_y]
      } else {
        lappend loads $pin
        set x [expr { $x + $pin_x }]
        set y [expr { $y + $pin_y }]
      }
    }
    if { $driver == {} || [llength $loads] == 0 } {
      continue
    }
    lassign $driver driver_x driver_y
    set dbu [$block getDbUnitsPerMicron]
    set centre_x [expr { $x / [llength $loads] }]
    set centre_y [expr { $y / [llength $loads] }]
    if { abs($centre_x - $driver_x) + abs($centre_y - $driver_y) < $min_distance * $dbu } {
      continue
    }
    set mid_x [expr { ($driver_x + $centre_x) / 2.0 / $dbu }]
    set mid_y [expr { ($driver_y + $centre_y) / 2.0 / $dbu }]
    # Each antenna diode stays with the half of the old wire that it sits on: those
    # nearer the loads than the repeater go to the repeater's net.
    set moved_diodes {}
    set span [expr { double($centre_x - $driver_x) ** 2 + double($centre_y - $driver_y) ** 2 }]
    foreach inst $diodes {
      set box [$inst getBBox]
      set t [expr { ((([$box xMin] + [$box xMax]) / 2.0 - $driver_x) * ($centre_x - $driver_x) \
        + (([$box yMin] + [$box yMax]) / 2.0 - $driver_y) * ($centre_y - $driver_y)) / $span }]
      if { $t > 0.5 } {
        lappend moved_diodes [$inst findITerm DIODE]
      }
    }
    incr removed [llength $moved_diodes]
    # The repeater is made in the database, unplaced cells legalized later with the
    # rest: insert_buffer legalized the whole block after each insertion (about 30 s a
    # repeater in full-29's first try).
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master nlc_rep_$index]
    set new_net [odb::dbNet_create $block nlc_rep_net_$index]
    foreach iterm [concat [lmap pin $loads { sta::sta_to_db_pin $pin }] $moved_diodes] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr { round($mid_x * $dbu) }] [expr { round($mid_y * $dbu) }]
    $buffer setPlacementStatus PLACED
    lappend added nlc_rep_$index
  }
  global_connect
  puts "Repeaters: [llength $added] on [dict size $nets] nets, $removed antenna diodes moved to\
    the repeaters' nets"
  return $added
}

# Useful skew for registers short of setup
# A register whose data path misses setup while the paths that it launches keep ample
# slack gets its clock later: a clock delay cell of the kit, placed beside it, between
# its clock pin and its leaf net. The cell is the smallest of the list that brings the
# setup slack to the target, or else the largest that the register allows: its own
# launch paths (setup) and the data pin that misses (hold at the fast corner) must keep
# the margin after the delay, and its clock may come no later than the latest clock
# of any register before the ECO, which keeps the tree's insertion delay and skew
# (the specification's clock targets) as they were. The scan data pins are left to the hold repair that
# follows: on full-19's route the scan links that end at these registers had 0.14 to
# 0.32 ns of hold slack (trial skew-1), less than the delay that most of them need.
# The cells are chosen on the extracted parasitics before any sizing, since the
# reroute of the resized cells' nets took 0.49 ns more from tile 1's partial sums than
# the timing before it showed (full-22: -0.078 ns estimated, -0.564 ns after); each
# new net is timed without wire, and the timing after the reroute judges the result.
proc nlc_useful_skew { block target margin } {
  set cells {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
  set db [ord::get_db]
  set added {}
  # The latest clock arrival at any register now: no delay cell may make a clock later,
  # so that the tree's insertion delay and skew stay as they are.
  set latest 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival > $latest } {
      set latest $arrival
    }
  }
  puts [format "Useful skew: latest clock arrival at a register %.3f ns" $latest]
  # The paths are read after the arrivals above, which leave earlier path objects stale.
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0]
  set registers {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set cell [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if { [$inst findITerm CLK] == "NULL" || [dict exists $registers $name] } {
      continue
    }
    dict set registers $name [list $slack $endpoint $cell]
  }
  foreach name [dict keys $registers] {
    lassign [dict get $registers $name] slack endpoint cell
    set inst [$block findInst $name]
    set clk_iterm [$inst findITerm CLK]
    set leaf [$clk_iterm getNet]
    if { $leaf == "NULL" || [$leaf isSpecial] || [$leaf getNonDefaultRule] != "NULL" } {
      puts "Useful skew: $name left alone (its clock pin is on no leaf net)"
      continue
    }
    set clk_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set launch [lindex [find_timing_paths -from $clk_pin -path_delay max -corner slow] 0]
    set launch_slack [expr { $launch == "" ? 1e9 : [get_property $launch slack] }]
    set hold_path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
    set hold_slack [expr { $hold_path == "" ? 1e9 : [get_property $hold_path slack] }]
    set index [llength $added]
    set net_held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] nlc_skew_$index]
    set net [odb::dbNet_create $block nlc_skew_net_$index]
    $net setSigType CLOCK
    $clk_iterm disconnect
    $clk_iterm connect $net
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $net
    set chosen {}
    foreach master $cells {
      if { [[$buffer getMaster] getName] != $master } {
        $buffer swapMaster [$db findMaster $master]
      }
      set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max \
        -corner slow] 0] slack]
      set gain [expr { $after - $slack }]
      set launch_after [expr { $launch_slack - $gain }]
      set hold_after [expr { $hold_slack - $gain }]
      set arrival [get_property $clk_pin arrival_max_rise]
      if { $launch_after < $margin || $hold_after < $margin || $arrival > $latest } {
        break
      }
      set chosen [list $master $after $launch_after $hold_after]
      if { $after >= $target } {
        break
      }
    }
    if { $chosen == {} } {
      $clk_iterm disconnect
      $clk_iterm connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $leaf setDoNotTouch $net_held
      puts [format "Useful skew: %s left alone (setup %.3f ns, its launch paths %.3f ns, hold %.3f ns)" \
        $name $slack $launch_slack $hold_slack]
      continue
    }
    $leaf setDoNotTouch $net_held
    lassign $chosen master after launch_after hold_after
    if { [[$buffer getMaster] getName] != $master } {
      $buffer swapMaster [$db findMaster $master]
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Useful skew: %s %.3f ns -> %.3f ns by %s (nlc_skew_%d; launch paths %.3f ns, hold %.3f ns)" \
      $name $slack $after $master $index $launch_after $hold_after]
    lappend added nlc_skew_$index
  }
  return $added
}

set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
set_propagated_clock [all_clocks]
eco_parasitics $::env(RESULTS_DIR)/5_2_route.odb $eco_dir

set ::env(NLC_STAGE) 5_2_routed
source $::env(NLC_FLOW)/route_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_before.rpt

# Repair
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
# On a route that still has markers the ECO is not run: rerouting the resized cells'
# nets starts the router's incremental rounds, which on such a route took the markers
# from 102,123 to 252,770 in their first round (antenna repair of run full-1).
source $::env(NLC_FLOW)/route_markers.tcl
set markers [nlc_route_markers]
set buffering [expr { [info exists ::env(NLC_ECO_REPAIR_DESIGN)] && $::env(NLC_ECO_REPAIR_DESIGN) }]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { $setup >= 0 && $hold >= 0 && !($buffering && $electrical > 0) } {
  puts "Timing ECO: none needed (setup $setup ns, hold $hold ns)"
} elseif { $markers > 0 } {
  puts "Timing ECO skipped: detailed routing left markers ($markers or more in its report);\
    setup $setup ns, hold $hold ns"
} else {
  # Cells before the repair, each with the net of every pin
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
      [nlc_iterm_nets $inst]]
  }

  source $::env(NLC_FLOW)/route_start.tcl
  # The lanes' padding served placement and routing. On the routed database the
  # antenna diodes already abut padded cells, and with the padding kept the placement
  # check after the repair failed on 123 cells (run full-12), so it is released here;
  # the tie cells keep theirs.
  if { [info exists ::nlc_padded_cells] && [llength $::nlc_padded_cells] > 0 } {
    set_placement_padding -instances [get_cells $::nlc_padded_cells] -left 0 -right 0
  }
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  # The resizer sizes cells and swaps pins; its buffering stays off: it builds its
  # trees from global routes, and a routed database has none that reach every pin
  # (RSZ-0074). Nor does repair_design serve here: the nets that its buffers make have
  # no parasitics in the extracted file, so it drove them as if they had no wire, and
  # on full-15's final route it put buf_1 repeaters on input-stage nets of 0.26 and
  # 0.33 pF, which took setup to -7.737 ns after the reroute (run full-22). Repeaters
  # come from nlc_repeaters instead. The fill step has erased SETUP_SLACK_MARGIN and
  # HOLD_SLACK_MARGIN, so the margins come from settings of their own.
  # Useful skew first (NLC_ECO_USEFUL_SKEW = 1); the hold repair of the sizing below
  # then covers the scan links that the later clocks shorten.
  if { $::env(NLC_ECO_USEFUL_SKEW) } {
    set skewed [nlc_useful_skew $block $::env(NLC_ECO_SKEW_TARGET) $::env(NLC_ECO_SETUP_MARGIN)]
    puts "Timing ECO: [llength $skewed] registers take a clock delay cell"
  }
  repair_timing_helper -sequence sizeup,swap \
    -setup_margin $::env(NLC_ECO_SETUP_MARGIN) -hold_margin $::env(NLC_ECO_HOLD_MARGIN)
  # Repeaters on the nets over their slew or capacitance limit (NLC_ECO_REPEATERS = 1),
  # or only on the slowest wire of each path left near or below zero setup slack
  # (NLC_ECO_SETUP_REPEATERS = 1), each net at least NLC_ECO_REPEATER_DISTANCE um long
  if { $::env(NLC_ECO_REPEATERS) } {
    report_check_types -max_slew -max_capacitance -violators > $eco_dir/electrical_sized.rpt
    nlc_repeaters $block [nlc_violator_nets $eco_dir/electrical_sized.rpt] \
      $::env(NLC_ECO_REPEATER_CELL) $::env(NLC_ECO_REPEATER_DISTANCE)
  } elseif { $::env(NLC_ECO_SETUP_REPEATERS) } {
    nlc_repeaters $block [nlc_setup_nets $::env(NLC_ECO_SETUP_REPEATER_SLACK) \
      $::env(NLC_ECO_SETUP_REPEATER_WIRE)] \
      $::env(NLC_ECO_REPEATER_CELL) $::env(NLC_ECO_REPEATER_DISTANCE)
  }
  # Slew and capacitance by buffering (NLC_ECO_REPAIR_DESIGN = 1, a trial): after the
  # sizing the parasitics of every net are estimated from the placement, as before
  # routing, so that the nets that the buffers make are estimated like the rest.
  # The kit's delay cells are kept out of the repeaters: in full-24 the repair took
  # clkdlybuf4s15_1 delay cells as repeaters, five in a row on a template SRAM's read
  # path, and setup went from -0.564 ns after the sizing to -0.887 ns.
  if { $buffering } {
    puts "Timing ECO: $electrical slew and capacitance misses before buffering"
    set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* \
      */sky130_fd_sc_hd__dlymetal6s*}]
    set_dont_use $delay_cells
    estimate_parasitics -placement
    repair_design_helper
    unset_dont_use $delay_cells
  }

  # Legalize only new and resized cells, and the cells inside a tie cell's padding
  # Antenna repair after detailed routing places its diodes without the tie cells'
  # padding: on full-15's final route two port-1 tie cells of u_buffer_1 had a cell
  # within a site, and the placement check below then stopped the ECO (DPL-0011,
  # run full-22). The tie cells there are firm, so their neighbours are legalized
  # again, and their nets routed again. The detailed placer leaves a cell that overlaps
  # nothing where it is, so each of them first steps one site onto the tie cell.
  set relegalize {}
  foreach entry [nlc_tie_padding_breaks $block] {
    lassign $entry name step
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] != "PLACED" } {
      puts "Timing ECO: [$inst getName] lies inside a tie cell's padding but is [$inst getPlacementStatus]"
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $step }] $y
    lappend relegalize $name
  }
  puts "Timing ECO: [llength $relegalize] cells inside a tie cell's padding are legalized again"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists before($name)] && [lindex $before($name) 0] == [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $relegalize $name] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again
  # Every net of a cell that is new, resized or moved; where a cell keeps its master and
  # place, only the nets that a pin left or joined (pin swaps, loads moved onto a
  # repeater), so that a repeater on an SRAM's data pin does not reroute the SRAM's
  # other nets.
  set changed {}
  set current {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lappend current $name
    set nets [nlc_iterm_nets $inst]
    if { ![info exists before($name)] || [lindex $before($name) 0] != [[$inst getMaster] getName] \
      || [lindex $before($name) 1] != [$inst getLocation] } {
      foreach net_name $nets {
        if { $net_name != "" } {
          dict set changed $net_name 1
        }
      }
      continue
    }
    foreach old [lindex $before($name) 2] new $nets {
      if { $old != $new } {
        foreach net_name [list $old $new] {
          if { $net_name != "" } {
            dict set changed $net_name 1
          }
        }
      }
    }
  }
  foreach name [array names before] {
    if { [$block findInst $name] == "NULL" } {
      foreach net_name [lindex $before($name) 2] {
        if { $net_name != "" } {
          dict set changed $net_name 1
        }
      }
    }
  }
  set rerouted 0
  foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "Timing ECO: [expr { [llength $current] - [array size before] }] cells added in net,\
    $rerouted nets to route again"

  global_route -end_incremental
  # The ruled nets are held out of the reroute: see nlc_hold_ruled_nets.
  set held [nlc_hold_ruled_nets $block $changed]
  puts "Timing ECO: [llength $held] nets under a non-default rule held as fixed wires\
    for the reroute: [join [lmap entry $held { lindex $entry 0 }]]"
  set_thread_count $::env(NLC_ROUTE_THREADS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $eco_dir/maze.log \
    -droute_end_iter $::env(NLC_DRT_REPAIR_END_ITER) -verbose 1]
  detailed_route {*}$route_args

  # Antennas
  set round 0
  source $::env(NLC_FLOW)/antenna_lib.tcl
  # The repair's own incremental global route ends with the overflow that the ECO's
  # route allowed, and without -allow_congestion it marks its guides as congested, on
  # which the detailed router stops (DRT-0352, run full-22).
  while { $round < $::env(NLC_ANTENNA_ROUNDS) && [check_antennas] } {
    nlc_repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  nlc_release_ruled_nets $block $held
  if { ![design_is_routed] } {
    error "the timing ECO left unrouted nets"
  }
  write_db $eco_dir/5_2_eco.odb

  # Timing after the repair
  eco_parasitics $eco_dir/5_2_eco.odb $eco_dir
  set ::env(NLC_STAGE) 5_2_eco
  source $::env(NLC_FLOW)/route_report.tcl

  # The antenna rounds place their diodes without the tie cells' padding, and the
  # fill step's placement check then failed on two tie cells (run full-22, try 4).
  # The padding goes here, as in the fill step without an ECO (full-16, full-19),
  # and the DRC deck judges what lies beside a tie cell: full-19's passed with three
  # diodes of the repair after detailed routing beside the same two tie cells.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}
