# Match bank fill and detailed route

source flow/fde_bank/setup.tcl
source flow/common/route.tcl

read_kit_corners
read_db $results_dir/grt.odb
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

fill_rows
route_in_detail
time_extracted

# Repair what the routed wires broke, and route the changes
# Hold at FF moves by up to about 12 ps from the global routes' estimate, so a hold slack under half the margin is
# mended here, with the fillers taken out and put back around the new cells.
puts "route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on extracted wires"
if {[worst_slack -min] < $hold_margin / 2.0 || [worst_slack -max] < 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  fill_rows
  route_in_detail
  time_extracted
}

write_stage route
report_stage route
