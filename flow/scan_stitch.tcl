# Scan chains by location
# Each clock domain gets its own chains, which never mix domains, so no lockup
# latch is needed.  The registers of a domain are split by x into sections of equal
# count, one chain each.  A chain runs east through the upper half of its section
# and back west through the lower half, so both of its ends lie at the west end of
# the section, where the wires to the scan ports leave along the channel.
source $::env(NLC_FLOW)/strip.tcl
source $::env(NLC_FLOW)/scan_domain.tcl

set block [ord::get_db_block]
set bin_width [strip_dbu $block 20]

# Registers by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if { ![dict exists $::env(NLC_SCAN_CHAINS) $root] } {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Order through a half section: 20 um columns, snaking up and down
proc band_order { registers bin_width reverse } {
  set keyed {}
  foreach register $registers {
    lassign $register inst x y
    set column [expr { $x / $bin_width }]
    set height [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  if { $reverse } {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

proc output_net { inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc scan_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  return $bterm
}

# The RTL ties each scan output low, possibly behind a port buffer.  The pin that
# reads the constant moves to the chain's last register, and the tie cell goes
# once nothing else reads it.
proc connect_scan_out { port chain_net } {
  set net [$port getNet]
  set reader $port
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "*__conb_*" $master] } {
      $reader disconnect
      $reader connect $chain_net
      if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      return
    }
    if { ![regexp {__(buf|clkbuf)_} $master] } {
      break
    }
    set reader [$inst findITerm A]
    set net [$reader getNet]
  }
  error "[$port getName] is not driven by a tie cell"
}

set chain 0
set summary {}
dict for {root count} $::env(NLC_SCAN_CHAINS) {
  if { ![dict exists $domains $root] } {
    error "no scan flops on $root"
  }
  set registers [lsort -integer -index 1 [dict get $domains $root]]
  set total [llength $registers]
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $part * $total / $count }]
    set last [expr { ($part + 1) * $total / $count - 1 }]
    set section [lsort -integer -decreasing -index 2 [lrange $registers $first $last]]
    set middle [expr { [llength $section] / 2 }]
    set order [concat \
      [band_order [lrange $section 0 [expr { $middle - 1 }]] $bin_width 0] \
      [band_order [lrange $section $middle end] $bin_width 1]]

    # A chain must not end on a synchronizer's first stage
    if { [string match "*stage_1*" [[lindex $order end] getName]] } {
      set last_other -1
      for { set index 0 } { $index < [llength $order] } { incr index } {
        if { ![string match "*stage_1*" [[lindex $order $index] getName]] } {
          set last_other $index
        }
      }
      if { $last_other < 0 } {
        error "chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $order $last_other]
      set order [concat [lreplace $order $last_other $last_other] [list $moved]]
    }

    # Scan in, register to register, scan out
    set scan_in [scan_port $block "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set pin [$inst findITerm SCD]
      if { [$pin getNet] != "NULL" } {
        $pin disconnect
      }
      $pin connect $net
      set net [output_net $inst]
    }
    set scan_out [scan_port $block "scan_out\[$chain\]"]
    connect_scan_out $scan_out $net
    lappend summary [format "chain %d  %-5s %5d flops  %s ... %s" $chain $root [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
