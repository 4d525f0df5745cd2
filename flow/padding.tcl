# Placement padding, set again before every legalization

# Tie cells
# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Booth select cells of the lanes
# The router's markers of run route-2 sat on the lanes' partial-product logic, where
# o22ai, a21oi and o21ai cells lie under markers up to twice as often as their share of
# the area. A free site on each side gives their pins room.
if { ![info exists ::nlc_padded_cells] } {
  set ::nlc_padded_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "*u_lane_*" [$inst getName]] \
      && [regexp $::env(NLC_PADDED_MASTERS) [[$inst getMaster] getName]] } {
      lappend ::nlc_padded_cells [$inst getName]
    }
  }
  puts "Padding: [llength $::nlc_padded_cells] lane cells keep a free site on each side"
}
if { [llength $::nlc_padded_cells] > 0 } {
  set_placement_padding -instances [get_cells $::nlc_padded_cells] -left 1 -right 1
}

# Well taps take no padding, or a padded cell fixed one site from a tap fails the check.
set_placement_padding -masters sky130_fd_sc_hd__tapvpwrvgnd_1 -left 0 -right 0
