# Floorplan steps of the top levels

# Read the netlist with the banks' abstract and timing
proc read_top_netlist {} {
  global bank_dir corner netlist design sdc_file
  read_kit_layout
  read_lef $bank_dir/fde_bank.lef
  read_kit_timing $corner
  read_liberty $bank_dir/fde_bank_$corner.lib
  read_verilog $netlist
  link_design $design
  run_layout_hooks
  read_sdc $sdc_file
  set_kit_wires
}

# Return the synthesized area
# A bank counts with the area of its own cells and memories, which its timing view gives, not with its outline.
proc synthesized_area {bank_master} {
  set bank_area [get_property [lindex [get_lib_cells */fde_bank] 0] area]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {$master eq $bank_master} {
      set area [expr {$area + $bank_area}]
    } else {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Make the die with its core, tracks and rows, and cut the rows under the northeast keep-out
# Neither cells nor rails reach into the keep-out, which is blocked for cells and for routing on M1 to M5.
proc make_die_with_keepout {width height keepout} {
  global core_margin macro_halo platform
  set core_top [expr {$height - $core_margin}]
  set core_right [expr {$width - $core_margin}]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  set block [ord::get_db_block]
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

  set keepout_box [lmap value [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height] {
    expr {round($value * $dbu)}
  }]
  odb::dbBlockage_create $block {*}$keepout_box
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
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
proc clear_bank_pins {bank_master clearance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
      set pins_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    lassign $pins_box x1 y1 x2 y2
    set clearance [expr {round($clearance_um * $dbu)}]
    set bank_box [$inst getBBox]
    if {$y1 > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
      cut_rows [expr {$x1 - $clearance}] $y2 [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]
    } else {
      cut_rows [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] $y1
    }
  }
}

# Place back-to-back pairs of memories evenly over a stretch of a row, pins facing out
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

# Return the front end's memories as the line buffer's and the rule lanes', each sorted by name
proc front_end_memories {} {
  set memories [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
  set line_memories [lsearch -all -inline $memories *line_buffer*]
  set lane_memories [lsearch -all -inline -not $memories *line_buffer*]
  if {[llength $line_memories] % 2 || [llength $lane_memories] % 4} {
    error "floorplan: [llength $line_memories] line and [llength $lane_memories] lane memories do not form the pairs"
  }
  return [list $line_memories $lane_memories]
}
