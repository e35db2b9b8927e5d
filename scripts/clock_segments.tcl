# Clock insertion of the routed top by segment

source flow/common/platform.tcl
source flow/fde/clock_trunk.tcl
set corner $::env(CORNER)
set report $::env(CLOCK_REPORT)
set top_dir [expr {[info exists ::env(CLOCK_TOP_DIR)] ? $::env(CLOCK_TOP_DIR) : "build/flow/fde"}]
set bank_dir [expr {[info exists ::env(CLOCK_BANK_DIR)] ? $::env(CLOCK_BANK_DIR) : "build/flow/fde_bank"}]
set segments {feed "port to centre" trunk "centre to tap" padding "tap padding" tree "column tree"}

# Stop with a message, so that make sees the failure
proc fail {message} {
  puts "clock segments: FAIL, $message"
  exit 1
}

# Read the routed layout, the cells of one corner and the extracted wires
set design $top_dir/final.def
set parasitics $top_dir/final.spef
set bank_view $bank_dir/fde_bank_$corner.lib
foreach file [list $design $parasitics $bank_dir/fde_bank.lef $bank_view] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_kit_layout
read_lef $bank_dir/fde_bank.lef
read_def $design
read_kit_timing $corner
read_liberty $bank_view
set ::clock_tree_built 1
read_sdc constraints/fde_func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
if {[catch {block_insertion_delay $bank_view} insertion]} {
  fail $insertion
}
puts "clock segments: timing $corner on $design with $parasitics, bank insertion [format %.1f $insertion] ps"

# Name the segment of a clock cell by the names that the flow gives its cells
# The trunk's feed stages and its centre buffer lead from the port to the centre of the spine, its deeper levels and
# the east buffer to the taps. Delay buffers pad the early taps and bus_clk. Every other cell belongs to a column tree.
proc segment_of {name} {
  if {[regexp {^clktrunk_(feed_[0-9]+|centre)$} $name]} {
    return feed
  }
  if {[regexp {^clktrunk_(centre(_[0-9]+)+|east)$} $name]} {
    return trunk
  }
  if {[string match clktrunk_* $name]} {
    fail "trunk cell $name has no known segment"
  }
  if {[string match clkdelay_* $name]} {
    return padding
  }
  return tree
}

# Return the input pin by which a clock cell is driven: its only input, or its only clock input
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $inputs] > 1} {
    set inputs [lmap pin $inputs {expr {[get_property $pin is_clock] ? $pin : [continue]}}]
  }
  if {[llength $inputs] != 1} {
    fail "clock cell [$inst getName] has [llength $inputs] clock inputs"
  }
  return [lindex $inputs 0]
}

# Return the late arrival at a net's driver and the delay of each segment on the way there from the clock port
# Each cell takes the wire into it and its own delay. Nets already traced are kept, since the sinks share their trunk.
set traced [dict create]
set segment_cells [dict create]
proc trace_net {net} {
  global traced
  set id [$net getId]
  if {[dict exists $traced $id]} {
    return [dict get $traced $id]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    if {![llength [$net getBTerms]]} {
      fail "clock net [$net getName] has no driver"
    }
    set result [list 0.0 [dict create]]
  } else {
    set inst [$driver getInst]
    set input [clock_input $inst]
    lassign [trace_net [[sta::sta_to_db_pin $input] getNet]] before delays
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set segment [segment_of [$inst getName]]
    set master [$inst getMaster]
    dict set ::segment_cells $segment [$inst getName] [expr {double([$master getWidth]) * [$master getHeight]}]
    set earlier [expr {[dict exists $delays $segment] ? [dict get $delays $segment] : 0.0}]
    dict set delays $segment [expr {$earlier + $arrival - $before}]
    set result [list $arrival $delays]
  }
  dict set traced $id $result
  return $result
}

