# Top level clock trunk

# Return the bank columns, as the west edge and pitch of the columns, the middle of each and the middle height of the
# band beside the rows
# The columns are those of the lowest row. With two rows the band lies between them, and with one row along the
# north edge between the core's south edge and the row.
proc bank_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fde_bank"} {
      set box [$inst getBBox]
      lappend banks [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set lowest [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
  set row [lsort -real -index 0 [lmap bank $banks {expr {[lindex $bank 2] == $lowest ? $bank : [continue]}}]]
  set width [expr {[lindex $row 0 1] - [lindex $row 0 0]}]
  set pitch [expr {[lindex $row 1 0] - [lindex $row 0 0]}]
  set left [expr {[lindex $row 0 0] - ($pitch - $width) / 2.0}]
  set middles [lmap bank $row {expr {([lindex $bank 0] + [lindex $bank 1]) / 2.0}}]
  set upper [lmap bank $banks {expr {[lindex $bank 2] > $lowest ? [lindex $bank 2] : [continue]}}]
  if {[llength $upper]} {
    set band_bottom [lindex $row 0 3]
    set band_top [tcl::mathfunc::min {*}$upper]
  } else {
    set band_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set band_top $lowest
  }
  return [list $left $pitch $middles [expr {($band_bottom + $band_top) / 2.0}]]
}

# Return the west edge and pitch of the bank columns, and the count of clock columns: one a bank column, one for each
# column that continues them east of the banks, and one for the east end
proc clock_columns {} {
  lassign [bank_columns] left pitch middles
  set east [expr {[info exists ::east_columns] ? $::east_columns : 0}]
  return [list $left $pitch [expr {[llength $middles] + $east + 1}]]
}

# Return a point moved off any macro that covers it, to the nearer of the strips above and below the macro
proc clear_of_macros {x y halo} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin
        || $y > [$box yMax] + $margin} {
      continue
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $margin}]
    } else {
      set y [expr {[$box yMax] + $margin}]
    }
  }
  return [list $x $y]
}

# Add a trunk buffer at a place, driven by a net, and return its output net
# The buffer and its net get different names, since a parasitics file cannot tell a net from a cell of the same name.
proc add_trunk_buffer {name x y input} {
  global trunk_buffer macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clear_of_macros [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $macro_halo] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clktrunk_$name]
  set output [odb::dbNet_create $block clknet_trunk_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Build a balanced tree of trunk buffers over taps along a line, and return the taps' output nets, west to east
# Each buffer stands in the middle of the taps it serves and drives the middles of their two halves, so that every
# tap lies at the same wire length from the centre. A buffer over no more than trunk_group taps drives a buffer at
# each tap directly, which saves a level where the taps are close.
proc add_trunk_level {name taps_x y input} {
  global trunk_group
  set middle [expr {([lindex $taps_x 0] + [lindex $taps_x end]) / 2.0}]
  set output [add_trunk_buffer $name $middle $y $input]
  if {[llength $taps_x] == 1} {
    return [list $output]
  }
  if {[llength $taps_x] <= $trunk_group} {
    set taps {}
    foreach x $taps_x {
      lappend taps [add_trunk_buffer ${name}_[llength $taps] $x $y $output]
    }
    return $taps
  }
  set half [expr {[llength $taps_x] / 2}]
  return [concat [add_trunk_level ${name}_0 [lrange $taps_x 0 [expr {$half - 1}]] $y $output] \
    [add_trunk_level ${name}_1 [lrange $taps_x $half end] $y $output]]
}

# Build the trunk from a clock port along the spine to a tap for each column, and return the tap nets
# The port's wire to the centre of the spine gets repeaters no more than a stage length apart.
proc build_clock_trunk {port taps_x y stage_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {double([$box xMax]) / $dbu}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set centre [expr {([lindex $taps_x 0] + [lindex $taps_x end]) / 2.0}]
  set distance [expr {abs($centre - $port_x) + abs($y - $port_y)}]
  set stages [expr {max(1, int(ceil($distance / $stage_length)))}]

  # Feed the centre from the port
  set net $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$port_x + 1.0 + ($centre - $port_x) * $share}]
    set net [add_trunk_buffer feed_$stage $x [expr {$port_y + ($y - $port_y) * $share}] $net]
  }

  # Branch from the centre to the taps
  set taps [add_trunk_level centre $taps_x $y $net]
  puts "clock: trunk of $port with $stages feed stages and [llength $taps] taps at y [format %.2f $y]"
  return $taps
}

