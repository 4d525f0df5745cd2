# Middle-gap stubs opened after detailed placement
# The stub regions kept other cells out of the stubs through placement. The clock tree
# and the repairs that follow add buffers for the stubs' own cells, which must be free
# to sit beside them, so the regions go here; the cells already in the stubs stay.
set block [ord::get_db_block]
set opened 0
foreach region [$block getRegions] {
  if { [string match "stub_*" [$region getName]] } {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr opened
  }
}
puts "Middle-gap stubs: $opened stub regions opened"
