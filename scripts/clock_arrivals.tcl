# Clock arrival summary

# Return the count, range, mean and spread of the late arrivals at a list of clock pins, or "none"
proc clock_arrivals {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {![llength $arrivals]} {
    return "none"
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  return [format "%d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" [llength $arrivals] $least $most \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$most - $least}]]
}
