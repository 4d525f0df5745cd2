# East-west demand across vertical cuts of the strip
# For each cut, the nets whose pins lie on both sides of it: each has to cross the cut
# at least once, on met1 or met3 inside the channel where the macros stand above and
# below. The count is a lower bound of the tracks that the cut needs. Nets are split
# into those whose cells all belong to one tile ("tile") and all others ("link").
# Usage: NLC_DB=<placed or routed odb> NLC_REPORT=<file> [NLC_CUT_STEP=50]
#        openroad -no_init -exit scripts/cut_demand.tcl
foreach name {NLC_DB NLC_REPORT} {
  if { ![info exists ::env($name)] } {
    puts stderr "cut_demand: $name is not set"
    exit 2
  }
}
set step [expr { [info exists ::env(NLC_CUT_STEP)] ? $::env(NLC_CUT_STEP) : 50 }]
read_db $::env(NLC_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr { double([$core xMin]) / $units }]
set x1 [expr { double([$core xMax]) / $units }]
set bins [expr { int(($x1 - $x0) / $step) + 1 }]
foreach kind {tile link} {
  for { set i 0 } { $i <= $bins } { incr i } {
    set delta($kind,$i) 0
  }
}
set counted 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set xs {}
  set owners {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
    }
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set inst [[$iterm getInst] getName]
    if { [regexp {^(?:g_tile_[0-9]+\.)?(u_tile_[0-9]+)/} $inst -> tile] } {
      lappend owners $tile
    } else {
      lappend owners other
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    lappend owners other
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set owners [lsort -unique $owners]
  set kind [expr { [llength $owners] == 1 && [lindex $owners 0] != "other" ? "tile" : "link" }]
  set lo [tcl::mathfunc::min {*}$xs]
  set hi [tcl::mathfunc::max {*}$xs]
  # cut i lies at x0 + i * step; the net crosses cuts strictly between lo and hi
  set first [expr { int(floor(($lo - $x0) / $step)) + 1 }]
  set last [expr { int(ceil(($hi - $x0) / $step)) - 1 }]
  if { $last < $first } {
    continue
  }
  incr delta($kind,[expr { max($first, 0) }])
  incr delta($kind,[expr { min($last + 1, $bins) }]) -1
  incr counted
}
set report [open $::env(NLC_REPORT) w]
puts $report "# Nets across vertical cuts of $::env(NLC_DB) ($counted nets with pins on both sides of some cut)"
puts $report "# x_um tile link total"
set run(tile) 0
set run(link) 0
set worst 0
for { set i 0 } { $i < $bins } { incr i } {
  foreach kind {tile link} {
    incr run($kind) $delta($kind,$i)
  }
  set total [expr { $run(tile) + $run(link) }]
  set worst [expr { max($worst, $total) }]
  puts $report [format "%.0f %d %d %d" [expr { $x0 + $i * $step }] $run(tile) $run(link) $total]
}
close $report
puts "cut_demand: worst cut $worst nets, report $::env(NLC_REPORT)"
