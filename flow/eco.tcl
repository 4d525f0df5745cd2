# Timing ECO on the routed database
# Setup and hold are read with parasitics extracted from the routed wires at both
# corners. Where either misses, the resizer sizes cells and swaps pins, only resized cells
# are legalized, the nets on those cells lose their wires and are routed again, and
# antennas are repaired as after detailed routing. The router works from the nets
# without wires to a route without markers (NLC_DRT_REPAIR_END_ITER rounds at most).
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

# Nets under a non-default rule, held out of the reroute
# The detailed router reads a routed net's wire at the default width of each layer: it
# skips the rule in the stored wire. A router started on a routed database thus reads
# the trunk (twice the minimum width and spacing on met3 and met4) as too narrow, routes
# its nets again and has left them open: full-22 opened two trunk nets with the rules
# taken off, full-25 four with them kept, and the clk port net was rewritten open from
# its met3 pin (eco-1, eco-2). None of these nets changes in the ECO: their cells are
# held against sizing. So each ruled net that the ECO leaves alone becomes a special net
# for the reroute, with its wire copied shape by shape, at its true width, into special
# wiring: the router then reads it as fixed metal of that net, routes the other nets
# around it and writes nothing to it. Its global-route guides go, since it is not
# routed. The stored wire itself stays untouched throughout.
proc nlc_wire_shapes { wire } {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $pshape] } {
      set shape [$pshape cget -shape]
      set point [$pshape cget -point]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc nlc_hold_ruled_nets { block changed } {
  set held {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" \
      || [dict exists $changed [$net getName]] } {
      continue
    }
    set shapes [nlc_wire_shapes [$net getWire]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if { [lindex $shape 0] == "via" } {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        set direction [expr { $x1 - $x0 >= $y1 - $y0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL }]
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
      }
    }
    $net clearGuides
    $net setSpecial
    lappend held [list [$net getName] $shapes]
  }
  return $held
}

# The held nets return to routed nets; each one's wire must be as it was when held.
proc nlc_release_ruled_nets { block held } {
  foreach entry $held {
    lassign $entry name shapes
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if { [nlc_wire_shapes [$net getWire]] != $shapes } {
      error "the held net $name changed its wire in the reroute"
    }
  }
  puts "Timing ECO: [llength $held] held nets released, each with its wire as before"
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
  # Cells before the repair
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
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
  # Sizing and pin swaps only: buffering builds its trees from global routes, and a
  # routed database has none that reach every pin (RSZ-0074). Nor does repair_design
  # serve here: the nets that its buffers make have no parasitics in the extracted
  # file, so it drove them as if they had no wire, and on full-15's final route it put
  # buf_1 repeaters on input-stage nets of 0.26 and 0.33 pF, which took setup to
  # -7.737 ns after the reroute (run full-22). The fill step has erased
  # SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN, so the margins come from settings of
  # their own.
  repair_timing_helper -sequence sizeup,swap \
    -setup_margin $::env(NLC_ECO_SETUP_MARGIN) -hold_margin $::env(NLC_ECO_HOLD_MARGIN)
  # Slew and capacitance by buffering (NLC_ECO_REPAIR_DESIGN = 1, a trial): after the
  # sizing the parasitics of every net are estimated from the placement, as before
  # routing, so that the nets that the buffers make are estimated like the rest.
  if { $buffering } {
    puts "Timing ECO: $electrical slew and capacitance misses before buffering"
    estimate_parasitics -placement
    repair_design_helper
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
  set changed {}
  set current {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lappend current $name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    # A pin swap changes the nets but neither master nor location.
    if { [info exists before($name)] && $before($name) == [list [[$inst getMaster] getName] [$inst getLocation] $nets] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach name [array names before] {
    if { [$block findInst $name] == "NULL" } {
      foreach net_name [lindex $before($name) 2] {
        dict set changed $net_name 1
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
  puts "Timing ECO: [llength $held] nets under a non-default rule held as fixed wiring\
    for the reroute: [join [lmap entry $held { lindex $entry 0 }]]"
  set_thread_count $::env(NLC_ROUTE_THREADS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $eco_dir/maze.log \
    -droute_end_iter $::env(NLC_DRT_REPAIR_END_ITER) -verbose 1]
  detailed_route {*}$route_args
  # Kept in case the antenna rounds fail; its ruled nets are still held (special nets
  # with their wires copied), and nlc_release_ruled_nets returns them.
  write_db $eco_dir/5_2_eco_route.odb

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
