# Port timing under the source and the standalone constraints

source [file join [file dirname [info script]] common.tcl]

# Open the routed level with its extracted wires at one corner
set corner $::env(CORNER)
read_lefs
read_libraries [list $corner]
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# Read the source constraints of the mode, or the standalone file with no variable set
if {[info exists ::env(MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(MODE)
  read_timing_constraints 1
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_sdc $::env(SDC_FILE)
}

# Collect the worst slack in ps at each endpoint of the paths from inputs and to outputs
set slacks [dict create]
foreach {group ports} [list from_inputs [all_inputs] to_outputs [all_outputs]] {
  set side [expr {$group eq "from_inputs" ? "-from" : "-to"}]
  foreach delay {max min} {
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set key "$group $delay [get_full_name [$path pin]]"
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
}
foreach delay {max min} {
  dict set slacks "design $delay worst" [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
step "[dict size $slacks] endpoint slacks"

# Collect the constraints as the timer holds them, leaving out the port delays and comments
proc held_constraints {} {
  set file [file join $::build_dir views held_[pid].sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $file
  set held {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line] && ![regexp {^set_(input|output)_delay } $line]} {
      lappend held $line
    }
  }
  return $held
}
set held [held_constraints]

# Write the slacks and constraints, or compare them with those of the source constraints
if {![info exists ::env(REFERENCE)]} {
  set out [open $::env(OUTPUT) w]
  dict for {key slack} $slacks {
    puts $out [list $key $slack]
  }
  close $out
  set out [open $::env(OUTPUT).held w]
  puts $out [join $held "\n"]
  close $out
  exit 0
}
set reference [dict create]
set channel [open $::env(REFERENCE)]
while {[gets $channel line] >= 0} {
  dict set reference {*}$line
}
close $channel

# Take the widest early to late spread of a reference register from the standalone file's head
# The source constraints count an output's budget from that register with the clock reconvergence credit of each path, which one number can't give. The standalone file takes the register's early arrival for setup and its late one for hold, so its output slacks may fall short of the source's by up to that spread, never above them.
set spread 0.0
set channel [open $::env(SDC_FILE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^#\s+\S+\s+\S+, (-?[\d.]+) to (-?[\d.]+) ps$} $line -> early late]} {
    set spread [expr {max($spread, $late - $early)}]
  }
}
close $channel

# Compare: inputs exactly, outputs and the whole design within the spread and never better
set differ 0
set shortfall 0.0
set worst [dict create max 1e9 min 1e9]
foreach key [lsort -unique [concat [dict keys $slacks] [dict keys $reference]]] {
  set ours [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "none"}]
  set theirs [expr {[dict exists $reference $key] ? [dict get $reference $key] : "none"}]
  set low [expr {[string match from_inputs* $key] ? -0.01 : -$spread - 0.01}]
  if {"none" ni [list $ours $theirs]} {
    set shortfall [expr {max($shortfall, $theirs - $ours)}]
    set delay [lindex $key 1]
    dict set worst $delay [expr {min([dict get $worst $delay], $ours)}]
  }
  if {"none" in [list $ours $theirs] || $ours - $theirs < $low || $ours - $theirs > 0.01} {
    incr differ
    if {$differ <= 10} {
      puts "  $key: [file tail $::env(SDC_FILE)] $ours ps, source $theirs ps"
    }
  }
}

# Compare every other constraint as the timer holds it
set channel [open $::env(REFERENCE).held]
set source_held [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set unequal 0
foreach line $held {
  if {[lsearch -exact $source_held $line] < 0} {
    incr unequal
    puts "  only in [file tail $::env(SDC_FILE)]: [string range $line 0 160]"
  }
}
foreach line $source_held {
  if {[lsearch -exact $held $line] < 0} {
    incr unequal
    puts "  only in the source: [string range $line 0 160]"
  }
}
if {$unequal > 0} {
  puts "FAIL [file tail $::env(SDC_FILE)]: $unequal constraints besides the port delays differ from the source's"
  exit 1
}

if {$differ > 0} {
  puts "FAIL [file tail $::env(SDC_FILE)]: $differ of [dict size $reference] slacks off those of the source constraints"
  exit 1
}
puts [format "PASS %s: %d constraints as the source's, %d slacks, inputs equal to the source's, outputs %.1f ps below at most (bound %.1f), worst setup %.1f ps, hold %.1f ps" \
  [file tail $::env(SDC_FILE)] [llength $held] [dict size $reference] $shortfall $spread [dict get $worst max] [dict get $worst min]]
