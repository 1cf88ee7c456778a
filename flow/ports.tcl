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

# Input ports whose paths are slowed for hold, and the buffers swapped on them
# On the layout without the IFFT pads, flat timing read the symbol index's bits 0, 2 and 4 at -0.2, +3.2
# and +3.5 ps of hold at the fast corner, against +49, +67 and +67 ps of setup at the slow one, and the
# flow's one-corner timing at +30, +47 and +47 ps of setup. Swaps were tried one at a time on that
# layout's wires in both analyses (run record of the port paths, 2026-12-23). A pad beside the register
# cost 26 ps of setup for about 12 ps of hold. A low-Vt buffer made regular-Vt gives about 2.3 ps of hold
# for 7 ps of setup; on bit 0, whose buffers are all regular-Vt, a BUFx2 made BUFx4 gives 3 ps of hold for
# 3 ps of setup, as the larger input loads the long wire before it. Two swaps a path are taken.
set padded_inputs {sym_index[0] sym_index[2] sym_index[4]}
set input_swaps {
  max_length57372 BUFx4_ASAP7_75t_R max_length57374 BUFx4_ASAP7_75t_R
  rebuffer171 BUFx12f_ASAP7_75t_R rebuffer173 BUFx12f_ASAP7_75t_R
  rebuffer178 BUFx12f_ASAP7_75t_R rebuffer40644 BUFx12f_ASAP7_75t_R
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

# Take the pads off, swap the buffers, and route the changed nets again
set pads {}
set ports 0
foreach port [get_ports $unpadded_ports] {
  set found [port_hold_pads $block [get_full_name $port]]
  if {[llength $found]} {
    incr ports
    lappend pads {*}$found
  }
}
if {![llength $pads]} {
  error "no hold pads found on the ports $unpadded_ports"
}
set snapshot [layout_snapshot $block]
global_route -start_incremental
remove_buffers {*}[get_cells $pads]
set left 0
foreach name $pads {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$left} {
  error "$left of [llength $pads] hold pads on the ports $unpadded_ports were not removed"
}
lappend report "hold pads taken off the ports $unpadded_ports: [llength $pads] buffers on $ports ports"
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

# Measure the changed paths on the extracted wires
# This session holds both corners, so each port budget counts from one register for both, where sign-off
# picks one for each corner: on this layout it reads the symbol inputs' setup about 9 ps worse at the slow
# corner than sign-off does (sym_index[0] +4.6 ps against +13.9 ps). Setup is held to no negative slack here, hold to the target;
# sign-off and the flat timing check judge both in full.
extract_routed_wires $spef_path
file delete $spef_path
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
