# Before detailed placement
source $::env(NLC_FLOW)/keepouts.tcl

# Tie cells
# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side.
# The improver that runs after the legalizer ignores that padding, so the ties are
# legalized here and then fixed.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "*__conb_*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
  }
}
