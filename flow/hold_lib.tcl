# Nets under a non-default rule held as fixed wires (flow/eco.tcl, flow/antenna_repair.tcl)
#
# Nets under a non-default rule, held out of the reroute
# The detailed router reads a routed net's wire at the default width of each layer: it
# skips the rule in the stored wire. A router started on a routed database thus reads
# the trunk (twice the minimum width and spacing on met3 and met4) as too narrow, routes
# its nets again and has left them open: full-22 opened two trunk nets with the rules
# taken off, full-25 four with them kept, and the clk port net was rewritten open from
# its met3 pin (eco-1, eco-2). None of these nets changes in the ECO: their cells are
# held against sizing. So each ruled net that the ECO leaves alone is held as a fixed
# wire: its routed wire is set aside (detached, unchanged), and the net gets a copy of
# it, opcode for opcode, whose paths are FIXED instead of ROUTED. The router neither
# rips up nor rewrites a FIXED wire and keeps other nets at the rule's spacing from it
# (it still reads it at the default width), and the routed wire goes back afterwards.
# Held as special nets instead (full-26), the nets' pins lost their access points and
# the router stopped on DRT-0300 as it wrote its result back; it also destroys every
# stored wire that is not FIXED as it writes, special nets' too.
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

# The opcodes of a wire, each with its values: layer, rule, point, via, patch
# The decoder gives no patch extents in Tcl, so those are read from the stored data,
# where a patch (opcode 14) holds its four offsets.
proc nlc_wire_opcodes { wire } {
  set patches {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend patches [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
        [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }
  set opcodes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $opcode == $odb::dbWireDecoder_PATH } {
      lappend opcodes [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif { $opcode == $odb::dbWireDecoder_RULE } {
      lappend opcodes [list rule [$decoder getRule]]
    } elseif { $opcode == $odb::dbWireDecoder_POINT } {
      lappend opcodes [list point {*}[$decoder getPoint]]
    } elseif { $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lappend opcodes [list point_ext {*}[$decoder getPoint_ext]]
    } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      lappend opcodes [list tech_via [$decoder getTechVia]]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      lappend opcodes [list via [$decoder getVia]]
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      lappend opcodes [list rect {*}[lindex $patches 0]]
      set patches [lrange $patches 1 end]
    } else {
      # Junctions, shorts, virtual wires and pin marks: the router writes none of them
      error "opcode $opcode in the wire of [[$wire getNet] getName], which the hold cannot copy"
    }
  }
  return $opcodes
}

# Keep-outs at a held wire's true width
# The router reads the held copy at the default width, so a net that it routes again
# kept the default spacing from that narrow wire and came 0.15 um from the real edge
# of the 0.6 um trunk (full-33: four met3 faults beside clk_trunk_root_net). Each
# segment whose rule is wider than the layer's default is therefore covered by an
# obstruction of the rule's width for the reroute, against which the router keeps
# the layer's spacing; obstruction and held wire are both fixed, and the router
# judges no fault between two fixed shapes.
proc nlc_rule_keepouts { block net opcodes } {
  set keepouts {}
  set net_rule [$net getNonDefaultRule]
  set layer NULL
  set rule NULL
  set last {}
  foreach opcode $opcodes {
    set values [lassign $opcode kind]
    switch $kind {
      path {
        set layer [lindex $values 0]
        set rule NULL
        set last {}
      }
      rule { set rule [lindex $values 0] }
      point -
      point_ext {
        lassign $values x y
        if { $last != {} && $rule != "NULL" } {
          set layer_rule [$net_rule getLayerRule $layer]
          if { $layer_rule != "NULL" && [$layer_rule getWidth] > [$layer getWidth] } {
            set half [expr { [$layer_rule getWidth] / 2 }]
            lassign $last x0 y0
            lappend keepouts [odb::dbObstruction_create $block $layer \
              [expr { min($x0, $x) - $half }] [expr { min($y0, $y) - $half }] \
              [expr { max($x0, $x) + $half }] [expr { max($y0, $y) + $half }]]
          }
        }
        set last [list $x $y]
      }
      tech_via -
      via {
        set via [lindex $values 0]
        if { [[$via getTopLayer] getName] == [$layer getName] } {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
      }
    }
  }
  return $keepouts
}

proc nlc_hold_ruled_nets { block changed } {
  set held {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" \
      || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    set opcodes [nlc_wire_opcodes $wire]
    set shapes [nlc_wire_shapes $wire]
    $wire detach
    set fixed [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $fixed
    set copied {}
    for { set i 0 } { $i < [llength $opcodes] } { incr i } {
      set values [lassign [lindex $opcodes $i] kind]
      switch $kind {
        path {
          set next [lindex $opcodes [expr { $i + 1 }]]
          if { [lindex $next 0] == "rule" } {
            $encoder newPath [lindex $values 0] FIXED [lindex $next 1]
            incr i
          } else {
            $encoder newPath [lindex $values 0] FIXED
          }
        }
        point { $encoder addPoint {*}$values }
        point_ext { $encoder addPoint {*}$values }
        tech_via { $encoder addTechVia {*}$values }
        via { $encoder addVia {*}$values }
        rect { $encoder addRect {*}$values }
        default { error "a rule without its path in the wire of [$net getName]" }
      }
    }
    $encoder end
    # The copy must hold the same opcodes, its paths FIXED instead of ROUTED.
    set expected [lmap opcode $opcodes {
      expr { [lindex $opcode 0] == "path" ? [lreplace $opcode 2 2 FIXED] : $opcode }
    }]
    if { [nlc_wire_opcodes $fixed] != $expected } {
      error "the fixed copy of [$net getName]'s wire differs from the wire"
    }
    set keepouts [nlc_rule_keepouts $block $net $opcodes]
    lappend held [list [$net getName] $shapes $wire $keepouts]
  }
  set count [llength [concat {*}[lmap entry $held { lindex $entry 3 }]]]
  puts "Held nets: $count keep-outs at the rules' widths over the held wires"
  return $held
}

# The held nets get their routed wires back; each must be as it was when held.
proc nlc_release_ruled_nets { block held } {
  foreach entry $held {
    lassign $entry name shapes wire keepouts
    foreach keepout $keepouts {
      odb::dbObstruction_destroy $keepout
    }
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if { [nlc_wire_shapes [$net getWire]] != $shapes } {
      error "the held net $name changed its wire in the reroute"
    }
  }
  puts "Held nets: [llength $held] released, each with its wire as before"
}
