# Clock balance
# The zones differ in register count, so the taps carry different loads. Each tap and
# gate tap whose registers see the clock well before the latest group's is made weaker
# one size at a time, then its mid buffers, with timing measured again after each
# round, which brings the groups' mean arrivals together.
# The arrivals come from wires estimated at placement. A weak cell's delay grows with
# its load, so a routed wire longer than the estimate moves its group far more than a
# strong cell's: in full-33 a clkinv_2 tap estimated at a 0.48 ns slew drove 0.98 ns
# after routing, and its group arrived about 0.5 ns late, while the cells estimated at
# 0.44 ns or less stayed within 0.05 ns of their estimates. A step that leaves a changed
# cell's output slew above NLC_CLOCK_BALANCE_MAX_SLEW (slow corner, on the estimate) is
# undone: a tap keeps its size and the group goes on with its mid buffers, and a
# group whose mid buffers' step was undone keeps its sizes.
set balance_sizes [strip_setting NLC_CLOCK_BALANCE_CELLS]
set balance_mid_sizes [strip_setting NLC_CLOCK_BALANCE_MID_CELLS]
set balance_margin [strip_setting NLC_CLOCK_BALANCE_MARGIN]
set balance_max_slew [strip_setting NLC_CLOCK_BALANCE_MAX_SLEW]

