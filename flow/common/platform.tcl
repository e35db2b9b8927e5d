# ASAP7 views

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}

# Read the technology, cells and macros
proc read_kit_layout {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the cell timing of one corner, as a timing corner of its own if more are defined
# The macros have one typical view, which serves every corner under the constraints' wider derate.
proc read_kit_timing {corner {scene ""}} {
  global platform macros
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file $files {
    read_liberty {*}$options $file
  }
  set ::kit_libraries($corner) $files
}

# Read the slow corner for setup and the fast one for hold
proc read_kit_corners {} {
  set ::timing_corners {SS FF}
  define_corners SS FF
  read_kit_timing SS SS
  read_kit_timing FF FF
}

# Set wire values and barred cells
# Repair may size the SDFH scan flops that the floorplan puts in, but adds no flops, latches or clock gates.
proc set_kit_wires {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use {DFFHQx4_* DFFLQ* DFFASR* SDFL* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Repair hold to a margin, with the kit's delay cells
# The HB delay cells are barred with the other thin xp cells, so that no other repair takes them for buffers. Hold
# repair with them needed about a third fewer cells than with buffers alone, and no longer reached the limit of 20%.
proc repair_hold {margin} {
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  set_dont_use {HB*_ASAP7*}
}
