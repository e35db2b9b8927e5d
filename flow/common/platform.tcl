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

# Read the cell timing of one corner
# The macros have one typical view, which serves every corner under the constraints' wider derate.
proc read_kit_timing {corner} {
  global platform macros
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Set wire values and barred cells
# Repair may size the SDFH scan flops that the floorplan puts in, but adds no flops, latches or clock gates.
proc set_kit_wires {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use {DFFHQx4_* DFFLQ* DFFASR* SDFL* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}
