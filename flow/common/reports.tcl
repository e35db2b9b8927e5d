# Stage reports

# Write the database and DEF of a stage
proc write_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# Report timing, design rules and area of a stage
proc report_stage {name} {
  global reports_dir
  set report $reports_dir/$name.rpt
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
  if {[info exists ::timing_corners]} {
    set scenes [expr {[info exists ::timing_scenes] ? $::timing_scenes : $::timing_corners}]
    set file [open $report a]
    foreach scene $scenes {
      foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -corner $scene -format slack_only}
        puts $file "Scene $scene, $side\n$text"
      }
    }
    close $file
    set figures [lmap scene $scenes {
      format "%s %.1f/%.1f" $scene [corner_slack $scene max] [corner_slack $scene min]
    }]
    puts "stage $name: setup/hold slack [join $figures {, }] ps, total [format %.1f [total_negative_slack -max]] ps"
  } else {
    puts "stage $name: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -max]] ps"
  }
  report_design_area
}

# Return the worst slack of one corner
proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only}
  set slacks [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {set slack}]
  if {![llength $slacks]} {
    error "reports: no $side slack at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
