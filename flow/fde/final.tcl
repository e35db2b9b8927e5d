# Top level final database and parasitics

source flow/fde/setup.tcl

read_kit_corners
read_bank_corners
read_db $results_dir/route.odb
run_layout_hooks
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
report_clock_columns $reports_dir/final_clock.rpt {*}[clock_columns] $bank_dir/fde_bank_SS.lib
