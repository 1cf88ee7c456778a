# Detailed routing and repair on extracted wires

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast} 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc [file join $build_dir route_drc.rpt]]
detailed_route {*}$route_options -verbose 1

# Repair setup and hold on extracted wires, routing each round again, by the router's own step where the tools give one
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
  report_slow_timing "after repair on extracted wires"
}

save_checkpoint $::env(OUTPUT_DB) $::env(OUTPUT_DEF)
