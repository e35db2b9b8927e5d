# Spare cell clusters

# Cells of one cluster, by name and master
set spare_cells {
  flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R inv_2 INVx1_ASAP7_75t_R inv_3 INVx1_ASAP7_75t_R
  buf_0 BUFx2_ASAP7_75t_R buf_1 BUFx2_ASAP7_75t_R
  nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R nand_2 NAND2x1_ASAP7_75t_R nand_3 NAND2x1_ASAP7_75t_R
  nor_0 NOR2x1_ASAP7_75t_R nor_1 NOR2x1_ASAP7_75t_R nor_2 NOR2x1_ASAP7_75t_R nor_3 NOR2x1_ASAP7_75t_R
  aoi_0 AOI22x1_ASAP7_75t_R oai_0 OAI22x1_ASAP7_75t_R xor_0 XOR2x1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R tie_low TIELOx1_ASAP7_75t_R
}

# Gate inputs tied high; every other input, the flops' clocks among them, is tied low
# The split leaves each tie cell about twenty pins.
set spare_high_inputs {nand_* aoi_* oai_*}

# Reach of a unit's cluster from the unit's middle register, in um
set spare_unit_reach 25.0

# Return the level's registers but the spares as {x y unit} in um, the unit read from the first part of the name
proc spare_registers {} {
  global design
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [regexp {^spare_\d+_} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    # A derivative's top holds the design as one instance, whose name no unit takes
    if {[info exists ::design_instance] && [string match "$::design_instance.*" $name]} {
      set name [string range $name [string length $::design_instance.] end]
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $design}]
    lappend registers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $unit]
  }
  return $registers
}

# Return whether a place {x y ...} lies in a rule's box or nearest a register of its unit
proc spare_rule_holds {target place registers} {
  lassign $place x y
  if {[llength $target] == 4} {
    lassign $target x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
  }
  return [expr {[lindex [nearest_register $registers $x $y] 2] eq $target}]
}

