# Block timing view

source [file join [file dirname [info script]] common.tcl]

# Time one corner alone, so that each view holds its own delays
set corner $::env(CORNER)
read_lefs
read_libraries [list $corner]
read_db $::env(INPUT_DB)

# Leave out the ports' driving cells, which every arc would count
# The lane's SDC skips them where writing_views is set. The top's sets them always, so the session reads a copy without them.
set ::writing_views 1
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $source] {}]
close $source
set ::env(SDC_FILE) [file join $build_dir abstract_$corner.sdc]
set copy [open $::env(SDC_FILE) w]
puts -nonewline $copy $constraints
close $copy
read_timing_constraints 1

# Extract the routed wires, or estimate them on an early placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Routed wires come from the extract stage, which extracts as sign-off does.
if {$routed} {
  read_spef [file join $build_dir slow.spef]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT_LIB)
