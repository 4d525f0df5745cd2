# Trunk nets routed on their own (flow/trunk_route.tcl, flow/trunk_plan.tcl)
# The trunk nets are those under the nlc_trunk rule of flow/clock_trunk.tcl, which must
# have run first, so that the router sees the rule. The caller loads the libraries and
# the SDC, so that the router knows the clock nets and keeps them on the clock layers.

proc nlc_trunk_route_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule nlc_trunk]
  if { $rule == "NULL" } {
    error "trunk route: no nlc_trunk rule; flow/clock_trunk.tcl must run first"
  }
  set nets {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if { $net_rule != "NULL" && [$net_rule getName] == "nlc_trunk" } {
      lappend nets $net
    }
  }
  return $nets
}

# The channel: between the south (MX) and the north (R0) macro row, in DBU
proc nlc_trunk_channel {} {
  set block [ord::get_db_block]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] == "MX" } {
      lappend south [$box yMax]
    } elseif { [$inst getOrient] == "R0" } {
      lappend north [$box yMin]
    }
  }
  if { [llength $south] == 0 || [llength $north] == 0 } {
    error "trunk route: no macro row found south or north of the channel"
  }
  return [list [tcl::mathfunc::max {*}$south] [tcl::mathfunc::min {*}$north]]
}

# Each net's guides, by layer and rows reached; an error if a guide lies wholly outside
# the channel or a net has no guide
proc nlc_trunk_guide_check { nets } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [nlc_trunk_channel] y0 y1
  set outside 0
  foreach net $nets {
    set layers [dict create]
    set low {}
    set high {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr layers [[$guide getLayer] getName]
      lappend low [$box yMin]
      lappend high [$box yMax]
      if { [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
        incr outside
        puts [format "Trunk route: guide of %s on %s at (%.2f %.2f) - (%.2f %.2f) lies outside the channel" \
          [$net getName] [[$guide getLayer] getName] \
          [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] \
          [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units }]]
      }
    }
    if { [llength $low] == 0 } {
      error "trunk route: [$net getName] has no guide"
    }
    puts [format "Trunk route: %-24s guides y %.2f to %.2f um, %s" [$net getName] \
      [expr { double([tcl::mathfunc::min {*}$low]) / $units }] \
      [expr { double([tcl::mathfunc::max {*}$high]) / $units }] $layers]
  }
  if { $outside > 0 } {
    error [format "trunk route: %d guides outside the channel (%.2f to %.2f um)" $outside \
      [expr { double($y0) / $units }] [expr { double($y1) / $units }]]
  }
}

# Routes the trunk nets alone: the global router saves guides for the nets that it has
# routed, so every other net keeps its guides.
proc nlc_trunk_route {} {
  set nets [nlc_trunk_route_nets]
  if { [llength $nets] == 0 } {
    error "trunk route: no net under the nlc_trunk rule"
  }
  set_routing_layers -signal met1-met4 -clock $::env(NLC_CLOCK_ROUTING_LAYERS)
  foreach net $nets {
    grt::add_net_to_route $net
  }
  puts "Trunk route: [llength $nets] nets routed again on their own"
  if { [info commands nlc_stock_global_route] != "" } {
    nlc_stock_global_route -congestion_iterations 100 -allow_congestion -verbose
  } else {
    global_route -congestion_iterations 100 -allow_congestion -verbose
  }
  nlc_trunk_guide_check $nets
}


# The trunk nets' met3 guides, one line each: net xMin yMin xMax yMax (DBU)
proc nlc_trunk_met3_guides {} {
  set lines {}
  foreach net [nlc_trunk_route_nets] {
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getName] != "met3" } {
        continue
      }
      set box [$guide getBox]
      lappend lines [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $lines
}
