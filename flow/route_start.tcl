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

# Signals on met1 to met4, clock trunks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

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

# Repair margins of this step
foreach { variable setting } [list SLEW_MARGIN $::env(NLC_GRT_SLEW_MARGIN) CAP_MARGIN $::env(NLC_GRT_CAP_MARGIN)] {
  if { $setting != "" } {
    set ::env($variable) $setting
    puts "Repair margin at global routing: $variable $setting"
  }
}
