# Top level functional ECO on a routed database

source flow/fde/setup.tcl
source flow/common/route.tcl

set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set eco_name $::env(ECO_NAME)

read_kit_corners
read_bank_corners
read_db $start_db
run_layout_hooks

# Run the layout tool's own settings for the ECO's repairs, if the make include names a file of them
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
  eco_hooks_before_repair
}
read_sdc_with_tree $sdc_file $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Record every cell of the start, with its master and place, and the cells that the flow holds untouchable
# The patch may rewire any cell, so the hold is lifted until repair, and given back at the end.
set start_cells [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}

# Return a net of the block by name, or fail
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Return a cell of the block by name, or fail
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# Connect one pin of a cell to a net, leaving its old net
# The nets on both sides are noted, since their old wires no longer fit their pins.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}
set touched_nets {}

# Read the patch
set patch_lines {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend patch_lines $line
}
close $file

# Take the fillers out, hold every cell of the start where it stands, and let global routing follow the edits
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# Refuse a patch that touches a spare
# The spares stay as the place stage inserted them, for a later metal-only ECO, so neither the patch nor the repair
# may take one.
foreach line $patch_lines {
  set words [split $line]
  set nets [lmap word [lrange $words 2 end] {lindex [split $word =] end}]
  if {[string match spare_* [lindex $words 1]] || [lsearch -glob $nets spare_*] >= 0} {
    error "eco: the patch touches a spare: $line"
  }
}

# Make the patch's nets, gates and registers, and move the pins that it names
# A register of the synthesized netlist becomes the scan flop of the same drive and threshold.
set added_cells {}
set added_registers {}
set register_clocks [dict create]
set removed_cells 0
foreach line $patch_lines {
  set words [split $line]
  set kind [lindex $words 0]
  switch -- $kind {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell - register {
      set name [lindex $words 1]
      set master_name [lindex $words 2]
      if {$kind eq "register"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
          error "eco: register $name has master $master_name, not a DFFHQN"
        }
        set master_name SDFHx${drive}_ASAP7_75t_$vt
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      # Brackets in a register's name are escaped, as the flow writes every hierarchical name.
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net_name
        if {$pin eq "clock"} {
          dict set register_clocks [$inst getName] $net_name
          continue
        }
        eco_connect $inst $pin [eco_net $net_name]
      }
      if {$kind eq "register"} {
        lappend added_registers $inst
      } else {
        lappend added_cells $inst
      }
    }
    connect {
      lassign [lrange $words 1 3] name pin net_name
      eco_connect [eco_inst $name] $pin [eco_net $net_name]
    }
    remove {
      set inst [eco_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched_nets [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}
puts "eco: $eco_name: [llength $added_cells] gates and [llength $added_registers] registers added, $removed_cells cells\
  removed by the patch"

# Remove the nets that the patch left with no pin
set removed_nets 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: $eco_name: $removed_nets nets left without pins removed"

# Return the mean place of the placed cells on the nets of a cell's signal pins
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place each new cell at the mean of the cells it connects, in rounds, so that cells wired only to new cells follow
set unplaced [concat $added_cells $added_registers]
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {![llength $centre]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to no placed cell"
}

# Clock each new register from the nearest leaf of its clock's tree, and put it into the chain of a register of that
# leaf, after that register
# The leaf buffers drive register clock pins directly, behind no clock gate, so the register gets no new gate or tree
# buffer, and its chain neighbour shares its clock.
foreach register $added_registers {
  set clock_root [[$block findBTerm [dict get $register_clocks [$register getName]]] getNet]
  lassign [$register getLocation] x y
  set leaf [nearest_leaf_buffer $clock_root $x $y]
  if {$leaf eq "NULL"} {
    error "eco: no clock leaf near [$register getName]"
  }
  set leaf_net [[$leaf findITerm Y] getNet]
  eco_connect $register CLK $leaf_net

  set neighbour NULL
  set next NULL
  foreach iterm [$leaf_net getITerms] {
    set flop [$iterm getInst]
    if {$flop eq $register || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    foreach load [[[$flop findITerm QN] getNet] getITerms] {
      set element [$load getInst]
      lassign [scan_link_pins $element] scan_input
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq $scan_input && $element ne $flop} {
        set neighbour $flop
        set next $load
        break
      }
    }
    if {$neighbour ne "NULL"} {
      break
    }
  }
  if {$neighbour eq "NULL"} {
    error "eco: no chain link on the clock leaf of [$register getName]"
  }
  eco_connect $register SE [[$neighbour findITerm SE] getNet]
  eco_connect $register SI [[$neighbour findITerm QN] getNet]
  lappend touched_nets [[$next getNet] getName]
  $next disconnect
  $next connect [[$register findITerm QN] getNet]
  lassign [$neighbour getLocation] x y
  $register setLocation $x $y
  puts "eco: $eco_name: [$register getName] on [$leaf_net getName], in the chain after [$neighbour getName]"
}

# Place the new cells for timing among the held ones, and legalize them
# Every cell of the start stays locked until the end, so neither placement nor repair moves one.
global_placement -incremental -timing_driven -skip_io
detailed_placement
check_placement -verbose

# Time the changed paths on estimated wires before routing
estimate_parasitics -placement
set new_names [lmap inst [concat $added_cells $added_registers] {$inst getName}]
set new_cells [get_cells $new_names]
report_checks -path_delay max -through $new_cells -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -through $new_cells -group_path_count 5 -format full_clock_expanded -digits 1
foreach scene [expr {[info exists ::timing_scenes] ? $::timing_scenes : $::timing_corners}] {
  set figures {}
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -through $new_cells -corner $scene -format slack_only
    }
    set slacks [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {set slack}]
    lappend figures [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  }
  puts "eco: $eco_name: before routing, paths through the new cells at $scene: setup [lindex $figures 0] ps,\
    hold [lindex $figures 1] ps"
}

# Hold every cell of the start where it stands and as it is, and every net that no new cell reads or drives
# Repair otherwise also buffers start paths within the setup margin that the patch never reached. Those keep the
# start's slack, and each buffer there would count against the ECO limit.
proc hold_start {start_cells} {
  set block [ord::get_db_block]
  foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
  }
  set free_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set ::locked_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend ::locked_nets $net
    }
  }
  puts "eco: $::eco_name: [llength $::locked_nets] nets without a new cell held for repair, [dict size $free_nets] free"
}

