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

# Extract the routed wires with the rules of the extraction stage and hand them to the timer
proc extract_routed_wires {} {
  extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
  write_spef $::spef_path
  read_spef $::spef_path
}

# Give the worst setup and hold slack of each corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks $corner setup [format %.1f [sta::worst_slack -corner $corner -max]] \
      hold [format %.1f [sta::worst_slack -corner $corner -min]]
  }
  return $slacks
}

# Tell whether both slacks reach their targets at every corner
proc targets_met {slacks} {
  foreach {corner setup_word setup hold_word hold} $slacks {
    if {$setup < $::eco_setup_target || $hold < $::eco_hold_target} {
      return 0
    }
  }
  return 1
}

# Record each instance's master and place, and each net's pins
proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $cells $pins]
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

extract_routed_wires
set before [corner_slacks]
report_slow_timing "before timing ECO"
set report [list "timing ECO of $level, targets: setup $eco_setup_target ps, hold $eco_hold_target ps"]
lappend report "before: $before"

# Hand the routed layout on as it is when it meets the targets
if {[targets_met $before]} {
  lappend report "targets met, checkpoint unchanged"
  write_report $report
  file delete $spef_path
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  exit
}

set start [layout_snapshot $block]
lassign $start start_cells start_pins
set rerouted [dict create]
set slacks $before
for {set round 1} {$round <= $eco_rounds && ![targets_met $slacks]} {incr round} {
  lassign [layout_snapshot $block] round_cells round_pins
  global_route -start_incremental

  # Size and buffer the late and the early paths, by the router's own repair where the tools give one
  if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
  } else {
    repair_timing -setup -setup_margin $eco_setup_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_target
  }

  # Hold every cell that kept its master and place while the new and resized ones are legalized
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_cells $name]} {
      continue
    }
    lassign [dict get $round_cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Take off the wires of every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $round_cells $name]}]
    if {!$changed} {
      lassign [dict get $round_cells $name] master location orient
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne [lsort $names]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  step "round $round: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route the changes, taking the wires off the nets of pins that the router cannot reach and trying again
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked 0
    foreach word [regexp -all -inline {[^\s,:;()'"]+/[^\s,:;()'"]+} $message] {
      set split [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      dict set rerouted [[$iterm getNet] getName] 1
      incr blocked
    }
    step "round $round: DRT-1231, $blocked more nets to route again"
    detailed_route {*}$route_options
  }

  extract_routed_wires
  set slacks [corner_slacks]
  lappend report "after round $round: $slacks"
}

# Count what changed since the routed layout
lassign [layout_snapshot $block] end_cells end_pins
set resized 0
set added 0
set moved 0
dict for {name record} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  lassign $record end_master end_location
  if {$master ne $end_master} {
    incr resized
  } elseif {$location ne $end_location} {
    incr moved
  }
}
set removed 0
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set violations 0
set drc_file [open [file join $build_dir eco_drc.rpt]]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc_file
lappend report "cells resized $resized, added $added, removed $removed, moved $moved"
lappend report "nets routed again [dict size $rerouted], router violations $violations"
lappend report "after: $slacks"
lappend report [expr {[targets_met $slacks] ? "targets met" : "targets missed"}]
write_report $report
report_slow_timing "after timing ECO"
file delete $spef_path

save_checkpoint $::env(OUTPUT_DB)
