# Write pipeline hop report

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_lefs
read_libraries {slow}
read_db $::env(INPUT_DB)
read_timing_constraints 1
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Take the worst path into every write pipeline register and landing FIFO entry
set ends [get_pins -hierarchical {u_write_xbar.g_lane*.u_field_pipe.stage*/D u_write_xbar.g_lane*.u_fifo.g_entry*/D u_write_xbar.u_valid_pipe.stage*/D u_write_xbar.u_credit_pipe.stage*/D}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -to $ends]
puts "hop_report: [llength $paths] paths"

# Measure each path's length, delay and delay per um from launch pin to capture pin
set report [open $::env(OUTPUT_FILE) w]
puts $report "endpoint\tslack_ps\tlength_um\tdelay_ps\tps_per_um"
set longest 0.0
set rates {}
set failures 0
foreach path $paths {
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set located {}
  foreach point [list $first $last] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      set bterm [sta::sta_to_db_port [$pin port]]
      lassign [$bterm getFirstPinLocation] found x y
    } else {
      lassign [$iterm getAvgXY] found x y
    }
    if {!$found} {
      error "no location for [get_full_name $pin]"
    }
    lappend located [expr {double($x) / $unit}] [expr {double($y) / $unit}]
  }
  lassign $located x1 y1 x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set delay [expr {[get_property $last arrival] - [get_property $first arrival]}]
  set slack [get_property $path slack]
  set rate [expr {$length > 0 ? $delay / $length : 0.0}]
  puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.3f" [get_full_name [get_property $last pin]] $slack $length $delay $rate]
  set longest [expr {max($longest, $length)}]
  if {$length >= 150.0} {
    lappend rates $rate
  }
  if {$length > $::env(HOP_LIMIT_UM)} {
    incr failures
  }
}
close $report

# Summarize against the hop length that the specification allows
set rates [lsort -real $rates]
set median [expr {[llength $rates] ? [lindex $rates [expr {[llength $rates] / 2}]] : 0.0}]
puts [format "hop_report: longest hop %.1f um (limit %s um), median %.3f ps/um over %d hops of 150 um or more" \
  $longest $::env(HOP_LIMIT_UM) $median [llength $rates]]
if {[llength $paths] == 0 || $failures > 0} {
  puts "hop_report: FAIL, $failures hops over the limit"
  exit 1
}
puts "hop_report: PASS"
