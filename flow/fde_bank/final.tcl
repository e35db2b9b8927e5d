# Match bank final database, parasitics and abstract

source flow/fde_bank/setup.tcl

read_kit_corners
read_db $results_dir/route.odb
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
check_placement -verbose

# Write the final layout ahead of extraction
write_stage final
write_verilog $results_dir/final.v

# Extract the routed wires and time both corners of both modes on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage final
report_clock_skew

# Write the abstract for the top
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
