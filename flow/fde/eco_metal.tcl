# Metal-only ECO on spare cells

source flow/fde/setup.tcl

set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set eco_name $::env(ECO_NAME)
set bus_clock bus_clk

read_db $start_db
set block [ord::get_db_block]

# Return a net of the block by name, or fail
# The patch writes hierarchical names with plain brackets, and the layout keeps them escaped.
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Return a cell of the block by name, or fail
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# Connect one pin of a cell to a net, and note the pin on both nets
# A pin that leaves a net is noted with its shapes, since the net's old wires reach it. The flow's hold on the cell
# and the nets is lifted for the edit and given back.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  foreach object [concat $inst $net [expr {$old eq "NULL" ? {} : $old}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict lappend ::left_pins [$old getName] [list [$inst getName] $pin [pin_shapes $iterm]]
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::joined_pins [$net getName] [list [$inst getName] $pin]
  foreach object $held {
    $object setDoNotTouch 1
  }
}
set left_pins [dict create]
set joined_pins [dict create]

# Return the shapes of a cell pin as {layer x1 y1 x2 y2} in database units
proc pin_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

# Return the nets of a clock's tree below its port, through buffers and inverters
proc clock_tree_nets {port} {
  set tree [dict create]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
        foreach next [[$iterm getInst] getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $tree
}

# Return the distance between two cells' origins
proc cell_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Return the highest routing layer of a net's wires, as its number
proc top_wire_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getRoutingLevel] : \
      [[$shape getTechLayer] getRoutingLevel]}]
    set top [expr {max($top, $layer)}]
  }
  return $top
}

# Read the patch
set patch_lines {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend patch_lines $line
}
close $file

# Record every cell of the start with its master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Make the patch's nets and connections
set registers {}
set taken_spares {}
foreach line $patch_lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name already exists"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign [lrange $words 1 3] name pin net_name
      eco_connect [eco_inst $name] $pin [eco_net $net_name]
      if {[string match spare_* $name]} {
        lappend taken_spares $name
      }
    }
    register {
      lassign [lrange $words 1 3] name register clock
      if {$clock ne "clock=$bus_clock"} {
        error "eco: register $register is clocked by $clock, and only $bus_clock leaves are taken"
      }
      lappend registers [list [eco_inst $name] $register]
      lappend taken_spares $name
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}

# Clock each new register from a bus_clk leaf of the CSR registers, and link it into the chain after a register of
# that leaf whose next element is clocked by bus_clk too
# Both neighbours are then bus_clk elements, so shift gains no crossing between clk and bus_clk. The link whose wires
# stay on M4 and below is taken first, and then the nearest, because its branch to the next element is cut off.
set bus_tree [clock_tree_nets $bus_clock]
set csr_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match u_csr.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [dict exists $bus_tree [$clock_net getName]]} {
      dict lappend csr_leaves [$clock_net getName] $inst
    }
  }
}
if {![dict size $csr_leaves]} {
  error "eco: no $bus_clock leaf clocks a CSR register"
}
foreach entry $registers {
  lassign $entry flop register
  set best {}
  foreach {leaf_name flops} $csr_leaves {
    foreach neighbour $flops {
      if {$neighbour eq $flop} {
        continue
      }
      set link [[$neighbour findITerm QN] getNet]
      if {$link eq "NULL"} {
        continue
      }
      foreach load [$link getITerms] {
        set next [$load getInst]
        if {$next eq $neighbour || $next eq $flop || [$load getMTerm] eq "NULL"} {
          continue
        }
        lassign [scan_link_pins $next] scan_input
        if {[[$load getMTerm] getName] ne $scan_input || ![string match SDFH* [[$next getMaster] getName]]} {
          continue
        }
        set next_clock [[$next findITerm CLK] getNet]
        if {$next_clock eq "NULL" || ![dict exists $bus_tree [$next_clock getName]]} {
          continue
        }
        set rank [list [expr {[top_wire_layer $link] > 4}] [cell_distance $flop $neighbour]]
        if {![llength $best] || [lindex $rank 0] < [lindex $best 0 0] || \
          ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
          set best [list $rank $leaf_name $neighbour $next $scan_input]
        }
      }
    }
  }
  if {![llength $best]} {
    error "eco: no bus_clk chain link near [$flop getName]"
  }
  lassign $best rank leaf_name neighbour next scan_input
  eco_connect $flop CLK [eco_net $leaf_name]
  eco_connect $flop SE [[$neighbour findITerm SE] getNet]
  eco_connect $flop SI [[$neighbour findITerm QN] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${eco_name}_[string map {. _} [$flop getName]]_qn]
    eco_connect $flop QN $output
  }
  eco_connect $next $scan_input $output
  puts "eco: $eco_name: [$flop getName] becomes $register on $leaf_name, in the chain after [$neighbour getName]\
    and before [$next getName]"
}
puts "eco: $eco_name: [llength [lsort -unique $taken_spares]] spares taken, [llength $registers] of them registers"

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "eco: the patch changed cells of the start"
}

# List the changed nets with each pin's state and shapes, for trimming and routing
# A net that lost a pin and still has one keeps its wires less the branch to that pin. A net that gained a pin keeps
# its wires, and the router adds the branch.
set file [open $results_dir/eco_nets.txt w]
puts $file "# Nets that $eco_name changed, written by flow/fde/eco_metal.tcl"
set changed_nets [lsort -unique [concat [dict keys $left_pins] [dict keys $joined_pins]]]
foreach name $changed_nets {
  set net [$block findNet $name]
  set joined [expr {[dict exists $joined_pins $name] ? [dict get $joined_pins $name] : {}}]
  set kind [expr {[$net getWire] eq "NULL" ? "new" : "held"}]
  puts $file "net $name $kind"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set state [expr {[lsearch -exact $joined [list [$inst getName] $pin]] >= 0 ? "joined" : "kept"}]
    puts $file "pin [$inst getName] $pin $state [join [pin_shapes $iterm] { ; }]"
  }
  if {[dict exists $left_pins $name]} {
    foreach entry [dict get $left_pins $name] {
      lassign $entry inst_name pin shapes
      puts $file "pin $inst_name $pin left [join $shapes { ; }]"
    }
  }
}
close $file
puts "eco: $eco_name: [llength $changed_nets] nets changed, [dict size $left_pins] of them lose pins and\
  [dict size $joined_pins] gain pins"

# List the cells that the check of the frozen layout must pass over, each with its reason
# Only the new registers change what it keeps, as new sinks of the clock tree. The spare gates keep their places and
# masters, and a name that matches no change fails the check, so they are counted here and not listed.
set file [open $results_dir/frozen_except.toml w]
puts $file "# Cells that $eco_name changed in the start's layout, written by flow/fde/eco_metal.tcl"
puts $file "# [expr {[llength [lsort -unique $taken_spares]] - [llength $registers]}] spare gates were rewired in place"
puts $file "\[frozen\]"
puts $file "except = \["
foreach entry $registers {
  lassign $entry flop register
  puts $file "  # spare flop taken over as $register, a new sink of a $bus_clock leaf"
  puts $file "  \"[string map {\\ \\\\ \" \\\"} [$flop getName]]\","
}
puts $file "\]"
close $file

write_def $results_dir/patched.def
