# Starting utilization
source $::env(NLC_FLOW)/strip.tcl

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + [strip_um $block [$master getWidth]] * [strip_um $block [$master getHeight]] }]
}
odb::dbDoubleProperty_create $block nlc_start_cell_area $cell_area
puts [format "Start of placement: cell area %.0f um2, utilization %.2f%%" $cell_area \
  [expr { 100 * $cell_area / [strip_placeable_area $block] }]]
