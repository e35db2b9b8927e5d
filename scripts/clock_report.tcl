# Clock arrival report of the routed top level at one corner

source flow/common/platform.tcl
source flow/fde/clock_trunk.tcl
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

# Report each column's flops and banks, the memories and bus_clk
report_clock_columns $report {*}[clock_columns] $build/fde_bank/fde_bank_$corner.lib
report_clock_skew -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
