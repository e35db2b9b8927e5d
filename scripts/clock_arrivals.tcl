# Clock arrival summary

# Return one arrival of a pin, and stop on one that is not a finite number
# A pin that no clock reaches reads -INF, which would turn every figure of a summary into an infinity.
proc finite_arrival {pin {kind arrival_max_rise}} {
  set arrival [get_property $pin $kind]
  if {![string is double -strict $arrival] || [catch {expr {abs($arrival) < Inf}} finite] || !$finite} {
    error "clock: FAIL, [get_full_name $pin] has no finite $kind ($arrival)"
  }
  return $arrival
}

# Return the count, range, mean and spread of the late arrivals at a list of clock pins, or "none"
proc clock_arrivals {pins} {
  set arrivals [lmap pin $pins {finite_arrival $pin}]
  if {![llength $arrivals]} {
    return "none"
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  return [format "%d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" [llength $arrivals] $least $most \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$most - $least}]]
}
