# Match bank timing view of one corner

source flow/fde_bank/setup.tcl

read_kit_timing $corner
read_db $results_dir/final.odb

# Read the constraints without their port drivers
# write_timing_model counts the clock port's driver into every arc, which would hide hold at the top.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
read_sdc_with_tree $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
set_kit_wires

# Time the routed wires
read_spef $results_dir/final.spef
report_checks -path_delay min_max -format end > $reports_dir/views_$corner.rpt
write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
