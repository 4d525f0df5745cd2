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
if { $setup >= 0 && $hold >= 0 } {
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
  # routed database has none that reach every pin (RSZ-0074). The fill step has erased
  # SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN, so the margins come from settings of
  # their own.
  repair_timing_helper -sequence sizeup,swap \
    -setup_margin $::env(NLC_ECO_SETUP_MARGIN) -hold_margin $::env(NLC_ECO_HOLD_MARGIN)

  # Legalize only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists before($name)] && [lindex $before($name) 0] == [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] == "PLACED" } {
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
  set_thread_count $::env(NLC_ROUTE_THREADS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $eco_dir/maze.log \
    -droute_end_iter $::env(NLC_DRT_REPAIR_END_ITER) -verbose 1]
  detailed_route {*}$route_args

  # Antennas
  set round 0
  source $::env(NLC_FLOW)/antenna_lib.tcl
  while { $round < $::env(NLC_ANTENNA_ROUNDS) && [check_antennas] } {
    nlc_repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    error "the timing ECO left unrouted nets"
  }
  write_db $eco_dir/5_2_eco.odb

  # Timing after the repair
  eco_parasitics $eco_dir/5_2_eco.odb $eco_dir
  set ::env(NLC_STAGE) 5_2_eco
  source $::env(NLC_FLOW)/route_report.tcl
}
