# Layout settings by stage

# Select the level and its folders
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set lane_dir [file join [file dirname $build_dir] gc_lane]

set_thread_count 8

# Kit files
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set threshold_flavors {R L SL}
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set bank_master fakeram_256x128
set lane_master gc_lane

# Corners and their Liberty files
set corner_tags {slow SS fast FF typical TT}
set library_groups {
  SEQ    220123
  INVBUF 220122
  SIMPLE 211120
  AO     211120
  OA     211120
}

# Floorplan
# Outlines fixed at RTL freeze, in um
# The specification derives them from the synthesized lane at 68% start utilization and from the strip around four lanes.
set lane_die_size {236.736 63.720}
set top_die_size {986.688 196.560}
# Lane outlines snap to 1.728 um in x and 0.54 um in y, common multiples of the site, the track pitches and a row pair, so that a lane placed on that grid keeps the top's tracks and rails.
set start_utilization 0.68
set strip_aspect 5.0
set x_grid 1.728
set y_grid 0.54
set lane_core_margin_x 1.728
set lane_core_margin_y 1.08
set top_core_margin_x 1.728
set top_core_margin_y 1.08
set south_margin 4.32
set side_margin 4.32
set lane_channel 10.368
set crossbar_channel 26.0

# Give the output registers and the wires to the ifft_ pins a band above the bank row
# At 8.64 um that band overflowed global routing by 1,377 tracks, at 17.28 um by 27.
set north_margin 17.28

set bank_height 84.0
set bank_width 16.72
set bank_pin_channel 20.0
set bank_pair_gap 4.32
set bank_centre_gap 34.56
# Banks snap to 0.432 um in x and 2.16 um in y, so that their M4 pins fall on the top's M4 tracks and the rows beside them stay whole.
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 1.08

# Register port region at the top's west end
set apb_clock pclk
set register_port_width 20.0

# Lane regions
set buffer_fence_patterns {u_elastic_buffer.*}
set buffer_fence_utilization 0.70
set buffer_fence_height_share 0.40

# Name synchronizer registers by their names inside gc_sync and gc_reset_sync, as the netlist is flat
set synchronizer_patterns {*.first_stage* *.later_stages* *reset_sync.second_stage*}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set lane_south_pins {rx_*}
set top_west_pins {pclk presetn apb_* sym_* core_rst_n scan_*}
set top_north_centre_pins {ifft_*}
set top_north_centre_width 150.0
set top_clock_pin core_clk
set top_lane_pins {rx_clk rx_rst_n rx_data}

# Routing layers
if {$level eq "gc_lane"} {
  set min_signal_layer M2
  set max_signal_layer M5
  set min_clock_layer M4
  set max_clock_layer M5
} else {
  set min_signal_layer M2
  set max_signal_layer M7
  set min_clock_layer M4
  set max_clock_layer M7
}

