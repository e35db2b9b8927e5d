# Match bank clock tree

source flow/fde_bank/setup.tcl

read_kit_corners
read_db $results_dir/place.odb
read_sdc $sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Build the register tree without the memories
set memory_clock_pins [disconnect_memory_clocks]
clock_tree_synthesis {*}$tree_options
hang_memory_clocks $memory_clock_pins $memory_gate_cell $early_memory_gates
detailed_placement

# Budget the ports from the built tree
read_sdc_with_tree $sdc_file $shift_sdc_file
estimate_parasitics -placement
report_clock_skew

# Order the chain by clock leaf now that the leaves are known
reorder_chain_by_leaf scan_in
puts "scan: removed [remove_idle_buffers] idle buffers"
estimate_parasitics -placement

# Repair setup at SS, then hold at FF with a margin in both modes
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage cts
report_stage cts
