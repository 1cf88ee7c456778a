# Global placement

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow}
set block [ord::get_db_block]

# Set routing layers for the placer's congestion estimate
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Aim the density a little above the utilization
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($unit * $unit)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / ($unit * $unit)}]
  }
}
set utilization [expr {[standard_cell_area $block] / ($core_area - $macro_area)}]
set density [expr {min(0.95, max($least_density, $utilization + $density_margin))}]
step [format "utilization %.1f%%, placement density %.2f" [expr {100 * $utilization}] $density]

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_slow_timing "after global placement"

# Add the spare cells, which the scan chains then leave out
source [file join [file dirname [info script]] spares.tcl]

save_checkpoint $::env(OUTPUT_DB)
