# Port buffers

# Return whether a cell may stand next to a port: a buffer, a delay cell or a register
proc port_side_cell {inst} {
  return [regexp {^(BUF|HB|SDF|DFF)} [[$inst getMaster] getName]]
}

# Return the names of the ports that the clocks are defined on
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  return $names
}

# Put a buffer after an input port, kept from later repairs, which would otherwise remove or resize it
proc buffer_input_port {net buffer_cell} {
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer \
    -net_name port_net]
  set_dont_touch [get_cells [$buffer getName]]
}

# Buffer each port whose net reaches logic directly
# Sign-off wants a buffer or a register between a switching port and the logic behind it. A buffer on every port
# crowded the rows under the bank's pins, so ports whose nets hold only registers and buffers are left as they are.
proc buffer_logic_ports {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports [clock_port_names]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set meets_logic 0
    foreach iterm [$net getITerms] {
      if {![port_side_cell [$iterm getInst]]} {
        set meets_logic 1
      }
    }
    if {!$meets_logic} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      buffer_input_port $net $buffer_cell
    } else {
      set_dont_touch [get_cells [[buffer_output_port $bterm $buffer_cell] getName]]
    }
    lappend buffered [$bterm getName]
  }
  puts "ports: buffered [llength $buffered] ports that meet logic: [lrange $buffered 0 9]"
}

# Give an output port a buffer of its own, placed at the pin, and return it
proc buffer_output_port {bterm buffer_cell} {
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set net [$bterm getNet]

  # Rename the inner net, so that a netlist written from the layout does not join it to the port by its name
  if {[$net getName] eq [$bterm getName]} {
    $net rename port_inner_$name
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_buffer_$name]
  set output [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $output
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm connect [expr {[$iterm isInputSignal] ? $net : $output}]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffer each input port whose net still reaches a register or a gate
# Sign-off wants a buffer at every switching port, and a register behind the port does not count as one. Hold repair
# puts delay cells at most inputs of the bank, and the few that it leaves bare get a buffer of their own.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports [clock_port_names]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    buffer_input_port $net $buffer_cell
    lappend buffered [$bterm getName]
  }
  puts "ports: buffered [llength $buffered] bare inputs: [lrange $buffered 0 9]"
}
