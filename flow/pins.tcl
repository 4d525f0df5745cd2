# Pin sides
source $::env(NLC_FLOW)/strip.tcl

set block [ord::get_db_block]
set rows [strip_macros $block]
set die [$block getDieArea]

# clk at the channel's mid-height on the west edge
set channel_bottom [[[lindex $rows 1 0] getBBox] yMax]
set channel_top [[[lindex $rows 0 0] getBBox] yMin]
set middle [strip_um $block [expr { ($channel_bottom + $channel_top) / 2 }]]
place_pin -pin_name clk -layer met3 -location [list [strip_um $block [$die xMin]] $middle] \
  -pin_size {0.3 0.3} -force_to_die_boundary

# Links at the middle gaps, with a halo's width of clearance on each side
set clearance [strip_dbu $block [strip_setting NLC_MACRO_HALO]]
foreach row $rows edge {top bottom} prefix {in_ out_} {
  lassign [strip_middle_gap $row] left right
  set region [format "%s:%.2f-%.2f" $edge [strip_um $block [expr { $left + $clearance }]] \
    [strip_um $block [expr { $right - $clearance }]]]
  set_io_pin_constraint -pin_names [get_ports ${prefix}*] -region $region
}

# Scan ports at the channel's height, where the chains begin and end
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] \
  -region [format "left:%.2f-%.2f" [strip_um $block $channel_bottom] [strip_um $block $channel_top]]

# Register port, other clock, resets and test controls on the west edge
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(in_|out_|scan_in|scan_out|clk$)} $name] && [$bterm getSigType] == "SIGNAL" } {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names [get_ports $west] -region left:*
