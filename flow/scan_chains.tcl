# Scan chain definition

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Find what a net feeds next along a chain, through buffers and inverters
# The answer is {flop INSTANCE}, {lane INSTANCE PIN}, {port NAME} or nothing, with the inverters passed.
proc next_on_chain {net} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $inst $inversions]
      }
      if {[$iterm isInputSignal] && [[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
        return [list lane $inst $pin $inversions]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master_name -> kind]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return {}
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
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
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Read the lane's chains from its own definition, for the chains that run through the lanes
set lane_chains [dict create]
if {$level eq "gc_top"} {
  set channel [open $::env(LANE_CHAINS)]
  set chain ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)$} $line -> chain]} {
      dict set lane_chains $chain registers {}
    } elseif {[regexp {^  (clock|length|inversions)\s+(\S+)$} $line -> key value]} {
      dict set lane_chains $chain $key $value
    } elseif {[regexp {^\s+\d+\s+(\S+)$} $line -> register]} {
      dict with lane_chains $chain {
        lappend registers $register
      }
    }
  }
  close $channel
}

# Follow each chain from its scan input to its scan output
set chains {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> bit]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set registers {}
  set clocks {}
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set found [next_on_chain $net]
    if {[llength $found] == 0} {
      error "chain $bit ends at net [$net getName] without reaching a scan output"
    }
    set kind [lindex $found 0]
    incr inversions [lindex $found end]
    if {$kind eq "port"} {
      set end [lindex $found 1]
      break
    } elseif {$kind eq "flop"} {
      set inst [lindex $found 1]
      lappend registers [string map {\\ {}} [$inst getName]]
      lappend clocks [clock_port [$inst findITerm CLK]]
      incr inversions
      set net [[$inst findITerm QN] getNet]
    } else {
      lassign $found kind inst pin
      regexp {\[(\d+)\]} $pin -> lane_bit
      set lane_chain [dict get $lane_chains $lane_bit]
      foreach register [dict get $lane_chain registers] {
        lappend registers "[$inst getName]/$register"
      }
      lappend clocks [clock_port [$inst findITerm [dict get $lane_chain clock]]]
      incr inversions [dict get $lane_chain inversions]
      set net [[$inst findITerm [regsub scan_in $pin scan_out]] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $end ne "scan_out\[$bit\]"} {
    error "chain $bit runs on clocks {$clocks} and ends at {$end}"
  }
  lappend chains [list $bit $bterm $end [lindex $clocks 0] $inversions $registers]
  step [format "chain %2d on %s: %d registers" $bit [lindex $clocks 0] [llength $registers]]
}

# Hold each chain to what the stitch stage reported of it
set stitched 0
set channel [open [file join $build_dir scan_chains.txt]]
while {[gets $channel line] >= 0} {
  if {![regexp {^chain\s+(\d+) clock (\S+)\s+flops\s+(\d+) first (\S+) last (\S+)$} $line -> bit clock length first last]} {
    continue
  }
  set chain [lsearch -inline -index 0 $chains $bit]
  set registers [lindex $chain 5]
  set expected [list $clock $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
  set traced [list [lindex $chain 3] [llength $registers] [lindex $registers 0] [lindex $registers end]]
  if {$traced ne $expected} {
    error "chain $bit traces as {$traced}, where the stitch stage reported {$expected}"
  }
  incr stitched
}
close $channel
if {$stitched == 0} {
  error "the stitch stage's report lists no chain"
}
step "$stitched chains match the stitch stage's report in clock, length, first and last register"

# Write the chains
set out [open $::env(OUTPUT_CHAINS) w]
puts $out "# $level scan chains"
puts $out "# Written by flow/scan_chains.tcl from the routed $level ([file tail $::env(INPUT_DB)]), by tracing each chain from its scan input."
puts $out "# A chain shifts on the rising edge of its clock while scan_en is 1. Registers are listed from scan_in to scan_out,"
puts $out "# so the first one listed takes scan_in and the last one drives scan_out. The scan flops have an inverting output only:"
puts $out "# a bit reaches scan_out inverted as often as the chain's inversions say, once per register plus any inverters between."
foreach chain $chains {
  lassign $chain bit scan_in scan_out clock inversions registers
  puts $out ""
  puts $out "chain $bit"
  puts $out [format "  %-10s %s" scan_in $scan_in]
  puts $out [format "  %-10s %s" scan_out $scan_out]
  puts $out [format "  %-10s %s" clock $clock]
  puts $out [format "  %-10s %d" length [llength $registers]]
  puts $out [format "  %-10s %d" inversions $inversions]
  puts $out "  registers"
  set index 0
  foreach register $registers {
    incr index
    puts $out [format "  %6d %s" $index $register]
  }
}
close $out
step "wrote [llength $chains] chains to $::env(OUTPUT_CHAINS)"
