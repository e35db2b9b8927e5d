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

# Turn a net's wires into special wires of the same shapes, which the router keeps and routes around
proc hold_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] \
          STRIPE
      } else {
        odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] \
          [$::shape yMax] STRIPE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Return the centre of a cell pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Route a changed net that kept its wires as a branch, from its gained pins to the old pin nearest them
# The branch is a net of its own in this session, and the net with its old wires is held, so that the router never
# draws the old wires again. The branch's wires are added to the net's wires when they are spliced.
set branches 0
dict for {name joined} $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || ![llength $joined]} {
    continue
  }
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $joined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] >= 0} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set best NULL
  set best_distance Inf
  foreach old $old_pins {
    lassign [pin_centre $old] x y
    foreach new $new_pins {
      lassign [pin_centre $new] new_x new_y
      set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
      if {$distance < $best_distance} {
        set best $old
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco route: $name has no old pin to branch from"
  }
  hold_wires $net
  set branch [odb::dbNet_create $block ${name}__branch]
  foreach iterm [concat $new_pins $best] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "eco route: $eco_name: $name branches from [[$best getInst] getName]/[[$best getMTerm] getName] to\
    [llength $new_pins] new pins, [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr branches
}

# Hold every net that the patch left alone, and every changed net that gained no pin
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && !([dict exists $routed [$net getName]] && [llength [dict get $routed [$net getName]]]) \
    && ![string match *__branch [$net getName]]} {
    hold_wires $net
    incr held
  }
}
puts "eco route: $eco_name: $held nets held as special wires, $branches branches"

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
