# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

read_lefs
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Count a result and report it
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::unit}]
}

# Sum the area of boxes in square microns
proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Tell whether a master is a macro
proc is_macro {master} {
  return [$master isBlock]
}

# Tell whether a name matches any pattern
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Check the die against the outline fixed at RTL freeze
set fixed [expr {$level eq "gc_lane" ? $lane_die_size : $top_die_size}]
lassign $fixed fixed_width fixed_height
verdict [expr {abs([um [$die dx]] - $fixed_width) < 0.001 && abs([um [$die dy]] - $fixed_height) < 0.001}] \
  [format "die %.3f x %.3f um, fixed outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $fixed_width $fixed_height]

# Check the start utilization against the synthesized netlist
set recorded [odb::dbDoubleProperty_find $block synthesized_area]
if {$recorded eq "NULL"} {
  error "the floorplan holds no synthesized area"
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_macro [$inst getMaster]]} {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  }
}
set free_area [expr {[box_area $core] - $macro_area}]
set start [expr {[$recorded getValue] / $free_area}]
if {$level eq "gc_lane"} {
  verdict [expr {abs($start - $start_utilization) <= 0.01}] \
    [format "start utilization %.1f%% (specification %.0f%%)" [expr {100 * $start}] [expr {100 * $start_utilization}]]
} else {
  verdict [expr {$start <= $start_utilization}] \
    [format "start utilization %.1f%% of the free core, at most %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}

# Check the placed utilization
set placed [expr {[standard_cell_area $block] / $free_area}]
verdict [expr {$placed <= $max_placed_utilization}] \
  [format "placed utilization %.1f%%, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]]

# Check that every cell is placed and none lies in a macro's keep-out
set halo [dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
  if {[is_macro [$inst getMaster]]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
set unplaced 0
set intruders 0
foreach inst [$block getInsts] {
  if {[is_macro [$inst getMaster]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2 name
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
verdict [expr {$unplaced == 0}] "$unplaced cells unplaced"
verdict [expr {$intruders == 0}] [format "%d cells inside the %.2f um keep-out of a macro" $intruders $macro_halo]

# Check that the elastic buffer and its synchronizers lie inside their fence
if {$level eq "gc_lane"} {
  set region [$block findRegion elastic_buffer]
  set fence [lindex [$region getBoundaries] 0]
  set fenced 0
  set outside 0
  foreach inst [$block getInsts] {
    if {![matches [$inst getName] $buffer_fence_patterns] && ![matches [$inst getName] $synchronizer_patterns]} {
      continue
    }
    incr fenced
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      incr outside
    }
  }
  verdict [expr {$fenced > 0 && $outside == 0}] "elastic buffer fence: $outside of $fenced cells outside it"
}

# Check that the register port's pclk logic lies at the west end
if {$level eq "gc_top"} {
  set region [$block findRegion register_port]
  set members 0
  set outside 0
  set west_end 0
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set west_end [expr {[$box xMin] == [$core xMin] && [um [$box dx]] <= $register_port_width + $x_grid}]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < [$box xMin] || [$cell_box xMax] > [$box xMax] || [$cell_box yMin] < [$box yMin] || [$cell_box yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
  }
  verdict [expr {$west_end && $members > 0 && $outside == 0}] \
    "register port at the west end: $outside of $members cells outside its region"
}

# Find the edge that a pin lies on
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} {
    return bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    return top
  } elseif {[$box xMin] <= [$die xMin]} {
    return left
  } elseif {[$box xMax] >= [$die xMax]} {
    return right
  }
  return inside
}

# Check each pin's edge, interval and layer
set misplaced 0
set lanes [lanes_in_order $block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set expected_layer [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set ok [expr {[$layer getName] eq $expected_layer}]
  if {$level eq "gc_lane"} {
    set ok [expr {$ok && $edge eq ([matches $name $lane_south_pins] ? "bottom" : "top")}]
  } else {
    set centre [um [expr {[$die xMax] / 2}]]
    set bus [regsub {\[\d+\]$} $name {}]
    if {[regexp {^(rx_clk|rx_rst_n|rx_data)(\d)$} $bus -> base index]} {
      set lane_box [[lindex $lanes $index] getBBox]
      set ok [expr {$ok && $edge eq "bottom" && $x >= [um [$lane_box xMin]] && $x <= [um [$lane_box xMax]]}]
    } elseif {[matches $name $top_north_centre_pins]} {
      set ok [expr {$ok && $edge eq "top" && abs($x - $centre) <= $top_north_centre_width / 2}]
    } elseif {$name eq $top_clock_pin} {
      set ok [expr {$ok && $edge eq "top" && abs($x - $centre) <= 2.0}]
    } else {
      set ok [expr {$ok && $edge eq "left" && [matches $name $top_west_pins]}]
    }
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      puts [format "  pin %s on %s at x %.2f on %s" $name $edge $x [$layer getName]]
    }
  }
}
verdict [expr {$misplaced == 0}] "$misplaced pins off their edge, interval or layer"

# Read the designed pin order
# PIN_ORDER names another order file, which the self-test uses to feed in a bad one.
set order_file [file join [file dirname [info script]] .. flow pins_$level.txt]
if {[info exists ::env(PIN_ORDER)]} {
  set order_file $::env(PIN_ORDER)
}
set designed [dict create]
set designed_sequence [dict create]
set order [open $order_file]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge index name layer x y width height
  dict set designed $name [list $edge $layer $x $y $width $height]
  dict lappend designed_sequence $edge [list $index $name]
}
close $order

# Compare each placed pin with its designed place
set placed_sequence [dict create]
set missing 0
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set edge [pin_edge $bterm]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set here [list $edge [$layer getName] [format %.3f [um $x]] [format %.3f [um $y]] \
    [format %.3f [um [$box dx]]] [format %.3f [um [$box dy]]]]
  dict lappend placed_sequence $edge [list [expr {$edge in {top bottom} ? $x : $y}] $name]
  if {![dict exists $designed $name]} {
    incr missing
    puts "  pin $name is not in [file tail $order_file]"
    continue
  }
  set wanted [dict get $designed $name]
  set same [expr {[lindex $wanted 0] eq [lindex $here 0] && [lindex $wanted 1] eq [lindex $here 1]}]
  foreach a [lrange $wanted 2 end] b [lrange $here 2 end] {
    set same [expr {$same && abs($a - $b) < 0.0005}]
  }
  if {!$same} {
    incr moved
    if {$moved <= 5} {
      puts "  pin $name at {$here}, designed at {$wanted}"
    }
  }
  dict unset designed $name
}
foreach name [dict keys $designed] {
  incr missing
  puts "  pin $name of [file tail $order_file] is no port"
}

# Compare the order along each edge
set out_of_order 0
foreach edge {bottom right top left} {
  set placed_names {}
  if {[dict exists $placed_sequence $edge]} {
    set placed_names [lmap item [lsort -integer -index 0 [dict get $placed_sequence $edge]] {lindex $item 1}]
  }
  set designed_names {}
  if {[dict exists $designed_sequence $edge]} {
    set designed_names [lmap item [lsort -integer -index 0 [dict get $designed_sequence $edge]] {lindex $item 1}]
  }
  foreach placed_name $placed_names designed_name $designed_names {
    if {$placed_name ne $designed_name} {
      incr out_of_order
      if {$out_of_order <= 5} {
        puts "  $edge edge: $placed_name placed where the order has $designed_name"
      }
    }
  }
}
verdict [expr {$missing == 0 && $moved == 0 && $out_of_order == 0}] \
  "pins against [file tail $order_file]: $missing missing, $moved off their place, $out_of_order out of order"

# Check the lanes along the south edge and the bank row's pairs
if {$level eq "gc_top"} {
  set previous ""
  set lane_ok 1
  foreach lane $lanes {
    set box [$lane getBBox]
    set lane_ok [expr {$lane_ok && [$lane getOrient] eq "R0" && abs([um [$box yMin]] - $south_margin) < 0.01}]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      set lane_ok [expr {$lane_ok && $channel > 0 && $channel <= 12.0}]
    }
    set previous $box
  }
  verdict [expr {$lane_ok && [llength $lanes] == 4}] "four lanes on the south edge in lane order, channels at most 12 um"

  set banks [instances_of $block $bank_master]
  set bank_ok [expr {[llength $banks] == 16}]
  set row_y [[lindex $banks 0] getLocation]
  for {set pair 0} {$pair < 8} {incr pair} {
    set left [lindex $banks [expr {2 * $pair}]]
    set right [lindex $banks [expr {2 * $pair + 1}]]
    set left_pin [[$left findITerm clk] getBBox]
    set right_pin [[$right findITerm clk] getBBox]
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set facing [expr {[$left_pin xMax] == [[$left getBBox] xMax] && [$right_pin xMin] == [[$right getBBox] xMin]}]
    set same_row [expr {[[$left getBBox] yMin] == [[$right getBBox] yMin]}]
    if {!($facing && $same_row && $channel >= $bank_pin_channel && $channel <= $bank_pin_channel + 1.0)} {
      puts [format "  pair %d: %s %s, %s %s, channel %.2f um" $pair [$left getName] [$left getOrient] \
        [$right getName] [$right getOrient] $channel]
      set bank_ok 0
    }
  }
  verdict $bank_ok "eight mirrored bank pairs with pin edges facing a $bank_pin_channel um channel"

  # Measure the cells in each pair channel against its area
  set busiest 0.0
  for {set pair 0} {$pair < 8} {incr pair} {
    set x1 [[[lindex $banks [expr {2 * $pair}]] getBBox] xMax]
    set x2 [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] xMin]
    set y1 [[[lindex $banks 0] getBBox] yMin]
    set y2 [[[lindex $banks 0] getBBox] yMax]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_macro $master] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set busiest [expr {max($busiest, $used / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]))}]
  }
  verdict [expr {$busiest <= $max_placed_utilization}] \
    [format "busiest bank pair channel %.1f%% full, at most %.0f%%" [expr {100 * $busiest}] [expr {100 * $max_placed_utilization}]]

  set row_left [um [[[lindex $banks 0] getBBox] xMin]]
  set row_right [um [[[lindex $banks end] getBBox] xMax]]
  set offset [expr {($row_left + $row_right) / 2 - [um [$die xMax]] / 2}]
  verdict [expr {abs($offset) <= 5.0}] [format "bank row centred within %.2f um" $offset]
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Note which flops sit in synchronizers
set synchronizer [dict create]
foreach inst [synchronizer_instances $block] {
  dict set synchronizer [$inst getName] 1
}

