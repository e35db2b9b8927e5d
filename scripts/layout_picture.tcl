# Layout picture of the top level

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set top_dir [expr {[info exists ::env(PICTURE_TOP_DIR)] ? $::env(PICTURE_TOP_DIR) : "$build/fde"}]
set spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)}]
set output [file normalize $top_dir/[expr {$spares ? "layout_spares_full.png" : "layout_full.png"}]]

# Take the latest stage that has a DEF
set def ""
foreach stage {final route cts place pdn floorplan} {
  if {[file exists $top_dir/$stage.def]} {
    set def $top_dir/$stage.def
    break
  }
}
if {$def eq ""} {
  puts stderr "picture: no DEF of the top in $top_dir"
  exit 1
}
puts "picture: drawing $def"

# Return the instance names of a DEF
proc def_instances {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set section [string range $text [string first "\nCOMPONENTS " $text] [string first "END COMPONENTS" $text]]
  set names [dict create]
  foreach {- name} [regexp -all -inline -line {^\s*-\s+(\S+)\s} $section] {
    dict set names $name 1
  }
  return $names
}

# Mark the cells that each later revision added, as circles for the image
# The viewer cannot highlight without its window, so the marks are drawn on the saved image afterwards. Fill and
# tap cells are left out.
proc mark_changes {befores resolution marks} {
  set colours {#ff8c00 #00c8ff #ff3cff}
  if {[llength $befores] > [llength $colours]} {
    error "picture: [llength $befores] earlier layouts, colours for [llength $colours]"
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set top [[$block getDieArea] yMax]
  set lists [lmap path $befores {def_instances $path}]
  set counts [lrepeat [llength $befores] 0]
  set file [open $marks w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name] || [string match TAP* $name] || [dict exists [lindex $lists 0] $name]} {
      continue
    }
    set revision [llength $befores]
    for {set index 1} {$index < [llength $befores]} {incr index} {
      if {[dict exists [lindex $lists $index] $name]} {
        set revision $index
        break
      }
    }
    lset counts $revision-1 [expr {[lindex $counts $revision-1] + 1}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu / $resolution}]
    set y [expr {($top - ([$box yMin] + [$box yMax]) / 2.0) / $dbu / $resolution}]
    puts $file [format "fill %s circle %.0f,%.0f %.0f,%.0f" [lindex $colours $revision-1] $x $y [expr {$x + 12}] $y]
  }
  close $file
  foreach path $befores count $counts colour [lrange $colours 0 [llength $befores]-1] {
    puts "picture: $count cells added after [file tail [file dirname $path]], marked $colour"
  }
}

# Mark each spare cell as a dot and each cluster as a ring, for the image
proc mark_spares {resolution marks} {
  set colour #ff3030
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set top [[$block getDieArea] yMax]
  set clusters [dict create]
  set file [open $marks w]
  puts $file "fill $colour"
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu / $resolution}]
    set y [expr {($top - ([$box yMin] + [$box yMax]) / 2.0) / $dbu / $resolution}]
    puts $file [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 10}] $y]
    dict lappend clusters $cluster [list $x $y]
  }
  puts $file "fill none stroke $colour stroke-width 8"
  set cells 0
  dict for {cluster places} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    puts $file [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 90}] $y]
    incr cells [llength $places]
  }
  close $file
  if {![dict size $clusters]} {
    error "picture: no spare cells in the layout"
  }
  puts "picture: $cells spare cells in [dict size $clusters] clusters, marked $colour"
}

# Read the technology, cells, memories and the bank abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef $build/fde_bank/fde_bank.lef
read_def $def

# Draw cells, macros and blockages without wires
# The viewer leaves out cells narrower than a pixel, so the picture is drawn at 0.1 um a pixel and scaled down later.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
foreach control {Blockages/Placement Blockages/Routing} {
  lappend options -display_option [list $control true]
}
file delete $output
set resolution 0.1
if {![info exists ::env(PICTURE_BEFORE)] && !$spares} {
  save_image -resolution $resolution {*}$options $output
} else {
  if {$spares} {
    mark_spares $resolution [file normalize $top_dir/layout_spares.mvg]
  } else {
    mark_changes [split $::env(PICTURE_BEFORE)] $resolution [file normalize $top_dir/layout_marks.mvg]
  }

  # Draw exactly the die, so that the marks' pixels fall on their cells
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
  }]
  save_image -area $area -resolution $resolution {*}$options $output
}
if {![file exists $output]} {
  puts stderr "picture: no image written"
  exit 1
}
puts "picture: wrote $output"
