# Match bank placement

source flow/fde_bank/setup.tcl

read_kit_timing $corner
read_db $results_dir/pdn.odb
read_sdc $sdc_file
set_kit_wires
set_routing_layers -signal $routing_layers

# Place globally, timing driven
global_placement -timing_driven -density $placement_density

# Stitch the scan chain by location
stitch_scan_chain [scan_flops_in_u] scan_in scan_out

# Insert the spare clusters, out of the chain
insert_spares $spare_clusters $spare_rules

# Buffer the ports that meet logic, then repair slew, load and fanout, then setup
buffer_logic_ports BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
record_spares $results_dir/spares.tsv

estimate_parasitics -placement
write_stage place
write_verilog $results_dir/place.v
report_stage place
