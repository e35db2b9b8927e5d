# Clock arrival report of the routed top level at one corner

source flow/common/platform.tcl
source flow/fde/clock_trunk.tcl
source scripts/clock_arrivals.tcl
set build build/flow
set corner $::env(CORNER)
set report $::env(CLOCK_REPORT)

# Read the routed layout, the cells of one corner and the extracted wires
read_kit_layout
read_lef $build/fde_bank/fde_bank.lef
read_def $build/fde/final.def
read_kit_timing $corner
read_liberty $build/fde_bank/fde_bank_$corner.lib
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/fde/final.spef
puts "clock: timing $corner on $build/fde/final.def"

# Average each flop's early and late arrival, the measure that sign-off takes
# The column report gives the late arrival alone, which carries the late derate. Both clocks are summed before any
# report is written, so that a stop leaves none behind.
set middle_lines {}
foreach clock {clk bus_clk} {
  set pins [lmap entry [flop_clock_pins $clock] {lindex $entry 0}]
  set middles [lmap pin $pins {
    expr {([finite_arrival $pin arrival_min_rise] + [finite_arrival $pin arrival_max_rise]) / 2.0}
  }]
  lappend middle_lines [format "%s %d flops, mean of early and late arrival %.1f ps" $clock [llength $middles] \
    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
}

# Report each column's flops and banks, the memories and bus_clk
report_clock_columns $report {*}[clock_columns] $build/fde_bank/fde_bank_$corner.lib
set file [open $report a]
foreach line $middle_lines {
  puts $file $line
  puts "clock: $line"
}
close $file
report_clock_skew -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
