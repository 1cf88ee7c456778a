# Changes to a routed layout

# Record each instance's master, place and orientation, and each net's pins
proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $cells $pins]
}

# List a net's instance pins by name
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

# Tell whether an instance differs from its snapshot in master, place or orientation
proc cell_changed {inst cells} {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 1
  }
  lassign [dict get $cells $name] master location orient
  return [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
}

# Legalize the new and changed cells while every other placed cell is held
proc legalize_changes {block snapshot} {
  set cells [lindex $snapshot 0]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst $cells]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Take the wires off every net whose pins changed or moved, and return the nets' names
proc unroute_changes {block snapshot} {
  lassign $snapshot cells pins
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[cell_changed $inst $cells]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $touched]
}

# Route the changes in detail, and return the nets whose wires had to come off as well
# The router can stop with DRT-1231 on a pin that it cannot reach, on a net that was not changed: take the wires off the nets that it names and route again.
proc route_changes {block route_options} {
  set blocked {}
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    foreach word [regexp -all -inline {[^\s,:;()'"]+/[^\s,:;()'"]+} $message] {
      set split [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      lappend blocked [[$iterm getNet] getName]
    }
    step "DRT-1231: [llength $blocked] more nets to route again"
    detailed_route {*}$route_options
  }
  return $blocked
}

# Count the cells resized, added, removed and moved since a snapshot, leaving out the masters named
proc count_changes {block snapshot {ignored {}}} {
  set cells [lindex $snapshot 0]
  set counts [dict create resized 0 added 0 removed 0 moved 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[[$inst getMaster] getName] in $ignored} {
      continue
    }
    if {![dict exists $cells $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } elseif {$location ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
  dict for {name record} $cells {
    if {![dict exists $present $name] && [lindex $record 0] ni $ignored} {
      dict incr counts removed
    }
  }
  return $counts
}

# Count the violations in a router report
proc router_violations {path} {
  set count 0
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Extract the routed wires with the routed repair's rules and hand them to the timer
# Those are the platform's rules scaled per layer, so that the router's extractor reads as the extract
# stage and sign-off do or a little above them.
# The router's extraction on the repair's scaled rules read one bank's presence path 21 ps better than sign-off's, so the layout goes through the extract stage's script.
set ::extract_script [file normalize [file join [file dirname [info script]] .. flow extract.tcl]]
proc extract_routed_wires {spef_path} {
  set layout_def [file rootname $spef_path].def
  write_def $layout_def
  exec env EXTRACT_SESSION=1 EXTRACT_DEF=$layout_def EXTRACT_SPEF=$spef_path openroad -no_splash -no_init -threads 4 \
    -exit -log [file rootname $spef_path]_extract.log $::extract_script > /dev/null 2>@ stderr
  if {![file exists $spef_path]} {
    error "extraction wrote no $spef_path"
  }
  read_spef $spef_path
}

# Give the worst setup and hold slack of each corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks $corner setup [format %.1f [sta::worst_slack -corner $corner -max]] \
      hold [format %.1f [sta::worst_slack -corner $corner -min]]
  }
  return $slacks
}
