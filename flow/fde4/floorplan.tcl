# Derivative floorplan

source flow/fde/setup.tcl
source flow/fde/floorplan_steps.tcl

# Read the netlist
read_top_netlist

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster fde_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set memory_master [[ord::get_db] findMaster fakeram_256x64]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set pair_width [expr {2 * $memory_width}]

# Add up the synthesized area
set area [synthesized_area $bank_master]

# Make the fixed die
set width $die_width
set height $die_height
set free [expr {$width * $height - $keepout * $keepout}]
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um, keep-out [format %.3f $keepout] um,\
  [format %.0f $area] um2 synthesized fill [format %.1f [expr {100.0 * $area / $free}]]% of [format %.0f $free] um2"
set core_top [expr {$height - $core_margin}]
set core_right [expr {$width - $core_margin}]
make_die_with_keepout $width $height $keepout

# Place the bank row along the north edge, mirrored to face the band
# The stacked pairs need their own width and a channel on each side beside the row.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fde_bank" *] {get_full_name $cell}]]
set bank_pitch [expr {$bank_width + $bank_channel}]
set row_end [expr {$core_margin + [llength $banks] * $bank_pitch - $bank_channel}]
set stack_space [expr {$width - $keepout - $row_end}]
if {$stack_space < $pair_width + 2 * $bank_channel} {
  error "floorplan: [format %.1f $stack_space] um between the bank row and the keep-out cannot hold a pair"
}
set north_y [expr {floor(($core_top - $bank_height) / 0.27) * 0.27}]
for {set index 0} {$index < [llength $banks]} {incr index} {
  set x [expr {$core_margin + $index * $bank_pitch}]
  place_macro -macro_name [lindex $banks $index] -location [list [format %.3f $x] $north_y] -orientation MX
}
puts "floorplan: [llength $banks] banks in the north row, x [format %.3f $core_margin] to [format %.3f $row_end]"

# Keep cells out of the band in front of each bank's pins
clear_bank_pins $bank_master $bank_pin_clearance

# Stack the last rule lanes' pairs between the bank row and the keep-out, pins facing the channels on either side
lassign [front_end_memories] line_memories lane_memories
set band_lanes [expr {[llength $lane_memories] - 2 * $stacked_lane_pairs}]
set stacked [lrange $lane_memories $band_lanes end]
set stack_x [expr {round(($row_end + ($stack_space - $pair_width) / 2) / 0.054) * 0.054}]
set stack_y [expr {ceil(($north_y + ($core_top - $north_y - $stacked_lane_pairs * $memory_height) / 2) / 0.27) * 0.27}]
for {set pair 0} {$pair < $stacked_lane_pairs} {incr pair} {
  if {$stack_y + $memory_height > $core_top} {
    error "floorplan: the stacked pairs reach [format %.2f [expr {$stack_y + $memory_height}]] um, above the core"
  }
  place_macro -macro_name [lindex $stacked [expr {2 * $pair}]] -location [list $stack_x $stack_y] -orientation R0
  place_macro -macro_name [lindex $stacked [expr {2 * $pair + 1}]] \
    -location [list [expr {$stack_x + $memory_width}] $stack_y] -orientation MY
  set stack_y [expr {ceil(($stack_y + $memory_height) / 0.27) * 0.27}]
}

# Place the line buffer's and the first rule lanes' pairs along the band from its west end, west of the CSR column
set band_memories [concat $line_memories [lrange $lane_memories 0 [expr {$band_lanes - 1}]]]
set band_end [expr {$core_margin + [llength $band_memories] / 2 * ($pair_width + $band_pair_channel)}]
if {$band_end - $band_pair_channel / 2 > $width - $keepout} {
  error "floorplan: the band's pairs reach [format %.2f [expr {$band_end - $band_pair_channel / 2}]] um, into the CSR column"
}
set band_middle [expr {($core_margin + $north_y) / 2}]
set memory_y [expr {round(($band_middle + $memory_lift - $memory_height / 2) / 0.27) * 0.27}]
place_pairs $band_memories $core_margin $band_end

# Constrain the pins to their edges
# Pixels and the core clock enter on the west side of the band, and the list load on the north edge over the bank
# columns. Records, the bus, scan and resets leave on the south edge at the band's east end, where the CSR block and
# the record output sit, the scan pins west of the others.
set south_pins_from [expr {$core_right - $south_pin_span}]
set_io_pin_constraint -pin_names [lmap port [get_ports {pix_* clk}] {get_full_name $port}] \
  -region left:[format %.3f $core_margin]-[format %.3f $north_y]
set_io_pin_constraint -pin_names [lmap port [get_ports load_*] {get_full_name $port}] \
  -region top:[format %.3f $core_margin]-[format %.3f $row_end]
set_io_pin_constraint -pin_names [lmap port [get_ports scan_*] {get_full_name $port}] \
  -region bottom:[format %.3f [expr {$south_pins_from - $scan_pin_span}]]-[format %.3f $south_pins_from]
set_io_pin_constraint -pin_names [lmap port [get_ports {dfct_* csr_* rst_n bus_rst_n bus_clk}] {get_full_name $port}] \
  -region bottom:[format %.3f $south_pins_from]-[format %.3f $core_right]
place_pins -hor_layers M4 -ver_layers {M3 M5}

# Swap in the scan flops
swap_scan_flops scan_en

write_stage floorplan
report_stage floorplan
