# Top level clock tree

source flow/fde/setup.tcl

read_kit_corners
read_bank_corners
read_db $results_dir/place.odb
run_layout_hooks
read_sdc $sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Take the memories' clock pins off the clock
set memory_clock_pins [disconnect_memory_clocks fakeram*]

# Find the bank columns and the middle of the band
lassign [bank_columns] column_left column_pitch taps_x spine_y

# Continue the columns at their pitch east of the banks, where the band runs on past the bank row
for {set column 0} {$column < $east_columns} {incr column} {
  lappend taps_x [expr {[lindex $taps_x end] + $column_pitch}]
}

# Move each clock gate to the middle of its registers, so that it joins their column
place_clock_gates_at_sinks
detailed_placement

# Build the trunk along the spine, with one more tap for the east end past the last column
# The east tap hangs on the trunk buffer that feeds the last column's tap, so that it starts level with the columns.
set tap_nets [build_clock_trunk clk $taps_x $spine_y $trunk_stage_length]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_end [expr {$column_left + [llength $taps_x] * $column_pitch}]
set east_x [expr {($east_end + double([[$block getCoreArea] xMax]) / $dbu) / 2}]
set last_tap [lindex [lmap iterm [[lindex $tap_nets end] getITerms] {
  expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
lappend tap_nets [add_trunk_buffer east $east_x $spine_y [input_net $last_tap]]

# Hang each column's sinks, the banks among them, on its tap
assign_clock_sinks clk $tap_nets $column_left $column_pitch
detailed_placement

# Build the trees behind the clock gates first
# The column trees then balance the gates by the delay behind them, and the banks by their own insertion delay.
clock_tree_synthesis -clk_nets [gated_clock_nets] {*}$tree_options
set spread_gates [take_spread_clock_gates $tap_nets [expr {$gate_spread_columns * $column_pitch}]]
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$tree_options
clock_tree_synthesis -clk_nets bus_clk {*}$tree_options
hang_memory_clocks $memory_clock_pins "" $early_memories
detailed_placement

# Delay the early taps to meet the latest one
# The column trees differ in depth with their counts of flops and gates, by up to 45 ps. A tap a tree level later
# than the median is fed from the trunk one stage earlier first.
set_propagated_clock [all_clocks]
lassign [balance_taps $tap_nets $delay_buffer $bank_dir/fde_bank_SS.lib] tap_target delay_step

# Feed the spread clock gates from the trunk to meet the taps
feed_spread_clock_gates $spread_gates $tap_target $delay_step $delay_buffer
detailed_placement

# Order the chains by clock leaf now that the leaves are known
reorder_chains_by_leaf $scan_chains

# Delay bus_clk to meet clk at the CSR block
balance_clock_to bus_clk clk $bus_clock_radius $delay_buffer
detailed_placement

# Budget the ports from the built tree
read_sdc_with_tree $sdc_file $shift_sdc_file
estimate_parasitics -placement
report_clock_skew
report_clock_columns $reports_dir/cts_clock.rpt {*}[clock_columns] $bank_dir/fde_bank_SS.lib

# Repair setup at SS, then hold at FF with a margin in both modes
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage cts
report_stage cts
