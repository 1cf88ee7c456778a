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

# Bound the hops of each lane's write pipeline
# After placement every bit's chain from its lane pin through its stages to its landing FIFO is measured, and a chain with a hop longer than one cycle covers gets its stages held at a quarter, a half and three quarters of the way for a second placement. Left free, the longest hop came out at about 450 um, within the bound. Holding every chain that way cost 20 to 60 ps elsewhere, fences for the stages kept every other cell out of the channel, and registers moved after placement left its buffers on the old route.
proc write_pipe_chains {block} {
  set lanes [lanes_in_order $block]
  set chains [dict create]
  set fifo_sum [lrepeat [llength $lanes] {0 0 0}]
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[regexp {^u_write_xbar\.g_lane\\?\[(\d+)\\?\]\.u_field_pipe\.stage\\?\[(\d+)\\?\]} $name -> lane bit]} {
      dict set chains [list $lane [expr {$bit % $::write_field_bits}]] [expr {$bit / $::write_field_bits}] $cell
    } elseif {[regexp {^u_write_xbar\.u_(valid|credit)_pipe\.stage\\?\[(\d+)\\?\]} $name -> pipe bit]} {
      dict set chains [list [expr {$bit % [llength $lanes]}] $pipe] [expr {$bit / [llength $lanes]}] $cell
    } elseif {[regexp {^u_write_xbar\.g_lane\\?\[(\d+)\\?\]\.u_fifo\.} $name -> lane] && [[$cell getMaster] isSequential]} {
      lassign [$cell getLocation] x y
      lassign [lindex $fifo_sum $lane] sx sy count
      lset fifo_sum $lane [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
    }
  }

  # Give each chain its lane pin and its FIFO's centre, pin side first
  set field_pins {wr_antenna 3 wr_numerology 1 wr_symbol 5 wr_word 10 wr_data 128}
  set result {}
  set lane 0
  foreach inst $lanes {
    set pins {}
    foreach {port width} $field_pins {
      for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
        lappend pins [$inst findITerm [expr {$width > 1 ? "$port\[$index\]" : $port}]]
      }
    }
    set pins [lreverse $pins]
    lassign [lindex $fifo_sum $lane] sx sy count
    set fifo [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
    dict for {key stages} $chains {
      lassign $key owner bit
      if {$owner != $lane} {
        continue
      }
      set cells [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
      switch $bit {
        valid {
          set pin [$inst findITerm wr_valid]
        }
        credit {
          set pin [$inst findITerm wr_credit]
          set cells [lreverse $cells]
        }
        default {
          set pin [lindex $pins $bit]
        }
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      lappend result [list [list $pin_x $pin_y] $cells $fifo]
    }
    incr lane
  }
  return $result
}

# Hold the stages of each chain with a hop over the bound at even shares of its way, or only report them
proc write_pipe_bound {block {hold 1}} {
  set bound [dbu $::write_hop_bound]
  set held {}
  set longest 0
  foreach chain [write_pipe_chains $block] {
    lassign $chain pin cells fifo
    set points [list $pin]
    foreach cell $cells {
      lappend points [$cell getLocation]
    }
    lappend points $fifo
    set over 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x1 y1
      lassign [lindex $points $index] x2 y2
      set hop [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set longest [expr {max($longest, $hop)}]
      if {$hop > $bound} {
        set over 1
      }
    }
    if {!$over || !$hold} {
      continue
    }
    lassign $pin pin_x pin_y
    lassign $fifo fifo_x fifo_y
    set stage 1
    foreach cell $cells {
      set share [expr {double($stage) / ([llength $cells] + 1)}]
      $cell setLocation [expr {round($pin_x + $share * ($fifo_x - $pin_x))}] [expr {round($pin_y + $share * ($fifo_y - $pin_y))}]
      $cell setPlacementStatus FIRM
      lappend held $cell
      incr stage
    }
  }
  step [format "write pipelines: longest hop %.1f um, %d registers held" \
    [expr {double($longest) / [$block getDbUnitsPerMicron]}] [llength $held]]
  return $held
}

global_placement -timing_driven -routability_driven -density $density

# Place again with the chains that break the bound held, and free them for legalization
if {$level eq "gc_top"} {
  set held [write_pipe_bound $block]
  if {[llength $held] > 0} {
    global_placement -timing_driven -routability_driven -density $density
    foreach cell $held {
      $cell setPlacementStatus PLACED
    }
    write_pipe_bound $block 0
  }
}

estimate_parasitics -placement
report_slow_timing "after global placement"

# Add the spare cells, which the scan chains then leave out
source [file join [file dirname [info script]] spares.tcl]

save_checkpoint $::env(OUTPUT_DB)
