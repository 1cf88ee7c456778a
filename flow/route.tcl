# Detailed routing and repair on extracted wires

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast} 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc [file join $build_dir route_drc.rpt]]
detailed_route {*}$route_options -verbose 1

# Keep 10 ps of setup in hand at the top
# Its repair stopped at +0.2 ps on the staged-map RTL, and sign-off's extraction has read the top's worst paths a few ps apart from the flow's.
if {$level eq "gc_top"} {
  set setup_margin 10.0
}

# Repair setup and hold on extracted wires, routing each round again, by the router's own step where the tools give one
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Report on a fresh extraction, read back for each corner
# The repair ends on its own working parasitics, which read the top's routed setup 15 ps better than sign-off.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set parasitics [file join $build_dir route_check.spef]
write_spef $parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
report_slow_timing "routed, on extracted wires"

save_checkpoint $::env(OUTPUT_DB) $::env(OUTPUT_DEF)
