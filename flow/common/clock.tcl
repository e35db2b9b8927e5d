# Clock tree steps

# Read the constraints again once the tree is built, with scan shift as a second mode if given
# Port budgets then count from the registers' mean clock arrival. The functional mode holds the scan enable by case
# analysis, so only the shift mode times its paths to the flops' SE pins. It gets the corners of the functional mode.
proc read_sdc_with_tree {sdc_file {shift_sdc_file ""}} {
  set ::clock_tree_built 1
  if {$shift_sdc_file eq ""} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    return
  }
  read_sdc -mode func $sdc_file
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner $::timing_corners {
    define_scene ${corner}_shift -mode shift -liberty $::kit_libraries($corner)
  }
  read_sdc -mode shift $shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
  set ::timing_scenes [concat $::timing_corners [lmap corner $::timing_corners {set corner ${corner}_shift}]]
}

# Take the memories' clock pins off their nets, and return them with their nets
# The tree builder would put memories on a tree of their own, clocked well before the registers. Only blocks whose
# master matches the pattern are taken, so that a level can leave hardened blocks on the tree. Where a memory's clock
# comes through its own clock gate, the gate's clock pin is taken instead.
proc disconnect_memory_clocks {{masters *}} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
          || ![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
        continue
      }
      set gate [memory_clock_gate $net]
      if {$gate ne "NULL"} {
        set gate_clock [$gate findITerm CLK]
        lappend pins [list $gate_clock [$gate_clock getNet] gate]
        $gate_clock disconnect
        continue
      }
      lappend pins [list $iterm $net memory]
      $iterm disconnect
    }
  }
  puts "clock: took [llength $pins] memory clock pins and gates off the clock net"
  return $pins
}

# Return the clock gate that drives a memory's clock net alone, or NULL
proc memory_clock_gate {net} {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads != 1 || ![string match ICG* [[$driver getMaster] getName]]} {
    return NULL
  }
  return $driver
}

# Hang each memory's clock pins on the register tree
# Each memory gets a buffer of the same cell as the nearest leaf buffer of its own clock, driven from the same net, so
# that the memory is clocked with the registers around it. A memory's own clock gate takes the place of that buffer,
# as a cell strong enough to drive the memory's clock pin. A memory or gate whose name matches a pattern of early
# hangs that many tree levels above the leaf instead, given as a list of patterns and levels.
proc hang_memory_clocks {pins {gate_master ""} {early {}}} {
  set block [ord::get_db_block]
  set memories [dict create]
  foreach entry $pins {
    lassign $entry iterm net kind
    dict lappend memories [[$iterm getInst] getName] $entry
  }
  dict for {name entries} $memories {
    lassign [lindex $entries 0] iterm net kind
    lassign [$iterm getAvgXY] found x y
    set leaf [nearest_leaf_buffer $net $x $y]
    if {$leaf eq "NULL"} {
      error "clock: no leaf buffer of [$net getName] for $name"
    }
    if {$kind eq "gate"} {
      set gate [$iterm getInst]
      if {$gate_master ne ""} {
        $gate swapMaster [[ord::get_db] findMaster $gate_master]
      }
      set levels [early_levels $early [$gate getName]]
      set source [tree_net_above $leaf $levels]
      $iterm connect $source
      puts "clock: gate $name hangs on [$source getName], $levels levels above the leaf beside [$leaf getName]"
      continue
    }
    set levels [early_levels $early $name]

    # Name the buffer and its net apart, since a parasitics file cannot tell a net from a cell of the same name
    set suffix "memory_[regsub -all {[^A-Za-z0-9]} $name _]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$suffix]
    set output [odb::dbNet_create $block clknet_$suffix]
    $output setSigType CLOCK
    foreach other [$buffer getITerms] {
      set mterm [$other getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $other connect [tree_net_above $leaf $levels]
      } else {
        $other connect $output
      }
    }
    foreach entry $entries {
      [lindex $entry 0] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: $name hangs on [$buffer getName], $levels levels above the leaf beside [$leaf getName]"
  }
}

# Return the levels above the leaf that the first matching pattern gives a name, or 0
proc early_levels {early name} {
  foreach {pattern levels} $early {
    if {[string match $pattern $name]} {
      return $levels
    }
  }
  return 0
}

# Return the net that a number of tree levels above a buffer's input drives, up to the clock's root net
proc tree_net_above {buffer levels} {
  set net [input_net $buffer]
  for {set level 0} {$level < $levels} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [input_net $driver]
  }
  return $net
}

# Return the input net of a buffer
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the buffer nearest a point that drives register clock pins of the tree under a clock net
proc nearest_leaf_buffer {root x y} {
  set best NULL
  set best_distance 0
  set visited [dict create]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    set driver NULL
    set drives_registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set drives_registers 1
      }
    }
    if {!$drives_registers || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

# Move each clock gate to the middle of the registers that it clocks
# Placement puts a gate beside the logic of its enable, which can lie far from its registers, and the gated tree then
# runs out to them and back. At the top that made gated trees up to 220 ps deep at SS, and every other register was
# delayed to meet them. The enable is a data path with the gate's setup to meet, which timing repair buffers.
proc place_clock_gates_at_sinks {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [$inst isFixed]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock: moved $moved clock gates to the middle of their registers"
}
