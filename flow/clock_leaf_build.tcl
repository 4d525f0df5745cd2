# Clock leaves
# Below each tap the tree has two more stages: mid buffers, each driving up to
# NLC_CLOCK_MID leaf buffers, and leaf buffers, each driving up to NLC_CLOCK_LEAF
# sinks. Sinks and leaf buffers are grouped by recursive bisection at the median of
# the longer side, so groups are compact and of even size. A clock gate drives the same
# two stages, and each macro's clock pin gets a leaf buffer of its own, since the
# macro's pin edge lies apart from the registers.
#
# A group of registers is also split while its pins span more than NLC_CLOCK_LEAF_SPAN
# (um, width plus height of their box). Where a lane's registers lie scattered, 24 of
# them can span 400 um: in full-37 the leaf clk_tap_2_leaf_3 drove 22 registers over
# 101 by 136 um through 545 um of met1 and met2, and its pins saw a 158 ps clock slew
# at the typical corner against the 150 ps limit. On that placement 27 of 360 leaves
# spanned more than 150 um.
set leaf_limit [strip_setting NLC_CLOCK_LEAF]
set leaf_span [expr { round([strip_setting NLC_CLOCK_LEAF_SPAN] * [$block getDbUnitsPerMicron]) }]
set mid_limit [strip_setting NLC_CLOCK_MID]
set mid_master [$db findMaster [strip_setting NLC_CLOCK_MID_CELL]]
set leaf_master [$db findMaster [strip_setting NLC_CLOCK_LEAF_CELL]]
set gated_leaf_master [$db findMaster [strip_setting NLC_CLOCK_GATED_LEAF_CELL]]

proc clock_item_xy { item } {
  if { [string match "*dbITerm*" $item] } {
    set box [$item getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [$item getLocation]
}

# Groups of at most limit items; with a span (DBU) above 0, also no group of two or more
# items whose box is wider plus higher than the span
proc clock_bisect { items limit { span 0 } } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set points {}
  foreach item $items {
    lappend points [concat [clock_item_xy $item] [list $item]]
  }
  set xs [lsort -integer -index 0 $points]
  set ys [lsort -integer -index 1 $points]
  set width [expr { [lindex $xs end 0] - [lindex $xs 0 0] }]
  set height [expr { [lindex $ys end 1] - [lindex $ys 0 1] }]
  if { [llength $items] <= $limit && ($span <= 0 || $width + $height <= $span) } {
    return [list $items]
  }
  set sorted [expr { $width >= $height ? $xs : $ys }]
  set half [expr { [llength $sorted] / 2 }]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
    set members {}
    foreach point $part {
      lappend members [lindex $point 2]
    }
    set groups [concat $groups [clock_bisect $members $limit $span]]
  }
  return $groups
}

proc clock_centroid { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    lassign [clock_item_xy $item] item_x item_y
    set x [expr { $x + $item_x }]
    set y [expr { $y + $item_y }]
  }
  return [list [expr { int($x / [llength $items]) }] [expr { int($y / [llength $items]) }]]
}

# One buffer for a group of loads: its output drives the loads, its input is returned
proc clock_group_buffer { name loads master } {
  global block
  set inst [odb::dbInst_create $block $master $name]
  lassign [clock_centroid $loads] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [clock_output $inst] connect $net
  foreach load $loads {
    if { [string match "*dbInst*" $load] } {
      set load [$load findITerm A]
    }
    $load disconnect
    $load connect $net
  }
  return [$inst findITerm A]
}

proc clock_leaves { net name gated } {
  global leaf_limit leaf_span mid_limit mid_master leaf_master gated_leaf_master
  set master [expr { $gated ? $gated_leaf_master : $leaf_master }]
  set registers {}
  set macros {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      dict lappend macros [[$iterm getInst] getName] $iterm
    } else {
      lappend registers $iterm
    }
  }
  set leaves {}
  set index 0
  foreach group [clock_bisect $registers $leaf_limit $leaf_span] {
    lappend leaves [[clock_group_buffer "${name}_leaf_$index" $group $master] getInst]
    incr index
  }
  dict for {macro pins} $macros {
    lappend leaves [[clock_group_buffer "${name}_leaf_$index" $pins $master] getInst]
    incr index
  }
  set index 0
  foreach group [clock_bisect $leaves $mid_limit] {
    [clock_group_buffer "${name}_mid_$index" $group $mid_master] connect $net
    incr index
  }
  return [llength $leaves]
}

set leaf_count 0
foreach net $tap_nets {
  incr leaf_count [clock_leaves $net [string map {_net ""} [$net getName]] 0]
}
# A gate sits at the middle of its registers, where the placer had no reason to put it.
foreach net $gated_clocks {
  set gate [[$net getFirstOutput] getInst]
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend registers $iterm
    }
  }
  lassign [clock_centroid $registers] x y
  $gate setLocation $x $y
  incr leaf_count [clock_leaves $net "[$gate getName]_clk" 1]
}
global_connect
puts "Clock leaves: $leaf_count leaf buffers"
