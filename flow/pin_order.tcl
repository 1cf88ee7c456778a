# Pin order writer

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Convert database units to microns
proc um {value} {
  return [format "%.3f" [expr {double($value) / $::unit}]]
}

# Sort the signal pins onto their edges, keyed by their place along the edge
set edges {bottom {} right {} top {} left {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin [$bterm getName] has [llength $bpins] placements, where one shape is expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    set edge bottom
    set along $x
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
    set along $x
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge left
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
    set along $y
  } else {
    error "pin [$bterm getName] lies inside the die"
  }
  dict lappend edges $edge [list $along [$bterm getName] [[$box getTechLayer] getName] \
    [um $x] [um $y] [um [$box dx]] [um [$box dy]]]
}

# Write the pins edge by edge, each edge in order along it
set out [open $::env(OUTPUT_PINS) w]
puts $out "# $level pin order"
puts $out "# Written by flow/pin_order.tcl from the $level database [file tail $::env(INPUT_DB)]. Bottom and top edges run west to east, left and right edges south to north."
puts $out "# Positions are pin centres and sizes are pin shapes, in um from the die's lower left corner ([um [$die dx]] x [um [$die dy]] um)."
puts $out [format "# %-7s %5s  %-22s %-5s %10s %10s %7s %7s" edge index pin layer x y width height]
set total 0
dict for {edge pins} $edges {
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin along name layer x y width height
    incr index
    puts $out [format "%-9s %5d  %-22s %-5s %10s %10s %7s %7s" $edge $index $name $layer $x $y $width $height]
  }
  step "$edge edge: $index pins"
  incr total $index
}
close $out
step "wrote $total pins to $::env(OUTPUT_PINS)"
