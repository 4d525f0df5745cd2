# Trial of a sparser power grid on a built database (run grid-1)
#   IN_DB=... OUT_DB=... openroad -no_init -exit scripts/thin_straps.tcl
# Every second met4 stripe of each supply net goes, with its vias and their met2 and
# met3 pads. Stripes in the narrow macro gaps stay, since a gap of 40 um of rows
# holds only one stripe of each net.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set pitch 27140
set narrow_gap 100000

# Macros and the narrow gaps between them
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set gaps {}
foreach left $macros {
  foreach right $macros {
    set width [expr { [$right xMin] - [$left xMax] }]
    if { $width > 0 && $width < $narrow_gap && [$left yMin] == [$right yMin] } {
      lappend gaps [list [$left xMax] [$right xMin]]
    }
  }
}

proc kept { x y } {
  foreach box $::macros {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  foreach gap $::gaps {
    if { $x > [lindex $gap 0] && $x < [lindex $gap 1] } {
      return 1
    }
  }
  return 0
}

# Stripes, by the x of the first stripe of each net
set first(VSS) 0
set first(VDD) 0
foreach name { VSS VDD } {
  set xs {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "met4" && [$box getDX] < 2000 } {
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set first($name) [lindex [lsort -integer $xs] 0]
}

foreach name { VSS VDD } {
  set wires 0
  set vias 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set index [expr { round(double($x - $first($name)) / $pitch) }]
      if { abs($x - ($first($name) + $index * $pitch)) > 900 || $index % 2 == 0 || [kept $x $y] } {
        continue
      }
      if { [$box isVia] } {
        odb::dbSBox_destroy $box
        incr vias
      } elseif { [lsearch { met2 met3 met4 } [[$box getTechLayer] getName]] >= 0 && [$box getDX] < 2000 } {
        odb::dbSBox_destroy $box
        incr wires
      }
    }
  }
  puts "$name: removed $wires wire shapes and $vias vias"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT_DB)
