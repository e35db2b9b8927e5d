# Bank input budgets from the routed top

source flow/common/platform.tcl
source flow/common/clock.tcl
set_thread_count 4
set level $::env(BUDGET_LEVEL)
set bank_dir [expr {[info exists ::env(BUDGET_BANK_DIR)] ? $::env(BUDGET_BANK_DIR) : "build/flow/fde_bank"}]
set top_dir [expr {[info exists ::env(BUDGET_TOP_DIR)] ? $::env(BUDGET_TOP_DIR) : "build/flow/fde"}]
set table $::env(BUDGET_TABLE)
set margin 10.0

# Stop on a missing input
proc need {file} {
  if {![file exists $file]} {
    puts "budgets: FAIL, missing $file"
    exit 1
  }
}

# Return the input group of a bank port or pin name
proc input_group {name} {
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

# Return the worst hold slack of the paths from or to each pin, in ps, in one scene
proc hold_slacks {pins side scene} {
  set slacks [dict create]
  foreach pin $pins {
    set worst ""
    foreach path [find_timing_paths -path_delay min -$side $pin -corner $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      dict set slacks $pin $worst
    }
  }
  return $slacks
}

read_kit_layout
read_kit_corners
if {$level eq "fde_bank"} {

  # Time the routed bank alone, its inputs at their present minimum delays
  foreach file [list $bank_dir/final.def $bank_dir/final.spef] {
    need $file
  }
  read_def $bank_dir/final.def
  read_sdc_with_tree constraints/fde_bank_func.sdc constraints/fde_bank_shift.sdc
  read_spef $bank_dir/final.spef
  source /opt/signoff/sdc.tcl
  set channel [open $table w]
  set count 0
  foreach {mode scene} {func FF shift FF_shift} {

    # Count every input from the reference with no minimum delay, as the budgets do
    set_mode $mode
    set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in {clk scan_en} ? [continue] : $port}}]
    if {$mode eq "shift"} {
      lappend inputs [get_ports scan_en]
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
    dict for {port slack} [hold_slacks $inputs from $scene] {
      puts $channel "$mode\t[get_full_name $port]\t$slack"
      incr count
    }
  }
  close $channel
  if {!$count} {
    puts "budgets: FAIL, no bank input timed"
    exit 1
  }
  puts "budgets: $count bank input slacks at FF written to $table"
  exit 0
}

# Time the routed top with the bank's views
need $table
foreach file [list $top_dir/final.def $top_dir/final.spef $bank_dir/fde_bank.lef $bank_dir/fde_bank_FF.lib] {
  need $file
}
read_lef $bank_dir/fde_bank.lef
foreach corner $::timing_corners {
  read_liberty -corner $corner $bank_dir/fde_bank_$corner.lib
  lappend ::kit_libraries($corner) $bank_dir/fde_bank_$corner.lib
}
read_def $top_dir/final.def
read_sdc_with_tree constraints/fde_func.sdc constraints/fde_shift.sdc
read_spef $top_dir/final.spef

# Read the bank's own slacks with no minimum delay
set own [dict create]
set channel [open $table]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] mode port slack
  dict set own $mode $port $slack
}
close $channel

# Take the earliest arrival that the top gives each input group, as the minimum delay that the bank can assume
# The top's hold slack at a bank pin less the bank's own slack from that input with no minimum delay is the most that
# the minimum delay can be, since the bank's internal paths, its hold requirement and the clock tree below its clock
# pin are the same in both and cancel.
set arrivals [dict create]
set timed 0
foreach {mode scene} {func FF shift FF_shift} {
  set_mode $mode
  foreach bank [get_cells -filter "ref_name == fde_bank"] {
    set pins {}
    foreach pin [get_pins [get_full_name $bank]/*] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "input" && [dict exists $own $mode $name]} {
        lappend pins $pin
      }
    }
    dict for {pin slack} [hold_slacks $pins to $scene] {
      set name [get_property $pin lib_pin_name]
      set room [expr {$slack - [dict get $own $mode $name]}]
      set key [list $mode [input_group $name]]
      incr timed
      if {![dict exists $arrivals $key] || $room < [lindex [dict get $arrivals $key] 0]} {
        dict set arrivals $key [list $room [get_full_name $pin]]
      }
    }
  }
}
if {!$timed} {
  puts "budgets: FAIL, no bank input pin timed at the top"
  exit 1
}

# Report each group's earliest arrival and the budget less the margin, rounded down to 5 ps
set report [open $::env(BUDGET_REPORT) w]
puts $report [format "%-6s %-12s %10s %8s  %s" mode group "arrival ps" "budget" "earliest pin"]
foreach key [lsort [dict keys $arrivals]] {
  lassign [dict get $arrivals $key] room pin
  set budget [expr {max(0, int(floor(($room - $margin) / 5.0)) * 5)}]
  puts $report [format "%-6s %-12s %10.1f %8d  %s" {*}$key $room $budget $pin]
}
close $report
puts "budgets: $timed bank input pins timed at the top; report $::env(BUDGET_REPORT)"