# Free the cells and nets again, and give the flow's untouchable cells back their hold
proc release_start {held_cells} {
  set block [ord::get_db_block]
  foreach net $::locked_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
  }
  foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# Mend setup, hold and slew on the new cells only, sizes first, which add no cell, then buffers where sizes do not
# reach
hold_start $start_cells
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
release_start $held_cells

# Route the changed nets
# The wires of every net that the patch or the repair touched are taken out, so that the router draws them again to
# all of their pins.
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $eco_name: wires of $rerouted touched nets taken out for routing again"
global_route -end_incremental
fill_rows
global_connect
route_in_detail
time_extracted

# Mend on the extracted wires what the estimates missed, on the new cells only, and route the changes
# The estimates take every start net from its placement, and its routed wire can be slower: ECO 1's repair ended at
# +11.5 ps on estimates and its paths read -17.0 ps once routed.
if {[extracted_misses "eco: $eco_name"]} {
  remove_fillers
  global_route -start_incremental
  hold_start $start_cells
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  release_start $held_cells
  global_route -end_incremental
  fill_rows
  global_connect
  route_in_detail
  time_extracted
}

# Count what changed against the start
set added 0
set resized 0
set moved 0
set removed 0
set moved_cells {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
    lappend moved_cells $name
  }
}
set swept {}
dict for {name entry} $start_cells {
  if {![string match FILLER* $name] && ![dict exists $present $name]} {
    incr removed
    lappend swept $name
  }
}

# List what the check of the frozen layout must pass over: the new registers, which join the clock tree's sinks, the
# cells that moved and the gates that the patch swept; the check does not judge fillers
set file [open $results_dir/frozen_except.toml w]
puts $file "# Cells that $eco_name changed in the start's layout, written by flow/fde/eco.tcl"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [concat [lmap inst $added_registers {$inst getName}] [lsort $moved_cells] [lsort $swept]] {
  puts $file "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file
puts "eco: $eco_name: $added cells added, $resized resized, $moved moved, $removed removed; [expr {$added + $resized +\
  $moved}] of the 300 allowed"

write_stage route
report_stage route