proc clock_step_slew { undo } {
  set worst 0.0
  foreach step $undo {
    set cell [lindex $step 0]
    set output [clock_output $cell]
    set pin [get_pins "[$cell getName]/[[$output getMTerm] getName]"]
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $worst
}

proc clock_group_sinks { inst } {
  set sinks {}
  set frontier [list [clock_output $inst]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach output $frontier {
      foreach iterm [[$output getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if { [$master getType] == "BLOCK" } {
          lappend sinks $iterm
        } elseif { [string match "*sdlclkp*" [$master getName]] } {
          lappend next [$load findITerm GCLK]
        } elseif { [string match "*clkbuf*" [$master getName]] || [string match "*clkinv*" [$master getName]] } {
          lappend next [clock_output $load]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc clock_group_arrival { sinks } {
  set total 0.0
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $sinks] }]
}

set groups {}
set group_mids {}
foreach inst [$block getInsts] {
  if { [regexp {^clk_(gate_)?tap_[0-9]+$} [$inst getName]] } {
    lappend groups $inst [clock_group_sinks $inst]
  }
}
foreach inst [$block getInsts] {
  if { [string match "*_mid_*" [$inst getName]] } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set root [$driver getInst]
    if { [string match "*sdlclkp*" [[$root getMaster] getName]] } {
      set root [[[[$root findITerm CLK] getNet] getFirstOutput] getInst]
    }
    dict lappend group_mids [$root getName] $inst
  }
}

# One step weaker for a group: its tap first, then its mid buffers. Returns the undo.
proc clock_weaken { inst } {
  global balance_sizes balance_mid_sizes group_mids db tap_floor
  set size [lsearch -exact $balance_sizes [[$inst getMaster] getName]]
  if { $size + 1 < [llength $balance_sizes] && ![dict exists $tap_floor [$inst getName]] } {
    set undo [list [list $inst [[$inst getMaster] getName]]]
    $inst swapMaster [$db findMaster [lindex $balance_sizes [expr { $size + 1 }]]]
    return $undo
  }
  set undo {}
  foreach mid [dict get $group_mids [$inst getName]] {
    set size [lsearch -exact $balance_mid_sizes [[$mid getMaster] getName]]
    if { $size + 1 < [llength $balance_mid_sizes] } {
      lappend undo [list $mid [[$mid getMaster] getName]]
      $mid swapMaster [$db findMaster [lindex $balance_mid_sizes [expr { $size + 1 }]]]
    }
  }
  return $undo
}

# The target is the latest group's mean before any change. A step that takes a group
# past it is undone, and that group keeps its size.
set_propagated_clock [get_clocks clk]
set frozen {}
set previous {}
set tap_floor {}
# A round may only undo a step, so the bound is twice the number of sizes.
for { set round 0 } { $round <= 2 * ([llength $balance_sizes] + [llength $balance_mid_sizes]) } { incr round } {
  estimate_parasitics -placement
  set arrivals {}
  foreach {inst group_sinks} $groups {
    lappend arrivals [clock_group_arrival $group_sinks]
  }
  if { $round == 0 } {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  set changed 0
  foreach {inst group_sinks} $groups arrival $arrivals {
    set name [$inst getName]
    if { [lsearch -exact $frozen $name] >= 0 } {
      continue
    }
    if { [dict exists $previous $name] } {
      set previous_step [dict get $previous $name]
      set slew [clock_step_slew $previous_step]
      if { $arrival > $target + $balance_margin / 2 || $slew > $balance_max_slew } {
        foreach step [dict get $previous $name] {
          lassign $step cell master
          $cell swapMaster [$db findMaster $master]
        }
        dict unset previous $name
        incr changed
        if { $arrival <= $target + $balance_margin / 2 && [lindex $previous_step 0 0] == $inst } {
          # The tap's step is undone for its slew: the mid buffers are tried next
          puts [format "Clock balance: %s's step undone, slew %.3f ns over %.3f ns, its mid buffers next" \
            $name $slew $balance_max_slew]
          dict set tap_floor $name 1
          continue
        }
        if { $slew > $balance_max_slew } {
          puts [format "Clock balance: %s's step undone, slew %.3f ns over %.3f ns" $name $slew $balance_max_slew]
        }
        lappend frozen $name
        continue
      }
    }
    set undo {}
    if { $arrival < $target - $balance_margin } {
      set undo [clock_weaken $inst]
    }
    if { [llength $undo] > 0 } {
      dict set previous $name $undo
      incr changed
    } else {
      lappend frozen $name
    }
  }
  puts [format "Clock balance round %d: group means %.3f to %.3f ns against %.3f ns, %d taps changed" \
    $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $changed]
  if { $changed == 0 } {
    break
  }
}

# Delay stages
# A group still early by more than the margin once its cells are as weak as the slew
# bound allows gets clock buffers in series ahead of its tap, at the tap. Each stage
# drives only the next stage or the tap over a few microns, so its delay does not hang
# on a routed wire. Each round adds the first cell of NLC_CLOCK_BALANCE_DELAY_CELLS that
# keeps the group within half the margin past the target; a group that no cell fits, or
# that has NLC_CLOCK_BALANCE_DELAY_STAGES stages, keeps what it has.
set delay_cells [strip_setting NLC_CLOCK_BALANCE_DELAY_CELLS]
set delay_limit [strip_setting NLC_CLOCK_BALANCE_DELAY_STAGES]

proc clock_delay_insert { inst master_name stage } {
  global block db
  set input [$inst findITerm A]
  set net [$input getNet]
  set name "[$inst getName]_delay_$stage"
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [clock_output $cell] connect $output
  $input connect $output
  return $cell
}

proc clock_delay_remove { inst cell } {
  set output [[clock_output $cell] getNet]
  set net [[$cell findITerm A] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  [$inst findITerm A] connect $net
}

set delay_done {}
set delay_stages {}
set delay_try {}
set delay_next {}
# A round adds a stage or takes back the last one, so the bound allows each stage two
# tries with every cell.
for { set round 0 } { $round <= 2 * $delay_limit * [llength $delay_cells] + 1 } { incr round } {
  estimate_parasitics -placement
  set changed 0
  # Every arrival is read before any change of the round
  set arrivals {}
  foreach {inst group_sinks} $groups {
    lappend arrivals [clock_group_arrival $group_sinks]
  }
  foreach {inst group_sinks} $groups arrival $arrivals {
    set name [$inst getName]
    if { [lsearch -exact $delay_done $name] >= 0 } {
      continue
    }
    # The last round's stage: kept unless it took the group past the target
    if { [dict exists $delay_try $name] } {
      lassign [dict get $delay_try $name] cell choice
      dict unset delay_try $name
      if { $arrival > $target + $balance_margin / 2 } {
        clock_delay_remove $inst $cell
        incr changed
        if { $choice + 1 < [llength $delay_cells] } {
          dict set delay_next $name [expr { $choice + 1 }]
        } else {
          lappend delay_done $name
        }
        continue
      }
      dict incr delay_stages $name
    }
    set stages [expr { [dict exists $delay_stages $name] ? [dict get $delay_stages $name] : 0 }]
    if { $arrival >= $target - $balance_margin || $stages >= $delay_limit } {
      lappend delay_done $name
      continue
    }
    set choice [expr { [dict exists $delay_next $name] ? [dict get $delay_next $name] : 0 }]
    set cell [clock_delay_insert $inst [lindex $delay_cells $choice] $stages]
    dict set delay_try $name [list $cell $choice]
    incr changed
  }
  puts [format "Clock balance delay round %d: group means %.3f to %.3f ns against %.3f ns, %d taps changed" \
    $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $changed]
  if { $changed == 0 } {
    break
  }
}
if { [dict size $delay_try] > 0 } {
  error "clock balance: delay stages left untried after the last round ([dict keys $delay_try])"
}
foreach {name stages} $delay_stages {
  puts "Clock balance: $name has $stages delay stages"
}
