# Before detailed placement
source $::env(NLC_FLOW)/keepouts.tcl

# Tie cells and padded lane cells
# The improver that runs after the legalizer ignores padding, so the ties are legalized
# here and then fixed, and the improver is off (ENABLE_DPO).
source $::env(NLC_FLOW)/padding.tcl
detailed_placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "*__conb_*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
  }
}