# List a net and the nets behind its buffers
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Find the next scan input or the scan output behind a net, through repair buffers
proc scan_next {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Follow each chain from its scan input to its scan output
set chained [dict create]
foreach {clock bits} $scan_groups {
  foreach bit $bits {
    set net [[$block findBTerm scan_in\[$bit\]] getNet]
    set length 0
    set ended 0
    set wrong_clock 0
    set last ""
    while {$net ne "NULL" && $length < 1000000} {
      lassign [scan_next $net scan_out\[$bit\]] kind object
      if {$kind ne "flop"} {
        set ended [expr {$kind eq "port"}]
        break
      }
      incr length
      dict set chained [$object getName] $bit
      if {[clock_source [$object findITerm CLK]] ne $clock} {
        incr wrong_clock
      }
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    set last_is_synchronizer [expr {$last ne "" && [dict exists $synchronizer [$last getName]]}]
    set ok [expr {$ended && $length > 0 && $wrong_clock == 0 && !$last_is_synchronizer}]
    verdict $ok "chain $bit on $clock: $length flops, $wrong_clock on another clock, ends at its scan output: $ended"
  }
}

# Check that every plain flop outside the synchronizers and the spare cells is scanned
set unscanned 0
set scanned_synchronizers 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[string match *DFF* $master_name]} {
      incr spare_flops
    }
  } elseif {[dict exists $synchronizer $name]} {
    if {[dict exists $chained $name]} {
      incr scanned_synchronizers
    }
  } elseif {[string match DFF* $master_name] || ([string match SDFH* $master_name] && ![dict exists $chained $name])} {
    incr unscanned
    if {$unscanned <= 5} {
      puts "  $name ($master_name) is on no chain"
    }
  }
}
verdict [expr {$unscanned == 0}] "$unscanned flops on no chain, besides the synchronizers and $spare_flops spare flops"
verdict [expr {$scanned_synchronizers == 0}] "$scanned_synchronizers synchronizer flops on a chain"

