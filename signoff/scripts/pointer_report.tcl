# Gray pointer delay and spread

set check_name pointer-report
source [file join [file dirname [info script]] checks_common.tcl]

# Read the limits and the layout
set corner [check_env CHECK_CORNER]
set max_delay [check_env POINTER_MAX_DELAY_PS]
set max_spread [check_env POINTER_MAX_SPREAD_PS]
set bus_width [check_env POINTER_BITS]
load_layout $corner

# Find the first synchronizer stage of every pointer bus
# A bus is named by the path up to its synchronizer, such as u_lane2/u_elastic_buffer.u_read_pointer_sync.
check_step "finding pointer synchronizers"
set buses {}
foreach cell [get_cells -hierarchical *_pointer_sync.first_stage*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*_pointer_sync)\.first_stage\[([0-9]+)\]} $name -> bus bit]} {
    check_fail "cannot read the bus and bit of $name"
  }
  if {[dict exists $buses $bus $bit]} {
    check_fail "two registers for $bus bit $bit"
  }
  dict set buses $bus $bit $cell
}
if {[dict size $buses] == 0} {
  check_fail "no pointer synchronizer found"
}

# Expect both directions in every elastic buffer
set buffers {}
foreach bus [dict keys $buses] {
  regexp {^(.*)\.u_(write|read)_pointer_sync$} $bus -> buffer direction
  dict lappend buffers $buffer $direction
}
foreach buffer [dict keys $buffers] {
  if {[lsort [dict get $buffers $buffer]] ne {read write}} {
    check_fail "$buffer has pointer synchronizers [dict get $buffers $buffer], not read and write"
  }
}
if {[info exists ::env(POINTER_BUSES)] && [dict size $buses] != $::env(POINTER_BUSES)} {
  check_fail "found [dict size $buses] pointer buses, expected $::env(POINTER_BUSES)"
}

# Trace a clock pin back to its clock's source
# The path runs from the pin to the source port, through each cell's one clock input.
proc clock_path {pin} {
  set path [list $pin]
  while {[llength $path] < 1000} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      check_fail "no net on the clock path at [get_full_name $pin]"
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      check_fail "clock net [get_full_name $net] has [llength $drivers] drivers, expected one"
    }
    set driver [lindex $drivers 0]
    lappend path $driver
    if {[$driver is_top_level_port]} {
      return $path
    }
    set clock_inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend clock_inputs $input
      }
    }
    if {[llength $clock_inputs] != 1} {
      check_fail "clock cell of [get_full_name $driver] has [llength $clock_inputs] clock inputs, expected one"
    }
    set pin [lindex $clock_inputs 0]
    lappend path $pin
  }
  check_fail "clock path of [get_full_name [lindex $path 0]] does not reach a port"
}

# Give the derate that two clock paths share
# Above the first pin common to both paths a clock edge is either early or late, never both, so the
# difference of its late and early arrivals there is pessimism and is taken off, as the timer does
# within one path. Paths from different sources share nothing.
proc shared_derate {path other} {
  set on_path {}
  foreach pin $path {
    dict set on_path $pin 1
  }
  foreach pin $other {
    if {[dict exists $on_path $pin]} {
      set rise [expr {[pin_arrival $pin arrival_max_rise] - [pin_arrival $pin arrival_min_rise]}]
      set fall [expr {[pin_arrival $pin arrival_max_fall] - [pin_arrival $pin arrival_min_fall]}]
      return [expr {min($rise, $fall)}]
    }
  }
  return 0.0
}

# Name the one clock at a clock pin
proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    check_fail "[get_full_name $pin] carries [llength $clocks] clocks, expected one"
  }
  return [get_name [lindex $clocks 0]]
}

