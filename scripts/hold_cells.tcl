# Hold cells of a routed level

source flow/common/platform.tcl
source flow/common/clock.tcl
set_thread_count 2
set level [expr {[info exists ::env(HOLD_CELLS_LEVEL)] ? $::env(HOLD_CELLS_LEVEL) : "fde_bank"}]
if {$level ni {fde_bank fde}} {
  puts "hold cells: FAIL, unknown level $level"
  exit 1
}
set database [expr {[info exists ::env(HOLD_CELLS_DB)] ? $::env(HOLD_CELLS_DB) : "build/flow/$level/final.odb"}]
set parasitics [file rootname $database].spef
set report $::env(HOLD_CELLS_REPORT)
set constraints [list constraints/${level}_func.sdc constraints/${level}_shift.sdc]
set bank_dir [expr {[info exists ::env(HOLD_CELLS_BANK_DIR)] ? $::env(HOLD_CELLS_BANK_DIR) : "build/flow/fde_bank"}]
set bank_views [dict create]
if {$level eq "fde"} {
  foreach corner {SS FF} {
    dict set bank_views $corner $bank_dir/fde_bank_$corner.lib
  }
}

# Read the routed level in both modes with its extracted wires, and the top's banks by their timing views
foreach file [list $database $parasitics {*}$constraints {*}[dict values $bank_views]] {
  if {![file exists $file]} {
    puts "hold cells: FAIL, missing $file"
    exit 1
  }
}
read_kit_corners
dict for {corner view} $bank_views {
  read_liberty -corner $corner $view
  lappend ::kit_libraries($corner) $view
}
read_db $database
read_sdc_with_tree {*}$constraints
read_spef $parasitics

# Find the cells that hold repair put in
# Repair names its cells hold<N>. The HB delay cells are barred outside hold repair, so each of them is taken too.
set cells {}
set areas [dict create]
set by_name 0
set by_master 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set named [string match hold* [$inst getName]]
  set delay_cell [string match HB* [[$inst getMaster] getName]]
  incr by_name $named
  incr by_master $delay_cell
  if {$named || $delay_cell} {
    lappend cells [$inst getName]
    set master [$inst getMaster]
    dict set areas [$inst getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "hold cells: [llength $cells] cells in $database, $by_name named hold*, $by_master HB delay cells"
puts "hold cells: [format %.2f [tcl::mathop::+ 0.0 {*}[dict values $areas]]] um2 of cells"
if {![llength $cells]} {
  puts "hold cells: FAIL, no hold cell found"
  exit 1
}

# Return whether a pin belongs to a hardened block other than a memory
proc on_block {pin} {
  set cell [get_property $pin instance]
  return [expr {![string match fake* [get_property $cell ref_name]]
    && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]}]
}

# Name the kind of a path's endpoint
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    return "memory pin"
  }
  if {[on_block $pin]} {
    return "bank input pin"
  }
  set register_pins {SI "scan input" D "register D" SE "scan enable"}
  set port [get_property [get_property $pin liberty_port] name]
  if {[dict exists $register_pins $port]} {
    return [dict get $register_pins $port]
  }
  return "pin $port"
}

# Name the kind of a path's startpoint
# The top's inputs are told apart by the prefix of their names (pix_*, load_*, csr_*), as its constraints group them.
# A path out of a bank starts at the bank's clock pin, through the clock-to-output arc of its timing view.
proc startpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    if {$::level eq "fde"} {
      return "input [regsub {_.*$} [get_full_name $pin] {_*}]"
    }
    return "input port"
  }
  if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
    return "memory"
  }
  if {[on_block $pin]} {
    return "bank output pin"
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
set end_width [tcl::mathfunc::max 32 {*}[lmap key $keys {string length [lindex $key 0]}]]
set start_width [tcl::mathfunc::max 28 {*}[lmap key $keys {string length [lindex $key 1]}]]
puts $file [format "%-*s %-*s %6s %10s %12s" $end_width Endpoint $start_width Startpoint Cells Endpoints "Worst hold"]
foreach key $keys {
  lassign $key end_kind start_kind
  set slacks [dict values [dict get $group_endpoints $key]]
  set line [format "%-*s %-*s %6d %10d %9.1f ps" $end_width $end_kind $start_width $start_kind \
    [llength [dict get $groups $key]] [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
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

# List the cells with their group, for the power split
set listing [file rootname $report].tsv
set file [open $listing w]
puts $file "cell\tmaster\tarea_um2\tendpoint\tstartpoint"
foreach key $keys {
  foreach name [dict get $groups $key] {
    set master [get_property [get_cells $name] ref_name]
    puts $file [join [list $name $master [format %.5f [dict get $areas $name]] {*}$key] \t]
  }
}
close $file
puts "hold cells: list $listing"

# Report the worst hold path through any cell of each group that holds a twentieth of the cells or more
set worst_report [file rootname $report]_worst.rpt
set file [open $worst_report w]
puts $file "Worst hold paths through the largest groups of hold cells of $database"
close $file
foreach key $keys {
  set members [dict get $groups $key]
  if {[llength $members] * 20 < [llength $cells]} {
    continue
  }
  set outputs [get_pins -of_objects [get_cells $members] -filter "direction == output"]
  set file [open $worst_report a]
  puts $file "\nWorst hold path through the [llength $members] cells of [join $key { from }]"
  close $file
  report_checks -path_delay min -through $outputs -format full_clock_expanded -digits 1 >> $worst_report
  puts "hold cells: worst path of [join $key { from }] in $worst_report"
}