# Check the lanes' chains at the top
if {$level eq "gc_top"} {
  set through 0
  set index 0
  foreach lane $lanes {
    for {set k 0} {$k < 4} {incr k} {
      set bit [expr {4 * $index + $k}]
      set out_of [scan_next [[$lane findITerm scan_out\[$k\]] getNet] scan_out\[$bit\]]
      set lane_pin_net [[$lane findITerm scan_in\[$k\]] getNet]
      if {[lindex $out_of 0] eq "port" && [lsearch -exact [buffered_nets [[$block findBTerm scan_in\[$bit\]] getNet]] $lane_pin_net] >= 0} {
        incr through
      }
    }
    incr index
  }
  verdict [expr {$through == 16}] "$through of 16 lane chains joined to the top's scan ports"
}

# Check the routing layers and the layers of the supply straps
set top_allowed [expr {$level eq "gc_lane" ? "M5" : "M7"}]
verdict [expr {$max_signal_layer eq $top_allowed && $max_clock_layer eq $top_allowed}] \
  "signal and clock routing up to $max_signal_layer and $max_clock_layer, the specification's $top_allowed"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ni {STRIPE FOLLOWPIN}} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[lsearch -exact $grid_layers [$layer getName]] < 0} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
set expected_grid [expr {$level eq "gc_lane" ? {M1 M2 M5} : {M1 M2 M5 M6 M7}}]
verdict [expr {[lsort $grid_layers] eq [lsort $expected_grid]}] "supply grid on [lsort $grid_layers], expected $expected_grid"
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set expected_pin [expr {$level eq "gc_lane" ? "M5" : "M7"}]
verdict [expr {[lsort -unique $pin_layers] eq $expected_pin}] "supply pins on [lsort -unique $pin_layers], expected $expected_pin"

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