# Measure every bit of every bus
# The delay runs from the launching clock pin to the synchronizer's D and leaves clock latency out, as
# the crossing's max-delay constraint does. Each bit's arrival is taken against its own first-stage clock
# pin, so the skew of the launching and of the capturing clock trees counts in the spread.
set failed 0
puts ""
puts "Gray pointer crossings at the $corner corner (ps)"
puts "Delay runs from the launching clock pin to the synchronizer's D. Clocks are the late arrivals at the launching"
puts "and first-stage clock pins. Arrival is the data arrival at the synchronizer's D less that synchronizer's own clock arrival."
puts [format "%-48s %4s %-56s %8s %8s %8s %8s %8s %8s" bus bit launch "delay" "" "clocks" "" "arrival" ""]
puts [format "%-48s %4s %-56s %8s %8s %8s %8s %8s %8s" "" "" "" early late launch capture early late]
foreach bus [lsort -dictionary [dict keys $buses]] {
  set bits [dict get $buses $bus]
  if {[dict size $bits] != $bus_width} {
    check_fail "$bus has [dict size $bits] bits, expected $bus_width"
  }
  set records {}
  set bus_clocks {}
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    if {![dict exists $bits $bit]} {
      check_fail "$bus has no bit $bit"
    }
    set capture [dict get $bits $bit]
    set capture_name [get_full_name $capture]
    set data_pin [get_pins -quiet $capture_name/D]
    if {[llength $data_pin] != 1} {
      check_fail "no D pin on $capture_name"
    }
    set capture_clock_pin [get_pins -quiet -of_objects $capture -filter "is_register_clock == 1"]
    if {[llength $capture_clock_pin] != 1} {
      check_fail "$capture_name is no register with one clock pin"
    }

    # Find the one launching register
    set launches [get_fanin -to $data_pin -startpoints_only -only_cells -flat]
    if {[llength $launches] != 1} {
      check_fail "$capture_name has [llength $launches] launching cells, expected one register"
    }
    set launch [lindex $launches 0]
    set launch_clock_pin [get_pins -quiet -of_objects $launch -filter "is_register_clock == 1"]
    if {[llength $launch_clock_pin] != 1} {
      check_fail "[get_full_name $launch] is no register with one clock pin"
    }

    # Require one launching and one capturing clock for the whole bus
    set clock_pair [list [pin_clock $launch_clock_pin] [pin_clock $capture_clock_pin]]
    if {$bus_clocks eq ""} {
      set bus_clocks $clock_pair
    } elseif {$clock_pair ne $bus_clocks} {
      check_fail "$bus bit $bit crosses from [lindex $clock_pair 0] to [lindex $clock_pair 1], other bits from [lindex $bus_clocks 0] to [lindex $bus_clocks 1]"
    }

    # Take the launch pin's arrival off the data arrival for the delay
    set early_data [expr {min([pin_arrival $data_pin arrival_min_rise], [pin_arrival $data_pin arrival_min_fall])}]
    set late_data [expr {max([pin_arrival $data_pin arrival_max_rise], [pin_arrival $data_pin arrival_max_fall])}]
    set early_launch [pin_arrival $launch_clock_pin arrival_min_rise]
    set late_launch [pin_arrival $launch_clock_pin arrival_max_rise]
    set early_delay [expr {$early_data - $early_launch}]
    set late_delay [expr {$late_data - $late_launch}]

    # Take the first-stage clock's arrival off the data arrival for the spread
    # Each bit's own first-stage clock pin is the reference, so launching and capturing clock arrivals both count.
    # Each clock counts from its own source edge, an offset that is the same for every bit of the bus. The
    # late arrival meets an early capturing edge and the early arrival a late one.
    set early_capture [pin_arrival $capture_clock_pin arrival_min_rise]
    set late_capture [pin_arrival $capture_clock_pin arrival_max_rise]
    set early_arrival [expr {$early_data - $late_capture}]
    set late_arrival [expr {$late_data - $early_capture}]

    puts [format "%-48s %4d %-56s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $bus $bit [get_full_name $launch] \
      $early_delay $late_delay $late_launch $late_capture $early_arrival $late_arrival]
    lappend records [dict create late_delay $late_delay early $early_arrival late $late_arrival \
      launch_path [clock_path $launch_clock_pin] capture_path [clock_path $capture_clock_pin]]
  }

  # Pair every bit's late arrival with every bit's early one
  set spread -1e9
  set widest {}
  for {set late_bit 0} {$late_bit < $bus_width} {incr late_bit} {
    set late_record [lindex $records $late_bit]
    for {set early_bit 0} {$early_bit < $bus_width} {incr early_bit} {
      set early_record [lindex $records $early_bit]
      set credit [expr {[shared_derate [dict get $late_record launch_path] [dict get $early_record launch_path]] \
        + [shared_derate [dict get $late_record capture_path] [dict get $early_record capture_path]]}]
      set gap [expr {[dict get $late_record late] - [dict get $early_record early] - $credit}]
      if {$gap > $spread} {
        set spread $gap
        set widest [list $late_bit $early_bit]
      }
    }
  }
  puts [format "%-48s %s" $bus "widest: bit [lindex $widest 0] late against bit [lindex $widest 1] early, [format %.1f $spread] ps"]

  # Judge the bus
  set worst -1e9
  foreach record $records {
    set worst [expr {max($worst, [dict get $record late_delay])}]
  }
  set delay_result PASS
  if {$worst > $max_delay} {
    set delay_result FAIL
    set failed 1
  }
  set spread_result PASS
  if {$spread > $max_spread} {
    set spread_result FAIL
    set failed 1
  }
  dict set summary $bus [list $worst $delay_result $spread $spread_result]
}

# Print the summary table
puts ""
puts "Delay is the latest late delay of the bus's bits. Spread is the widest gap from one bit's late arrival"
puts "to another's early one, each against its own first-stage clock, less the derate on clock paths they share."
puts [format "%-48s %-7s %10s %6s %-6s %10s %6s %-6s" bus corner delay limit result spread limit result]
foreach bus [lsort -dictionary [dict keys $summary]] {
  lassign [dict get $summary $bus] worst delay_result spread spread_result
  puts [format "%-48s %-7s %10.1f %6.0f %-6s %10.1f %6.0f %-6s" $bus $corner $worst $max_delay $delay_result $spread $max_spread $spread_result]
}
puts ""

# Give the verdict
if {$failed} {
  puts "$check_name: $corner: FAIL"
  exit 1
}
puts "$check_name: $corner: PASS"
