# Flat timing across the hierarchy
# Times the routed top with every bank instance as its own routed netlist and parasitics, in one mode at one
# corner: MODE (func or shift) and CORNER (SS or FF) come from the environment. TOP_LEVEL and FLAT_BANKS name
# another top level and its bank count, fde with 16 by default.

source flow/common/platform.tcl
set mode $::env(MODE)
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "fde"}]
set bank_count [expr {[info exists ::env(FLAT_BANKS)] ? $::env(FLAT_BANKS) : 16}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/flow/fde"}]
set bank_dir build/flow/fde_bank
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]
file mkdir $report_dir

# Read both levels' final netlists
foreach file [list $bank_dir/final.v $top_dir/final.v $bank_dir/final.spef $top_dir/final.spef] {
  if {![file exists $file]} {
    puts "flat timing: FAIL, missing $file"
    exit 1
  }
}
read_kit_timing $corner
read_verilog $bank_dir/final.v
read_verilog $top_dir/final.v
link_design $top

# Read the constraints as after the clock tree
set ::clock_tree_built 1
read_sdc constraints/fde_$mode.sdc
set_propagated_clock [all_clocks]

# Give the bank's memories the wider derate of the bank's own constraints
# The top's constraints derate only its own memories, and the entry and claim store views are typical only too.
set bank_derates 0
set file [open constraints/fde_bank_$mode.sdc]
foreach line [split [read $file] "\n"] {
  if {![regexp {^set_timing_derate .*\[get_lib_cells (.*)\]$} $line -> pattern]} {
    continue
  }
  set lib_cells [get_lib_cells {*}$pattern]
  if {[llength $lib_cells] == 0} {
    puts "flat timing: FAIL, no library cell matches $pattern"
    exit 1
  }
  eval $line
  incr bank_derates
  puts "flat timing: bank derate applied to [llength $lib_cells] memory views: $line"
}
close $file
if {$bank_derates != 2} {
  puts "flat timing: FAIL, $bank_derates memory derates found in constraints/fde_bank_$mode.sdc, 2 expected"
  exit 1
}

# Read the parasitics, the bank's once for each instance
read_spef $top_dir/final.spef
set banks [get_cells -filter "ref_name == fde_bank" *]
if {[llength $banks] != $bank_count} {
  puts "flat timing: FAIL, [llength $banks] bank instances, $bank_count expected"
  exit 1
}
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_dir/final.spef
}

# Take the scope that holds the banks, u_fde. in a derivative
regsub {g_bank.*$} [get_full_name [lindex $banks 0]] {} bank_scope

# Report the clock arrival at every register and memory, top and banks alike
source scripts/clock_arrivals.tcl
set clock_report $report_dir/${mode}_${corner}_clocks.rpt
set file [open $clock_report w]
foreach clock {clk bus_clk} {
  set top_pins {}
  set bank_pins {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock"] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    if {[string match "${bank_scope}g_bank*" [get_full_name $pin]]} {
      lappend bank_pins $pin
    } else {
      lappend top_pins $pin
    }
  }
  puts $file "$clock, top cells: [clock_arrivals $top_pins]"
  puts $file "$clock, bank cells: [clock_arrivals $bank_pins]"
  puts "flat clock $mode $corner $clock: top [clock_arrivals $top_pins]; banks [clock_arrivals $bank_pins]"
}
set memory_pins [get_pins -hierarchical -filter "is_clock && direction == input" {*/clk */rclk */wclk}]
set memory_pins [lmap pin $memory_pins {
  expr {[string match fake* [get_property [get_property $pin instance] ref_name]] ? $pin : [continue]}
}]
puts $file "memories: [clock_arrivals $memory_pins]"
puts "flat clock $mode $corner memories: [clock_arrivals $memory_pins]"
close $file

# Report the worst paths and the slack
set report $report_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, %d bank instances, report %s" \
  $mode $corner $setup $hold [llength $banks] $report]
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"
