# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_lefs
read_libraries {slow}
read_verilog $::env(NETLIST)
link_design $level
read_timing_constraints
set block [ord::get_db_block]

# Size a lane from its synthesized area
proc lane_outline {block} {
  set cell_area [standard_cell_area $block]
  set core_area [expr {$cell_area / $::start_utilization}]
  set core_height [snap [lane_height_for_strip $core_area] $::y_grid]
  set core_width [expr {$core_area / $core_height}]
  set die_width [snap_up [expr {$core_width + 2 * $::lane_core_margin_x}] $::x_grid]
  set die_height [expr {$core_height + 2 * $::lane_core_margin_y}]
  step [format "cell area %.1f um2, core %.1f x %.1f um at %.0f%%" $cell_area \
    [expr {$die_width - 2 * $::lane_core_margin_x}] $core_height [expr {100 * $::start_utilization}]]
  lassign $::lane_die_size fixed_width fixed_height
  step [format "derived die %.3f x %.3f um, fixed die %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
  return [list $fixed_width $fixed_height $::lane_core_margin_x $::lane_core_margin_y]
}

# Size the strip around four lanes and the bank row
proc top_outline {} {
  set lane [[ord::get_db] findMaster $::lane_master]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_width [expr {double([$lane getWidth]) / $unit}]
  set lane_height [expr {double([$lane getHeight]) / $unit}]
  set die_width [expr {2 * $::side_margin + 4 * $lane_width + 3 * $::lane_channel}]
  set bank_row_y [snap_up [expr {$::south_margin + $lane_height + $::crossbar_channel}] $::macro_grid_y]
  set die_height [snap_up [expr {$bank_row_y + $::bank_height + $::north_margin}] $::y_grid]
  step [format "lane %.3f x %.3f um, strip %.3f x %.3f um (%.2f to 1)" $lane_width $lane_height \
    $die_width $die_height [expr {$die_width / $die_height}]]
  lassign $::top_die_size fixed_width fixed_height
  step [format "fixed strip %.3f x %.3f um" $fixed_width $fixed_height]
  return [list $fixed_width $fixed_height $::top_core_margin_x $::top_core_margin_y]
}

# Make a region and put instances into it
proc make_region {block name type box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  step [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] $x1 $y1 $x2 $y2]
}

# Sum the area of some instances, counting each plain flop at the size of its scan twin
proc instance_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
      set master [$db findMaster [dict get $::scan_flop_map $drive]_ASAP7_75t_$flavor]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / ($unit * $unit)}]
}

# Find the gates whose inputs all come from a set of cells or from such gates
# The read multiplexer of the elastic buffer is named by synthesis, not by its module, and depends on the buffer's registers alone. Left out of the fence, it would have to sit outside it and every entry's word would cross the fence's edge.
proc fed_only_by {block insts} {
  set member [dict create]
  foreach inst $insts {
    dict set member [$inst getName] 1
  }
  set found {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $member [$inst getName]] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr inputs
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![dict exists $member [[$driver getInst] getName]]} {
          set inside 0
          break
        }
      }
      if {$inputs > 0 && $inside} {
        dict set member [$inst getName] 1
        lappend found $inst
        set changed 1
      }
    }
  }
  return $found
}

# Fence the elastic buffer, its read multiplexer and its synchronizers
proc lane_regions {block core} {
  lassign $core core_x1 core_y1 core_x2 core_y2
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]

  # Collect the buffer's cells and every synchronizer register
  set buffer_cells {}
  foreach inst [$block getInsts] {
    foreach pattern $::buffer_fence_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend buffer_cells $inst
        break
      }
    }
  }
  foreach inst [synchronizer_instances $block] {
    if {[lsearch -exact $buffer_cells $inst] < 0} {
      lappend buffer_cells $inst
    }
  }
  set buffer_cells [concat $buffer_cells [fed_only_by $block $buffer_cells]]

  # Centre the buffer fence between the rx logic along the south edge and the core logic
  set fence_height [snap [expr {$::buffer_fence_height_share * $core_height}] $::y_grid]
  set fence_width [expr {[instance_area $buffer_cells] / ($::buffer_fence_utilization * $fence_height)}]
  set fence_width [expr {min($fence_width, $core_width)}]
  set fence_x1 [snap [expr {$core_x1 + ($core_width - $fence_width) / 2}] $::x_grid]
  set fence_x2 [snap [expr {$fence_x1 + $fence_width}] $::x_grid]
  set fence_y1 [snap [expr {$core_y1 + ($core_height - $fence_height) / 2}] $::y_grid]
  set fence_y2 [expr {$fence_y1 + $fence_height}]
  make_region $block elastic_buffer EXCLUSIVE [list $fence_x1 $fence_y1 $fence_x2 $fence_y2] $buffer_cells
}

# Keep the register port's pclk logic at the west end, beside its pins
# The placer would pull it towards the bank row, and the pclk tree would then span a third of the strip.
proc top_regions {block core} {
  lassign $core core_x1 core_y1 core_x2 core_y2
  set registers [registers_of_clock $::apb_clock]
  set cells [concat $registers [fed_only_by $block $registers]]
  set lane_top [expr {$::south_margin + double([[[ord::get_db] findMaster $::lane_master] getHeight]) / [$block getDbUnitsPerMicron]}]
  set y1 [snap_up [expr {$lane_top + $::macro_halo}] $::y_grid]
  set x2 [snap_up [expr {$core_x1 + $::register_port_width}] $::x_grid]
  make_region $block register_port INCLUSIVE [list $core_x1 $y1 $x2 $core_y2] $cells
}

# Choose the outline
if {$level eq "gc_lane"} {
  lassign [lane_outline $block] die_width die_height margin_x margin_y
} else {
  lassign [top_outline] die_width die_height margin_x margin_y
}

# Make rows and tracks
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site_name
source [file join $platform openRoad make_tracks.tcl]

# Keep the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synthesized_area [standard_cell_area $block]

# Fence the lane's regions, or place the top's register port
if {$level eq "gc_lane"} {
  lane_regions $block $core
} else {
  top_regions $block $core
}

save_checkpoint $::env(OUTPUT_DB)
