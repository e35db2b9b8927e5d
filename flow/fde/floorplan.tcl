# Top level floorplan

source flow/fde/setup.tcl
source flow/fde/floorplan_steps.tcl

# Read the netlist
read_top_netlist

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster fde_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Add up the synthesized area
set area [synthesized_area $bank_master]

# Make the fixed die
set width $die_width
set height $die_height
set free [expr {$width * $height - $keepout * $keepout}]
set row_length [expr {$banks_north_most * ($bank_width + $bank_channel) + $core_margin + 0.216}]
if {$row_length > $width - $keepout} {
  error "floorplan: a north row of $banks_north_most banks needs [format %.3f $row_length] um beside the keep-out"
}
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um, keep-out [format %.3f $keepout] um,\
  [format %.0f $area] um2 synthesized fill [format %.1f [expr {100.0 * $area / $free}]]% of [format %.0f $free] um2"
set core_top [expr {$height - $core_margin}]
set core_right [expr {$width - $core_margin}]
make_die_with_keepout $width $height $keepout
set dbu [$block getDbUnitsPerMicron]

# Count the banks of the north row
# As many as fit west of the keep-out, up to eight; the south row takes the rest.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fde_bank" *] {get_full_name $cell}]]
set bank_pitch [expr {$bank_width + $bank_channel}]
set north_count [expr {min($banks_north_most,
  int(($width - $keepout - $bank_channel - $core_margin + $bank_channel) / $bank_pitch))}]
set south_count [expr {[llength $banks] - $north_count}]
if {$core_margin + $south_count * $bank_pitch - $bank_channel > $core_right} {
  error "floorplan: $south_count banks do not fit the south row of a [format %.1f $width] um die"
}
puts "floorplan: $north_count banks in the north row, $south_count in the south row"

# Place the bank rows
set north_y [expr {floor(($core_top - $bank_height) / 0.27) * 0.27}]
for {set index 0} {$index < [llength $banks]} {incr index} {
  set bank [lindex $banks $index]
  if {$index < $north_count} {
    set x [expr {$core_margin + $index * $bank_pitch}]
    place_macro -macro_name $bank -location [list [format %.3f $x] $north_y] -orientation MX
  } else {
    set x [expr {$core_margin + ($index - $north_count) * $bank_pitch}]
    place_macro -macro_name $bank -location [list [format %.3f $x] $core_margin] -orientation R0
  }
}

# Keep cells out of the band in front of each bank's pins
clear_bank_pins $bank_master $bank_pin_clearance

# Leave the channels of the south row without rows
# Nothing there needs a cell, and logic that the placer put there beside the banks' pins crowded the vertical
# layers where the channels meet the band. The north row's channels keep their rows, since taking those pushed more
# cells into the band and its strips overflowed.
set south_xs {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[$inst getMaster] eq $bank_master && $y < $dbu * $height / 2} {
    lappend south_xs $x
  }
}
set south_xs [lsort -integer $south_xs]
set band_bottom_dbu [expr {round(($core_margin + $bank_height) * $dbu)}]
foreach west [lrange $south_xs 0 end-1] east [lrange $south_xs 1 end] {
  cut_rows [expr {$west + [$bank_master getWidth]}] 0 $east $band_bottom_dbu
}

# Place the front-end memories in back-to-back pairs across the middle of the band
lassign [front_end_memories] line_memories lane_memories
set memory_master [[ord::get_db] findMaster fakeram_256x64]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set pair_width [expr {2 * $memory_width}]
set band_middle [expr {($core_margin + $bank_height + $north_y) / 2}]
set memory_y [expr {round(($band_middle + $memory_lift - $memory_height / 2) / 0.27) * 0.27}]
set middle [expr {$width / 2}]

# The band runs on under the keep-out to the east edge, so the east pairs spread up to the core's east edge.
set west_lanes [expr {2 * $west_lane_pairs}]
place_pairs [concat $line_memories [lrange $lane_memories 0 [expr {$west_lanes - 1}]]] $core_margin \
  [expr {$middle - $compactor_gap / 2}]
place_pairs [lrange $lane_memories $west_lanes end] [expr {$middle + $compactor_gap / 2}] $core_right

# Constrain the pins to their edges
# Pixels and the core clock enter on the west side of the band, the list load on the north edge west of the keep-out,
# and records, the bus, scan and resets on the south edge east of the south row, where the CSR block and the record
# output sit. The scan pins take the west end of that stretch, next to the cells of the southeast corner, because the
# chains are stitched after placement and cannot draw their first and last flops to the pins.
set band_bottom [expr {$core_margin + $bank_height}]
set south_pins_from [expr {$core_margin + $south_count * $bank_pitch}]
if {$core_right - $south_pins_from < 30.0} {
  error "floorplan: [format %.1f [expr {$core_right - $south_pins_from}]] um east of the south row is too short for its pins"
}
set_io_pin_constraint -pin_names [lmap port [get_ports {pix_* clk}] {get_full_name $port}] \
  -region left:[format %.3f $band_bottom]-[format %.3f $north_y]
set_io_pin_constraint -pin_names [lmap port [get_ports load_*] {get_full_name $port}] \
  -region top:[format %.3f $core_margin]-[format %.3f [expr {$width - $keepout}]]
set_io_pin_constraint -pin_names [lmap port [get_ports scan_*] {get_full_name $port}] \
  -region bottom:[format %.3f $south_pins_from]-[format %.3f [expr {$south_pins_from + $scan_pin_span}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {dfct_* csr_* rst_n bus_rst_n bus_clk}] {get_full_name $port}] \
  -region bottom:[format %.3f [expr {$south_pins_from + $scan_pin_span}]]-[format %.3f $core_right]
place_pins -hor_layers M4 -ver_layers {M3 M5}

# Swap in the scan flops
swap_scan_flops scan_en

write_stage floorplan
report_stage floorplan
