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

# Report the registers, the clock gates and the memories
set registers [get_pins -hierarchical */CLK -filter "is_register_clock"]
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set memories [get_pins -filter "is_clock && direction == input" {u_entry_store.u_macro/clk u_claim_store.u_macro/rclk
  u_claim_store.u_macro/wclk}]
if {![llength $registers] || ![llength $gates] || [llength $memories] != 3} {
  error "clock: found [llength $registers] register, [llength $gates] gate and [llength $memories] memory clock pins"
}
set file [open $report w]
puts $file "registers: [clock_arrivals $registers]"
puts $file "clock gates: [clock_arrivals $gates]"
puts $file "memories: [clock_arrivals $memories]"
foreach pin $memories {
  puts $file [format "memory %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $file
report_clock_latency -include_internal_latency -digits 1 >> $report
puts "clock: registers [clock_arrivals $registers]; memories [clock_arrivals $memories]"
