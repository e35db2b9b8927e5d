# Buffer trees of a placed top level

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set def $::env(BUFFER_REPORT_DEF)
set report $::env(BUFFER_REPORT)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef $build/fde_bank/fde_bank.lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name a group of pins: bit and bank indices become *
proc group_name {name} {
  regsub -all {\\?\[[0-9]+\\?\]} [string map {\\ ""} $name] {[*]} name
  regsub {\$_[A-Z_]+$} $name "" name
  return $name
}

# Return the loads behind a net's buffers
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_of $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Count the registers, memories, blocks and ports reached through logic before or after a net
# Results are kept for each net, so that wide cones are walked once.
proc registers_near {net direction} {
  global near
  set key "$direction [$net getId]"
  if {[info exists near($key)]} {
    return $near($key)
  }
  set near($key) {}
  set found [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != ($direction eq "before")} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDF* $master] || [string match DFF* $master]} {
      dict incr found [regsub {(\[\*\])+$} [group_name [$inst getName]] ""]
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$other isOutputSignal] == ($direction eq "before") || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      dict for {name count} [registers_near $next $direction] {
        dict incr found $name $count
      }
    }
  }
  foreach bterm [$net getBTerms] {
    dict incr found "port [group_name [$bterm getName]]"
  }
  set near($key) $found
  return $found
}

# Return the names that occur most often, most frequent first
proc most_frequent {counts number} {
  return [lrange [dict keys [lsort -stride 2 -index 1 -integer -decreasing $counts]] 0 [expr {$number - 1}]]
}

# Find the net at the root of each buffer tree
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr buffers [$net getName]
}

# Describe each tree: driver, loads and span
set out [open $report w]
puts $out "buffers\tnet\tdriver\tloads\tspan_um\tload_group\tfrom\tto"
set groups [dict create]
set trees [dict create]
set total 0
dict for {name count} $buffers {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set xs {}
  set ys {}
  if {$driver eq "NULL"} {
    set driver_group "port [group_name $name]"
  } else {
    set inst [$driver getInst]
    set driver_group [group_name [$inst getName]]
    if {[string match _* $driver_group]} {
      set driver_group logic
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set load_groups [dict create]
  set loads [loads_of $net]
  foreach load $loads {
    if {[catch {$load getInst} inst]} {
      dict incr load_groups "port [group_name [$load getName]]"
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[[$inst getMaster] isBlock]} {
      dict incr load_groups [group_name "[$inst getName]/[[$load getMTerm] getName]"]
    } else {
      set load_name [group_name [$inst getName]]
      dict incr load_groups [expr {[string match _* $load_name] ? "logic" : $load_name}]
    }
  }
  set load_group [lindex [lsort -stride 2 -index 1 -integer -decreasing $load_groups] 0]
  set from [join [most_frequent [registers_near $net before] 1] ,]
  set to [join [lsort [most_frequent [registers_near $net after] 2]] ,]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $out "$count\t$name\t$driver_group\t[llength $loads]\t[format %.1f $span]\t$load_group\t$from\t$to"
  dict incr groups "$from -> $to" $count
  dict incr trees "$from -> $to"
  incr total $count
}
close $out

# Summarize by the registers before and after each tree
puts "buffers: $total in [dict size $buffers] trees, of [llength [$block getInsts]] instances"
puts "buffers: count  trees  from registers -> to registers"
foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 39] {
  puts [format "buffers: %5d  %5d  %s" $count [dict get $trees $group] $group]
}
