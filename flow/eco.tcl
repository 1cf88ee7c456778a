# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

# Slack to reach on extracted wires, in ps
# Sign-off is aimed at 10 ps of setup and 5 ps of hold.
set eco_setup_target 10.0
set eco_hold_target 5.0
set eco_rounds 2

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc [file join $build_dir eco_drc.rpt]]
set spef_path [file join $build_dir eco.spef]
set report_path [file join $build_dir eco_report.txt]
source [file join [file dirname [info script]] .. eco layout_changes.tcl]

# Tell whether both slacks reach their targets at every corner
proc targets_met {slacks} {
  foreach {corner setup_word setup hold_word hold} $slacks {
    if {$setup < $::eco_setup_target || $hold < $::eco_hold_target} {
      return 0
    }
  }
  return 1
}

# Write the report file
proc write_report {lines} {
  set file [open $::report_path w]
  puts $file [join $lines "\n"]
  close $file
  foreach line $lines {
    step $line
  }
}

extract_routed_wires $spef_path
set before [corner_slacks]
report_slow_timing "before timing ECO"
set report [list "timing ECO of $level, targets: setup $eco_setup_target ps, hold $eco_hold_target ps"]
lappend report "before: $before"

# Hand the routed layout on as it is when it meets the targets
# The copy keeps the routed layout's time, so it gets the time of now, or make would take it for out of date.
if {[targets_met $before]} {
  lappend report "targets met, checkpoint unchanged"
  write_report $report
  file delete $spef_path
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
  exit
}

# Measure how far the worst slack falls short of its target, in ps, over both checks and corners
proc shortfall {slacks} {
  set worst -1e9
  foreach {corner setup_word setup hold_word hold} $slacks {
    set worst [expr {max($worst, $::eco_setup_target - $setup, $::eco_hold_target - $hold)}]
  }
  return $worst
}

# Keep the best round that routes clean, since a round can end worse on the new wires than it began
# A round's changes are rated on estimates of their new wires and only extracted once routed.
set start [layout_snapshot $block]
set rerouted [dict create]
set slacks $before
set best_round 0
set best_slacks $before
set best_lines {}
set best_path [file join $build_dir eco_best.odb]
for {set round 1} {$round <= $eco_rounds && ![targets_met $slacks]} {incr round} {
  set snapshot [layout_snapshot $block]
  global_route -start_incremental

  # Size and buffer the late and the early paths, by the router's own repair where the tools give one
  if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
  } else {
    repair_timing -setup -setup_margin $eco_setup_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_target
  }

  # Legalize the new and resized cells around the held ones, and route again what they touch
  legalize_changes $block $snapshot
  set touched [unroute_changes $block $snapshot]
  step "round $round: [llength $touched] nets to route again"
  global_route -end_incremental
  set blocked [route_changes $block $route_options]
  foreach name [concat $touched $blocked] {
    dict set rerouted $name 1
  }

  extract_routed_wires $spef_path
  set slacks [corner_slacks]
  set violations [router_violations [file join $build_dir eco_drc.rpt]]
  lappend report "after round $round: $slacks, router violations $violations"

  # Keep this round's layout if it routes clean and comes closer to the targets than the best so far
  if {$violations == 0 && [shortfall $slacks] < [shortfall $best_slacks]} {
    set counts [count_changes $block $start]
    set best_round $round
    set best_slacks $slacks
    set best_lines [list \
      "cells resized [dict get $counts resized], added [dict get $counts added], removed [dict get $counts removed], moved [dict get $counts moved]" \
      "nets routed again [dict size $rerouted]"]
    save_checkpoint $best_path
  }
}
file delete $spef_path

# Hand on the best round, or the routed layout as it was
if {$best_round == 0} {
  lappend report "no round came closer to the targets, checkpoint unchanged"
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
} else {
  lappend report "kept round $best_round" {*}$best_lines
  file rename -force $best_path $::env(OUTPUT_DB)
}
lappend report "after: $best_slacks"
lappend report [expr {[targets_met $best_slacks] ? "targets met" : "targets missed"}]
write_report $report
