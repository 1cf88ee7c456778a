# Pin placement

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $unit}]

# List ports that match any pattern
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set grouped_ports {}

# Hold a group of ports to an interval of one edge
proc pin_group {name ports edge from to} {
  if {[llength $ports] == 0} {
    error "no port for pin group $name"
  }
  set_io_pin_constraint -pin_names $ports -region $edge:[format "%.3f-%.3f" $from $to]
  lappend ::grouped_ports {*}$ports
  step [format "%-14s %4d pins on %s from %.1f to %.1f" $name [llength $ports] $edge $from $to]
}

if {$level eq "gc_lane"} {

  # Put the link on the south edge and the core side on the north edge
  set south [ports_matching $lane_south_pins]
  set north {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $south [$bterm getName]] < 0} {
      lappend north [$bterm getName]
    }
  }
  pin_group link $south bottom 0 $die_width
  pin_group core $north top 0 $die_width

} else {

  # Put each lane's link under its lane
  set index 0
  foreach inst [lanes_in_order $block] {
    set box [$inst getBBox]
    set ports {}
    foreach bterm [$block getBTerms] {
      set bus [regsub {\[\d+\]$} [$bterm getName] {}]
      foreach base $top_lane_pins {
        if {$bus eq "$base$index"} {
          lappend ports [$bterm getName]
        }
      }
    }
    pin_group lane$index $ports bottom [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}]
    incr index
  }

  # Put the output stream at the centre of the north edge
  set centre [expr {$die_width / 2}]
  pin_group stream [ports_matching $top_north_centre_pins] top \
    [expr {$centre - $top_north_centre_width / 2}] [expr {$centre + $top_north_centre_width / 2}]

  # Put the register port, strobe, resets and scan on the west edge
  set die_height [expr {double([$die yMax]) / $unit}]
  pin_group west [ports_matching $top_west_pins] left 0 $die_height
}

# Run the pin placer inside the groups above, as the closed layout was made
# It also keeps a record of its own in the database, and without that every later stage would run again on a changed checkpoint.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.192

# Move every pin to its place in the designed order
# The order was taken from the closed layout, where the pin placer had ordered each group along its edge by the nets behind it. A pin outside every group, the top's core_clk, stays fixed.
set order_file [file join [file dirname [info script]] pins_$level.txt]
set ordered {}
set order [open $order_file]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge index name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "$order_file names $name, which is no port of $level"
  }
  set status [expr {$name in $grouped_ports ? "-placed_status" : ""}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$status
  lappend ordered $name
}
close $order

# Refuse a port that the order leaves out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $ordered [$bterm getName]] < 0} {
    error "$order_file has no place for port [$bterm getName]"
  }
}
step "placed [llength $ordered] pins from [file tail $order_file]"

save_checkpoint $::env(OUTPUT_DB)
