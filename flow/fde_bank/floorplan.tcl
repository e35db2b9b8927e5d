# Match bank floorplan

source flow/fde_bank/setup.tcl

# Read the netlist
read_kit_layout
read_kit_timing $corner
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_kit_wires

# Make the die and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the entry store on the west edge, mirrored so that its pins face the logic column
set entry [get_cells -filter "ref_name == fakeram_256x128" *]
place_macro -macro_name [get_full_name $entry] -location [lrange $core_area 0 1] -orientation MY

# Place the claim store in the southeast corner, its pins facing west
set claims [get_cells -filter "ref_name == fakeregfile_32x46" *]
set claims_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]]
set claims_x [expr {floor(([lindex $core_area 2] - $claims_width) / 0.054) * 0.054}]
place_macro -macro_name [get_full_name $claims] -location [list $claims_x [lindex $core_area 1]] -orientation R0

# Constrain the pins to the north edge by interface
# Each interface gets a stretch of the edge in proportion to its pins, plus a few slots so that small ones fit.
set spare_slots 8
set total 0
foreach interface $pin_groups {
  incr total [expr {[llength [get_ports $interface]] + $spare_slots}]
}
lassign $pin_span start end
set step [expr {($end - $start) / $total}]
foreach interface $pin_groups {
  set ports [get_ports $interface]
  set stop [expr {$start + $step * ([llength $ports] + $spare_slots)}]
  set names [lmap port $ports {get_full_name $port}]
  set_io_pin_constraint -pin_names $names -region top:[format %.3f $start]-[format %.3f $stop]
  set start $stop
}
place_pins -hor_layers M4 -ver_layers {M3 M5}

# Swap in the scan flops
swap_scan_flops scan_en

write_stage floorplan
report_stage floorplan
