# Lane partition constraints

# Pick the mode
# Sign-off names func or shift. Layout names none and gets the functional clocks with scan_en left free, so that shift paths get their hold repair too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Set the periods in ps
# In shift mode every clock port carries the 100 MHz test clock.
if {$mode eq "shift"} {
  set core_period 10000.0
  set rx_period 10000.0
} else {
  set core_period 678.0
  set rx_period 1279.8
}

# Define the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Define the PHY's receive clock
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive the inputs and load the outputs
# The session that writes the lane's timing views sets writing_views, since a view would count this driver into every arc.
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

# Give every port 40% of the test period in shift mode
# While the chains shift, no functional port is captured, so one budget serves them all.
set test_budget 4000.0

# Budget the register bus, phasor table, write port and core reset on core_clk
# Both sides of the boundary register these ports. The top takes 35% of the period and the lane 35%, which leaves 30% for skew, uncertainty and variation.
set core_inputs [get_ports {core_rst reg_valid reg_write reg_address* reg_write_data* reg_apply* phs_valid phs_index* phs_data* phs_commit wr_credit}]
set core_outputs [get_ports {reg_read_data* reg_ready phs_pending wr_valid wr_antenna* wr_numerology wr_symbol* wr_word* wr_data*}]
set core_budget [expr {$mode eq "shift" ? $test_budget : 0.65 * $core_period}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Budget the lane data from the PHY on rx_clk
set rx_budget [expr {$mode eq "shift" ? $test_budget : 510}]
set_input_delay {*}$rx_outside -max $rx_budget [get_ports rx_data*]
set_input_delay {*}$rx_outside -min 0 [get_ports rx_data*]

# Count the lane data from the clock's edge at the pin as well, in layout
# The PHY launches the data on the clock that it sends, so the data see none of the lane's tree while the capture registers see all of it. Counted only from the mean arrival, as sign-off counts it, the data would change inside the capture edge's window. Layout therefore adds delay on rx_data until both references hold, and the project's own check times the pin reference on the routed layout.
if {$mode eq "layout"} {
  set_input_delay -clock rx_clk -max $rx_budget -add_delay [get_ports rx_data*]
  set_input_delay -clock rx_clk -min 0 -add_delay [get_ports rx_data*]
}

# Budget the scan ports against their chains' clocks
# Chains 0 to 2 shift on core_clk and chain 3 on rx_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set core_scan_budget [expr {$mode eq "shift" ? $test_budget : 0.4 * $core_period}]
set rx_scan_budget [expr {$mode eq "shift" ? $test_budget : 0.4 * $rx_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$rx_outside -max $rx_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_outside -max $rx_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[3]}]

# Cut the scan outputs outside shift mode, once the chains are stitched
# Scan outputs carry nothing while scan_en is 0, and shift mode times their paths. Until layout stitches the chains, the outputs are tied low and have no path to cut.
set scan_registers [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {$mode ne "shift" && [llength $scan_registers]} {
  set_false_path -to [get_ports scan_out*]
}

# Cut the scan inputs in func mode
# With scan_en held at 0 every scan flop takes its D input, and the RTL reads no scan input, so nothing launched at scan_in reaches a register. The equivalence proof of each netlist, run with scan_en at 0, shows this. Shift mode times the same paths.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
}

# Free scan_en for layout
# Layout times shift and functional paths in one session, so it bounds scan_en as an asynchronous input, and shift setup is left to shift mode.
if {$mode eq "layout"} {
  set_max_delay 500 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*]
}

# Bound every path between core_clk and rx_clk
# The clocks are asynchronous, so a crossing is held to 500 ps from its launching register to the first synchronizer stage, or to the register that takes an elastic buffer word, whatever the trees add. Hold is cut, as no edge of one clock has a fixed place against the other.
# The clocks are not grouped. An asynchronous group takes such paths out of timing without making them safe (STA: Clock Edges and Clock Groups, section Unrelated Clocks), and it outranks every other exception, this bound included (set_clock_groups settings in Vivado, section 3.2, Priority).
set_max_delay 500 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Bound the PHY's asynchronous reset
# rx_rst_n has no clock, so it is held to 500 ps from its pin to the reset synchronizer, which takes care of its release.
set_max_delay 500 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
