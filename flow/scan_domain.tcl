# Clock domain of a register: the clock port reached by tracing its clock pin back
# through buffers, inverters and clock gates
proc scan_clock_root { pin } {
  set net [$pin getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach name {CLK A} {
      set next [[$driver getInst] findITerm $name]
      if { $next != "NULL" } {
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
