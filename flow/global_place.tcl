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

# Spread each lane's write pipeline evenly between its write pins and the landing FIFOs at the centre
# Left to the placer, the three stages of an end lane sat next to the FIFO and left one hop of about 430 um from the pins, while the others were a few um long. Each stage register is now held during global placement at the point (k + 1) / 4 of the way from its bit's pin to the centre of the bank row, in the crossbar channel, and each credit stage the other way, so that every hop is about a quarter of the distance. Fences for the stages kept every other cell out of the channel and stopped legalization, and registers moved after global placement left its buffers on the old route.
proc write_pipe_spread {block} {
  set lanes [lanes_in_order $block]
  set stages $::write_pipe_stages
  set pipe_cells {}
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[regexp {^u_write_xbar\.g_lane\\?\[(\d+)\\?\]\.u_field_pipe\.stage\\?\[(\d+)\\?\]} $name -> lane bit]} {
      lappend pipe_cells [list $cell $lane [expr {$bit / $::write_field_bits}] [expr {$bit % $::write_field_bits}] data]
    } elseif {[regexp {^u_write_xbar\.u_(valid|credit)_pipe\.stage\\?\[(\d+)\\?\]} $name -> pipe bit]} {
      set lane [expr {$bit % [llength $lanes]}]
      lappend pipe_cells [list $cell $lane [expr {$bit / [llength $lanes]}] -1 $pipe]
    }
  }

  # Find each lane's write pins, in the order of the pipeline's fields
  set field_pins {wr_antenna 3 wr_numerology 1 wr_symbol 5 wr_word 10 wr_data 128}
  set lane_pins {}
  foreach inst $lanes {
    set pins {}
    foreach {port width} $field_pins {
      for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
        set iterm [$inst findITerm [expr {$width > 1 ? "$port\[$index\]" : $port}]]
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y]
      }
    }
    set pins [lreverse $pins]
    foreach port {wr_valid wr_credit} {
      lassign [[$inst findITerm $port] getAvgXY] found x y
      lappend pins [list $x $y]
    }
    lappend lane_pins $pins
  }

  # Keep the registers in the crossbar channel, between the lanes and the bank row
  set lane_top [tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] yMax}]]
  set bank_bottom [tcl::mathfunc::min {*}[lmap inst [instances_of $block $::bank_master] {[$inst getBBox] yMin}]]
  set channel_y [expr {($lane_top + $bank_bottom) / 2}]
  set banks [lsort -integer -index 0 [lmap inst [instances_of $block $::bank_master] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set half [expr {[llength $banks] / 2}]
  set fifo_x [expr {([lindex $banks [expr {$half - 1}] 1] + [lindex $banks $half 0]) / 2}]

  # Hold each stage register at its share of the way
  foreach entry $pipe_cells {
    lassign $entry cell lane stage bit kind
    set pins [lindex $lane_pins $lane]
    switch $kind {
      data {
        lassign [lindex $pins $bit] pin_x pin_y
        set share [expr {($stage + 1.0) / ($stages + 1)}]
      }
      valid {
        lassign [lindex $pins end-1] pin_x pin_y
        set share [expr {($stage + 1.0) / ($stages + 1)}]
      }
      credit {
        lassign [lindex $pins end] pin_x pin_y
        set share [expr {double($stages - $stage) / ($stages + 1)}]
      }
    }
    $cell setLocation [expr {round($pin_x + $share * ($fifo_x - $pin_x))}] $channel_y
    $cell setPlacementStatus FIRM
    lappend ::write_pipe_cells $cell
  }
  step "held [llength $::write_pipe_cells] write pipeline registers between the lanes' pins and the centre"
}
set write_pipe_cells {}
if {$level eq "gc_top"} {
  write_pipe_spread $block
}

global_placement -timing_driven -routability_driven -density $density

# Free the held registers for legalization
foreach cell $write_pipe_cells {
  $cell setPlacementStatus PLACED
}

estimate_parasitics -placement
report_slow_timing "after global placement"

# Add the spare cells, which the scan chains then leave out
source [file join [file dirname [info script]] spares.tcl]

save_checkpoint $::env(OUTPUT_DB)