# Return the register of a list nearest a point
proc nearest_register {registers x y} {
  set best {}
  set best_distance Inf
  foreach register $registers {
    lassign $register rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  return $best
}

# Return the register nearest the mean place of a list of registers
proc middle_register {registers} {
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign $register x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  return [nearest_register $registers [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Return count sites among registers, spread by their density, each at a register
# Sites start at the densest squares of a coarse grid and then follow the registers' centres (weighted k-means).
# Fixed sites draw registers too but stay where they are.
proc density_sites {registers count {fixed {}}} {
  if {$count <= 0} {
    return {}
  }
  set squares [dict create]
  set size 50.0
  foreach register $registers {
    lassign $register x y
    dict lappend squares "[expr {int($x / $size)}] [expr {int($y / $size)}]" $register
  }
  set taken [dict create]
  set sites {}
  for {set k 0} {$k < $count} {incr k} {
    set best ""
    set best_share -1
    dict for {square members} $squares {
      set held [expr {[dict exists $taken $square] ? [dict get $taken $square] : 0}]
      set share [expr {double([llength $members]) / (1 + $held)}]
      if {$share > $best_share} {
        set best $square
        set best_share $share
      }
    }
    dict incr taken $best

    # Start a square's later sites further east among its registers, so that no two start together
    set members [lsort -real -index 0 [dict get $squares $best]]
    set order [dict get $taken $best]
    lappend sites [lrange [lindex $members [expr {[llength $members] * $order / ($order + 1)}]] 0 1]
  }

  # Move each free site to the centre of the registers nearest it
  for {set round 0} {$round < 20} {incr round} {
    set all [concat $fixed $sites]
    set sums [lrepeat [llength $all] {0.0 0.0 0}]
    foreach register $registers {
      lassign $register x y
      set best 0
      set best_distance Inf
      set index 0
      foreach site $all {
        lassign $site sx sy
        set distance [expr {($sx - $x) ** 2 + ($sy - $y) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set sites [lmap site $sites sum [lrange $sums [llength $fixed] end] {
      lassign $sum sum_x sum_y members
      expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $site}
    }]
  }
  return [lmap site $sites {lrange [nearest_register $registers {*}$site] 0 1}]
}

# Add one cluster with its corner at x y (um), its inputs tied to its own tie cells, and return its cells
proc add_spare_cluster {index x y} {
  global spare_cells spare_high_inputs
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%02d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  # Set the cells side by side in rows of about 6 um, for the legalizer to settle nearby
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set start_x [ord::microns_to_dbu $x]
  set cursor_x $start_x
  set cursor_y [ord::microns_to_dbu $y]
  set cells {}
  foreach {name master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    if {$cursor_x - $start_x > [ord::microns_to_dbu 6.0]} {
      set cursor_x $start_x
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x [$master getWidth]

    # Tie the inputs, and join each tie cell's output to its net
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set tied_high 0
        foreach pattern $spare_high_inputs {
          set tied_high [expr {$tied_high || [string match $pattern $name]}]
        }
        $iterm connect [expr {$tied_high ? $high : $low}]
      } elseif {$name eq "tie_low"} {
        $iterm connect $low
      } elseif {$name eq "tie_high"} {
        $iterm connect $high
      }
    }

    # Keep repair from the gates and tie cells, but leave the flops free for the tree builder
    if {![string match flop_* $name]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $cells
}

# Insert the level's clusters among its registers
# Each rule names a unit (a name prefix) or a box {x0 y0 x1 y1} in um, and the clusters that it must hold at least. A
# cluster counts for a unit when its nearest register is the unit's. Then every unit gets a cluster within reach of its
# middle register, and the rest follow the register density.
proc insert_spares {count rules} {
  global spare_unit_reach
  set registers [spare_registers]
  set sites {}

  # Meet the rules of units and areas
  foreach {target wanted} $rules {
    set members {}
    foreach register $registers {
      if {[spare_rule_holds $target $register $registers]} {
        lappend members $register
      }
    }
    if {![llength $members]} {
      error "spares: no registers in $target"
    }
    set held [lmap site $sites {expr {[spare_rule_holds $target $site $registers] ? $site : [continue]}}]
    set added [density_sites $members [expr {$wanted - [llength $held]}] $held]
    lappend sites {*}$added
    puts "spares: [expr {[llength $held] + [llength $added]}] clusters among the [llength $members] registers of\
      $target, [llength $added] of them added for it"
  }

  # Give every unit a cluster within reach
  set units [dict create]
  foreach register $registers {
    dict lappend units [lindex $register 2] $register
  }
  dict for {unit members} $units {
    lassign [middle_register $members] x y
    set covered 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $spare_unit_reach} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend sites [list $x $y]
    }
  }
  if {[llength $sites] > $count} {
    error "spares: the rules take [llength $sites] clusters, more than the $count set"
  }

  # Spread the rest by register density
  lappend sites {*}[density_sites $registers [expr {$count - [llength $sites]}] $sites]

  set index 0
  foreach site $sites {
    add_spare_cluster $index {*}$site
    incr index
  }
  global_connect
  puts "spares: inserted $count clusters of [expr {[llength $::spare_cells] / 2}] cells"
}

# Report each unit's nearest cluster, and write the record of every spare for the check after routing
# Run this once the clusters are legal. The spares' places are then fixed, so later legalizing moves none of them.
proc record_spares {file_name} {
  global spare_unit_reach
  set block [ord::get_db_block]
  set clusters [dict create]
  set file [open $file_name w]
  puts $file "# Spare cells as placed, written by flow/common/spares.tcl"
  puts $file "# instance\tmaster\tx\ty\torientation\tpins"
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} {
      continue
    }
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts $file [join [list $name [$master getName] $x $y [$inst getOrient] [join [lsort $pins] ,]] \t]
    dict lappend clusters $cluster [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  close $file

  # Report the spread of each cluster and the reach of each unit
  set widest 0.0
  set centres {}
  dict for {cluster places} $clusters {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set widest [expr {max($widest, $span)}]
    set count_here [llength $places]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / $count_here}] [expr {[tcl::mathop::+ {*}$ys] / $count_here}]]
  }
  puts "spares: $count cells in [dict size $clusters] clusters, [format %.1f $area] um2, widest cluster\
    [format %.1f $widest] um"
  set units [dict create]
  foreach register [spare_registers] {
    dict lappend units [lindex $register 2] $register
  }
  set far {}
  dict for {unit members} $units {
    lassign [middle_register $members] x y
    set reach [tcl::mathfunc::min {*}[lmap centre $centres {
      expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}
    }]]
    puts "spares: [format %-24s $unit] [format %6d [llength $members]] registers, nearest cluster\
      [format %.1f $reach] um from the middle register"
    if {$reach > $spare_unit_reach} {
      lappend far $unit
    }
  }
  if {[llength $far]} {
    error "spares: no cluster within $spare_unit_reach um of the middle register of $far"
  }
}
