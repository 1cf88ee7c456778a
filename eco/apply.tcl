# Functional ECO on the frozen layout

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] layout_changes.tcl]
source [file join [file dirname [info script]] edits.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc [file join $build_dir eco_drc.rpt]]
set spef_path [file join $build_dir functional_eco.spef]

# Find the fillers, and the taps beside them, which the netlist leaves out
set fill_masters {}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    foreach pattern $fill_cells {
      if {[string match $pattern $name]} {
        lappend fill_masters $name
      }
    }
    if {$name in $fill_masters || [string match $tap_cell $name]} {
      lappend physical $name
    }
  }
}

extract_routed_wires $spef_path
set before [corner_slacks]
set start [layout_snapshot $block]

# Make the ECO's edits
step "editing by $::env(ECO_SCRIPT)"
global_route -start_incremental
source $::env(ECO_SCRIPT)

# Place new cells in free sites next to their nets, with the fillers taken out and every other cell held
# An ECO that only rewires spare cells leaves every cell and filler where it is, a change of metal alone.
set metal_only [expr {[llength $eco_cells_added] == 0}]
if {!$metal_only} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  step "took out $fillers fillers"
  legalize_changes $block $start
}

# Route again every net whose pins changed or moved
set touched [unroute_changes $block $start]
step "[llength $touched] nets to route again"
global_route -end_incremental
set blocked [route_changes $block $route_options]

# Fill the rows again around the new cells
if {!$metal_only} {
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

extract_routed_wires $spef_path
set after [corner_slacks]
file delete $spef_path

# Report the change
set counts [count_changes $block $start $fill_masters]
set lines [list "functional ECO of $level by $::env(ECO_SCRIPT)" \
  "spares taken [llength $eco_spares_taken]: $eco_spares_taken" \
  "cells added [llength $eco_cells_added]: $eco_cells_added" \
  "change of metal alone: [expr {$metal_only ? "yes" : "no"}]" \
  "cells resized [dict get $counts resized], added [dict get $counts added], removed [dict get $counts removed], moved [dict get $counts moved]" \
  "nets routed again [expr {[llength $touched] + [llength $blocked]}], router violations [router_violations [file join $build_dir eco_drc.rpt]]" \
  "before: $before" \
  "after: $after"]
set file [open [file join $build_dir functional_eco.txt] w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  step $line
}

save_checkpoint $::env(OUTPUT_DB) $::env(OUTPUT_DEF)
write_verilog -remove_cells $physical [file join $build_dir final.v]
