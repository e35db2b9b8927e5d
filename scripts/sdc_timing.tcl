# Port slack of the routed top under a pair of constraint files

source flow/fde/setup.tcl
set output $::env(SDC_TIMING)
set func_sdc $::env(SDC_TIMING_FUNC)
set shift_sdc $::env(SDC_TIMING_SHIFT)

# Read the routed top at every corner of the views, as they were written
set ::timing_corners {SS TT FF}
define_corners {*}$::timing_corners
foreach view_corner $::timing_corners {
  read_kit_timing $view_corner $view_corner
}
read_bank_corners
read_db $results_dir/final.odb
read_sdc_with_tree $func_sdc $shift_sdc
set_kit_wires
read_spef $::env(VIEWS_DIR)/fde_SS.spef

# Return the worst slack of the paths of a report, or none
proc report_slack {text} {
  set slacks [lmap {line slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

# Report the worst slack into and out of each interface in every mode and corner
set groups {pix_* load_* dfct_* csr_* scan_* rst_n bus_rst_n}
set file [open $output w]
puts $file "# Port slack of the routed top under $func_sdc and $shift_sdc, written by scripts/sdc_timing.tcl"
puts $file "mode\tscene\tports\tside\tps"
foreach scene $::timing_scenes {
  set mode [expr {[string match *_shift $scene] ? "shift" : "func"}]
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -digits 3}
    puts $file "$mode\t$scene\tall\t$side\t[report_slack $text]"
    foreach group $groups {
      set inputs {}
      set outputs {}
      foreach port [get_ports $group] {
        lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
      }
      if {[llength $inputs]} {
        with_output_to_variable text {report_checks -from $inputs -path_delay $side -scenes $scene -digits 3}
        puts $file "$mode\t$scene\t$group in\t$side\t[report_slack $text]"
      }
      if {[llength $outputs]} {
        with_output_to_variable text {report_checks -to $outputs -path_delay $side -scenes $scene -digits 3}
        puts $file "$mode\t$scene\t$group out\t$side\t[report_slack $text]"
      }
    }
  }
}
close $file
puts "sdc: port slack under [file tail $func_sdc] and [file tail $shift_sdc] in $output"
