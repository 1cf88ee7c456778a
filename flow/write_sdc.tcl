# Standalone constraints of one mode and corner

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)

# Open the routed level with its extracted wires at this corner
read_lefs
read_libraries [list $corner]
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# Name a list of timing objects as an SDC query
proc object_query {objects} {
  set kind [regsub {^.*_p_} [lindex $objects 0] {}]
  if {$kind eq "LibertyCell"} {
    return "\[get_lib_cells {[lsort -unique [lmap object $objects {string cat */ [$object name]}]]}\]"
  }
  set names [lsort -dictionary [lmap object $objects {get_full_name $object}]]
  switch $kind {
    Port {
      if {$names eq [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]} {
        return {[all_inputs]}
      }
      if {$names eq [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]} {
        return {[all_outputs]}
      }
      return "\[get_ports {[join [bus_names $names]]}\]"
    }
    Clock {
      if {[llength $names] > 1 && [llength $names] == [llength [all_clocks]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks {$names}\]"
    }
    Pin {
      return "\[get_pins {$names}\]"
    }
    Instance {
      return "\[get_cells {$names}\]"
    }
  }
  error "no SDC query for objects of kind $kind"
}

# Join the bits of a bus that the list holds whole into one name with a wildcard
proc bus_names {names} {
  set bits [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    }
  }
  set joined {}
  set done [dict create]
  foreach name $names {
    if {![regexp {^(.*)\[\d+\]$} $name -> bus]} {
      lappend joined $name
    } elseif {![dict exists $done $bus]} {
      dict set done $bus 1
      if {[llength [dict get $bits $bus]] == [llength [get_ports -quiet "$bus\\\[*\\\]"]]} {
        lappend joined "$bus\[*\]"
      } else {
        lappend joined {*}[dict get $bits $bus]
      }
    }
  }
  return $joined
}

# Tell whether a word is a list of timing objects
proc is_objects {word} {
  return [expr {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]}]
}

# Write a number without trailing zeros
proc number {value} {
  set text [format %.3f $value]
  return [regsub {\.?0+$} $text {}]
}

# Find the early and late arrival of a clock's rising edge at a register's clock pin
# A budget that counts from this pin becomes a number that counts from the clock's edge at the port.
set reference_arrivals [dict create]
proc reference_arrival {pin clock} {
  set key [get_full_name $pin]
  if {![dict exists $::reference_arrivals $key]} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "no arrival of $clock at $key"
    }
    dict set ::reference_arrivals $key [list $early $late]
    lappend ::reference_pins [list $clock $key $early $late]
  }
  return [dict get $::reference_arrivals $key]
}
set reference_pins {}

# Record each SDC command as the source runs it, with its source line
set recorded {}
set recorded_commands {
  create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
  set_driving_cell set_load set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
  set_multicycle_path set_clock_groups set_disable_timing create_generated_clock set_clock_latency
  set_input_transition set_max_transition set_max_capacitance set_max_fanout
}
foreach command $recorded_commands {
  rename $command ::views_source_$command
  proc $command {args} [string map [list COMMAND $command] {
    set line 0
    for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
      set frame [info frame $depth]
      if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $::sdc_file]} {
        set line [dict get $frame line]
        break
      }
    }
    if {$line > 0} {
      lappend ::recorded [list $line COMMAND [resolve COMMAND $args]]
    }
    uplevel 1 [list ::views_source_COMMAND {*}$args]
  }]
}

# Turn the arguments into SDC text, with reference pins resolved to numbers
proc resolve {command words} {
  set reference ""
  set clock ""
  set side max
  set kept {}
  for {set k 0} {$k < [llength $words]} {incr k} {
    set word [lindex $words $k]
    switch -- $word {
      -reference_pin {
        incr k
        set reference [lindex $words $k]
        continue
      }
      -clock {
        set clock [lindex $words [expr {$k + 1}]]
      }
      -min {
        set side min
      }
    }
    lappend kept $word
  }
  if {$reference ne ""} {
    if {[is_objects $clock]} {
      set clock [get_full_name [lindex $clock 0]]
    }
    lassign [reference_arrival $reference $clock] early late
    set launch [expr {$command eq "set_input_delay"}]
    set arrival [expr {($side eq "min") == $launch ? $early : $late}]
    set delay_index [expr {[llength $kept] - 2}]
    set delay [lindex $kept $delay_index]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    lset kept $delay_index $delay
  }
  set text {}
  foreach word $kept {
    if {[is_objects $word]} {
      lappend text [object_query $word]
    } elseif {[string is double -strict $word] && ![string is integer -strict $word]} {
      lappend text [number $word]
    } elseif {[regexp {\s} $word]} {
      lappend text "{$word}"
    } else {
      lappend text $word
    }
  }
  return [join $text " "]
}

# Read the source constraints of the mode, with the tree built
# The file is sourced rather than read, so that each command keeps its line for the comments.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# Find the comment block that leads each source line
set source_lines [split [read [set channel [open $sdc_file]]] "\n"]
close $channel
proc leading_comment {line} {
  set index [expr {$line - 2}]
  while {$index >= 0 && ![string match "#*" [string trim [lindex $::source_lines $index]]]} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match "#*" [string trim [lindex $::source_lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $::source_lines $index]]]
    incr index -1
  }
  return $block
}

# Drop repeated commands and join those that differ only in their last query
set joined [dict create]
set order {}
foreach entry $recorded {
  lassign $entry line command text
  if {![regexp {^(.*) (\[get_ports \{([^\}]*)\}\])$} $text -> head query names]} {
    set head $text
    set names ""
  }
  set key [list $line $command $head]
  if {![dict exists $joined $key]} {
    lappend order $key
    dict set joined $key {}
  }
  if {$names ne ""} {
    dict set joined $key [concat [dict get $joined $key] $names]
  }
}

# Write the file
set out [open $::env(OUTPUT_SDC) w]
puts $out "# $level constraints, $mode mode, $corner corner"
puts $out "# Written by flow/write_sdc.tcl from the routed $level and [file tail $sdc_file]. It reads no variable and no other file."
puts $out "# Times are in ps and loads in fF, the units of the kit's Liberty."
puts $out "# Port delays count from the clock's edge at the port. Each adds the clock's arrival at the register that"
puts $out "# the source constraints count from, at this corner, early for -min and late for -max:"
foreach reference [lsort -index 0 $reference_pins] {
  lassign $reference clock pin early late
  puts $out [format "#   %-10s %s, %s to %s ps" $clock $pin [number $early] [number $late]]
}
puts $out ""
puts $out "current_design $level"
set previous_comment {}
foreach key $order {
  lassign $key line command head
  set comment [leading_comment $line]
  if {$comment ne $previous_comment} {
    puts $out ""
    foreach comment_line $comment {
      puts $out $comment_line
    }
    set previous_comment $comment
  }
  set names [dict get $joined $key]
  if {$names eq ""} {
    puts $out "$command $head"
  } else {
    puts $out "$command $head \[get_ports {[join [bus_names [lsort -dictionary -unique $names]]]}\]"
  }
}
close $out
step "wrote [llength $order] commands to $::env(OUTPUT_SDC)"
