# Match bank timing view of one corner

source flow/fde_bank/setup.tcl

read_kit_timing $corner
read_db $results_dir/place.odb

# Read the constraints without their port drivers
# write_timing_model counts the clock port's driver into every arc, which would hide hold at the top.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
set_kit_wires

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
