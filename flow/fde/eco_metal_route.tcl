# Scratch routing of a metal-only ECO

source flow/common/platform.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set bank_dir $::env(BANK_DIR)
set eco_name $::env(ECO_NAME)
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
file mkdir $reports_dir

# Read the trimmed layout
# Held wires become special nets in this session, which the layout must never keep, so it reads and writes only DEF.
read_kit_layout
read_lef $bank_dir/fde_bank.lef
read_def $results_dir/trimmed.def
set block [ord::get_db_block]

# Read the changed nets and the pins that each gained
set routed [dict create]
set file [open $results_dir/eco_nets.txt]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      dict set routed $name {}
    }
    pin {
      if {[lindex $words 3] eq "joined"} {
        dict lappend routed $name [lrange $words 1 2]
      }
    }
  }
}
close $file

# Read the nets that the trim took all wires off, which are routed again whole
set whole {}
set file [open $results_dir/whole_nets.txt]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend whole [string trim $line]
  }
}
close $file
foreach name $whole {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    error "eco route: $name was to be routed again whole and still has wires"
  }
  puts "eco route: $eco_name: $name is routed again whole"
}

# Turn a net's wires into special wires of the same shapes, which the router keeps and routes around, all but the
# wire shape numbered skip
proc hold_wires {net {skip -1}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $::shapes begin $wire
    set index 0
    while {[$::shapes next $::shape]} {
      if {$index == $skip} {
      } elseif {[$::shape isVia]} {
        set via [$::shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] \
          STRIPE
      } else {
        odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
          [$::shape yMax] STRIPE
      }
      incr index
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Return the wire of a net nearest a point, on the routing levels from low to high, as {distance number layer box}
# Only wires at least four tracks long are taken, so that the router can reach one anywhere along it.
proc nearest_wire {net x y low high} {
  set best {}
  $::shapes begin [$net getWire]
  set index -1
  while {[$::shapes next $::shape]} {
    incr index
    if {[$::shape isVia]} {
      continue
    }
    set layer [$::shape getTechLayer]
    set level [$layer getRoutingLevel]
    lassign [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]] x1 y1 x2 y2
    if {$level < $low || $level > $high || max($x2 - $x1, $y2 - $y1) < 4 * [$layer getPitch]} {
      continue
    }
    set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $index $layer [list $x1 $y1 $x2 $y2]]
    }
  }
  return $best
}

# Return the centre of a cell pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Route a changed net that kept its wires as a branch, from its gained pins to the nearest of its old wires
# The branch is a net of its own in this session, with an anchor pin in the place of that wire, and the net's other
# old wires are held, so that the router never draws them again. An old pin serves no anchor, since the held via on
# it shuts out its access. The branch's wires are added to the net's wires when they are spliced.
set tech [[ord::get_db] getTech]
lassign [lmap layer [split $eco_layers -] {[$tech findLayer $layer] getRoutingLevel}] low_level high_level
set branches 0
dict for {name joined} $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || ![llength $joined]} {
    continue
  }
  set new_pins [lmap iterm [$net getITerms] {
    if {[lsearch -exact $joined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] < 0} {
      continue
    }
    set iterm
  }]
  set anchor {}
  foreach iterm $new_pins {
    set wire [nearest_wire $net {*}[pin_centre $iterm] $low_level $high_level]
    if {[llength $wire] && (![llength $anchor] || [lindex $wire 0] < [lindex $anchor 0])} {
      set anchor $wire
    }
  }

  # Route a net without such a wire whole again, if its old wires lie on these layers only
  if {![llength $anchor]} {
    $::shapes begin [$net getWire]
    while {[$::shapes next $::shape]} {
      set top [expr {[$::shape isVia] ? [[[$::shape getTechVia] getTopLayer] getRoutingLevel] : \
        [[$::shape getTechLayer] getRoutingLevel]}]
      if {$top > $high_level} {
        error "eco route: $name has no wire on $eco_layers to branch from, and wires above them"
      }
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco route: $eco_name: $name has no wire on $eco_layers to branch from, and is routed again whole"
    continue
  }
  lassign $anchor distance index layer box
  hold_wires $net $index
  set branch [odb::dbNet_create $block ${name}__branch]
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch ${name}__anchor]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus PLACED
  puts "eco route: $eco_name: $name branches to [llength $new_pins] new pins from its wire on [$layer getName] at\
    ([join [lmap value $box {ord::dbu_to_microns $value}] { }]), [format %.1f [ord::dbu_to_microns $distance]] um away"
  incr branches
}

# Hold every net that the patch left alone, and every changed net that gained no pin and keeps its wires
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && !([dict exists $routed [$net getName]] && [llength [dict get $routed [$net getName]]]) \
    && ![string match *__branch [$net getName]] && [$net getName] ni $whole} {
    hold_wires $net
    incr held
  }
}
puts "eco route: $eco_name: $held nets held as special wires, $branches branches, [llength $whole] nets routed whole"

# Route the new connections only, on the layers given
set_routing_layers -signal $eco_layers
global_route -verbose
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Count the router's markers, apart from those between a net's held wires and its own branch, which are one net once
# spliced
set markers 0
set own 0
set file [open $reports_dir/eco_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    incr markers
    set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
      regsub {__branch$} [string range $source 4 end] {}
    }]]
    if {[llength $nets] == 1 && [dict exists $routed [lindex $nets 0]]} {
      incr own
    }
  }
}
close $file
puts "eco route: $eco_name: [expr {$markers - $own}] router markers, and $own more between a changed net's held wires\
  and its branch"
write_def $results_dir/scratch.def
