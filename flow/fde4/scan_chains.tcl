# Derivative scan chains

# Plan the chains of a top with fewer banks than chains, and return them as a list of element lists, chain 0 first
# Chain k for k below the bank count runs through bank k's own chain, and the other chains through the top flops
# alone, so that the top flops fill the chains up to the length of a chain through a bank and no further. Every chain
# starts and ends at the top flops nearest its scan ports. The bank chains take only as many more top flops as keep
# them level with the others, nearest the bank, and the rest are cut into stripes from west to east with equal
# counts, one a chain. The bus_clk flops form a segment of the last chain, behind a lockup latch on clk, and a lockup
# latch on bus_clk ends it.
proc plan_derivative_chains {chain_count bus_clock_port} {
  global bank_registers
  set block [ord::get_db_block]
  set bus_net [[$block findBTerm $bus_clock_port] getNet]
  lassign [scan_flops_and_banks $bus_net] core_flops bus_flops banks
  set bank_count [dict size $banks]
  if {$bank_count >= $chain_count} {
    error "scan: $bank_count banks for $chain_count chains leave no chain to the top flops alone"
  }

  # Take the first and last flop of each chain beside its ports
  set first {}
  set last {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend first [take_nearest core_flops {*}[port_location scan_in\[$k\]]]
    lappend last [take_nearest core_flops {*}[port_location scan_out\[$k\]]]
  }

  # Share the flops between the chains
  set free_chains [expr {$chain_count - $bank_count}]
  set flops [expr {[llength $core_flops] + [llength $bus_flops]}]
  set level [expr {double($flops + $bank_count * $bank_registers) / $chain_count}]
  if {$level >= $bank_registers} {
    set bank_share [expr {int(round($level - $bank_registers))}]
  } else {
    set bank_share 0
  }
  set free_share [expr {double($flops - $bank_count * $bank_share) / $free_chains}]
  puts "scan: $bank_count chains through the banks with $bank_share more top flops each,\
    $free_chains chains of about [format %.0f $free_share] top flops"

  # Give each bank chain its share of the flops nearest the bank
  set site [[lindex [$block getRows] 0] getSite]
  set lane_height [expr {4 * [$site getHeight]}]
  set parts [dict create]
  for {set k 0} {$k < $bank_count} {incr k} {
    lassign [instance_centre [dict get $banks $k]] x y
    set members {}
    for {set i 0} {$i < $bank_share} {incr i} {
      lappend members [take_nearest core_flops $x $y]
    }
    dict set parts $k [serpentine $members $lane_height up]
  }

  # Cut the rest into stripes, the last one short by the bus_clk segment
  set by_x [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [instance_centre $flop] 0]}]]
  set taken 0
  for {set stripe 0} {$stripe < $free_chains} {incr stripe} {
    set count [expr {round(($stripe + 1) * $free_share) - round($stripe * $free_share)}]
    if {$stripe == $free_chains - 1} {
      set count [expr {[llength $by_x] - $taken}]
    }
    set members [lmap entry [lrange $by_x $taken [expr {$taken + $count - 1}]] {lindex $entry 0}]
    incr taken [llength $members]
    dict set parts [expr {$bank_count + $stripe}] [serpentine $members $lane_height up]
  }

  # Order each chain
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set elements [list [lindex $first $k]]
    if {$k == $chain_count - 1 && [llength $bus_flops]} {
      set core_net [[[lindex $first $k] findITerm CLK] getNet]
      lassign [instance_centre [lindex $first $k]] x y
      lappend elements [add_lockup_latch scan_lockup_core $core_net $x $y]
      set bus_segment [serpentine $bus_flops $lane_height down]
      lappend elements {*}$bus_segment
      lassign [instance_centre [lindex $bus_segment end]] x y
      lappend elements [add_lockup_latch scan_lockup_bus $bus_net $x $y]
    }
    lappend elements {*}[dict get $parts $k]
    if {$k < $bank_count} {
      lappend elements [dict get $banks $k]
    }
    lappend elements [lindex $last $k]
    lappend chains $elements
  }
  return $chains
}
