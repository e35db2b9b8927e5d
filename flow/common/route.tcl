# Fill, detailed routing and extraction

# Fill the rows with decap and filler cells of every threshold voltage
# Decap cells have M1 inside them, which can break spacing to wires drawn before them, so the router sees them first.
proc fill_rows {} {
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# Route in detail on the global routes, between the level's routing layers
proc route_in_detail {} {
  global reports_dir routing_layers
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}

# Time both corners of both modes on the extracted wires
proc time_extracted {} {
  global platform results_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results_dir/route.spef
  read_spef $results_dir/route.spef
}

# Report the extracted slack and limit misses, and return whether they call for a repair
# A hold slack under half its margin, a setup slack under its margin or a slew or load over its limit is mended.
proc extracted_misses {label} {
  global hold_margin setup_margin
  set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "$label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, $limit_misses slew\
    and load misses on extracted wires"
  return [expr {[worst_slack -min] < $hold_margin / 2.0 || [worst_slack -max] < $setup_margin || $limit_misses}]
}

