# Top level fill and detailed route

source flow/fde/setup.tcl
source flow/common/route.tcl

read_kit_corners
read_bank_corners
read_db $results_dir/grt.odb
run_layout_hooks
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

fill_rows
route_in_detail
time_extracted

# Repair what the routed wires broke, and route the changes
# The fillers are taken out and put back around the new cells. Slew is repaired with a margin, because one hold cell
# on a long wire ended 2.9% over its limit on the extracted wires.
if {[extracted_misses route]} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  fill_rows
  route_in_detail
  time_extracted
}

write_stage route
report_stage route
