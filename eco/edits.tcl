# Edits of a functional ECO

# Find an instance by its name in the netlist, or stop
# The database keeps a bracket inside an escaped name with a backslash in front of it.
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Find the net that an input port drives, behind its port buffer if it has one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Find a net by name, or make it
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Find an instance's pin, or stop
proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Connect an instance's pin to a net, given by object or by name
proc connect_pin {inst pin net} {
  if {![string match _*_p_odb__dbNet $net]} {
    set net [find_net $net]
  }
  set iterm [find_pin $inst $pin]
  $iterm disconnect
  $iterm connect $net
  return $net
}

# Take the nearest free spare of a kind (inv, buf, nand2, nor2, flop), and clear its dont_touch
# A spare is free while every input is on its cluster's tie net. Its inputs stay tied low until the edits
# connect them, so none is left floating.
proc take_spare {kind near} {
  set block [ord::get_db_block]
  lassign [$near getLocation] x y
  set best "NULL"
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_${kind}_* [$inst getName]] || [$inst getName] in $::eco_spares_taken} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_tie_net_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $kind"
  }
  $best setDoNotTouch 0
  lappend ::eco_spares_taken [$best getName]
  puts [format "eco: took %s, %.1f um from %s" [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [$near getName]]
  return $best
}

# Add a new cell beside an instance; legalization then moves it to the nearest free sites
proc add_cell {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells_added $name
  return $inst
}

# Put a cell between an input pin and the net that drives it
proc insert_before {inst pin cell input output} {
  set iterm [find_pin $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  set new_net [odb::dbNet_create [ord::get_db_block] eco_[$cell getName]_$output]
  connect_pin $cell $input $net
  connect_pin $cell $output $new_net
  connect_pin $inst $pin $new_net
  return $new_net
}

# Give an instance a netlist name, such as a spare flop that becomes a register of the new RTL
proc rename_cell {inst name} {
  $inst rename [string map {[ \\[ ] \\]} $name]
  return $inst
}

set eco_spares_taken {}
set eco_cells_added {}
