# Top level fill and detailed route

source flow/fde/setup.tcl

read_kit_corners
read_bank_corners
read_db $results_dir/grt.odb
run_layout_hooks
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer

# Fill the rows with decap and filler cells of every threshold voltage
# Decap cells have M1 inside them, which can break spacing to wires drawn before them, so the router sees them first.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
proc fill_rows {} {
  global fillers
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
fill_rows

# Route in detail on the global routes
detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Time both corners of both modes on the extracted wires
proc time_extracted {} {
  global platform results_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results_dir/route.spef
  read_spef $results_dir/route.spef
}
time_extracted

# Repair what the routed wires broke, and route the changes
# A hold slack under half its margin, a setup slack under its margin or a slew or load over its limit is mended here,
# with the fillers taken out and put back around the new cells. Slew is repaired with a margin, because one hold cell
# on a long wire ended 2.9% over its limit on the extracted wires.
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, $limit_misses slew\
  and load misses on extracted wires"
if {[worst_slack -min] < $hold_margin / 2.0 || [worst_slack -max] < $setup_margin || $limit_misses} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  fill_rows
  detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  time_extracted
}

write_stage route
report_stage route
