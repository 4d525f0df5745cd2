# Trunk route before detailed routing
# The global-route step routes the trunk nets with every other net. During its
# congestion rounds the router moves these long ruled nets out of the channel to clear
# other nets' overflow: in full-38 the root net ran 540 um south to y = 14 um and back,
# the root and the 0_3 net left the channel with the met3 reserve and without it (trials
# res-0 and res-1), and a first route of the same tree kept the root net in the channel
# after 30 rounds and sent it to the die's north edge after 100 (trials rt-30 and
# rt-100). Each such detour adds its wire to every sink of the tree.
#
# The reserve along the trunk's rows (flow/route_start.tcl) keeps the other nets' guides
# off part of met3 there. Here, before the detailed router, the trunk nets alone are
# routed again on the same grid and layers (met3 and met4 for these clock nets), where
# no other net competes, and the router replaces the guides of these nets only: it saves
# guides for the nets that it has routed, and every other net keeps the guides of the
# global-route step. The new guides must stay between the macro rows; a guide wholly
# outside the channel stops the flow. The trunk nets are those of flow/clock_trunk.tcl,
# which must have run first, so that the router sees their rule.
#
# This changes no cell. The global-route step's figures (setup at global routing) still
# describe the trunk as that step routed it.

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

nlc_trunk_route