# Global routing capacity kept back on each layer
# M3 takes most of the vias down to the cells' pins, so it keeps a fifth back. The top's M6 and M7 carry long straight wires over few pins, and their supply straps are blockages already. At a quarter on every layer, both levels overflowed on M2 and M4 while the detailed router found free tracks there.
if {$level eq "gc_lane"} {
  set routing_adjustments {M2 0.1 M3 0.2 M4 0.1 M5 0.1}
} else {
  set routing_adjustments {M2 0.1 M3 0.2 M4 0.1 M5 0.1 M6 0.05 M7 0.05}
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_spacing 0.192
set m7_strap_pitch 10.8
set tap_distance 25

# Scan chains per clock, as scan port bits
if {$level eq "gc_lane"} {
  set scan_groups {core_clk {0 1 2} rx_clk {3}}
} else {
  set scan_groups {core_clk {16 17 18 19} pclk {20}}
}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_row_band 10.0

# Placement
set density_margin 0.08
set max_placed_utilization 0.85
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Repair the top without the fastest threshold, which its many repair buffers would push over the specification's share
# Only the clock tree takes such cells there.
if {$level eq "gc_top"} {
  lappend dont_use_cells *_ASAP7_75t_SL
}

# Write pipelines across the strip: bits of a write, and the longest hop in um that one cycle covers
set write_field_bits 147
set write_hop_bound 500.0

# Keep the top's logic together: its own cells fill about a tenth of the strip, and the placer would spread them over all of it
set least_density [expr {$level eq "gc_lane" ? 0.0 : 0.60}]

# Clock tree
# Build trees of the fastest threshold: a few hundred cells, which the share of such cells allows, and the regular ones left the rx tree above its insertion limit.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_cell ICGx3_ASAP7_75t_SL
set bank_clock_buffer BUFx8_ASAP7_75t_SL
set clock_wire_layer M5

# Cluster the lane's registers under small leaves
# The estimate before routing misses each stage of a gated branch by a few ps, and at 64 registers a leaf the routed skew came out 30 to 40 ps above the tree builder's figure.
set clock_leaf_options [expr {$level eq "gc_lane" ? {-sink_clustering_size 24 -sink_clustering_max_diameter 20} : {}}]

# Drive the top's spine across the strip with larger buffers on M6, whose wires have 60% of M5's resistance
if {$level eq "gc_top"} {
  lappend clock_buffers BUFx16f_ASAP7_75t_SL
  set clock_root_buffer BUFx24_ASAP7_75t_SL
  set clock_wire_layer M6
}

# Timing repair, in ps
# Setup keeps 10 ps in hand, so that a change of placement does not reopen the block, now that the estimates and the routed repair read wires as sign-off does or a little above. Hold keeps 5 ps in hand, as flat timing across the hierarchy reads hold inside a block a few ps worse than the block alone.
set setup_margin 10.0
set hold_margin 5.0

# Keep 5 ps more of hold on the routed layout, where flat timing reads it
set routed_hold_margin 10.0

# Print a step's progress
proc step {text} {
  puts "== $::level: $text"
}

# Read Liberty for each corner named
proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $::corner_tags $corner]
    foreach flavor $::threshold_flavors {
      foreach {group date} $::library_groups {
        set name asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${date}.lib
        set path [file join $::platform lib NLDM $name]
        if {![file exists $path]} {
          set path $path.gz
        }
        read_liberty -corner $corner $path
      }
    }
    if {$::level eq "gc_top"} {
      read_liberty -corner $corner [file join $::platform lib NLDM $::bank_master.lib]
      read_liberty -corner $corner [file join $::lane_dir gc_lane_$corner.lib]
    }
  }
}

# Read the kit's LEF and the level's macros
proc read_lefs {} {
  read_lef $::tech_lef
  foreach flavor $::threshold_flavors {
    read_lef [file join $::platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  if {$::level eq "gc_top"} {
    read_lef [file join $::platform lef $::bank_master.lef]
    read_lef [file join $::lane_dir gc_lane.lef]
  }
}

# Open a checkpoint with timing, with clocks propagated once a tree is built
proc open_checkpoint {path {corners {slow fast}} {tree_built 0}} {
  read_libraries $corners
  read_db $path
  read_timing_constraints $tree_built
}

# Read constraints and wire values
proc read_timing_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source [file join [file dirname [dict get [info frame 0] file]] parasitics.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# Write a checkpoint and, where named, its DEF
proc save_checkpoint {path {def ""}} {
  write_db $path
  if {$def ne ""} {
    write_def $def
  }
}

# Sum the area of standard cells
proc standard_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [$block getDbUnitsPerMicron]
  return [expr {$area / ($unit * $unit)}]
}

# Snap a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Snap a length to the nearest grid point
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Convert microns to database units
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the lane height that makes the strip five times as long as it is high
# With four lanes of area A and height H side by side, 5 (H + fixed height) = 4 A / H + fixed width, a quadratic in H.
proc lane_height_for_strip {lane_area} {
  set fixed_height [expr {$::south_margin + $::crossbar_channel + $::bank_height + $::north_margin}]
  set fixed_width [expr {2 * $::side_margin + 3 * $::lane_channel}]
  set a $::strip_aspect
  set b [expr {$::strip_aspect * $fixed_height - $fixed_width}]
  set c [expr {-4.0 * $lane_area}]
  return [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
}

# Find the synchronizer registers
proc synchronizer_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $::synchronizer_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {$::level eq "gc_lane" && [llength $found] == 0} {
    error "no synchronizer register matches $::synchronizer_patterns"
  }
  return $found
}

# Collect instances of one master in name order
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# List the lanes in lane order, which is their name order
proc lanes_in_order {block} {
  return [instances_of $block $::lane_master]
}

# Find registers clocked by one clock
proc registers_of_clock {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    lappend found [$block findInst [get_full_name $cell]]
  }
  return $found
}

# Report timing
# Setup binds at the slow corner and hold at the fast one, so the worst of both corners gives each.
proc report_slow_timing {title} {
  puts "-- $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
