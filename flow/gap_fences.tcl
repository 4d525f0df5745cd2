# Gap fences
# Both placers let logic into soft blockages, so after global placement each gap also
# becomes an exclusive region whose group holds only the tie cells fixed inside it.
# The global placer diverges on a region without movable cells, so the fences come
# after it, for the detailed placer.
set block [ord::get_db_block]
set gap 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  set region [odb::dbRegion_create $block "macro_gap_$gap"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set group [odb::dbGroup_create $block "macro_gap_$gap"]
  $region addGroup $group
  foreach inst [$block getInsts] {
    set inside [$inst getBBox]
    if { [$inst getPlacementStatus] == "FIRM" && [string match "*__conb_*" [[$inst getMaster] getName]]
         && [$inside xMin] >= [$box xMin] && [$inside xMax] <= [$box xMax]
         && [$inside yMin] >= [$box yMin] && [$inside yMax] <= [$box yMax] } {
      $group addInst $inst
    }
  }
  incr gap
}