# Move every sink of a clock port's net to the tap of its column
# A block is placed by its clock pin, a cell by its centre. Sinks east of the last column go to the last tap, which
# serves the east end.
proc assign_clock_sinks {port tap_nets column_left column_pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set counts [lrepeat [llength $tap_nets] 0]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clktrunk_* [$inst getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set column [expr {int(floor((double($x) / $dbu - $column_left) / $column_pitch))}]
    set column [expr {max(0, min([llength $tap_nets] - 1, $column))}]

    $iterm disconnect
    $iterm connect [lindex $tap_nets $column]
    lset counts $column [expr {[lindex $counts $column] + 1}]
  }
  puts "clock: sinks of $port on the taps, west to east: $counts"
}

# Return the names of the nets behind the clock gates that a clock reaches
proc gated_clock_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# Return the mean late arrival at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return the clock pins of the flops that a clock reaches, each with the flop's place in database units
proc flop_clock_pins {clock} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set pin [get_pins [get_full_name $cell]/CLK]
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      set box [[sta::sta_to_db_inst $cell] getBBox]
      lappend pins [list $pin [$box xMin] [$box yMin]]
    }
  }
  return $pins
}

# Delay a clock at its root until its flops meet those of another clock around them
# Buffers of one cell go in one at a time between the port and the tree, until the next would overshoot.
proc balance_clock_to {clock reference radius buffer_cell} {
  set block [ord::get_db_block]
  set entries [flop_clock_pins $clock]
  set pins [lmap entry $entries {lindex $entry 0}]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set neighbours {}
  foreach entry [flop_clock_pins $reference] {
    lassign $entry pin x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < $reach} {
      lappend neighbours $pin
    }
  }
  if {![llength $neighbours]} {
    error "clock: no $reference flops within $radius um of the $clock flops"
  }

  set added 0
  set step 0.0
  while {1} {
    estimate_parasitics -placement
    set target [mean_arrival $neighbours]
    set mean [mean_arrival $pins]
    set gap [expr {$target - $mean}]
    if {$gap <= $step / 2.0} {
      break
    }
    set root [[$block findBTerm $clock] getNet]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$root getName]] -buffer_name clkdelay_$clock \
      -net_name clknet_delay_$clock
    incr added
    estimate_parasitics -placement
    set step [expr {[mean_arrival $pins] - $mean}]
    if {$step <= 0} {
      error "clock: a delay buffer on $clock made it no later"
    }
  }
  puts "clock: $clock delayed by $added buffers to [format %.1f $mean] ps, against [format %.1f $target] ps at\
    [llength $neighbours] $reference flops within $radius um"
}

# Return a block's insertion delay from its Liberty view: the mean of the early and late clock tree paths at the
# table's third slew
proc block_insertion_delay {liberty_file} {
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach side {min max} {
    set start [string first "timing_type : ${side}_clock_tree_path;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([^"]*)"} $text -> values]} {
      error "clock: no ${side}_clock_tree_path in $liberty_file"
    }
    lappend delays [lindex [split $values ,] 2]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Report the late clock arrival at each column's flops and banks, at the memories and at the bus_clk flops
