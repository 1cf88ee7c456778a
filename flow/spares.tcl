# Spare cells

# Spread clusters of spare gates over the core after global placement, so that a metal-only change after
# release finds gates near any net. Each cluster has its own tie cell, which holds every spare input low.
set spare_share 0.005
set spare_gates {inv INVx2_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx4_ASAP7_75t_R buf BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R}
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_flop_every 4
set spare_tie TIELOx1_ASAP7_75t_R

set spare_block [ord::get_db_block]
set spare_unit [$spare_block getDbUnitsPerMicron]

# Count the logic cells, leaving out taps, macros and lanes
set logic_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    incr logic_cells
  }
}
set gates_per_cluster [expr {[llength $spare_gates] / 2 + 1.0 / $spare_flop_every}]
set cluster_count [expr {max(1, round($spare_share * $logic_cells / $gates_per_cluster))}]

# Collect the areas that spares keep out of: macros with their halo, regions and placement blockages
set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a cluster of this width fits at a point outside every keep-out
proc spare_point_free {x y width height keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Find the row that holds a point
proc spare_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# Lay a grid over the core in its own aspect, finer until enough points are free
set core [$spare_block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
set row_height [[lindex [$spare_block getRows] 0] getBBox]
set row_height [$row_height dy]
set cluster_width 0
foreach {kind master_name} $spare_gates {
  incr cluster_width [[[ord::get_db] findMaster $master_name] getWidth]
}
incr cluster_width [[[ord::get_db] findMaster $spare_flop] getWidth]
incr cluster_width [[[ord::get_db] findMaster $spare_tie] getWidth]
set cluster_rows 2
set cluster_span [expr {($cluster_width + 1) / $cluster_rows}]

set points {}
set wanted $cluster_count
for {set attempt 0} {$attempt < 8 && [llength $points] < $cluster_count} {incr attempt} {
  set columns [expr {max(1, round(sqrt(double($wanted) * $core_width / $core_height)))}]
  set rows [expr {max(1, round(double($wanted) / $columns))}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $columns) - $cluster_span / 2}]
      set y [expr {[$core yMin] + round(($j + 0.5) * $core_height / $rows)}]
      set row [spare_row_at $spare_block $x $y]
      if {$row eq "NULL"} {
        continue
      }
      set y [[$row getBBox] yMin]
      if {[spare_point_free $x $y $cluster_span [expr {$cluster_rows * $row_height}] $keepouts]} {
        lappend points [list $x $y]
      }
    }
  }
  set wanted [expr {int(ceil($wanted * 1.3))}]
}
if {[llength $points] < $cluster_count} {
  error "spare cells: [llength $points] free points for $cluster_count clusters"
}

# Take the clusters' points evenly from the free ones
set chosen {}
for {set k 0} {$k < $cluster_count} {incr k} {
  lappend chosen [lindex $points [expr {$k * [llength $points] / $cluster_count}]]
}

# Make an instance of a master at a place
proc spare_instance {block master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Create each cluster: the tie cell, then the gates and its flop in two rows beside it
set listing [open [file join $build_dir spares.txt] w]
puts $listing [format "%-20s %-24s %8s %10s %10s" name master cluster x_um y_um]
set counts [dict create]
set spare_count 0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  lassign [lindex $chosen $cluster] x0 y0
  set x $x0
  set y $y0
  set members [list tie $spare_tie]
  foreach {kind master_name} $spare_gates {
    lappend members $kind $master_name
  }
  if {$cluster % $spare_flop_every == 0} {
    lappend members flop $spare_flop
  }

  set tie_net ""
  foreach {kind master_name} $members {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set name spare_${kind}_$index
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$x + $width > $x0 + $cluster_span} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    set inst [spare_instance $spare_block $master_name $name $x $y]
    set x [expr {$x + $width}]

    # Tie every signal input of the cluster to its tie cell, and keep the gates as they are
    # A spare flop stays free of dont_touch, which would stop the clock tree builder.
    if {$kind eq "tie"} {
      set tie_net [odb::dbNet_create $spare_block spare_tie_net_$index]
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr spare_count
    }
    puts $listing [format "%-20s %-24s %8d %10.3f %10.3f" $name $master_name $cluster \
      [expr {double($x - $width) / $spare_unit}] [expr {double($y) / $spare_unit}]]
  }
}
close $listing
global_connect

step [format "spare cells: %d in %d clusters, %.2f%% of %d logic cells (%s)" $spare_count $cluster_count \
  [expr {100.0 * $spare_count / $logic_cells}] $logic_cells [join [lmap {kind count} $counts {list $kind $count}] ", "]]
