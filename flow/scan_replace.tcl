# Scan flops
# Every flop becomes its scan twin here, with its scan enable on scan_en.  The scan
# data pins are stitched by location after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en has no net"
}
set flops 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if { $pin == "NULL" || [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  if { [$pin getNet] != "NULL" } {
    error "[$inst getName]/SCE is already connected"
  }
  $pin connect $scan_enable
  incr flops
}
puts "Scan replacement: $flops scan flops on scan_en"
