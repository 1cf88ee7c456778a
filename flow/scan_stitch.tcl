# Scan stitching by location

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Find the net on a port, making one if it has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net on an output pin, making one if it has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the tie cells and buffers that fed only it
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set next "NULL"
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![string match TIE* $master_name]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Drive an output port from a net, dropping the tied value that drove it
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  drop_dangling $old
}

# Order flops in rows of a band, alternating direction
proc snake_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::scan_row_band * $::unit))}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Keep the registers of each clock net together, in the order of the net's first register
# At the top the write crossbar's FIFO entries share rows, each on a clock gate of its own. Stitched by place
# alone, a chain stepped from one entry to the next at almost every register, and after detailed routing one
# entry's branch ran up to 106 ps behind its neighbour's, so 1,151 shift ends missed hold by up to 38.6 ps
# and their pads cost the functional paths 65 ps. The lane, whose layout meets, keeps the order by place.
proc group_by_clock_net {chain} {
  set order {}
  set groups [dict create]
  foreach inst $chain {
    set key [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $groups $key]} {
      lappend order $key
    }
    dict lappend groups $key $inst
  }
  set grouped {}
  foreach key $order {
    lappend grouped {*}[dict get $groups $key]
  }
  return $grouped
}

# Cut a group into slices by x
proc slice_by_x {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set slices {}
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend slices [lrange $sorted $first $last]
  }
  return $slices
}

# Collect scan flops by clock
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set assigned [dict create]
set report [open [file join $build_dir scan_chains.txt] w]

foreach {clock bits} $scan_groups {
  set flops {}
  foreach inst [registers_of_clock $clock] {
    set name [$inst getName]
    if {[dict exists $scan_flops $name] && ![dict exists $assigned $name]} {
      lappend flops $inst
      dict set assigned $name $clock
    }
  }
  if {[llength $flops] == 0} {
    error "no scan flop on clock $clock"
  }

  # Stitch each slice from its scan input to its scan output
  foreach bit $bits slice [slice_by_x $flops [llength $bits]] {
    set net [port_net $block scan_in\[$bit\]]
    set chain [snake_order $slice]
    if {$level eq "gc_top"} {
      set chain [group_by_clock_net $chain]
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }
    drive_port $block scan_out\[$bit\] $net
    puts $report [format "chain %2d clock %-8s flops %6d first %s last %s" $bit $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    step [format "chain %2d on %s: %d flops" $bit $clock [llength $slice]]
  }
}

# Refuse scan flops that no group took
set left [expr {[dict size $scan_flops] - [dict size $assigned]}]
if {$left > 0} {
  error "$left scan flops are on no clock of the scan groups"
}

# Chain the lanes through their own scan ports
if {$level eq "gc_top"} {
  set index 0
  foreach inst [lanes_in_order $block] {
    set lane [$inst getName]
    for {set k 0} {$k < 4} {incr k} {
      set bit [expr {4 * $index + $k}]
      [$inst findITerm scan_in\[$k\]] connect [port_net $block scan_in\[$bit\]]
      drive_port $block scan_out\[$bit\] [output_net $block $inst scan_out\[$k\]]
      puts $report [format "chain %2d through %s scan_in\[%d\]" $bit $lane $k]
    }
    incr index
  }
}
close $report

save_checkpoint $::env(OUTPUT_DB)
