# Top level floorplan

source flow/fde/setup.tcl

# Read the netlist
read_kit_layout
read_lef $bank_dir/fde_bank.lef
read_kit_timing $corner
read_liberty $bank_dir/fde_bank_$corner.lib
read_verilog $netlist
link_design $design
run_layout_hooks
read_sdc $sdc_file
set_kit_wires

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster fde_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Add up the synthesized area
# A bank counts with the area of its own cells and memories, which its timing view gives, not with its outline.
set bank_area [get_property [lindex [get_lib_cells */fde_bank] 0] area]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $bank_master} {
    set area [expr {$area + $bank_area}]
  } else {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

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
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Cut the rows under the keep-out, so that neither cells nor rails reach into it
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {round(($width - $keepout - $macro_halo) * $dbu)}]
set keepout_y [expr {round(($height - $keepout - $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# Block the keep-out for cells and for routing on M1 to M5
set keepout_box [lmap value [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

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

# Cut the rows that a box overlaps, keeping their parts on either side of it
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + int(ceil(double($x2 - $x) / $spacing)) * $spacing}]
    set east_sites [expr {($end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# Keep cells out of the band in front of each bank's pins
# A bank has about 290 pins in 13.5 um of its edge, and their wires fan out in the first rows of the band, where
# global routing overflowed beside the banks nearest the compactor, up to 10 um from their edge.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} {
    continue
  }
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {![llength $pins_box]} {
      set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $pins_box x1 y1 x2 y2
    set pins_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] \
      [expr {max($y2, [$box yMax])}]]
  }
  lassign $pins_box x1 y1 x2 y2
  set clearance [expr {round($bank_pin_clearance * $dbu)}]
  set bank_box [$inst getBBox]
  if {$y1 > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    cut_rows [expr {$x1 - $clearance}] $y2 [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]
  } else {
    cut_rows [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] $y1
  }
}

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
set memories [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
set line_memories [lsearch -all -inline $memories *line_buffer*]
set lane_memories [lsearch -all -inline -not $memories *line_buffer*]
if {[llength $line_memories] % 2 || [llength $lane_memories] % 4} {
  error "floorplan: [llength $line_memories] line and [llength $lane_memories] lane memories do not form the pairs"
}
set memory_master [[ord::get_db] findMaster fakeram_256x64]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set pair_width [expr {2 * $memory_width}]
set band_middle [expr {($core_margin + $bank_height + $north_y) / 2}]
set memory_y [expr {round(($band_middle + $memory_lift - $memory_height / 2) / 0.27) * 0.27}]
set middle [expr {$width / 2}]

# Place pairs evenly over a stretch of the band
proc place_pairs {memories from to} {
  global pair_width memory_width memory_y
  set pairs [expr {[llength $memories] / 2}]
  set gap [expr {($to - $from - $pairs * $pair_width) / $pairs}]
  for {set i 0} {$i < $pairs} {incr i} {
    set x [expr {round(($from + $gap / 2 + $i * ($pair_width + $gap)) / 0.054) * 0.054}]
    place_macro -macro_name [lindex $memories [expr {2 * $i}]] -location [list $x $memory_y] -orientation R0
    place_macro -macro_name [lindex $memories [expr {2 * $i + 1}]] \
      -location [list [expr {$x + $memory_width}] $memory_y] -orientation MY
  }
}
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
