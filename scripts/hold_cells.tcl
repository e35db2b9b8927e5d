# Hold cells of the routed match bank

source flow/common/platform.tcl
source flow/common/clock.tcl
set_thread_count 2
set database [expr {[info exists ::env(HOLD_CELLS_DB)] ? $::env(HOLD_CELLS_DB) : "build/flow/fde_bank/final.odb"}]
set parasitics [file rootname $database].spef
set report $::env(HOLD_CELLS_REPORT)

# Read the routed bank in both modes with its extracted wires
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "hold cells: FAIL, missing $file"
    exit 1
  }
}
read_kit_corners
read_db $database
read_sdc_with_tree constraints/fde_bank_func.sdc constraints/fde_bank_shift.sdc
read_spef $parasitics

# Find the cells that hold repair put in
# Repair names its cells hold<N>. The HB delay cells are barred outside hold repair, so each of them is taken too.
set cells {}
set by_name 0
set by_master 0
foreach inst [[ord::get_db_block] getInsts] {
  set named [string match hold* [$inst getName]]
  set delay_cell [string match HB* [[$inst getMaster] getName]]
  incr by_name $named
  incr by_master $delay_cell
  if {$named || $delay_cell} {
    lappend cells [$inst getName]
  }
}
puts "hold cells: [llength $cells] cells in $database, $by_name named hold*, $by_master HB delay cells"
if {![llength $cells]} {
  puts "hold cells: FAIL, no hold cell found"
  exit 1
}

# Name the kind of a path's endpoint
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    return "memory pin"
  }
  set register_pins {SI "scan input" D "register D" SE "scan enable"}
  set port [get_property [get_property $pin liberty_port] name]
  if {[dict exists $register_pins $port]} {
    return [dict get $register_pins $port]
  }
  return "pin $port"
}

# Name the kind of a path's startpoint
proc startpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "input port"
  }
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    return "memory"
  }
  return "register"
}

# Return one name for a list of kinds, or all of them where they differ
proc kind_of {kinds} {
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} {
    return [lindex $kinds 0]
  }
  return "mixed ([join $kinds {, }])"
}

# Trace each cell forward to its endpoints and back to its startpoints
set groups [dict create]
set group_endpoints [dict create]
set input_buses [dict create]
foreach name $cells {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set endpoints [get_fanout -from $output -endpoints_only -flat -trace_arcs all]
  set startpoints [get_fanin -to $input -startpoints_only -flat -trace_arcs all]
  if {![llength $endpoints] || ![llength $startpoints]} {
    puts "hold cells: FAIL, $name has [llength $startpoints] startpoints and [llength $endpoints] endpoints"
    exit 1
  }
  set end_kind [kind_of [lmap pin $endpoints {endpoint_kind $pin}]]
  set start_kind [kind_of [lmap pin $startpoints {startpoint_kind $pin}]]
  set buses [lsort -unique [lmap pin $startpoints {
    expr {[get_property $pin is_port] ? [regsub {\[[0-9]+\]$} [get_full_name $pin] {}] : [continue]}
  }]]
  foreach bus $buses {
    dict incr input_buses $bus
  }
  set key [list $end_kind $start_kind]
  dict lappend groups $key $name
  foreach pin $endpoints {
    dict set group_endpoints $key [get_full_name $pin] [get_property $pin slack_min]
  }
}

# Report each group, largest first, with its endpoints and their worst hold slack
set keys [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::groups $a]] - [llength [dict get $::groups $b]]}
}}} [dict keys $groups]]
set file [open $report w]
set worst [format %.1f [worst_slack -min]]
puts $file "Hold cells of $database, [llength $cells] in all, worst hold slack $worst ps\n"
puts "hold cells: worst hold slack of the level $worst ps"
puts $file [format "%-32s %-28s %6s %10s %12s" Endpoint Startpoint Cells Endpoints "Worst hold"]
foreach key $keys {
  lassign $key end_kind start_kind
  set slacks [dict values [dict get $group_endpoints $key]]
  set line [format "%-32s %-28s %6d %10d %9.1f ps" $end_kind $start_kind [llength [dict get $groups $key]] \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  puts $file $line
  puts "hold cells: $line"
}

# Report the input buses behind the cells on input paths
puts $file "\nCells on paths from an input port, by bus\n"
foreach bus [lsort [dict keys $input_buses]] {
  puts $file [format "%-32s %6d" $bus [dict get $input_buses $bus]]
  puts "hold cells: from input $bus: [dict get $input_buses $bus]"
}
close $file

# Report the worst hold path through the first cell of each group
foreach key $keys {
  set first [lindex [dict get $groups $key] 0]
  set output [get_pins -of_objects [get_cells $first] -filter "direction == output"]
  set file [open $report a]
  puts $file "\nWorst hold path through $first, first of [join $key { from }]"
  close $file
  report_checks -path_delay min -through $output -format full_clock_expanded -digits 1 >> $report
}
puts "hold cells: report $report"
