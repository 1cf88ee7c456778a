# Global routing

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast} 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [file join $build_dir congestion.rpt] -allow_congestion -verbose

estimate_parasitics -global_routing
report_slow_timing "after global routing"

# Set the repair's price where the tools take one
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Repair on the routed wires and route the changes again
# Hold comes first: setup repair takes its own work back where it leaves hold worse than it found it, and the scan paths between gated branches miss hold on these wires.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_slow_timing "after repair on global routes"

save_checkpoint $::env(OUTPUT_DB)
