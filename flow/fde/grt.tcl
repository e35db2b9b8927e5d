# Top level global route

source flow/fde/setup.tcl

read_kit_corners
read_bank_corners
read_db $results_dir/cts.odb
run_layout_hooks
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Route globally
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route, and return the congested edges that the router's final table counts
# The router writes its congestion report only when some edge is over its derated capacity, so a missing report
# counts none only where the table says so too. Old reports are deleted first, so that none is read again.
proc route_counted {report args} {
  file delete $report
  utl::teeStringBegin
  if {[catch {global_route -congestion_report_file $report -verbose {*}$args} message]} {
    utl::teeStringEnd
    error $message
  }
  set log [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
  if {![llength $totals]} {
    error "grt: the router printed no congestion table"
  }
  return [lindex $totals end]
}
set congested [route_counted $reports_dir/congestion.rpt]

# Stop on a gcell edge over its tracks, or on more than a few into the reserve
# Repairs on detoured routes only chase the detours, so a congested route is mended in the floorplan or placement.
# An edge's tracks are taken as its capacity with the largest reserve given back.
proc count_overflow {file_name congested} {
  global layer_adjustments
  set reserve [tcl::mathfunc::max {*}[dict values $layer_adjustments]]
  if {![file exists $file_name]} {
    if {$congested != 0} {
      error "grt: no congestion report, while the router's table counts $congested congested edges"
    }
    puts "grt: no congestion report written, and the router's table counts no congested edge"
    return {0 0}
  }
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set into_reserve 0
  set over_tracks 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr into_reserve
    if {$usage > $capacity / (1.0 - $reserve)} {
      incr over_tracks
    }
  }
  return [list $into_reserve $over_tracks]
}
lassign [count_overflow $reports_dir/congestion.rpt $congested] into_reserve over_tracks
puts "grt: $into_reserve gcell edges into the reserve, $over_tracks over their tracks"
if {$over_tracks || $into_reserve > $reserve_overflow_limit} {
  error "grt: congested, see $reports_dir/congestion.rpt"
}

# Repair on the routes' parasitics, setup at SS and hold at FF in both modes
# Setup is repaired to its margin here as well. The load port paths take hold cells at FF and then lose setup on the
# extracted wires, and from -36.8 ps there the route stage brought one back only to +2.8 ps, which sign-off read as
# -2.7 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
set congested [route_counted $reports_dir/congestion_repaired.rpt -end_incremental]
lassign [count_overflow $reports_dir/congestion_repaired.rpt $congested] into_reserve over_tracks
puts "grt: after repair, $into_reserve gcell edges into the reserve, $over_tracks over their tracks"
check_placement -verbose

estimate_parasitics -global_routing
write_stage grt
write_guides $results_dir/grt.guide
report_stage grt
