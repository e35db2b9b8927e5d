# Top level scan chains

# Return the centre of a port's pin in database units
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the centre of an instance in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the flop nearest a point out of a list held by name, and return it
proc take_nearest {list_name x y} {
  upvar $list_name flops
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign [instance_centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# Order flops in lanes of a given height, lane after lane up or down, turning at the end of each lane
proc serpentine {flops lane_height direction} {
  set lanes [dict create]
  foreach flop $flops {
    lassign [instance_centre $flop] x y
    dict lappend lanes [expr {int(floor(double($y) / $lane_height))}] [list $flop $x]
  }
  set order {}
  set eastward 1
  set lane_keys [lsort -integer [dict keys $lanes]]
  if {$direction eq "down"} {
    set lane_keys [lreverse $lane_keys]
  }
  foreach lane $lane_keys {
    set entries [lsort -integer -index 1 [dict get $lanes $lane]]
    if {!$eastward} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend order [lindex $entry 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Return the scan flops on the core clock and on the bus clock, and the banks by their index
proc scan_flops_and_banks {bus_net} {
  set core_flops {}
  set bus_flops {}
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$inst findITerm CLK] getNet] eq $bus_net} {
        lappend bus_flops $inst
      } else {
        lappend core_flops $inst
      }
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_in] ne "NULL"} {
      if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "scan: cannot tell the bank number of [$inst getName]"
      }
      dict set banks $index $inst
    }
  }
  return [list $core_flops $bus_flops $banks]
}

# Plan the chains and return them as a list of element lists, chain 0 first
# Chain k starts and ends at the top flops nearest scan_in[k] and scan_out[k]. Between them it runs through the top
# flops of one part of bank k's column and then through bank k's own chain. The flops are cut into eight stripes
# from west to east with equal counts, so that the chains have equal lengths, and each stripe is cut at its middle
# height into a north part, for the north row's bank, and a south part. The bus_clk flops form a segment of the
# southeast chain, behind a lockup latch on clk, and a lockup latch on bus_clk ends it.
proc plan_top_chains {chain_count bus_clock_port} {
  set block [ord::get_db_block]
  set bus_net [[$block findBTerm $bus_clock_port] getNet]
  set stripes [expr {$chain_count / 2}]

  lassign [scan_flops_and_banks $bus_net] core_flops bus_flops banks
  if {[dict size $banks] != $chain_count} {
    error "scan: [dict size $banks] banks for $chain_count chains"
  }

  # Take the first and last flop of each chain beside its ports
  set first {}
  set last {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend first [take_nearest core_flops {*}[port_location scan_in\[$k\]]]
    lappend last [take_nearest core_flops {*}[port_location scan_out\[$k\]]]
  }

  # Cut the rest into stripes and parts, the southeast part short by the bus_clk segment
  set per_chain [expr {double([llength $core_flops] + [llength $bus_flops]) / $chain_count}]
  set by_x [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [instance_centre $flop] 0]}]]
  set taken 0
  set parts [dict create]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set north_count [expr {round(($stripe * 2 + 1) * $per_chain) - round($stripe * 2 * $per_chain)}]
    set south_count [expr {round(($stripe * 2 + 2) * $per_chain) - round(($stripe * 2 + 1) * $per_chain)}]
    if {$stripe == $stripes - 1} {
      set south_count [expr {[llength $by_x] - $taken - $north_count}]
    }
    set members [lrange $by_x $taken [expr {$taken + $north_count + $south_count - 1}]]
    incr taken [llength $members]
    set by_y [lsort -integer -decreasing -index 1 [lmap entry $members {
      list [lindex $entry 0] [lindex [instance_centre [lindex $entry 0]] 1]
    }]]
    dict set parts $stripe [lmap entry [lrange $by_y 0 [expr {$north_count - 1}]] {lindex $entry 0}]
    dict set parts [expr {$stripe + $stripes}] [lmap entry [lrange $by_y $north_count end] {lindex $entry 0}]
  }

  # Order each chain
  set site [[lindex [$block getRows] 0] getSite]
  set lane_height [expr {4 * [$site getHeight]}]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set elements [list [lindex $first $k]]
    if {$k == $chain_count - 1 && [llength $bus_flops]} {
      set core_net [[[lindex $first $k] findITerm CLK] getNet]
      lassign [instance_centre [lindex $first $k]] x y
      lappend elements [add_lockup_latch scan_lockup_core $core_net $x $y]
      set bus_segment [serpentine $bus_flops $lane_height down]
      lappend elements {*}$bus_segment
      lassign [instance_centre [lindex $bus_segment end]] x y
      lappend elements [add_lockup_latch scan_lockup_bus $bus_net $x $y]
    }
    lappend elements {*}[serpentine [dict get $parts $k] $lane_height [expr {$k < $stripes ? "up" : "down"}]]
    lappend elements [dict get $banks $k]
    lappend elements [lindex $last $k]
    lappend chains $elements
  }
  return $chains
}

# Return the port that clocks a pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [[lindex [$net getBTerms] 0] getName]}]
}

# Report each chain's length and segments
proc report_top_chains {chains file_name} {
  set file [open $file_name w]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $file [format "%-6s %8s %8s %10s %10s  %s" chain elements flops "first um" "last um" segments]
  set k 0
  foreach elements $chains {
    set segments {}
    set flops 0
    set previous ""
    set count 0
    foreach element $elements {
      set master [[$element getMaster] getName]
      if {[string match SDFH* $master]} {
        incr flops
        set kind "[clock_port_of [$element findITerm CLK]] flops"
      } elseif {[string match DLL* $master]} {
        set kind "lockup latch on [clock_port_of [$element findITerm CLK]]"
      } else {
        set kind "[$element getName] chain"
      }
      if {$kind ne $previous && $previous ne ""} {
        lappend segments "$count $previous"
        set count 0
      }
      set previous $kind
      incr count
    }
    lappend segments "$count $previous"
    lassign [port_location scan_in\[$k\]] x y
    lassign [instance_centre [lindex $elements 0]] first_x first_y
    set first [expr {double(abs($x - $first_x) + abs($y - $first_y)) / $dbu}]
    lassign [port_location scan_out\[$k\]] x y
    lassign [instance_centre [lindex $elements end]] last_x last_y
    set last [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
    puts $file [format "%-6s %8d %8d %10.1f %10.1f  %s" $k [llength $elements] $flops $first $last [join $segments ", "]]
    puts "scan: chain $k has [llength $elements] elements: [join $segments {, }]"
    incr k
  }
  close $file
}

# Reorder the flops inside each chain by their clock leaves
proc reorder_chains_by_leaf {chain_count} {
  set moved 0
  for {set k 0} {$k < $chain_count} {incr k} {
    incr moved [reorder_chain_by_leaf scan_in\[$k\]]
  }
  puts "scan: reconnected $moved scan inputs in clock leaf order, removed [remove_idle_buffers] idle buffers"
}
