# Clock arrival report of the routed match bank at one corner

source flow/common/platform.tcl
source scripts/clock_arrivals.tcl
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

# Find the registers that clk reaches, the clock gates and the memories
# The spare flops have their clock pins tied low, so clk never reaches them and they have no arrival.
# CLOCK_REGISTERS=all takes every register clock pin, spares included, and must stop (make bank-clocks-fault).
set every [get_pins -hierarchical */CLK -filter "is_register_clock"]
set registers [lmap pin $every {
  expr {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] ? $pin : [continue]}
}]
if {[info exists ::env(CLOCK_REGISTERS)] && $::env(CLOCK_REGISTERS) eq "all"} {
  set registers $every
}
set unreached [expr {[llength $every] - [llength $registers]}]
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set memories [get_pins -filter "is_clock && direction == input" {u_entry_store.u_macro/clk u_claim_store.u_macro/rclk
  u_claim_store.u_macro/wclk}]
if {![llength $registers] || ![llength $gates] || [llength $memories] != 3} {
  error "clock: found [llength $registers] register, [llength $gates] gate and [llength $memories] memory clock pins"
}

# Summarize every group before the report is opened, so that a stop leaves no report behind
set register_line [clock_arrivals $registers]
set gate_line [clock_arrivals $gates]
set memory_line [clock_arrivals $memories]

# Write the report
set file [open $report w]
puts $file "registers: $register_line"
puts $file "registers that clk does not reach: $unreached"
puts $file "clock gates: $gate_line"
puts $file "memories: $memory_line"
foreach pin $memories {
  puts $file [format "memory %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $file
report_clock_latency -include_internal_latency -digits 1 >> $report
puts "clock: registers $register_line, $unreached more that clk does not reach; memories $memory_line"
