# Before global routing
# Antenna diodes go beside the pins they protect, and the SRAMs' port-0 controls are
# on the macro sides that face the gaps. The gap fences kept logic out through
# placement; here they go, so that the diodes can be legalized in the gaps' rows.
foreach region [[ord::get_db_block] getRegions] {
  if { [string match "macro_gap_*" [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}

# Repairs add buffers that the detailed placer must legalize, so padded cells keep their
# padding and the keep-out move runs ahead of every legalization in this step.
source $::env(NLC_FLOW)/padding.tcl
if { [info commands nlc_stock_detailed_placement] == "" } {
  rename detailed_placement nlc_stock_detailed_placement
  proc detailed_placement { args } {
    uplevel #0 [list source $::env(NLC_FLOW)/keepouts.tcl]
    # The keep-out move can stack many repair buffers on one stretch of the channel
    # edge, and the last of them may then lie beyond the stock search distance.
    if { [catch { nlc_stock_detailed_placement {*}$args } message] } {
      puts "Detailed placement failed ($message), again with a search of 2,000 sites and 300 rows"
      nlc_stock_detailed_placement -max_displacement {2000 300} {*}$args
    }
  }
}

# Incremental routes after each repair
# The stock step allows the first route to end with overflow but not the incremental
# ones that follow the repairs, and each of them ran 50 rounds of its own for the
# same hundred or so overflowed tiles, then stopped the step. They take the same
# allowance with ten rounds, and the detailed router clears what is left.
if { [info commands nlc_stock_global_route] == "" } {
  rename global_route nlc_stock_global_route
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 } {
      lappend args -allow_congestion -congestion_iterations 10
    }
    nlc_stock_global_route {*}$args
  }
}

# Signals on met1 to met4, clock nets that drive buffers on NLC_CLOCK_ROUTING_LAYERS
set_routing_layers -signal met1-met4 -clock $::env(NLC_CLOCK_ROUTING_LAYERS)

# Layer adjustments
# With the stock 0.2 on every layer the global router ended near 600 overflow at the
# mouths of the middle gap and the west band while met4 stayed three quarters empty.
# The detailed router's markers then sat on met1 and met2 in the lanes, where met2 was
# nearly full and met4 half empty, so met2 kept more reserve (0.3) to move north-south
# wire up to met4. More reserve on met1 overflowed the channel, whose east-west nets
# have only met1 and met3. Since the compressor change the lanes no longer fill met2,
# and its reserve is 0.2 (NLC_ROUTE_LAYER_ADJUSTMENT, run full-12).
foreach { layer adjustment } $::env(NLC_ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# met3 reserve along the clock trunk
# The trunk nets run east-west on met3 along the rows of the trunk inverters, under a
# rule of double width and spacing. Where the tiles' own wiring filled met3 there, the
# detailed router took the trunk down to met1 in short jogs: in full-33 the root net had
# 89 um of met1 over tile 1's compressor and the 2_3 net 23 um beside it. A reserve of
# 40% of met3 over the trunk's rows, one tile to each side (full-37 to full-39), cost the
# first route its overflow (49 in full-39 against 10 without it) and did not keep the
# root net in the channel either.
#
# The reserve now follows the trunk's own route. flow/trunk_plan.tcl routes the trunk
# nets alone on this database, in a session of its own, as flow/trunk_route.tcl does
# again before detailed routing, and along each of their met3 guides the tiles keep
# NLC_TRUNK_MET3_RESERVE of their met3 per trunk net in that tile row. The reserve stands
# for the rule's width, so the trunk nets route here without their rule, which
# flow/clock_trunk.tcl gives back before detailed routing. With the rule the router
# counted the width twice, and after 100 rounds with overflow it dropped one net's rule
# and ran another 100 (two of the reserve trials of this tree). Empty or 0 leaves met3 as
# the layer adjustment sets it and the trunk nets their rule.
#
# On the tree of the span-split leaves the first route ended with 31 overflow at 0.25
# per trunk net, 30 at 0.2 and 7 without the reserve, almost all of the difference on
# met3 (18 and 20 against 5), so the reserve is off by default: the trunk route before
# detailed routing (flow/trunk_route.tcl) gives the trunk its guides in the channel, and
# the detailed router finds the trunk's tracks among the other nets' wires.
if { $::env(NLC_TRUNK_MET3_RESERVE) != "" && $::env(NLC_TRUNK_MET3_RESERVE) > 0 } {
  source $::env(NLC_FLOW)/trunk_lib.tcl
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set plan $::env(RESULTS_DIR)/trunk_plan.txt
  file delete $plan
  exec sh -c "NLC_DB=$::env(RESULTS_DIR)/4_cts.odb NLC_TRUNK_SDC=$::env(RESULTS_DIR)/4_cts.sdc\
    NLC_TRUNK_PLAN=$plan openroad -no_init -exit $::env(NLC_FLOW)/trunk_plan.tcl\
    > $::env(LOG_DIR)/5_1_trunk_plan.log 2>&1"
  if { ![file exists $plan] || [file size $plan] == 0 } {
    error "trunk reserve: the trunk plan wrote no guides ($::env(LOG_DIR)/5_1_trunk_plan.log)"
  }
  # Each net's met3 intervals by tile row
  set f [open $plan]
  set rows [dict create]
  foreach line [split [string trim [read $f]] \n] {
    lassign $line name x0 y0 x1 y1
    dict lappend rows "$y0 $y1" [list $name $x0 $x1]
  }
  close $f
  set regions 0
  dict for {row spans} $rows {
    lassign $row y0 y1
    # The number of trunk nets over each stretch of the row
    set edges [lsort -integer -unique [concat [lmap span $spans { lindex $span 1 }] \
      [lmap span $spans { lindex $span 2 }]]]
    for { set k 0 } { $k < [llength $edges] - 1 } { incr k } {
      set x0 [lindex $edges $k]
      set x1 [lindex $edges [expr { $k + 1 }]]
      set nets {}
      foreach span $spans {
        lassign $span name span_x0 span_x1
        if { $span_x0 <= $x0 && $span_x1 >= $x1 && [lsearch -exact $nets $name] < 0 } {
          lappend nets $name
        }
      }
      if { [llength $nets] == 0 } {
        continue
      }
      set adjustment [expr { min(0.9, [llength $nets] * $::env(NLC_TRUNK_MET3_RESERVE)) }]
      # One DBU inside the row, so that the tiles above and below keep their met3
      set region [list [expr { double($x0) / $units }] [expr { double($y0 + 1) / $units }] \
        [expr { double($x1) / $units }] [expr { double($y1 - 1) / $units }]]
      set_global_routing_region_adjustment $region -layer met3 -adjustment $adjustment
      incr regions
      puts [format "Trunk reserve: met3 %.2f over (%.2f %.2f) - (%.2f %.2f), %d nets" $adjustment {*}$region [llength $nets]]
    }
  }
  set nets [nlc_trunk_route_nets]
  foreach net $nets {
    $net setNonDefaultRule NULL
  }
  puts "Trunk reserve: $regions stretches of met3; [llength $nets] trunk nets route without their rule here"
}

# Repair margins of this step
foreach { variable setting } [list SLEW_MARGIN $::env(NLC_GRT_SLEW_MARGIN) CAP_MARGIN $::env(NLC_GRT_CAP_MARGIN)] {
  if { $setting != "" } {
    set ::env($variable) $setting
    puts "Repair margin at global routing: $variable $setting"
  }
}
