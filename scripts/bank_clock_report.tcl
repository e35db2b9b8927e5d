# Clock arrival report of the routed match bank at one corner

source flow/common/platform.tcl
set build build/flow/fde_bank
set corner $::env(CORNER)
set report $::env(CLOCK_REPORT)

# Read the routed layout, the cells of one corner and the extracted wires
read_kit_layout
read_def $build/final.def
read_kit_timing $corner
set ::clock_tree_built 1
read_sdc constraints/fde_bank_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
puts "clock: timing $corner on $build/final.def"

# Sum up the arrivals at a list of clock pins
proc arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {![llength $values]} {
    error "clock: no clock pins to report"
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [format "%d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" [llength $values] $least $most \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$most - $least}]]
}

# Report the registers, the clock gates and the memories
set registers [get_pins -hierarchical */CLK -filter "is_register_clock"]
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set memories [get_pins -filter "is_clock && direction == input" {u_entry_store.u_macro/clk u_claim_store.u_macro/rclk
  u_claim_store.u_macro/wclk}]
set file [open $report w]
puts $file "registers: [arrivals $registers]"
puts $file "clock gates: [arrivals $gates]"
puts $file "memories: [arrivals $memories]"
close $file
report_clock_latency -include_internal_latency -digits 1 >> $report
puts "clock: registers [arrivals $registers]; memories [arrivals $memories]"
