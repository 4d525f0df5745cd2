# Units in the middle-gap stubs
# Under the stubs' density cap the global placer left the final sum (13,000 um2) and
# most of the output stage (17,500 of 21,400 um2) in the channel beside the middle
# gap, while the south stub, which they alone talk to besides the tiles next to it,
# held about 4,000 um2 (full-5). Units named in NLC_NORTH_STUB_UNITS and
# NLC_SOUTH_STUB_UNITS move into the stub of the middle gap on that side after global
# placement: each cell keeps its rank in x and in y among its units' cells, spread
# evenly over the stub. The stub then becomes an exclusive region for the detailed
# placer, which holds those units and keeps all other cells out, and is opened again
# after detailed placement (flow/stub_open.tcl). The global placer cannot do this
# itself: its regions kept their overflow at the start value and diverged (GPL-0307,
# run place-8).
source $::env(NLC_FLOW)/strip.tcl

proc stub_unit_list { name } {
  if { [info exists ::env($name)] } {
    return [string trim $::env($name)]
  }
  return {}
}

proc stub_move_units { block side box units } {
  lassign $box x0 y0 x1 y1
  set cells {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set name [$inst getName]
    foreach unit $units {
      if { [string first "$unit/" $name] == 0 } {
        set bbox [$inst getBBox]
        lappend cells [list $inst [$bbox xMin] [$bbox yMin] [$bbox getDX] [$bbox getDY]]
        break
      }
    }
  }
  set count [llength $cells]
  if { $count == 0 } {
    error "stub: no placed cell of $units for the $side stub"
  }
  set region [odb::dbRegion_create $block "stub_$side"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $block "stub_$side"]
  $region addGroup $group

  # Rank in x and in y, kept as evenly spaced positions inside the stub
  set rank_x [dict create]
  set index 0
  foreach cell [lsort -integer -index 1 $cells] {
    dict set rank_x [[lindex $cell 0] getName] $index
    incr index
  }
  set rank_y [dict create]
  set index 0
  foreach cell [lsort -integer -index 2 $cells] {
    dict set rank_y [[lindex $cell 0] getName] $index
    incr index
  }
  set area 0.0
  foreach cell $cells {
    lassign $cell inst x y dx dy
    set name [$inst getName]
    set fx [expr { ([dict get $rank_x $name] + 0.5) / $count }]
    set fy [expr { ([dict get $rank_y $name] + 0.5) / $count }]
    set nx [expr { int($x0 + $fx * ($x1 - $x0 - $dx)) }]
    set ny [expr { int($y0 + $fy * ($y1 - $y0 - $dy)) }]
    $inst setLocation $nx $ny
    $group addInst $inst
    set area [expr { $area + [strip_um $block $dx] * [strip_um $block $dy] }]
  }
  set stub_area [expr { [strip_um $block [expr { $x1 - $x0 }]] * [strip_um $block [expr { $y1 - $y0 }]] }]
  puts [format "Middle-gap stubs: %s stub holds %s, %d cells, %.0f um2 in %.0f um2 (%.1f%%)" \
    $side $units $count $area $stub_area [expr { 100.0 * $area / $stub_area }]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [strip_macros $block] north south
set halo [strip_dbu $block [strip_setting NLC_MACRO_HALO]]

set units [stub_unit_list NLC_NORTH_STUB_UNITS]
if { $units != {} } {
  lassign [strip_middle_gap $north] left right
  set channel_top [[[lindex $north 0] getBBox] yMin]
  stub_move_units $block north [list [expr { $left + $halo }] $channel_top \
    [expr { $right - $halo }] [$core yMax]] $units
}
set units [stub_unit_list NLC_SOUTH_STUB_UNITS]
if { $units != {} } {
  lassign [strip_middle_gap $south] left right
  set channel_bottom [[[lindex $south 0] getBBox] yMax]
  stub_move_units $block south [list [expr { $left + $halo }] [$core yMin] \
    [expr { $right - $halo }] $channel_bottom] $units
}
