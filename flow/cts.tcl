# Clock tree

source [file join [file dirname [info script]] common.tcl]

read_lefs
open_checkpoint $::env(INPUT_DB) {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# Take the banks off the clock, so that the builder times them with the registers
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set iterm [$inst findITerm clk]
    lappend bank_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

# Drive each gated branch from a stronger clock gate
# The netlist's gates are the weakest size, and each one's branch came out about 50 ps later than the ungated registers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Build the trees, with the options that the flow's make files give
# The top bars the fastest threshold from repair, so the clock cells are freed for the tree alone.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -balance_levels \
  {*}$clock_leaf_options {*}$tree_options

# List the nets of a tree below a net that drive register clock pins
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master_name]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each bank on the register tree of its own clock net, beside the leaf nearest to its pin
# A bank's clock pin loads as much as fifty registers, so it gets a buffer of its own at the pin, fed by the input of that leaf's buffer. Hung on the leaf itself it made the leaf 50 ps late.
set index 0
foreach {inst net} $bank_clocks {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [register_leaves $net] {
    lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below the clock net of [$inst getName]"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set source $best
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set source [[$leaf_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] bank_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $bank_net
  [$inst findITerm clk] connect $bank_net
  incr index
}
global_connect
detailed_placement

# Set the repair's price where the tools take one
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Time port budgets from the built tree and repair
read_timing_constraints 1
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slow_timing "after clock tree"

save_checkpoint $::env(OUTPUT_DB) $::env(OUTPUT_DEF)
