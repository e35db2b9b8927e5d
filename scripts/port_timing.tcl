# Port timing of the routed top or of its timing model

source flow/common/platform.tcl
source flow/common/clock.tcl
set kind $::env(PORT_TIMING_DESIGN)
set output $::env(PORT_TIMING)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# Read the routed top with its extracted wires, or the model in a netlist of its own
# The model comes first, so that the session takes its time unit. The kit's cells serve the port drivers, and the
# memories the constraints' derate on them.
set drivers [expr {[info exists ::env(PORT_TIMING_DRIVERS)] && $::env(PORT_TIMING_DRIVERS)}]
if {$kind eq "flat"} {
  read_kit_timing $corner
  read_liberty $::env(BANK_DIR)/fde_bank_$corner.lib
  read_db $::env(RESULTS_DIR)/final.odb
} else {
  read_liberty $::env(PORT_TIMING_LIBERTY)
  read_kit_timing $corner
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design fde_model
}

# Read the functional constraints without budgets, and with the port drivers only if asked
# The budgets count from a register that the model does not have, so each port is timed below from the edge of the
# clock at its pin instead. Without drivers every port switches in no time, which is where the model's tables start;
# with them the tables are read between their points, at the slews and loads of the flow.
set port_commands {set_input_delay set_output_delay}
if {!$drivers} {
  lappend port_commands set_driving_cell
}
foreach command $port_commands {
  rename $command ${command}_of_ports
  proc $command {args} {}
}
read_sdc_with_tree constraints/fde_func.sdc
foreach command $port_commands {
  rename $command {}
  rename ${command}_of_ports $command
}
if {$kind eq "flat"} {
  set_kit_wires
  read_spef $::env(VIEWS_DIR)/fde_$corner.spef
}

# Time every port against the edge of each clock at its pin
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Return a time of a report line by its description, or the default where the report has no such line
proc report_time {text description column {default ""}} {
  set number {(-?[0-9]+\.[0-9]+)}
  if {![regexp -line "^\\s*$number\\s+$number\\s+$description" $text -> delay time]} {
    if {![regexp -line "^\\s*$number\\s+$description" $text -> time]} {
      if {$default eq ""} {
        error "ports: no line \"$description\" in\n$text"
      }
      return $default
    }
    set delay $time
  }
  return [expr {$column eq "delay" ? $delay : $time}]
}

# Return a port's figure from one path report, or nothing for no path
# An input gets its setup or hold need at the pin against the clock edge there, and an output the clock-to-output
# delay, so that the layout and the model are read alike.
proc port_figure {text check port} {
  if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    return {}
  }
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $text]
  set launch [lindex $edges 1]
  if {$check in {max min}} {
    return [format %.2f [expr {$arrival - $launch}]]
  }
  set capture [lindex $edges 4]
  regexp {([-0-9.]+)\s+data required time} $text -> required
  set port_time [report_time $text "\[v^\] [regsub -all {[][]} $port {\\&}] \\(in\\)" time]
  set base [expr {$required - $capture - [report_time $text "clock uncertainty" delay 0.0] \
    - [report_time $text "clock reconvergence pessimism" delay 0.0]}]
  set data [expr {$arrival - $port_time}]
  return [format %.2f [expr {$check eq "setup" ? $data - $base : $base - $data}]]
}

# Write a figure for each port, clock, edge and side that has a path
set file [open $output w]
puts $file "# Port timing of the [expr {$kind eq "flat" ? "routed top" : "timing model"}] at $corner\
  [expr {$drivers ? "with" : "without"}] port drivers, written by scripts/port_timing.tcl\nport\tclock\tcheck\tedge\tps"
set figures 0
foreach port [concat $inputs [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach side {max min} {
        if {$input} {
          set check [expr {$side eq "max" ? "setup" : "hold"}]
          with_output_to_variable text {
            report_checks -${edge}_from $port -to [get_clocks $clock] -path_delay $side -digits 3
          }
        } else {
          set check $side
          with_output_to_variable text {
            report_checks -from [get_clocks $clock] -${edge}_to $port -path_delay $side -digits 3
          }
        }
        set figure [port_figure $text $check $name]
        if {$figure ne ""} {
          puts $file "$name\t$clock\t$check\t$edge\t$figure"
          incr figures
        }
      }
    }
  }
}
close $file
puts "ports: $figures figures of [llength $inputs] inputs and [llength [all_outputs]] outputs of the $kind design at\
  $corner [expr {$drivers ? "with" : "without"}] drivers in $output"
