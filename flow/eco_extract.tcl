# Parasitics of the routed database at one corner, for the timing ECO
#   NLC_DB=<odb> NLC_CORNER=slow|fast NLC_SPEF=<file> openroad -no_init -exit -threads 4 flow/eco_extract.tcl
# Each corner is extracted in a session of its own with the kit's max or min rules.
set corner $::env(NLC_CORNER)
set rules(slow) max
set rules(fast) min
if { ![info exists rules($corner)] } {
  puts "ERROR: NLC_CORNER must be slow or fast"
  exit 1
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(NLC_DB)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
write_spef $::env(NLC_SPEF)
