# Match bank global route

source flow/fde_bank/setup.tcl

read_kit_corners
read_db $results_dir/cts.odb
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Route globally
# The capacity of each layer is cut by a quarter for what the detailed router loses to vias and pin access.
set_global_routing_layer_adjustment $routing_layers 0.25
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# Repair on the routes' parasitics, setup at SS and hold at FF in both modes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
buffer_bare_inputs BUFx2_ASAP7_75t_R
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
write_stage grt
write_guides $results_dir/grt.guide
report_stage grt
