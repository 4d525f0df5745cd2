# Core outline: the larger of the macro-row strip and the strip at the target utilization
# Before the floorplan exists this sets the outline from an estimate.  After scan
# replacement it sizes the outline again from the cells that placement starts with.
source $::env(NLC_FLOW)/strip.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set rows [strip_macros $block]
lassign [strip_macro_size $block [lindex $rows 0 0]] macro_width macro_height
set slots [strip_slots $rows]
set aspect [strip_setting NLC_ASPECT_RATIO]
set target [expr { [strip_setting NLC_UTILIZATION] / 100.0 }]
set halo [strip_setting NLC_MACRO_HALO]
set margin [strip_setting NLC_CORE_MARGIN]
set site 0.46
set core_x [expr { ceil($margin / $site) * $site }]

# Cell area after scan replacement
# Before scan replacement each flop counts with the area of its scan twin.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set name [$master getName]
  if { [regsub {__(e?)df} $name {__s\1df} scan_name] } {
    set scan_master [$db findMaster $scan_name]
    if { $scan_master != "NULL" } {
      set master $scan_master
      incr flops
    }
  }
  set cell_area [expr { $cell_area + [strip_um $block [$master getWidth]] * [strip_um $block [$master getHeight]] }]
}

# A site-aligned width near the given one, and not below the floor, at which the east
# macros, flush with the east core edge, have their west edges on the tile inset
proc strip_east_width { width floor core_x macro_width site } {
  lassign [strip_tile] tile inset
  set best {}
  for { set step -8 } { $step <= 8 } { incr step } {
    set candidate [expr { (round(max($width, $floor) / $site) + $step) * $site }]
    if { $candidate < $floor - 1e-6 } {
      continue
    }
    set miss [expr { fmod($core_x + $candidate - $macro_width - ($tile - $inset) + 100 * $tile, $tile) }]
    set miss [expr { min($miss, $tile - $miss) }]
    set distance [expr { abs($candidate - $width) }]
    if { $best == {} || $miss < [lindex $best 0] - 1e-6
         || ($miss < [lindex $best 0] + 1e-6 && $distance < [lindex $best 1]) } {
      set best [list $miss $distance $candidate]
    }
  }
  return [lindex $best 2]
}

proc strip_utilization { width height } {
  upvar rows rows slots slots macro_width macro_width macro_height macro_height
  upvar cell_area cell_area core_x core_x
  set blocked [strip_blocked_area $rows $slots $macro_width $macro_height $width $core_x]
  return [expr { $cell_area / ($width * $height - $blocked) }]
}

# Macro-row outline
# The channel between the rows must at least clear both halos.
set row_outline [expr { max([strip_row_width $slots $macro_width], $aspect * (2 * ($macro_height + $halo) + 20.0)) }]

# Utilization outline
set area_outline $row_outline
if { [strip_utilization $row_outline [expr { $row_outline / $aspect }]] > $target } {
  set low $row_outline
  set high [expr { 4 * $row_outline }]
  for { set step 0 } { $step < 60 } { incr step } {
    set middle [expr { ($low + $high) / 2 }]
    if { [strip_utilization $middle [expr { $middle / $aspect }]] > $target } {
      set low $middle
    } else {
      set high $middle
    }
  }
  set area_outline $high
}
set width [expr { max($row_outline, $area_outline) }]

# Height and margin
# The macro placer puts a macro's row-side edge on the row grid from the die origin,
# so the core height and its distance from the die origin are taken in whole rows.
# A macro edge with pins routes best about 0.8 um inside a global-route tile (6.9 um
# from the die origin), so that the tile holding the pins lies mostly outside the
# macro. The template row's edge, where every lane reads on every cycle, must lie
# within 0.3 um of that inset. Widths step by a tile, which keeps the east macros on
# their insets, within 1% of the aspect ratio. Of the outlines that start within 0.25
# points of the target utilization, the one whose buffer-row edge lies nearest its
# inset and then the smallest die is taken. Where the macro rows set the outline, the
# start falls below the target whatever the height, so only the insets and the aspect
# ratio decide.
set rows_bound [expr { $row_outline >= $area_outline }]
lassign [strip_tile] tile inset
set row_height 2.72
set ideal_rows [expr { round($width / $aspect / $row_height) }]
set first_margin [expr { int(ceil($margin / $row_height)) }]
set candidates {}
for { set rows_up -4 } { $rows_up <= 4 } { incr rows_up } {
  set height [expr { ($ideal_rows + $rows_up) * $row_height }]
  set high [expr { 1.01 * $aspect * $height }]
  set core_width [strip_east_width [expr { 0.99 * $aspect * $height }] $row_outline $core_x $macro_width $site]
  for { } { $core_width <= $high } { set core_width [expr { $core_width + $tile }] } {
    set miss [expr { abs([strip_utilization $core_width $height] - $target) }]
    set skewed [expr { abs($core_width / $height / $aspect - 1) > 0.01 }]
    for { set margin_rows $first_margin } { $margin_rows < $first_margin + 5 } { incr margin_rows } {
      set bottom [expr { $margin_rows * $row_height }]
      set south [expr { fmod($bottom + $macro_height, $tile) }]
      set north [expr { $tile - fmod($bottom + $height - $macro_height, $tile) }]
      set die [expr { (2 * $core_x + $core_width) * (2 * $bottom + $height) }]
      set bad [expr { $skewed || (!$rows_bound && $miss > 0.0025) || abs($south - $inset) > 0.3 }]
      lappend candidates [list $bad [expr { round(abs($north - $inset) * 10) }] $die \
        $miss $bottom $height $core_width $south $north]
    }
  }
}
set best [lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $candidates]]] 0]
lassign $best -> -> -> miss core_y core_height core_width south north
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $core_x + $core_width }] [expr { 2 * $core_y + $core_height }]]

puts [format "Outline: cells %.0f um2 with %d flops as scan flops" $cell_area $flops]
puts [format "Outline: macro rows need a core of %.1f x %.1f um (utilization %.1f%%)" \
  $row_outline [expr { $row_outline / $aspect }] [expr { 100 * [strip_utilization $row_outline [expr { $row_outline / $aspect }]] }]]
puts [format "Outline: %.0f%% utilization needs a core of %.1f x %.1f um" \
  [expr { 100 * $target }] $area_outline [expr { $area_outline / $aspect }]]
puts [format "Outline: core %.2f x %.2f um (aspect %.3f), expected starting utilization %.1f%%" \
  $core_width $core_height [expr { $core_width / $core_height }] \
  [expr { 100 * [strip_utilization $core_width $core_height] }]]
puts [format "Outline: macro edges %.2f um (south row) and %.2f um (north row) inside their tiles" $south $north]
puts "Outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"

if { [[$block getDieArea] dx] > 0 } {
  initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
  source $::env(PLATFORM_DIR)/make_tracks.tcl
}
