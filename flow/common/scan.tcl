# Scan flop swap and chain stitching

# Return the net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace each DFFHQN flop by the SDFH scan flop of the same drive and threshold
# The scan flops take the same D, CLK and QN nets, and SE goes to the enable net. SI stays open until stitching.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops to SDFH"
  return $swapped
}

# Return the scan flops in a U from the north edge: down the west half, then up the east half
# Both ends of the chain then lie near the north edge, where the scan ports are.
proc scan_flops_in_u {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $middle} {
      lappend west [list $inst $y $x]
    } else {
      lappend east [list $inst $y $x]
    }
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 1 $west] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -increasing -index 1 $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Return the scan input and output pins of a chain element: a scan flop, a lockup latch or a block's own chain
proc scan_link_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return {SI QN}
  }
  if {[string match DLL* $master]} {
    return {D Q}
  }
  return {scan_in scan_out}
}

# Stitch the elements into one chain from the input port to the output port
# An element's scan input leaves its old net, which for a block is the tie net of the RTL. The output port's old
# driver, a tie cell in the RTL's netlist, is removed with its net.
proc stitch_scan_chain {elements input_port output_port} {
  set block [ord::get_db_block]
  if {![llength $elements]} {
    error "scan: no flops to stitch"
  }
  set previous [port_net $input_port]
  foreach element $elements {
    lassign [scan_link_pins $element] input output
    set scan_input [$element findITerm $input]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$element findITerm $output] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$element getName]_scan]
      [$element findITerm $output] connect $previous
    }
  }

  set bterm [$block findBTerm $output_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan: stitched [llength $elements] elements from $input_port to $output_port"
}

# Add a lockup latch on a clock net at a place, and return it
# The latch is open while its clock is low, so it holds the last bit of a segment for half a cycle and the next
# segment, on another clock, captures it without a hold race.
proc add_lockup_latch {name clock_net x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Return the scan input pins and scan output ports that a net reaches through buffers and inverters
proc reached_scan_inputs {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq [lindex [scan_link_pins $inst] 0] && ([string match SDFH* [[$inst getMaster] getName]]
          || [string match scan_lockup* [$inst getName]] || [[$inst getMaster] isBlock])} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return the elements of one chain in order, traced from its input port
proc trace_scan_chain {input_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input_port] getNet]
  set elements {}
  while {1} {
    set found [reached_scan_inputs $net]
    if {[llength $found] != 1} {
      error "scan: $input_port reaches [llength $found] scan inputs after [llength $elements] elements"
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      return $elements
    }
    set inst [$target getInst]
    lappend elements $inst
    set net [[$inst findITerm [lindex [scan_link_pins $inst] 1]] getNet]
  }
}

# Order flops by the clock net at their clock pins, the latest net first and each net's flops in their first order
# A shift path from a later net to an earlier one gains the skew for hold, so only the joins between nets of nearly
# equal arrival can need hold cells. The clocks must be propagated.
proc order_by_clock_leaf {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set arrivals {}
  dict for {leaf members} $groups {
    set pin [get_pins [[lindex $members 0] getName]/CLK]
    lappend arrivals [list $leaf [get_property $pin arrival_max_rise]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $arrivals] {
    lappend order {*}[dict get $groups [lindex $entry 0]]
  }
  return $order
}

# Remove buffers and inverters that drive nothing, and their nets, until none is left
# Cells held untouchable stay, since the spare buffers and inverters drive nothing by design.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Reorder the flops of a chain by their clock leaves and stitch them again
# Neighbours on one leaf share their clock up to it, so a shift path between them needs no hold cells. Each run of
# flops between the chain's first flop, its lockup latches, its blocks and its last flop keeps its place in the chain.
proc reorder_chain_by_leaf {input_port} {
  set moved 0
  set elements [trace_scan_chain $input_port]
  set order [list [lindex $elements 0]]
  set run {}
  foreach element [lrange $elements 1 end-1] {
    if {[string match SDFH* [[$element getMaster] getName]] && ![string match scan_lockup* [$element getName]]} {
      lappend run $element
      continue
    }
    lappend order {*}[order_by_clock_leaf $run] $element
    set run {}
  }
  lappend order {*}[order_by_clock_leaf $run] [lindex $elements end]
  foreach previous [lrange $order 0 end-1] element [lrange $order 1 end] {
    set input [$element findITerm [lindex [scan_link_pins $element] 0]]
    set output [[$previous findITerm [lindex [scan_link_pins $previous] 1]] getNet]
    if {[$input getNet] ne $output} {
      $input disconnect
      $input connect $output
      incr moved
    }
  }
  puts "scan: reconnected $moved scan inputs of the chain from $input_port in clock leaf order"
  return $moved
}
