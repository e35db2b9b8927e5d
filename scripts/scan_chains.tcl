# Scan chain trace of the top level

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHAIN_DEF)
set report $::env(CHAIN_REPORT)
set chain_count 16

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef build/flow/fde_bank/fde_bank.lef
read_def $def
set block [ord::get_db_block]
puts "chains: tracing $chain_count chains in $def"

# Return the kind of a scan input pin, or "" for any other pin
proc scan_input_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
    return flop
  }
  if {[string match DLL* [$master getName]] && $pin eq "D"} {
    return latch
  }
  if {[$master isBlock] && $pin eq "scan_in"} {
    return block
  }
  return ""
}

# Return whether a cell passes a signal on: a buffer, an inverter or a delay cell
proc passes_on {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Return the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# Follow a net through buffers and inverters to the scan inputs and scan output ports it reaches
# Returns a list of {pin-or-port inversions cells}.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions cells
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set kind [scan_input_kind $iterm]
      if {$kind ne ""} {
        lappend found [list $kind $iterm $inversions $cells]
      } elseif {[passes_on [$iterm getInst]]} {
        set inst [$iterm getInst]
        set step [regexp {^(CK)?INV} [[$inst getMaster] getName]]
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [list [$next getNet] [expr {$inversions + $step}] [expr {$cells + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain from its input port to its output port
set file [open $report w]
puts $file [format "%-6s %6s %6s %6s %7s %7s %9s  %s" chain length flops banks latches buffers inverting segments]
set failures 0
set visited [dict create]
set stitched_flops 0
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set counts [dict create flop 0 block 0 latch 0]
  set buffers 0
  set inversions 0
  set segments {}
  set previous ""
  set run 0
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "chains: chain $k reaches [llength $loads] scan inputs after [dict get $counts flop] flops, not one"
      set ended broken
      break
    }
    lassign [lindex $loads 0] kind target step cells
    incr inversions $step
    incr buffers $cells
    if {$kind eq "port"} {
      set ended $target
      break
    }
    set inst [$target getInst]
    if {[dict exists $visited [$inst getName]]} {
      puts "chains: chain $k passes [$inst getName] again"
      set ended broken
      break
    }
    dict set visited [$inst getName] $k
    dict incr counts $kind
    switch $kind {
      flop {
        set label "[clock_port [$inst findITerm CLK]] flops"
        incr inversions
        set output QN
      }
      latch {
        set label "lockup latch on [clock_port [$inst findITerm CLK]]"
        set output Q
      }
      block {
        set label "[$inst getName] chain"
        set output scan_out
      }
    }
    if {$label ne $previous && $previous ne ""} {
      lappend segments "$run $previous"
      set run 0
    }
    set previous $label
    incr run
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      puts "chains: chain $k ends open at [$inst getName]"
      set ended broken
      break
    }
  }
  lappend segments "$run $previous"
  set length [expr {[dict get $counts flop] + [dict get $counts latch] + [dict get $counts block]}]
  incr stitched_flops [dict get $counts flop]
  if {$ended ne "scan_out\[$k\]"} {
    puts "chains: chain $k from scan_in\[$k\] ends at $ended"
    incr failures
  }
  puts $file [format "%-6s %6d %6d %6d %7d %7d %9s  %s" $k $length [dict get $counts flop] [dict get $counts block] \
    [dict get $counts latch] $buffers [expr {$inversions % 2 ? "yes" : "no"}] [join $segments ", "]]
}

# Every scan flop of the top but the spares, whose clocks are tied low, must lie on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {^spare_\d+_} [$inst getName]]} {
    incr flops
  }
}
puts $file "$stitched_flops of $flops scan flops on the chains"
if {$stitched_flops != $flops} {
  puts "chains: $stitched_flops of $flops scan flops on the chains"
  incr failures
}

# Describe the scan enable's buffer tree
set levels 0
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  incr levels
  set next_nets {}
  foreach net $nets {
    set loads [expr {[llength [$net getITerms]] - 1 + ([llength [$net getBTerms]] > 1)}]
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [passes_on [$iterm getInst]]} {
        incr buffers
        foreach next [[$iterm getInst] getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend next_nets [$next getNet]
          }
        }
      }
    }
  }
  set nets $next_nets
}
puts $file "scan_en tree: $buffers buffers in $levels levels, at most $widest loads on a net"
close $file

set text [read [set channel [open $report]]]
close $channel
puts -nonewline $text
if {$failures} {
  puts "chains: FAIL, $failures faults"
  exit 1
}
puts "chains: all $chain_count chains run from scan_in to scan_out"
