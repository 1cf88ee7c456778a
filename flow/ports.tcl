# Port paths of the routed top, after its timing ECO

source [file join [file dirname [info script]] common.tcl]

# Hold target of the changed port paths, in ps, as the timing ECO's
set ports_hold_target 5.0

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc [file join $build_dir ports_drc.rpt]]
set spef_path [file join $build_dir ports.spef]
set report_path [file join $build_dir ports_report.txt]
source [file join [file dirname [info script]] .. eco layout_changes.tcl]
set report [list "port paths of $level"]

# Output ports whose hold pads come off
# The repairs pad ends that meet hold only narrowly, the IFFT outputs among them: two or three buffers an
# output, up to 97 ps at the slow corner. The project's flat timing counts those ports' budgets from a
# lane register's clock, 66 ps earlier at the slow corner than the top's own registers, and failed
# ifft_data[17] by 6.2 ps on the layout of commit dc5af0c. Without the pads the IFFT outputs still meet
# hold at the fast corner with tens of ps to spare, which the check below shows on the extracted wires.
set unpadded_ports {ifft_*}

# Input ports whose hold is checked after the pads come off, and any buffers swapped on them
# A swap list names instances of one layout, so a file of swaps is read only where PORT_SWAPS names one.
set padded_inputs {sym_index[0] sym_index[2] sym_index[4]}
set input_swaps {}
if {[info exists ::env(PORT_SWAPS)] && $::env(PORT_SWAPS) ne ""} {
  source $::env(PORT_SWAPS)
}

# Find the hold buffers that the repairs put on the way from the logic to an output port
# The walk goes back from the port through buffers and inverters, each driving only the next, and keeps the
# buffers named hold*. Some outputs carry their pads between the register and its inverter.
proc port_hold_pads {block port_name} {
  set pads {}
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "no output port $port_name"
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || ($loads + [llength [$net getBTerms]]) != 1} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend pads [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# Find the pads on every output of the group
set pads {}
set ports 0
set walked [get_ports $unpadded_ports]
if {![llength $walked]} {
  error "no output port matches $unpadded_ports"
}
foreach port $walked {
  set found [port_hold_pads $block [get_full_name $port]]
  if {[llength $found]} {
    incr ports
    lappend pads {*}$found
  }
}
lappend report "hold pads taken off the ports $unpadded_ports: [llength $pads] buffers on $ports of [llength $walked] ports"

# Take the pads off, swap the buffers, and route the changed nets again
# remove_buffers with no argument would strip every buffer, so a layout without pads or swaps is left as it is.
if {[llength $pads] || [dict size $input_swaps]} {
  set snapshot [layout_snapshot $block]
  global_route -start_incremental
  if {[llength $pads]} {
    remove_buffers {*}[get_cells $pads]
  }
  set left 0
  foreach name $pads {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  if {$left} {
    error "$left of [llength $pads] hold pads on the ports $unpadded_ports were not removed"
  }
  dict for {name cell} $input_swaps {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "the input swap of $name to $cell finds no such buffer or cell"
    }
    lappend report "input swap: $name [[$inst getMaster] getName] made $cell"
    $inst swapMaster $master
  }
  legalize_changes $block $snapshot
  set touched [unroute_changes $block $snapshot]
  step "[llength $pads] pads removed, [dict size $input_swaps] buffers swapped, [llength $touched] nets to route again"
  global_route -end_incremental
  set blocked [route_changes $block $route_options]
  set violations [router_violations [file join $build_dir ports_drc.rpt]]
  lappend report "nets routed again [expr {[llength $touched] + [llength $blocked]}], router violations $violations"
  if {$violations} {
    error "the port paths leave $violations router violations"
  }
} else {
  file delete [file join $build_dir ports_drc.rpt]
  lappend report "no pads or swaps, layout unchanged"
}

# Measure the changed paths on the extracted wires
# This session holds both corners, so each port budget counts from one register for both, where sign-off
# picks one for each corner: on release 1.1's layout it read the symbol inputs' setup about 9 ps worse at the
# slow corner than sign-off did (sym_index[0] +4.6 ps against +13.9 ps). Setup is held to no negative slack here, hold to the target;
# sign-off and the flat timing check judge both in full.
extract_routed_wires $spef_path
file delete $spef_path

# Swap the buffers of the ends that still miss the setup target to the fastest threshold
# The repairs leave that threshold to the clock tree, since their many buffers would push it over its share (the
# top's cells in common.tcl), and the routed repair ends here. A swap keeps the cell's footprint and pins, so the
# wires stay as routed. Each end swaps its slowest buffers first, until it meets the target or has none left.
set swap_setup_target 5.0
set swap_limit 40
set swaps {}
lappend report "slacks before the setup swaps: [corner_slacks]"
foreach end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $swap_setup_target] {
  set end_name [get_full_name [$end pin]]
  set delays {}
  set previous ""
  foreach point [$end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous ne "" && [regexp {^(.*)/Y$} [get_full_name $pin] -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [regexp {^(BUF\S+_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem]} {
        lappend delays [list [expr {$arrival - [lindex $previous 1]}] $inst ${stem}SL]
      }
    }
    set previous [list $pin $arrival]
  }
  foreach item [lsort -real -decreasing -index 0 $delays] {
    set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $end_name]] 0] slack]]
    if {$slack >= $swap_setup_target} {
      break
    }
    if {[llength $swaps] >= $swap_limit} {
      error "the setup swaps would pass $swap_limit buffers"
    }
    lassign $item delay inst cell
    set from [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    lappend swaps [$inst getName]
    lappend report [format "setup swap for %s at %.1f ps: %s %s made %s" $end_name $slack [$inst getName] $from $cell]
  }
  set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $end_name]] 0] slack]]
  lappend report [format "setup of %s after the swaps: %.1f ps" $end_name $slack]
}
lappend report "setup swaps: [llength $swaps] buffers"
lappend report "slacks: [corner_slacks]"
set ends [find_timing_paths -path_delay min -to [get_ports $unpadded_ports] -corner fast -sort_by_slack -group_path_count 1]
if {![llength $ends]} {
  error "no hold check reaches the ports $unpadded_ports"
}
set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
lappend report [format "worst hold of the ports %s at the fast corner: %.1f ps (%s)" $unpadded_ports $slack \
  [get_full_name [[lindex $ends 0] pin]]]
if {$slack < $ports_hold_target} {
  error "the ports $unpadded_ports miss hold by [expr {$ports_hold_target - $slack}] ps without their pads"
}
foreach port_name $padded_inputs {
  foreach {min_max corner target word} [list max slow 0.0 setup min fast $ports_hold_target hold] {
    set ends [find_timing_paths -path_delay $min_max -from [get_ports $port_name] -corner $corner -sort_by_slack \
      -group_path_count 1]
    if {![llength $ends]} {
      error "no $word check starts at the port $port_name"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    lappend report [format "input %s: %s %.1f ps at the %s corner" $port_name $word $slack $corner]
    if {$slack < $target} {
      error "the input $port_name misses $word by [expr {$target - $slack}] ps at the $corner corner"
    }
  }
}

set file [open $report_path w]
puts $file [join $report "\n"]
close $file
foreach line $report {
  step $line
}
save_checkpoint $::env(OUTPUT_DB)
