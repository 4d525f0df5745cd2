# Macro keep-outs
# Global placement and repair leave some cells over the macros, their halos and the
# gaps between them, and the nearest free site for many of them would lie deep in a
# gap.  Each such cell is moved to the channel side of the keep-out it overlaps, at
# the same x, for the detailed placer to legalize there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
    [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" || [$inst getGroup] != "NULL" } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
      continue
    }
    set north [expr { $y1 >= [$core yMax] }]
    set y [expr { $north ? $y0 - [$box getDY] : $y1 }]
    $inst setLocation [$box xMin] $y
    incr moved
    break
  }
}
puts "Macro keep-outs: $moved cells moved to the channel"
