# Rows, taps and macro tie cells
source $::env(NLC_FLOW)/strip.tcl

set block [ord::get_db_block]
set halo [strip_setting NLC_MACRO_HALO]

# Taps
# Cutting the rows at the halos leaves no row under a macro's keep-out.  Rows left
# narrower than 14 um (beside a macro that the tile alignment moved off the core edge)
# get no tap, so they are removed instead of holding cells that no tap reaches.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Macro tie cells
# Each tie cell that drives a macro pin is fixed on the free site nearest that pin,
# with a site of space on both sides, since conb_1 beside some cells breaks npc.2.
# The port 1 ties therefore land in the gaps, under the soft blockages.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set occupied [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
  dict set occupied $row {}
  dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] getType] == "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $rows_at [$box yMin]] } {
    continue
  }
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    if { [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax] } {
      dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
  }
}

proc tie_slot_free { intervals left right } {
  foreach interval $intervals {
    if { $left < [lindex $interval 1] && [lindex $interval 0] < $right } {
      return 0
    }
  }
  return 1
}

set ties 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isInputSignal] == 0 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match "*__conb_*" [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set tie [$driver getInst]
    if { [llength [$net getITerms]] != 2 } {
      error "tie [$tie getName] drives more than [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$tie getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [expr { ([$row_box yMin] + [$row_box yMax]) / 2 }]
      if { $best != {} && abs($row_y - $pin_y) >= [lindex $best 0] } {
        continue
      }
      set start [expr { [$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width }]
      # Only the steps at which one direction lies in the row can give a slot, and once a
      # slot that far (at least step - 1 sites from the pin) can no longer beat the best
      # one, the rest of the row is left.
      set first_step 400
      set last_step -1
      foreach { low high } [list \
          [expr { -(([$row_box xMin] + $site_width - $start) / -$site_width) }] \
          [expr { ([$row_box xMax] - $site_width - $width - $start) / $site_width }] \
          [expr { -(($start + $width + $site_width - [$row_box xMax]) / -$site_width) }] \
          [expr { ($start - $site_width - [$row_box xMin]) / $site_width }]] {
        set low [expr { max(0, $low) }]
        if { $low <= $high } {
          set first_step [expr { min($first_step, $low) }]
          set last_step [expr { max($last_step, $high) }]
        }
      }
      for { set step $first_step } { $step < 400 && $step <= $last_step } { incr step } {
        if { $best != {} && abs($row_y - $pin_y) + ($step - 2) * $site_width >= [lindex $best 0] } {
          break
        }
        foreach sign {1 -1} {
          set left [expr { $start + $sign * $step * $site_width }]
          set right [expr { $left + $width }]
          if { $left - $site_width < [$row_box xMin] || $right + $site_width > [$row_box xMax] } {
            continue
          }
          if { [tie_slot_free [dict get $occupied $row] [expr { $left - $site_width }] [expr { $right + $site_width }]] } {
            set cost [expr { abs($row_y - $pin_y) + abs($left + $width / 2 - $pin_x) }]
            if { $best == {} || $cost < [lindex $best 0] } {
              set best [list $cost $row $left [$row_box yMin] [$row getOrient]]
            }
            break
          }
        }
        if { $best != {} && [lindex $best 1] == $row } {
          break
        }
      }
    }
    if { $best == {} } {
      error "no free site for tie [$tie getName]"
    }
    lassign $best cost row left bottom orient
    $tie setOrient $orient
    $tie setLocation $left $bottom
    $tie setPlacementStatus FIRM
    dict lappend occupied $row [list [expr { $left - $site_width }] [expr { $left + $width + $site_width }]]
    incr ties
  }
}
puts "Tap step: $ties macro tie cells fixed beside their pins"