# Return each segment's delays and the arrivals at a list of sink pins; the wire into a sink belongs to its tree
proc trace_sinks {pins} {
  set found [dict create total {}]
  foreach segment [dict keys $::segments] {
    dict set found $segment {}
  }
  foreach pin $pins {
    lassign [trace_net [[sta::sta_to_db_pin $pin] getNet]] before delays
    set arrival [get_property $pin arrival_max_rise]
    dict set delays tree [expr {([dict exists $delays tree] ? [dict get $delays tree] : 0.0) + $arrival - $before}]
    foreach segment [dict keys $::segments] {
      dict lappend found $segment [expr {[dict exists $delays $segment] ? [dict get $delays $segment] : "absent"}]
    }
    dict lappend found total $arrival
  }
  return $found
}

# Format the mean, least and most of a segment over a group's sinks, or say that no sink passes through it
# A sink whose path lacks a segment that others pass through counts with 0 ps there, so the means add up to the total.
proc segment_line {label values} {
  set present [lmap value $values {expr {$value eq "absent" ? [continue] : $value}}]
  if {![llength $present]} {
    return [format "  %-18s %8d %9s %9s %9s" $label 0 absent absent absent]
  }
  set values [lmap value $values {expr {$value eq "absent" ? 0.0 : $value}}]
  return [format "  %-18s %8d %9.1f %9.1f %9.1f" $label [llength $present] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# Find the sinks: the registers of each clock, the banks' and the memories' clock pins
set groups [dict create]
foreach clock {clk bus_clk} {
  dict set groups "$clock registers" [lmap entry [flop_clock_pins $clock] {lindex $entry 0}]
}
dict set groups "bank clock pins" [lmap cell [get_cells -filter "ref_name == fde_bank"] {
  get_pins [get_full_name $cell]/clk
}]
dict set groups "memory clock pins" [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] \
  -filter "is_clock && direction == input"]
dict for {group pins} $groups {
  if {![llength $pins]} {
    fail "no $group found"
  }
}

# Report each group's segments, the banks with their own insertion as well
set file [open $report w]
puts $file "Clock insertion by segment of $design at $corner, in ps"
puts $file "Late arrival of propagated clocks with the wires of $parasitics."
puts $file "A bank's own insertion is the mean of the clock tree paths of $bank_view, as the flow balances it."
puts $file "Sinks counts the pins whose path has cells of a segment; the other pins count with 0 ps in its figures.\n"
puts $file [format "  %-18s %8s %9s %9s %9s" Segment Sinks Mean Least Most]
dict for {group pins} $groups {
  set found [trace_sinks $pins]
  set totals [dict get $found total]
  puts $file "\n$group ([llength $pins])"
  dict for {segment label} $segments {
    puts $file [segment_line $label [dict get $found $segment]]
  }
  puts $file [segment_line "arrival at pin" $totals]
  if {$group eq "bank clock pins"} {
    puts $file [segment_line "bank insertion" [lrepeat [llength $pins] $insertion]]
    puts $file [segment_line "pin + insertion" [lmap total $totals {expr {$total + $insertion}}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$totals] / [llength $totals]}]
  puts "clock segments: $group: [llength $pins] pins, mean arrival [format %.1f $mean] ps"
}

# Count the cells of each segment on the traced paths
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $file "\nCells on the traced clock paths\n"
puts $file [format "  %-18s %8s %9s" Segment Cells "Area um2"]
dict for {segment label} $segments {
  if {![dict exists $segment_cells $segment]} {
    puts $file [format "  %-18s %8d %9s" $label 0 absent]
    puts "clock segments: $label: absent"
    continue
  }
  set areas [dict values [dict get $segment_cells $segment]]
  set area [expr {[tcl::mathop::+ {*}$areas] / $dbu / $dbu}]
  puts $file [format "  %-18s %8d %9.2f" $label [llength $areas] $area]
  puts "clock segments: $label: [llength $areas] cells, [format %.2f $area] um2"
}
close $file
puts "clock segments: report $report"
