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

# Stitch the flops into one chain from the input port to the output port
# The output port's old driver, a tie cell in the RTL's netlist, is removed with its net.
proc stitch_scan_chain {flops input_port output_port} {
  set block [ord::get_db_block]
  if {![llength $flops]} {
    error "scan: no flops to stitch"
  }
  set previous [port_net $input_port]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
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
  puts "scan: stitched [llength $flops] flops from $input_port to $output_port"
}
