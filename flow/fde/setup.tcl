# Top level settings

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set design fde
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set bank_dir $::env(BANK_DIR)
file mkdir $results_dir $reports_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

set netlist $results_dir/synth/synth.v
set sdc_file constraints/fde_func.sdc

# Read the match bank's abstract and its timing at the corner
proc read_bank_views {} {
  global bank_dir corner
  read_lef $bank_dir/fde_bank.lef
  read_liberty $bank_dir/fde_bank_$corner.lib
}

# Outline
# The die is a 3:2 rectangle whose area, less a square keep-out one sixth of its width at the northeast corner, holds
# the synthesized cells, macros and banks at 55%.
set utilization [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) / 100.0 : 0.55}]
set core_margin 1.08

# Bank rows
# The south row stands on the core's south edge as drawn, with its pins on the north edge. The north row is mirrored
# about the x axis against the core's north edge, so both rows face the middle band. Channels between the banks take
# the load bus, repeaters and clock branches down to the band.
set bank_channel 6.0
set banks_north_most 8

# Front-end macros
# The 256x64 memories stand in back-to-back pairs in the middle of the band, pins facing out: the line buffer and
# lanes 0 to 3 west of the compactor, lanes 4 to 7 east of it.
set macro_halo 1.0
set compactor_gap 40.0

# Power grid
# M1 and M2 rails, M5 straps outside the banks, M6 straps across everything that join the banks' M5 supply pins, and a
# mesh on M8 and M9 fed from bumps on M9.
set m5_width 0.12
set m5_spacing 0.24
set m5_pitch 2.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set mesh_width 1.6
set mesh_pitch 25.0

# Placement
set placement_density 0.65
set routing_layers M2-M7