proc report_clock_columns {file_name column_left column_pitch columns bank_liberty} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set insertion [block_insertion_delay $bank_liberty]
  set file [open $file_name w]
  puts $file "Late clock arrival in ps; a bank's flops add its insertion delay of [format %.1f $insertion] ps."
  puts $file [format "%-8s %6s %8s %8s %8s  %s" column flops mean min max "banks: pin + insertion"]
  set flops [dict create]
  foreach entry [flop_clock_pins clk] {
    lassign $entry pin x y
    set column [expr {max(0, min($columns - 1, int(floor((double($x) / $dbu - $column_left) / $column_pitch))))}]
    dict lappend flops $column [get_property $pin arrival_max_rise]
  }
  set banks [dict create]
  foreach cell [get_cells -filter "ref_name == fde_bank"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set column [expr {max(0, min($columns - 1, int(floor(($x / $dbu - $column_left) / $column_pitch))))}]
    set arrival [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise]
    dict lappend banks $column [format "%s %.1f" [get_full_name $cell] [expr {$arrival + $insertion}]]
  }
  set all {}
  for {set column 0} {$column < $columns} {incr column} {
    set arrivals [expr {[dict exists $flops $column] ? [dict get $flops $column] : {}}]
    lappend all {*}$arrivals
    set listed [expr {[dict exists $banks $column] ? [dict get $banks $column] : {}}]
    if {[llength $arrivals]} {
      puts $file [format "%-8s %6d %8.1f %8.1f %8.1f  %s" $column [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [join $listed ", "]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $file [format "%-8s %6d %8.1f %8.1f %8.1f" all [llength $all] $mean [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all]]
  set bus [lmap entry [flop_clock_pins bus_clk] {get_property [lindex $entry 0] arrival_max_rise}]
  puts $file [format "%-8s %6d %8.1f %8.1f %8.1f" bus_clk [llength $bus] \
    [expr {[tcl::mathop::+ {*}$bus] / [llength $bus]}] [tcl::mathfunc::min {*}$bus] [tcl::mathfunc::max {*}$bus]]
  foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
    puts $file [format "memory %s %.1f" [get_full_name $cell] \
      [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise]]
  }
  close $file
  puts "clock: clk flops arrive at [format %.1f $mean] ps on average, bus_clk flops at\
    [format %.1f [expr {[tcl::mathop::+ {*}$bus] / [llength $bus]}]] ps"
}

# Return the registers that a tap clocks, as pins with the delay behind each and the registers it stands for
# A bank's clock pin stands for the bank's registers, clocked the bank's insertion delay after it.
proc tap_registers {net insertion} {
  global bank_registers
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers [list [get_pins [$inst getName]/CLK] 0.0 1]
      } elseif {$master eq "fde_bank"} {
        lappend registers [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $insertion $bank_registers]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Return the mean late arrival at a tap's registers, each bank's weighed by its count
proc register_mean_arrival {registers} {
  set total 0.0
  set count 0
  foreach register $registers {
    lassign $register pin delay weight
    set total [expr {$total + $weight * ([get_property $pin arrival_max_rise] + $delay)}]
    incr count $weight
  }
  return [expr {$total / $count}]
}

# Delay the early taps of a trunk until their registers meet those of the latest tap, and return that target and the
# delay of one buffer
# Each tap's registers, the banks' among them, are taken at their mean late arrival. A column's few top flops alone
# had set the target for every other column, 28 ps after the column's banks. Buffers of one cell go in front of a
# tap, one at a time, while a whole buffer's delay still fits below the latest tap. Padding past it made that column
# the latest and moved every register 10 to 15 ps later. The taps are taken from the earliest, whose first buffer
# surely fits, so that the buffer's delay is known for the rest.
proc balance_taps {tap_nets buffer_cell bank_liberty} {
  set insertion [block_insertion_delay $bank_liberty]
  set registers [lmap net $tap_nets {tap_registers $net $insertion}]
  estimate_parasitics -placement
  set means [lmap list $registers {register_mean_arrival $list}]
  puts "clock: mean register arrival of the taps, west to east: [lmap mean $means {format %.1f $mean}]"

  # Feed the late taps one trunk stage earlier
  # A column tree came out one or two levels deeper than the rest with small changes of placement, 25 to 50 ps, and
  # every other tap was padded to meet it. A tap more than a level later than the median is fed from the trunk net
  # above its branch instead, and padded like the rest.
  global tree_level_delay
  set median [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
  set target [tcl::mathfunc::max {*}[lmap mean $means {expr {$mean <= $median + $tree_level_delay ? $mean : [continue]}}]]
  foreach net $tap_nets list $registers mean $means {
    if {$mean > $median + $tree_level_delay} {
      set tap [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      lassign [feed_from_trunk [$tap findITerm A] $net 1 $list $target [regsub {^clktrunk_} [$tap getName] early_]] level mean
      puts [format "clock: %s fed from %d trunk levels above it, registers at %.1f ps" [$tap getName] $level $mean]
    }
  }
  set means [lmap list $registers {register_mean_arrival $list}]
  set order [lsort -real -indices $means]
  set added [lrepeat [llength $tap_nets] 0]
  set step 0.0
  foreach index $order {
    set net [lindex $tap_nets $index]
    set list [lindex $registers $index]
    set mean [lindex $means $index]
    set tap [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    while {$target - $mean > max($step, 2.0)} {
      set input [get_pins [$tap getName]/A]
      insert_buffer -buffer_cell $buffer_cell -load_pins $input -buffer_name clkdelay_[$tap getName] \
        -net_name clknet_delay_[$tap getName]
      lset added $index [expr {[lindex $added $index] + 1}]
      estimate_parasitics -placement
      set before $mean
      set mean [register_mean_arrival $list]
      if {$mean <= $before} {
        error "clock: a delay buffer before [$tap getName] made it no later"
      }
      set step [expr {max($step, $mean - $before)}]
    }
  }
  puts "clock: delay buffers before the taps, west to east: $added, to meet [format %.1f $target] ps"
  return [list $target $step]
}

# Return the registers behind a clock gate
proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal]} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Take off the taps every clock gate whose registers spread wider than a limit, and return the gates with their taps
# The column tree under a tap is balanced against the deepest gated tree on it. A gate whose registers placement
# spreads over the die has a tree of 140 to 200 ps, whose depth moved by up to 66 ps with small changes of placement,
# and its column and then every padded tap followed it. Such gates are fed from the trunk instead. They are found by
# their registers' places alone, because timing the gated trees before the column trees are built changed the tree
# builder's columns by up to 25 ps.
proc take_spread_clock_gates {tap_nets limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gates {}
  foreach net $tap_nets {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set xs [lmap register [gate_registers $gate] {lindex [$register getLocation] 0}]
      if {![llength $xs]} {
        continue
      }
      set west [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
      set east [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
      if {$east - $west <= $limit} {
        continue
      }
      puts [format "clock: gate %s has %d registers over x %.0f to %.0f um" [$gate getName] [llength $xs] $west $east]
      lappend gates [list $gate $net]
    }
  }
  foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] disconnect
  }
  puts "clock: took [llength $gates] clock gates spread over more than [format %.1f $limit] um off the taps"
  return $gates
}

# Return the trunk nets above a tap, the nearest first
proc trunk_nets_above {tap_net} {
  set nets {}
  set net $tap_net
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      break
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source ne "NULL" && [string match clktrunk_* [$source getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Feed a clock pin from the trunk through a buffer of its own, and return the level above the tap and the registers'
# mean arrival
# The buffer hangs on the nearest trunk net above the tap, from the given level on, from which the registers arrive by
# the target. It stands beside the trunk buffer that drives that net and drives the long wire to the pin itself, so
# that the trunk net keeps its load.
proc feed_from_trunk {iterm tap_net first_level registers target name} {
  set feeds [lrange [trunk_nets_above $tap_net] $first_level end]
  $iterm disconnect
  $iterm connect [add_trunk_buffer $name 0.0 0.0 [lindex $feeds 0]]
  set buffer [[ord::get_db_block] findInst clktrunk_$name]

  # Climb the trunk until the registers meet the target
  set level 0
  foreach net $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
      }
    }
    estimate_parasitics -placement
    set mean [register_mean_arrival $registers]
    if {$mean <= $target || $level == [llength $feeds] - 1} {
      break
    }
    incr level
  }
  return [list [expr {$first_level + $level}] $mean]
}

# Feed each spread clock gate from the trunk, and pad it to meet the taps
# Buffers of one cell go in front of the gate's trunk buffer while a whole buffer's delay still fits below the target.
proc feed_spread_clock_gates {gates target step buffer_cell} {
  set levels {}
  set added {}
  foreach entry $gates {
    lassign $entry gate tap_net
    set registers [tap_registers [[$gate findITerm GCLK] getNet] 0.0]
    set name gate_[llength $levels]
    lassign [feed_from_trunk [$gate findITerm CLK] $tap_net 0 $registers $target $name] level mean

    # Pad up to the target
    set count 0
    while {$target - $mean > max($step, 2.0)} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins clktrunk_$name/A] \
        -buffer_name clkdelay_clktrunk_$name -net_name clknet_delay_clktrunk_$name
      incr count
      estimate_parasitics -placement
      set before $mean
      set mean [register_mean_arrival $registers]
      if {$mean <= $before} {
        error "clock: a delay buffer before clktrunk_$name made it no later"
      }
      set step [expr {max($step, $mean - $before)}]
    }
    lappend levels $level
    lappend added $count
  }
  puts "clock: spread clock gates fed from trunk levels $levels above their taps, with delay buffers $added"

  # Report the gates with every feed in place
  estimate_parasitics -placement
  set means [lmap entry $gates {register_mean_arrival [tap_registers [[[lindex $entry 0] findITerm GCLK] getNet] 0.0]}]
  puts "clock: registers of the spread clock gates arrive at [lmap mean $means {format %.1f $mean}] ps"
}
