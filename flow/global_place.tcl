# Global placement

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow}
set block [ord::get_db_block]

# Set routing layers for the placer's congestion estimate
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Aim the density a little above the utilization
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($unit * $unit)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / ($unit * $unit)}]
  }
}
set utilization [expr {[standard_cell_area $block] / ($core_area - $macro_area)}]
set density [expr {min(0.95, max($least_density, $utilization + $density_margin))}]
step [format "utilization %.1f%%, placement density %.2f" [expr {100 * $utilization}] $density]

# Hold the top's symbol port logic at its pins
# Input budgets count from the mean clock arrival, while the flops next to the west edge sit about 70 ps early on
# the tree. Placed by their fan-out, 100 to 220 um from the pins, they missed setup by 50 ps after the tree.
set anchored {}
if {$level eq "gc_top"} {
  set x [expr {[$core xMin] + [dbu 5.0]}]
  foreach port [get_ports {sym_strobe sym_index*}] {
    set pin_box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax]} {
        break
      }
    }
    foreach cell [get_fanout -from $port -flat -only_cells] {
      set name [get_full_name $cell]
      if {$name eq ""} {
        continue
      }
      set inst [$block findInst $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      set x [expr {$x + [[$inst getMaster] getWidth] + [dbu 0.216]}]
    }
  }
  step "[llength $anchored] cells of the symbol ports held at their pins"
}

# Hold the registers at the lanes' core pins next to those pins
# Each lane spends its own budget inside, and the top has the rest of the cycle for the wire to the first register
# of a bus chain. Placed by their fan-out, lane 0's first write stages ended 20 buffers from its pins.
if {$level eq "gc_top"} {
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [[lindex $rows 0 1] getBBox]
  set row_height [$row_height getDY]
  set lane_anchored 0
  foreach lane [lanes_in_order $block] {
    set lane_name [$lane getName]
    set lane_top [[$lane getBBox] yMax]
    set slot 0
    foreach iterm [$lane getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match {reg_*} $pin_name] && ![string match {phs_*} $pin_name] && ![string match {wr_*} $pin_name]} {
        continue
      }
      set pin [get_pins "$lane_name/$pin_name"]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set cells [get_fanout -from $pin -flat -only_cells -levels 2]
      } else {
        set cells [get_fanin -to $pin -flat -only_cells -levels 2]
      }
      set insts {}
      foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || $name eq $lane_name} {
          continue
        }
        lappend insts [$block findInst $name]
      }
      if {[llength $insts] == 0 || [llength $insts] > 3} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      foreach inst $insts {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          continue
        }
        set row [lindex $rows [expr {int(($lane_top - [lindex $rows 0 0]) / $row_height) + 2 + $slot % 6}] 1]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr slot
        incr lane_anchored
      }
    }
  }
  step "$lane_anchored cells held next to the lanes' core pins"
}

global_placement -timing_driven -routability_driven -density $density

# Let legalization move them again
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_slow_timing "after global placement"

save_checkpoint $::env(OUTPUT_DB)
